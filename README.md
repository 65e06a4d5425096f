# Alness-TRK

Alness-TRK is the tracking back end of a standalone GPS L1 C/A receiver, built flat in IHP
SG13G2 at 120 MHz. Real 2-bit IF samples at 16.368 MHz enter a two-clock sample ring, three
correlator lanes work 36 channels in twelve passes of each quarter-millisecond block, and a
shared back end finds bit sync, strips predicted data bits, closes the carrier and code
loops and sends 128-bit measurement records on a 64-bit stream. Registers are reached over
the chip's 20 MHz register ring. The block has eight SRAM macros, three asynchronous clocks
(`clk_core`, `clk_smp`, `clk_ring`) and two modes (`func`, `shift`).

![Routed layout of r16 after its ECO, signal and clock wires](runs/r16_routed.png)

The specification is in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`, the review table in `doc/design_review.rst` and the chip-level notes in
`doc/integration.rst`. How the layout got here, run by run, is told in `runs/narrative.rst`,
and `runs/index.rst` holds the run table.

## Status

The design is not signed off. The RTL is frozen at commit df2bbe6, with one later change
for a sign-off slack report (862ce30, the arctangent's carry-select sums). The current
layout is r16 (`runs/r16_signoff.rst`): the frozen RTL to GDS with the flow of 3241489,
then its timing ECO. The sign-off command's full run on r16's ECO layout (`signoff run
--record`, DRC and LVS included, both modes and three corners) gave SIGNOFF FAIL: 22 checks
pass, among them the check against the RTL, DRC and hold; six fail, on one open clock net,
one ECO buffer chain, one ECO fanout buffer and one clock leaf. The ECO's flow has been
changed for all three ECO causes since (29a9561, 9e203d2); no layout has been run through
the changed ECO to the end. The design is flat, so flat timing across a hierarchy does not
apply. Figures below name the run and commit that made them.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Pass, first sample to the next pass's first sample | at most 2,086 cycles | 2,056 | sign-off command, r16 (b0cc042) |
| Swap, last sample to the next pass's first sample | at most 40 cycles | 11 | sign-off command, r16 (b0cc042) |
| Wait between blocks (reported only) | none | 5,370 cycles | sign-off command, r16 (b0cc042) |
| LANES nearest 31,000 cells | 3 to 5 | 3 (69,369 logic cells; 80,595 at 4) | r01 |
| Synthesized cells, without the mapper's buffers | at most 1.5 x 62,000 | 72,782 counted by the sign-off command; 72,790 in the flow's log | r16, 3241489 |
| Die area (locked goal) | at most 4,595,200 um2 | 4,595,170 um2 (2625.60 x 1750.14 um, given) | sign-off command, r16 |
| Starting utilization | 52% | 52.0% | floorplan, r16 |
| Outline | 1.5:1, long side east-west | 1.50:1 | floorplan check, r16 |
| South-west keep-out | 12% of the outline | 12.00% | floorplan check, r16 |
| Placed `clk_core` WNS, slow corner | -0.42 ns or better | -0.375 ns (TNS -2.87 ns, 8 endpoints) | r11, 47c7725 |
| Scan chains | at most 300 flops, one domain each | 43 chains, 11,332 flops, at most 274; all shifted on the ECO's netlist | `make scan-shift-final`, r16 |
| Coverage | 90% of lines and branches | 98.217% lines, 96.752% branches | sign-off command, r16 (b0cc042) |
| Mutants caught | 85% of 30, 70% of 20 control | 27 of 30 (90%), 15 of 20 (75%) | sign-off command, r16 (b0cc042) |
| Check against the RTL | every register and output matched | passes, 7 of 7 items; 94 of 36,971 compare points rest on 20,000 random cycles | sign-off command, r16 |
| `clk_core` insertion delay | at most 2.7 ns | **3.020 ns** at `u_scheduler.block_offset[2]`; 2.463 to 2.759 ns elsewhere (slow corner, capacitance x1.12, the constraints' 5% late derate) | `make region-report`, r16 ECO |
| `clk_core` skew | at most 0.6 ns | 0.557 ns; `clk_smp` 0.097 ns, `clk_ring` 0.034 ns (at most 0.8 ns) | `make region-report`, r16 ECO |
| `clk_core` flops behind a regional gate | at least 90% | 97.0% (10,348 of 10,672), and every macro clock pin | `make region-report`, r16 ECO |
| Gate enable setup | met | 5.321 ns or more | `make region-report`, r16 ECO |
| Idle standard-cell power | at most 15% of full load | 11.07% (7.69 of 69.49 mW, 36 channels at full load), extracted parasitics, typical corner | `make region-report` on r16's ECO netlist |
| Global route overflow | none | 0 | r16 |
| Detailed route violations | none | 0 after two antenna rounds (flow); the ECO's route left one clock net open | r16 |
| Static IR drop | at most 3% per rail | 0.043% on VDD, 0.042% on VSS (0.511 and 0.502 mV) at the workload's 60.25 mW | sign-off command, r16 |
| Setup and hold at sign-off | no negative slack | **setup -1.700 ns** (slow, func, 9 endpoints); hold +0.004 ns (fast) | sign-off command, r16 |
| DRC and LVS | clean | DRC clean (the kit's extra rules not run, density not checked); **LVS: one open net** | sign-off command, r16 |

### RTL freeze

The RTL is frozen at commit df2bbe6. Any later change to `rtl/` needs a reason from a report,
a review or a failing test, named in its commit message. The testbench is not frozen: 21cb2e6
added the check that the engine rests with no channel active.

### Closed

- The whole RTL at full size with `LANES` = 3, one module per file; the bench passes on it
  (16 items: eleven runs, about 33 s of simulation together). The Python reference model and
  its vectors (`make vectors`), with 127 model tests. Coverage and mutants pass in the
  sign-off command, and CI runs both. The rest check looks inside the idle window at all 30
  channel slots.
- The check against the RTL passes on r16's ECO netlist (7 of 7 items), built from the
  synthesis that keeps state encodings and memory read registers (b0e539d).
- The four-state reset simulation (`make fourstate`) and the scan shift simulation (`make
  scan-shift`, `make scan-shift-final`), each seen to fail on its bad input. On r16's ECO
  netlist all 43 chains give their patterns back, and the four-state run passes.
- Constraints for both modes; the floorplan check and flow checks, each seen to reject a bad
  input; `signoff run --early` passes lock, sdc, constrained and exceptions. Crossings passes
  on r16 (10 of 10).
- SRAM pin limits: a buffer beside every SRAM signal pin (e0ee7c4). On r16 no SRAM pin is over
  its slew or capacitance limit; the nav-bit SRAM's `A_DIN[37]` went from 0.924 ns (r14) to
  0.09 ns of slew and its `A_DOUT[47]` from 92.46 fF to 6.1 fF of load.
- Hold at every corner on r16's ECO layout (fast +0.004 ns); the ECO routes only the nets that
  changed (5088cdf: 473 nets in r16, no DRT-0206).
- The floorplan takes the given outline (2625.60 x 1750.14 um, the locked die-area goal), keeps
  every upright SRAM on the east or west edge and each macro tie cell beside its pin. Global
  routing without overflow, detailed routing with no violation after two antenna rounds, fill
  and GDS (r16). DRC passes at sign-off on r16 without the kit's extra rules
  (`[decks] extra_rules = false`, with its reason in `signoff/alness_trk.toml`).
- The sign-off command's full run with `--record` on r16's ECO layout, `runs/signoff.csv`.
- The per-region report (`make region-report`) on r16's ECO database: insertion and skew by
  region, the gated share, the gate enables and the idle power ratio (11.07%, both windows
  with what runs in them), excerpt in `runs/r16_signoff.rst`.
- Clock gating: 97.0% of `clk_core` flops and every macro clock pin behind a regional gate,
  skew within target on all three clocks, gate enables met by 5.321 ns (r16).

### Open

- **Setup at sign-off** (r16): -1.700 ns at the slow corner, 9 endpoints. The ECO's
  `repair_timing` strung 47 buffers in series into `u_loop.u_atan2.x_q[1]`; other paths
  (`x_q[25]` -0.152 ns, the scheduler's block counters) were timed from placement during the
  repair and came out slower once routed. The ECO now removes such chains and runs a second
  round on the first round's extraction (29a9561). Its first round on r16's routed database
  came out at -0.027 ns (TNS -0.043 ns), hold met at both corners; its second round had not
  ended at this landing.
- **One open clock net** (r16): the ECO's detailed route left `clock_branch_1_out` in four
  pieces with a Metal5 stub, while reporting no violation; parasitics, routing and LVS fail
  on it. The ECO now finds open nets in its extraction and routes them again, and `make eco`
  fails on one (9e203d2, `flow/spef_opens.py`, seen to fail on `tests/cases/spef_opens`).
- **Capacitance** (r16): the ECO's fanout buffer `fanout46849` (`sg13g2_buf_1`) drives
  327.2 fF against 300 fF. The second ECO round repairs on extracted loads.
- **Clock slew and insertion** (r16): 152.73 ps against 150 ps at the typical corner on the
  leaf net `clknet_5_2__leaf_g_sched.gclk_regs` (0.19 pF), and `clk_core` insertion up to
  3.020 ns on that same region (`g_sched`), 2.759 ns elsewhere, against 2.7 ns, as the
  region report measures it (slow corner, capacitance x1.12, the constraints' 5% late
  derate). The tree needs a shorter path to `g_sched`'s leaves and less latency overall.
- **Idle power at 48 channels.** 11.07% on r16's ECO netlist; the full-load window carries the
  workload's 36 channels (three lanes), not the requirement's 48.
- **Hand-off views** are built from r16's ECO layout, which is not signed off (`make views`,
  `make views-check` pass: Liberty per mode and corner, one session each, SPEF per corner,
  SDC per mode). `doc/integration.rst` still quotes r14's figures.
- **Power grid.** The core has no Metal5 straps (pdngen could not join them between the
  macros, PDN-0179). Metal5 is used over the flat macros and TopMetal1 covers the core.
- **Bench.** The restart race of bit sync (review row S6) is not covered: no port can show a
  stale write, and a copy of the RTL without the generation check still passed all 16 items.
  Eight mutants survive in r16's run (3, 15 and 19; control 95, 97, 100, 104 and 105; the
  command numbers them anew in each run), the same eight that the commits e6e3164 and
  6055408 argue, one by one, as showing at no port.
- **Lock comparison in the full run.** The r16 run was made in a clone outside the
  workspace, where the sign-off command does not reach the locked copy, so its lock check was
  N/A; `signoff run --only lock` passes on the checkout.
- **Release 1.0** is not made.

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
HOME, `.ci/run` took 13 minutes 47 seconds at 714cf44 on a machine that was running a
detailed route beside it.

`make signoff` rebuilds the design to the ECO's GDS (`make final`, then `make eco`), then runs
the sign-off command with `--record` (writing `runs/signoff.csv`; its output goes to
`build/signoff_run.log`) beside the project's own checks and the views (`make views`, `make
views-check`), and fails at the end with a list of what failed. The stages and checks can
also be made one by one: `make place`, `make cts`, `make clock-report`, `make final`, `make eco`, `make clock-report-final`,
`make scan-shift-final`, `make idle-power`, `make views`, `make picture-routed` and `make
power-sources`. Outputs go to `build/`.
