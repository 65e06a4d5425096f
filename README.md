# Alness-TRK

Alness-TRK is the tracking back end of a standalone GPS L1 C/A receiver, built flat in IHP
SG13G2 at 120 MHz. Real 2-bit IF samples at 16.368 MHz enter a two-clock sample ring, three
correlator lanes work 36 channels in twelve passes of each quarter-millisecond block, and a
shared back end finds bit sync, strips predicted data bits, closes the carrier and code
loops and sends 128-bit measurement records on a 64-bit stream. Registers are reached over
the chip's 20 MHz register ring. The block has eight SRAM macros, three asynchronous clocks
(`clk_core`, `clk_smp`, `clk_ring`) and two modes (`func`, `shift`).

![Routed layout of r20 after its ECO, signal and clock wires](runs/r20_routed.png)

The specification is in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`, the review table in `doc/design_review.rst` and the chip-level notes in
`doc/integration.rst`. How the layout got here, run by run, is told in `runs/narrative.rst`,
and `runs/index.rst` holds the run table.

## Status

The design is signed off. r20 rebuilt the layout from synthesis on a fresh checkout of
10cc63e, the RTL with the bit-sync assertion, and the sign-off command's full run on its ECO
layout (`make signoff`, which runs `signoff run --record`, DRC and LVS included, both modes
and three corners) gave SIGNOFF PASS with 30 checks passing, the lock and the faults check
among them (`runs/r20_bit_sync_assertion.rst`). The project's own checks passed on the same
database, the region report after a7aca90 fixed how it compares its two inputs' databases.
The release run on the same build gave SIGNOFF PASS with 31 checks. This is release 1.1.

The RTL is frozen at commit df2bbe6, with two later changes: the arctangent's carry-select
sums for a sign-off slack report (862ce30), and the assertion in `trk_bit_sync` for design
review row S6 (10cc63e), which leaves the synthesized netlist the same byte for byte. r20
repeated r19 (`runs/r19_port_buffers.rst`) stage by stage at the same thread counts: the same
synthesized database, global routes and ECO, and a routed picture equal pixel for pixel. The
design is flat, so flat timing across a hierarchy does not apply. Figures below name the run
and commit that made them.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Pass, first sample to the next pass's first sample | at most 2,086 cycles | 2,056 | sign-off command, r20 (10cc63e) |
| Swap, last sample to the next pass's first sample | at most 40 cycles | 11 | sign-off command, r20 (10cc63e) |
| Wait between blocks (reported only) | none | 5,370 cycles | sign-off command, r20 (10cc63e) |
| LANES nearest 31,000 cells | 3 to 5 | 3 (69,369 logic cells; 80,595 at 4) | r01 |
| Synthesized cells, without the mapper's buffers | at most 1.5 x 62,000 | 72,782 | sign-off command, r20 (10cc63e) |
| Die area (locked goal) | at most 4,595,200 um2 | 4,595,168 um2 (2625.60 x 1750.14 um, given) | sign-off command, r20 |
| Starting utilization | 52% | 52.0% (57.0% placed, fill aside) | floorplan check and sign-off command, r20 |
| Outline | 1.5:1, long side east-west | 1.50:1 | floorplan check, r20 |
| South-west keep-out | 12% of the outline | 12.00% | floorplan check, r20 |
| Placed `clk_core` WNS, slow corner | -0.42 ns or better | -0.375 ns (TNS -2.87 ns, 8 endpoints) | r11, 47c7725 |
| Scan chains | at most 300 flops, one domain each | 43 chains, 11,332 flops, at most 274; all shifted on the ECO's netlist | `make scan-shift-final`, r20 |
| Coverage | 90% of lines and branches | 98.217% lines, 96.752% branches | sign-off command, r20 |
| Mutants caught | 85% of 30, 70% of 20 control | 28 of 30 (93%), 16 of 20 (80%) | sign-off command, r20 |
| Check against the RTL | every register and output matched | passes, 7 of 7 items; 99 of 36,971 compare points rest on 20,000 random cycles | sign-off command, r20 |
| Setup and hold | no negative slack | setup +0.037 ns (slow, func); hold +0.053 ns (fast) | sign-off command, r20 |
| Slew, capacitance and fanout | within limits | all within; worst capacitance 277.1 fF against 300 fF (slow) | sign-off command, r20 |
| `clk_core` insertion delay | at most 2.7 ns | 2.176 to 2.573 ns (slow corner, capacitance x1.12, the constraints' 5% late derate) | `make region-report`, r20 (a7aca90) |
| `clk_core` skew | at most 0.6 ns | 0.397 ns; `clk_smp` 0.104 ns, `clk_ring` 0.034 ns (at most 0.8 ns) | `make region-report`, r20 (a7aca90) |
| `clk_core` flops behind a regional gate | at least 90% | 97.0% (10,348 of 10,672), and every macro clock pin | `make region-report`, r20 (a7aca90) |
| Gate enable setup | met | 5.385 ns or more (`g_sched`) | `make region-report`, r20 (a7aca90) |
| Idle standard-cell power | at most 15% of full load | 10.97% (7.62 of 69.46 mW, 36 channels at full load), extracted parasitics, typical corner, every pin annotated | `make region-report`, r20 (a7aca90) |
| Global route overflow | none | 0 | r20 (7,005,110 um, as r17) |
| Detailed route violations | none | 0 in the flow, in the ECO's route and in the sign-off command's router check | r20 |
| Static IR drop | at most 3% per rail | 0.043% (0.516 mV) at the workload's 60.21 mW | sign-off command, r20 |
| DRC and LVS | clean | DRC clean (the kit's main deck; extra rules not run, density not checked); LVS clean | sign-off command, r20 |

### RTL freeze

The RTL is frozen at commit df2bbe6. Any later change to `rtl/` needs a reason from a report,
a review or a failing test, named in its commit message. There have been two: 862ce30 (a
sign-off slack report) and 10cc63e (design review row S6, an assertion that synthesis
ignores). The testbench is not frozen: 21cb2e6 added the check that the engine rests with no
channel active.

### Closed

- The RTL at full size with `LANES` = 3, the Python reference model and its vectors (`make
  vectors`, 127 model tests), and the bench (16 items, eleven runs). Coverage and mutants
  pass in the sign-off command, and CI runs both. The rest check looks inside the idle window
  at all 30 channel slots.
- Sign-off: SIGNOFF PASS on r20's ECO layout, both modes, slow, typical and fast, DRC and
  LVS included, with `runs/signoff.csv` written by that run.
- The bit-sync restart race (design review row S6): an assertion at the end of
  `trk_bit_sync` holds every write after the sweep to the channel and generation of the dump
  in hand, and the sign-off command's faults check requires the bench's wipe run to fail on
  a copy without the generation check (`tests/cases/faults/`). It failed there, in r20's run,
  with "write to word 5 of channel 23 after its generation moved on".
- The project's checks on r20's ECO database: the floorplan check, the four-state reset
  simulation (`make fourstate`), the scan shift through all 43 chains (`make
  scan-shift-final`) and the region report (`make region-report`: insertion and skew by
  region, the gated share, gate enables and the idle ratio). Each is seen to fail on a bad
  input.
- The ECO (`flow/eco.tcl`): repair on extracted parasitics, fanout buffers and long-wire port
  buffers at `sg13g2_buf_4`, buffer chains removed, legalization of touched cells only,
  rerouting of changed nets, open-net and antenna passes, and every extraction on a copy of
  the database, since extracting in the session drops the router's patches from every wire
  (r18: the cause of r17's 18,929 minimum-area violations).
- SRAM pin limits: a buffer beside every SRAM signal pin (e0ee7c4); no SRAM pin is over a
  limit at sign-off.
- The clock tree (29bba5e, 5c35204): the tool's single-stage buffers are taken out and far
  leaves hang from a hub on their region's root (r16: insertion up to 3.020 ns).
- The floorplan takes the given outline, keeps every upright SRAM on the east or west edge
  and each macro tie cell beside its pin.
- Hand-off views built from r20's ECO database by `make views`, and `make views-check` reads
  each back (10 of 10 steps). `doc/integration.rst` quotes r20's pins, Liberty arcs, clock
  report, chains and IR drop, as `make integration-figures` prints them from r20's build.

### Open

- **Idle power at 48 channels.** The full-load window carries the workload's 36 channels
  (three lanes), not the requirement's 48.
- **Power grid.** The core has no Metal5 straps (pdngen could not join them between the
  macros, PDN-0179). Metal5 is used over the flat macros and TopMetal1 covers the core.
- **Mutants without a test.** Six mutants survive in r20's run: 15 and 19, and 95, 97, 104
  and 106 in control (the command numbers them anew in each run). They are among the eight
  that the commits e6e3164 and 6055408 argue, one by one, as showing at no port, and no test
  has been found for them. In r20's run the command set mutant 3 aside by its RAM rule and
  proved the `ME_WB_CHECK` mutant equivalent. The bars pass (28 of 30, 16 of 20).
- **Faults in CI.** CI does not run the faults check, since it copies the build while CI's
  flow writes into it. `make signoff` and the release run do.
- **DRC scope and fill.** The sign-off run leaves out the kit's extra rules (as a release of a
  block of over 10,000 cells does); run once on r20's GDS with them, the sign-off command's
  DRC passed 862 rules in 105 min. The block has no fill, and the kit's density rules, run
  once on r20's GDS, fail 14 minimums (Metal2 14.37%, Metal5 8.13% against 35%); the figures
  for the chip's fill are in `doc/integration.rst`.

## Releases

Release 1.1 is tagged `v1.1`, at the commit that added this paragraph. Its RTL, constraints,
flow and sign-off configuration are those of 10cc63e, on whose checkout the release run was
made (`runs/release_1_1.rst`): `signoff run signoff/alness_trk.toml --release` on r20's
build, SIGNOFF PASS with 31 checks passing (faults among them) and none open, in 18 min 54 s.
The layout is r20 (`runs/r20_bit_sync_assertion.rst`), whose `make signoff` run wrote
`runs/signoff.csv`. The region report's fix (a7aca90) came after the release run and changes
no sign-off input. What stays open is listed under Open above.

Release 1.0 (`v1.0`, `runs/release_1_0.rst`) was r19's layout at 4132a87, without the
bit-sync assertion. Its layout and figures are those of release 1.1.

## Building and testing

The project needs these installed tools: the `signoff` command (the project's sign-off),
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang, Verilator, Icarus
Verilog, the IHP SG13G2 PDK (`$PDK_ROOT`), Python 3 with NumPy and pytest, ImageMagick for the
pictures, and GNU make.

The test command, which CI runs through `.ci/run`:

    make ci

It runs, side by side, the model tests and the vector check, `signoff run --only
lock,design,bench,coverage,mutants`, the flow through global placement with its checks (an
unconstrained endpoint, a constraint that matches nothing, an illegal macro or an
unconnected supply fails it), the floorplan and scan target check and its bad input,
`signoff run --early` on the placed database, the four-state and scan shift simulations
with their bad inputs, and the open-net check's bad input. From a clean clone with an empty
HOME, `.ci/run` took 6 minutes 4 seconds at 79f386b on an otherwise idle 15-core machine.

`make signoff` rebuilds the design to the ECO's GDS (`make final`, then `make eco`), then runs
the sign-off command with `--record` (writing `runs/signoff.csv`; its output goes to
`build/signoff_run.log`) beside the project's own checks and the views (`make views`, `make
views-check`), and fails at the end with a list of what failed. The stages and checks can
also be made one by one: `make place`, `make cts`, `make clock-report`, `make final`, `make eco`, `make clock-report-final`,
`make scan-shift-final`, `make idle-power`, `make views`, `make picture-routed` and `make
power-sources`. Outputs go to `build/`.

Each stage is redone when the content of its inputs changes, not their dates, since a new
checkout dates every file anew (`flow/restart.py`, run by every flow target). Where only the
RTL changed, the later stages are held while synthesis runs again, and kept if its database
and constraints come out the same byte for byte. The flow repeats itself exactly at a fixed
thread count: r20 used 8 threads for placement, routing and the ECO, and 6 for the clock tree.
