# Alness-TRK

Alness-TRK is the tracking back end of a standalone GPS L1 C/A receiver, built flat in IHP
SG13G2 at 120 MHz. Real 2-bit IF samples at 16.368 MHz enter a two-clock sample ring, three
correlator lanes work 36 channels in twelve passes of each quarter-millisecond block, and a
shared back end finds bit sync, strips predicted data bits, closes the carrier and code
loops and sends 128-bit measurement records on a 64-bit stream. Registers are reached over
the chip's 20 MHz register ring. The block has eight SRAM macros, three asynchronous clocks
(`clk_core`, `clk_smp`, `clk_ring`) and two modes (`func`, `shift`).

![Routed layout of r18 after its ECO, signal and clock wires](runs/r18_routed.png)

The specification is in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`, the review table in `doc/design_review.rst` and the chip-level notes in
`doc/integration.rst`. How the layout got here, run by run, is told in `runs/narrative.rst`,
and `runs/index.rst` holds the run table.

## Status

The design is not signed off. The RTL is frozen at commit df2bbe6, with one later change
for a sign-off slack report (862ce30, the arctangent's carry-select sums). The current
layout is r18 (`runs/r18_eco_one_round.rst`): r17's placement, clock tree and routes
(`runs/r17_clock_tree.rst`), then the ECO of 1c445c6 in one round. The sign-off command's
full run on r18's ECO layout (`signoff run --record`, DRC and LVS included, both modes and
three corners) gave SIGNOFF FAIL with 27 checks passing: setup (+0.041 ns), hold, routing,
DRC, LVS and the check against the RTL pass. One check fails: one output port buffer is
2.7 fF over its capacitance limit. The ECO sizes such port buffers up since 2e28d48, which has
not yet been signed off. The design is flat, so flat timing across a hierarchy does not
apply. Figures below name the run and commit that made them.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Pass, first sample to the next pass's first sample | at most 2,086 cycles | 2,056 | sign-off command, r17 (e9e5dca) |
| Swap, last sample to the next pass's first sample | at most 40 cycles | 11 | sign-off command, r17 (e9e5dca) |
| Wait between blocks (reported only) | none | 5,370 cycles | sign-off command, r17 (e9e5dca) |
| LANES nearest 31,000 cells | 3 to 5 | 3 (69,369 logic cells; 80,595 at 4) | r01 |
| Synthesized cells, without the mapper's buffers | at most 1.5 x 62,000 | 72,782 counted by the sign-off command; 72,790 in the flow's log | r16, 3241489 (r17 keeps its synthesis) |
| Die area (locked goal) | at most 4,595,200 um2 | 4,595,170 um2 (2625.60 x 1750.14 um, given) | sign-off command, r17 |
| Starting utilization | 52% | 52.0% | floorplan, r16 (r17 keeps it) |
| Outline | 1.5:1, long side east-west | 1.50:1 | floorplan check, r17 |
| South-west keep-out | 12% of the outline | 12.00% | floorplan check, r17 |
| Placed `clk_core` WNS, slow corner | -0.42 ns or better | -0.375 ns (TNS -2.87 ns, 8 endpoints) | r11, 47c7725 |
| Scan chains | at most 300 flops, one domain each | 43 chains, 11,332 flops, at most 274; all shifted on the ECO's netlist | `make scan-shift-final`, r17 |
| Coverage | 90% of lines and branches | 98.217% lines, 96.752% branches | sign-off command, r17 (e9e5dca) |
| Mutants caught | 85% of 30, 70% of 20 control | 27 of 30 (90%), 15 of 20 (75%) | sign-off command, r17 (e9e5dca) |
| Check against the RTL | every register and output matched | passes, 7 of 7 items; 96 of 36,971 compare points rest on 20,000 random cycles | sign-off command, r17 |
| `clk_core` insertion delay | at most 2.7 ns | 2.174 to 2.570 ns (slow corner, capacitance x1.12, the constraints' 5% late derate); r16: 3.020 ns | `make region-report`, r17 ECO |
| `clk_core` skew | at most 0.6 ns | 0.396 ns; `clk_smp` 0.104 ns, `clk_ring` 0.034 ns (at most 0.8 ns) | `make region-report`, r17 ECO |
| `clk_core` flops behind a regional gate | at least 90% | 97.0% (10,348 of 10,672), and every macro clock pin | `make region-report`, r17 ECO |
| Gate enable setup | met | 5.386 ns or more (`g_sched`) | `make region-report`, r17 ECO |
| Idle standard-cell power | at most 15% of full load | 10.97% (7.62 of 69.45 mW, 36 channels at full load), extracted parasitics, typical corner, every pin annotated | `make region-report` on r18's ECO netlist |
| Global route overflow | none | 0 | r17 |
| Detailed route violations | none | 0 in the flow after three antenna rounds, in the ECO's route and in the sign-off command's router check | r18 (r17's flow, ECO of 1c445c6) |
| Static IR drop | at most 3% per rail | 0.043% (0.516 mV) at the workload's 60.21 mW | sign-off command, r18 |
| Setup and hold at sign-off | no negative slack | setup +0.041 ns (slow, func); hold +0.053 ns (fast) | sign-off command, r18 |
| Slew, capacitance and fanout | within limits | **one port buffer at 302.7 fF** against 300 fF (slow); clock slew within 150 ps at typical | sign-off command, r18 |
| DRC and LVS | clean | DRC clean (the kit's extra rules not run, density not checked); LVS clean | sign-off command, r18 |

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
- The check against the RTL passes on r17's ECO netlist (7 of 7 items), built from the
  synthesis that keeps state encodings and memory read registers (b0e539d).
- The four-state reset simulation (`make fourstate`) and the scan shift simulation (`make
  scan-shift`, `make scan-shift-final`), each seen to fail on its bad input. On r17's ECO
  netlist all 43 chains give their patterns back, and the four-state run passes.
- Constraints for both modes; the floorplan check and flow checks, each seen to reject a bad
  input; `signoff run --early` passes lock, sdc, constrained and exceptions. Crossings passes
  on r17 (10 of 10).
- SRAM pin limits: a buffer beside every SRAM signal pin (e0ee7c4). On r16 and r17 no SRAM
  pin is over its slew or capacitance limit; the nav-bit SRAM's `A_DIN[37]` went from
  0.924 ns (r14) to 0.09 ns of slew and its `A_DOUT[47]` from 92.46 fF to 6.1 fF of load (r16).
- Hold at every corner on r17's ECO layout (fast +0.053 ns).
- The clock tree (29bba5e, 5c35204): the tool's single-stage buffers are taken out and far
  leaves hang from a hub on their region's root. On r17's ECO database `clk_core` insertion
  is 2.174 to 2.570 ns (r16: up to 3.020 ns), skew 0.396 ns, and sign-off's clock slew check
  passes at the typical corner (r16: 152.73 ps against 150 ps).
- LVS passes on r17's ECO layout (12 of 12 items); no net is open. The ECO finds open nets
  in its extraction and routes them again (9e203d2), and it found none in r17.
- The floorplan takes the given outline (2625.60 x 1750.14 um, the locked die-area goal), keeps
  every upright SRAM on the east or west edge and each macro tie cell beside its pin. Global
  routing without overflow, detailed routing with no violation in the flow, fill and GDS (r17).
- Setup and hold at sign-off on r18's ECO layout: +0.041 ns (slow) and +0.053 ns (fast). The
  ECO's fanout buffers start as `sg13g2_buf_4` (659fa74), and one round met both corners.
- Routing and DRC on the ECO's routes (r18): r17's 18,929 minimum-area violations came from
  extracting in the ECO's own session, which drops the router's patches from every wire
  (172,863 on r17's flow database). The ECO extracts on a copy since b7f0fde, and r18's
  router check and DRC are clean.
- The sign-off command's full run with `--record` on r18's ECO layout, `runs/signoff.csv`.
- The per-region report (`make region-report`) on r17's ECO database: insertion and skew by
  region, the gated share and the gate enables (excerpt in `runs/r17_clock_tree.rst`).
- Clock gating: 97.0% of `clk_core` flops and every macro clock pin behind a regional gate,
  skew within target on all three clocks, gate enables met by 5.386 ns (r17).

### Open

- **Capacitance** (r18): the output port buffer `output11513` (`scan_core_out[6]`,
  `sg13g2_buf_1`) drives 302.7 fF against 300 fF at the slow corner. It stands beside its
  driving flop, 1.3 mm from its pin, and `repair_design` leaves the routed loads of port nets
  as they are. The ECO sizes every `sg13g2_buf_1` or `sg13g2_buf_2` port driver above two
  thirds of its limit to `sg13g2_buf_4` since 2e28d48 (25 of 143 on r18's database); its run
  is r19.
- **Idle power at 48 channels.** The full-load window carries the workload's 36 channels
  (three lanes), not the requirement's 48.
- **Hand-off views** are built from r17's ECO layout, which is not signed off, and `make
  views-check` passes on them (10 of 10 steps). `doc/integration.rst` quotes r17's figures,
  as `make integration-figures` prints them from r17's build.
- **Power grid.** The core has no Metal5 straps (pdngen could not join them between the
  macros, PDN-0179). Metal5 is used over the flat macros and TopMetal1 covers the core.
- **Bench.** The restart race of bit sync (review row S6) is not covered: no port can show a
  stale write, and a copy of the RTL without the generation check still passed all 16 items.
  A check bound from the bench into bit sync caught that copy's stale write and passed on the
  RTL, but the sign-off command fails a bench that reaches inside the design, so it is not
  committed. An assertion in `trk_bit_sync` would serve, and changes a frozen RTL file.
  Eight mutants survive in r17's run (3, 15 and 19; control 95, 97, 100, 104 and 106; the
  command numbers them anew in each run), the same eight by file and line that the commits
  e6e3164 and 6055408 argue, one by one, as showing at no port.
- **Lock comparison in the full run.** The r17 run was made in a clone outside the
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
HOME, `.ci/run` took 12 minutes 52 seconds at c171b62 on a machine that was running the
region report's power replay and the views beside it (14 minutes 44 seconds at e9e5dca beside
a detailed route).

`make signoff` rebuilds the design to the ECO's GDS (`make final`, then `make eco`), then runs
the sign-off command with `--record` (writing `runs/signoff.csv`; its output goes to
`build/signoff_run.log`) beside the project's own checks and the views (`make views`, `make
views-check`), and fails at the end with a list of what failed. The stages and checks can
also be made one by one: `make place`, `make cts`, `make clock-report`, `make final`, `make eco`, `make clock-report-final`,
`make scan-shift-final`, `make idle-power`, `make views`, `make picture-routed` and `make
power-sources`. Outputs go to `build/`.
