# Alness-TRK

Alness-TRK is the tracking back end of a standalone GPS L1 C/A receiver, built flat in IHP
SG13G2 at 120 MHz. Real 2-bit IF samples at 16.368 MHz enter a two-clock sample ring, three
correlator lanes work 36 channels in twelve passes of each quarter-millisecond block, and a
shared back end finds bit sync, strips predicted data bits, closes the carrier and code
loops and sends 128-bit measurement records on a 64-bit stream. Registers are reached over
the chip's 20 MHz register ring. The block has eight SRAM macros, three asynchronous clocks
(`clk_core`, `clk_smp`, `clk_ring`) and two modes (`func`, `shift`).

![Routed layout of r23, ECO 2 laid out anew, signal and clock wires](runs/r23_routed.png)

The specification is in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`, the review table in `doc/design_review.rst` and the chip-level notes in
`doc/integration.rst`. Register map revision 2 is described beside revision 1 in the patched
copies of the first two (`eco/register_map_rev2.patch`, applied by `make eco1-src` in
`build/eco1/src/doc`). The mends of ECO 2 are `eco/eco2_fixes.patch`, applied after revision 2
by `make eco2-src`. `runs/index.rst` holds the run table and `runs/narrative.rst` the story.

## Status

ECO 2 (`signoff/alness_trk_eco2.toml`) is the design to hand over. It is register map
revision 2 with the mends of five functional defects of release 1.2 (design review rows F1
to F4 and D2), laid out anew as r23 by the release's own flow and scripts in the patched copy
(`make eco2-eco`, `runs/r23_eco2_new_layout.rst`). Its full sign-off run (`signoff run signoff/alness_trk_eco2.toml --record`) passed 29 checks and failed one: the clock slew at the typical corner is 156 ps against 150 on 6 of 11,338 clock pins, the flops of `u_nav_store`'s read data behind `g_nav`, so ECO 2 is not signed off (row in `signoff/pending`). A further instance of the fourth defect's cause, found by reasoning after r23 was laid out, is now mended in the patch (c37931c) and tested by the bench (f32f37b), and the flow gained a typical-corner clock slew stage (ff9769b, 9751abb); neither is in r23's layout, and the new layout, r24, had not finished at this landing (its timing ECO was in its second round). It is not yet a release: no
clean-checkout `make signoff` and no `signoff run --release` have been run on it, so it has no
tag.

Release 1.1 (`signoff/alness_trk.toml`) is r20, the layout of the frozen RTL after its timing
ECO, and release 1.2 (`signoff/alness_trk_eco1.toml`, tag `v1.2`) is r21, a functional ECO on
r20's routed database that brings register map revision 2. Both were signed off and released
(`runs/release_1_2.rst`). They keep the five defects, and `make signoff` no longer builds them.

| Target | Limit | Release 1.2, r21 (ECO 1) | ECO 2, r23 |
|---|---|---|---|
| Pass, first sample to the next pass's first sample | at most 2,086 cycles | 2,056 | 2,056 |
| Swap, last sample to the next pass's first sample | at most 40 cycles | 11 | 11 |
| LANES nearest 31,000 cells | 3 to 5 | 3 (r01: 69,369 logic cells; 80,595 at 4) | 3 |
| Synthesized cells, without the mapper's buffers | at most 1.5 x 62,000 | 73,059 (patched RTL) | 73,215 |
| Die area (locked goal) | at most 4,595,200 um2 | 4,595,168 um2 (2625.60 x 1750.14 um) | the same |
| Starting utilization, outline, keep-out | 52%, 1.5:1, 12% | 52.0%, 1.50:1, 12.00% | the same |
| Scan chains | at most 300 flops, one domain each | 43 chains, 11,332 flops, at most 274, all shifted | 43 chains, 11,338 flops, at most 274, all shifted |
| Coverage | 90% of lines and branches | 98.394%, 96.947% | 98.234%, 96.796% (the copy's bench) |
| Mutants caught | 85% of 30, 70% of 20 control | 28 of 30, 16 of 20 | 29 of 30, 16 of 20 |
| Equivalence | every register proved | r21 netlist against the patched RTL's synthesis, 6 of 6 | final netlist against the patched RTL's synthesis, 6 of 6 (11,346 registers) |
| Setup and hold | no negative slack | setup +0.0345 ns (slow); hold +0.053 ns (fast) | setup +0.128 ns (slow); hold +0.034 ns (fast) |
| Slew, capacitance, fanout | within limits | all within; worst 277.1 fF of 300 | all within; worst 272.9 fF of 300; fanout 8 of 8 |
| `clk_core` insertion and skew | at most 2.7 ns, 0.6 ns | 2.178 to 2.576 ns, 0.397 ns | 2.185 to 2.589 ns, 0.403 ns (region report); clock slew at the typical corner 156 ps against 150 on 6 pins (fails) |
| `clk_core` flops behind a regional gate | at least 90% | 97.0% (10,348 of 10,672), every macro clock pin | 97.0% (10,352 of 10,677), every macro clock pin |
| Gate enable setup | met | +5.535 ns or more (`g_bsync`) | +5.356 ns or more (`g_bsync`) |
| Idle standard-cell power | at most 15% of full load | 11.20% (7.78 of 69.46 mW) | 10.46% (7.13 of 68.21 mW), `make eco2-region-report` on r23 |
| Static IR drop | at most 3% per rail | 0.043% (0.516 mV) | 0.054% (0.651 mV, VSS) |
| Routing, DRC and LVS | clean | 0 router violations, DRC and LVS clean | 0 overflow, 0 router violations, DRC (590 rules) and LVS clean |
| Five defects of release 1.2 | each test fails on release 1.2 and passes on the mend | present | mended; 4 faults caught by their runs, reset-load check 482 of 482 (470 fail on release 1.2) |

The release 1.2 figures are from r21's full sign-off run with `--record` and its project checks
(`runs/r21_eco1_register_map_rev2.rst`), repeated figure for figure by the clean-checkout
`make signoff` at fb07996 (`runs/release_1_2.rst`). The ECO 2 figures are from r23's full
sign-off run with `--record` at 613e0f2 (rows committed at 0da2aae; the layout is of the patch as
committed at 3839542, unchanged since) and from the clock part of `make eco2-region-report`,
`make eco2-scan-shift-final`, `make eco2-check-floorplan`, `make eco2-fourstate`,
`make eco2-reset-loads` and `make eco2-views-check` on the same build; coverage and mutants
from CI's groups on the copy at 0880a8b. The idle ratio is measured with the workload's 36
channels. All figures read the slow corner with the constraints' 5% derate and the sign-off
capacitance scaling of x1.12 unless noted.

The four-lane derivative `alness_trk_l4` (48 channels, nine SRAMs, release 2.0 when signed
off) is being brought up and is not signed off. Its sources are the released ones with
revision 2, ECO 2's mends and `eco/alness_trk_l4.patch`, its flow configuration is
`flow/alness_trk_l4.mk` and its document *Alness-TRK with four lanes* (`doc/four_lanes.rst`).
Its first layout, r22, reached global routing and overflowed there
(`runs/r22_four_lanes.rst`). The figures below are r22's, from before ECO 2's mends joined its
sources, except the bench, coverage and mutants, which CI's groups gave on the copy with them
at 0880a8b.

| Target (derivative) | Limit | r22 and the derivative's copy |
|---|---|---|
| Pass, swap | at most 2,086, 40 cycles | 2,056, 11 (48 channels, all 17 bench items) |
| Code periods in the aligned worst block | none missing | none missing in three blocks of 48 dumps each |
| Synthesized cells, without the mapper's buffers | at most 93,000 | 85,068 |
| Die area | at most 5,600,000 um2 | 5,336,300 um2 (2829.12 x 1886.22 um) |
| Starting utilization, outline, keep-out | 52%, 1.5:1, 12% | 51.9%, 1.50:1, 12.0% |
| Scan chains | at most 270 flops, one domain each | 51 chains, at most 268 flops, all shifted on the first placement |
| Coverage | 90% of lines and branches | 98.244%, 96.807% |
| Mutants caught | 85% of 30, 70% of 20 control | 27 of 30, 15 of 20 (this draw) |
| `clk_core` insertion and skew | at most 2.7 ns, 0.6 ns | 2.176 to 2.540 ns, 0.364 ns after the tree (placement parasitics, r22) |
| `clk_core` flops behind a gate, enables | 90%, met | 97.4%, every macro clock pin; +5.603 ns |
| Setup and hold | no negative slack | -0.228 ns after the tree (r22); not routed |
| Routing | no overflow | 1,731 overflow at global route (r22) |
| Idle power, IR drop, DRC, LVS, views | as the release | not run |

### Closed

- ECO 2, the mends of five functional defects of release 1.2, as `eco/eco2_fixes.patch` on
  revision 2, laid out anew as r23: the sign-off command passed 29 of its 30 checks that apply, all but the typical-corner clock slew (156 ps against 150 on 6 pins), and the project's checks that ended passed (floorplan, four-state, scan shift through 43 chains, reset loads and its bad input, views read back, and the region report's clock part); the region report's idle power replay had not ended at landing. The bench's `reassign` and `reset_smp`
  runs test the four scheduler rules, each with its mend undone alone as a fault that the run
  catches, and `make eco2-reset-loads` judges the fifth (`make eco2-reset-loads-bad` shows it
  failing on release 1.2's loads). The four-lane derivative's patch applies on top of it, and
  its bench passes all 17 items (`runs/r23_eco2_new_layout.rst`).
- The documents state seven behaviours of the RTL that they had stated wrongly or left open:
  bit sync's lock dump and bin scan, a start's hold of the command register (up to 350
  cycles) and its completion after the write response, `WAIT_MAX`'s wrap and its blocks,
  `RES_INVALID`'s chip index, and when a stop of an active channel applies.
- The RTL at full size with `LANES` = 3, the Python reference model and its vectors, and the
  bench. Coverage and mutants pass in the sign-off command for both configurations, and CI
  runs both.
- Release 1.1: SIGNOFF PASS on r20, and its project checks (floorplan, four-state reset,
  scan shift through 43 chains, region report, views read back). On this session's new
  machine `make eco` rebuilt r20 from an empty build and its timing ECO printed r20's lines
  (-0.666 ns before, +0.037 ns slow setup and +0.053 ns fast hold after), so the shared
  scripts' new variables left the release's flow as it was. The sign-off command was not run
  on that rebuild.
- Release 1.2, tagged `v1.2`: clean-checkout `make signoff` of both configurations passed
  (3 h 56 min), and `signoff run --release` passed on each (`runs/release_1_2.rst`).
- Register map revision 2 as a functional ECO (`eco/`, `flow/eco1.tcl`, `make eco1`). The
  released RTL and scripts are unchanged and `make` still rebuilds r20. The script adds 115
  gates in free sites beside the registers that they feed, moves, resizes and removes no
  released cell, and routes only the 210 nets whose pins changed. No register or clock gate
  was added: the clears are decoded from the register file's request registers, and the
  gates of the scheduler and the measurement output open for every register request
  (`runs/r21_eco1_register_map_rev2.rst`).
- The bench for revision 2 (run `statistics`, in the patch): each clear in traffic, each
  clear's meeting with its event found at the ports and won by the clear, the ID, a clear as
  the first access after a core reset, and the record FIFO's bound in both of its cases, at
  the bound and one cycle past it. r20's mutant 15 (the FIFO one beat shallower) is caught
  there. The release's bench still passes on the release's RTL.
- A review of the change gave rows E1 to E5 of `doc/design_review.rst`. Two statements of the
  interface that the RTL never matched (the FIFO's bound, records of a disabled stream) are
  corrected for both revisions.

### Open

- **ECO 2's sign-off.** r23 fails the sign-off command's clock slew at the typical corner: 156 ps
  against 150 on 6 of 11,338 clock pins, the read-data flops of `u_nav_store` behind `g_nav`
  (`signoff/pending`). Setup, hold and the slow corner's slew pass. That leaf's driver is already
  an sg13g2_buf_16, about 250 um from its flops behind 0.19 pF of wire, so the flow's ECO variant
  now begins with `flow/clock_slew.tcl`: a buffer at the centre of the loads of each leaf with a
  pin over 135 ps at the typical corner, then the timing ECO. On a copy of r23's routed database
  it buffered two leaves of `g_nav` (156.0 and 147.5 ps) and left the worst clock pin at 130.2 ps,
  with no open, antenna or routing violation (19 min at 4 threads). The new layout r24 (the
  mends below, laid out by `make eco2-eco`) had reached the timing ECO at this landing: its worst
  typical clock pin read 71.9 ps after routing, so the stage passed it on unchanged. Its timing
  ECO went from -0.694 ns of slow setup to -0.204 ns in its first round (fast hold +0.032 ns,
  0 routing violations), and the landing stopped its second round
  (`runs/r24_eco2_waiting_block.rst`). Rerunning `make eco2-eco`, then the sign-off run and the
  project's checks, is next; `signoff/pending`'s row stays r23's until then.
- **The waiting block at a sample restart (mended, not laid out).** A sample restart that came in
  the few cycles between a block's completion and its take from idle left that block's passes
  unmuted, since `dropping` was set only while a block was active, and its passes could read ring
  words that the restarted writer rewrites. The restart now marks a waiting block
  (`drop_waiting`), and its take starts every pass muted (c37931c). `reset_smp`'s new sweep of ten
  sample resets one `clk_core` period apart across such a completion fails on the unmended RTL at
  one step (the fault `eco2_waiting_block_not_dropped`) and passes on the mend; the bench passes
  17 of 17 on the copy and on the four-lane copy. Only one step of the ten falls in the window,
  so the test depends on the bench's fixed clock phases. r23 does not have the mend.
- **A start muted by a restart.** A channel started at a prefetch that a restart then mutes keeps
  an unfilled delay line, which its next prefetch restores as filled. Only the first code period
  after a start is affected, and it is counted but never sent (reasoning, no test).
- **Idle power of r23.** Measured after the last landing by the same `make eco2-region-report`:
  10.46% (7.13 of 68.21 mW), within 15%, with the report passing. r24's is not measured yet.
- **Derivative's layout.** r22's global route overflowed by 1,731, 974 of it over the histogram,
  which stands upright between the lanes and the east end. With the histogram buried against
  the east wall the same netlist overflowed by 156, but that layout breaks the pin-channel rule
  of design review row L1. The layout and the histogram's supply connection are the next
  change. Nothing after global routing has run for the derivative, so release 2.0 is open.
- **Derivative's mutants.** Survivors 4, 19, 21 (`u_dump_arbiter.holding` inverted), 91, 96, 98,
  106 and 108 have no better test yet. The bars pass.
- **Derivative's bench.** The slowest back-end case, a wipe at a bit end, is counted from the RTL
  (*Alness-TRK with four lanes*) but no run reaches it at four lanes with aligned epochs. The new
  check that every code period arrives has not been seen to fail on a bad design.
- **Write-back path.** At four lanes the write-back from a lane to the channel-state memory still
  crosses the die twice in one cycle (`wb_sel` to `wb_data`). It met timing at placement but is
  not changed.
- **ECO 2 as a release.** `make signoff` now builds ECO 2 alone, and it has not yet been run from
  a clean checkout, nor `signoff run --release` on r23. `make signoff` does not yet build the
  derivative. ECO 1's script and targets (`flow/eco1.tcl`, `make eco1`) and release 1.1's
  layout are outside `make signoff` and CI, and run at the tag `v1.2`.
- **ECO 2's tests.** Defect 4's check that each channel's records after the reset are those of
  the block processed or skipped did not fire on release 1.2, since channel 26's records from the
  rewritten words happened to equal the processed block's; the test fails there on its other
  rule, that a pass begun after the reset skips the block. The gate-level runs have no RTL
  assertions, so at gate level only the behaviour of the gate test is checked. The reset-load
  check does not judge the sample ring macro's words, the handshake flops or the load enables,
  and the one-Gray-bit step and the one-cycle lag rest on the argument in design review row D2.
- **ECO 2's queues.** A queue word becomes visible one write-clock cycle later than in release
  1.2 (50 ns on the command queue, 8.33 ns on the response queue). No document states a queue
  latency.

- **Bench gap (release 1.2).** The released bench tries a clear one period after its meeting only
  for the three maxima. The derivative's bench tries it for `STATUS` and `DROPS` too.
- **Mutants without a test.** In r21's run six survive (the command numbers them anew):
  4 (`trk_wipe.sv:89`), 19 (`req_nav` stuck at 1), and 95, 97, 104 and 106 in control, the
  last five argued in e6e3164 and 6055408 as showing at no port. Mutant 4, new to this
  draw, is argued in `runs/r21_eco1_register_map_rev2.rst` as showing at no port (no proof).
  On ECO 2's copy (CI at 0880a8b) 19 survives, and 96, 98, 105 and 107 in control, the same
  changes as r21's 95, 97, 104 and 106; 4 was set aside there. None has a better test yet. The
  bars pass. A scratch study on r23's draw (numbers 19, 97, 99, 106 and 108 there, nothing of
  it committed) ran all 12 bench runs with each mutant and compared the port traces: 97, 99 and
  106 left them identical; 19 holds `g_nav` open and moves a few wipe records one `clk_core`
  cycle earlier with the same contents, which no document bounds; 108 stops every run on the
  state memory wrapper's gate assertion, which mutant runs do not carry. The only other view of
  19, 97 and 108 is a gate enable inside the design, which the bench does not reach, since
  gate-level runs share it.
- **Idle power at 48 channels.** The releases' ratio is measured with the workload's 36
  channels. The derivative's workload carries 48 and prints its windows, but without a routed
  layout its ratio has not been measured.
- **Power grid.** The core has no Metal5 straps (pdngen could not join them between the
  macros, PDN-0179). Metal5 is used over the flat macros and TopMetal1 covers the core. One
  try on the derivative's floorplan stopped with the same error (*Alness-TRK with four lanes*,
  section "Power grid").
- **Antennas, stricter reading.** A stricter copy of the kit's antenna deck, which credits a
  diffusion only once the metal up to the judged layer joins it, shows two released gate inputs
  at ratios 200.38 and 200.48 of 200 on both r20 and r21 (`runs/r21_eco1_register_map_rev2.rst`).
  The kit's deck, as sign-off runs it, passes. Not repaired, and not read on r23.
- **Faults in CI.** CI does not run the faults check, since it copies the build while CI's
  flow writes into it. `make signoff` and the release runs do.
- **DRC scope and fill.** Sign-off leaves out the kit's extra rules. They passed once on
  r20's GDS (862 rules, 105 min) and once on r21's (121 min), and have not been run on r23's. The block has no fill, and the
  kit's density rules fail 14 minimums on r20's GDS; the figures for the chip's fill are in
  `doc/integration.rst`.

### A metal-only version of ECO 1

The 1.x layout has no spare cells, so ECO 1 changes every layer. A metal-only version would
have needed, within about 30 um of the statistic registers, 73 two-input gates for the clears
(a NOR with one inverted input, or a NAND and an inverter each) and 3 OR gates, 10 buffers of
drive 4 or more, and about 30 gates of decode beside the register file's request registers,
with every gate's inputs tied off until used. The registers lie in about 400 by 500 um of the
east half, so spare clusters of four NAND2, four NOR2, two inverters and one buffer every
50 um there (about 80 clusters, some 900 cells) would have covered it.

## Releases

Release 1.2 is tagged `v1.2` (`runs/release_1_2.rst`): register map revision 2, r21, built
by `make signoff` from a clean checkout of fb07996 with an empty build (3 h 56 min, both
configurations' sign-off runs with `--record` and the project's checks of both passing, and
`runs/signoff.csv` written again unchanged), then `signoff run signoff/alness_trk.toml
--release` (SIGNOFF PASS, 31 checks, record 22 of 22) and `signoff run
signoff/alness_trk_eco1.toml --release` (SIGNOFF PASS, 32 checks, frozen, goals, faults and
record included) on that build. The tag is on the commit that adds that record, which differs
from fb07996 only in `runs/` and this file. Open at release 1.2: the list above.

Release 1.1 is tagged `v1.1` (`runs/release_1_1.rst`): r20 at 10cc63e, `signoff run
signoff/alness_trk.toml --release`, SIGNOFF PASS with 31 checks. Release 1.0 (`v1.0`,
`runs/release_1_0.rst`) was r19's layout at 4132a87, without the bit-sync assertion.

## Building and testing

The project needs these installed tools: the `signoff` command (the project's sign-off),
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang, Verilator, Icarus
Verilog, the IHP SG13G2 PDK (`$PDK_ROOT`), Python 3 with NumPy and pytest, ImageMagick for the
pictures, GNU patch and GNU make.

The test command, which CI runs through `.ci/run`:

    make ci

It runs, side by side, the model tests and the vector check, `signoff run --only
lock,design,bench,coverage,mutants` on the released design, on ECO 2's copy and on the four-lane
derivative's copy, and, for ECO 2 and the derivative each, the flow through global placement
with its checks (an unconstrained endpoint, a constraint that matches nothing, an illegal macro
or an unconnected supply fails it), the floorplan and scan target check and its bad input,
`signoff run --early` on the placed database, and the four-state and scan shift simulations
with their bad inputs. For ECO 2 it also runs the reset-load check and its bad input, and
the open-net check's bad input once. `.ci/run` from a clean clone of 9029343 with an empty HOME
passed here in 16 min 12 s on 15 cores. From a clean clone of 9751abb, run beside r24's timing
ECO and a Verilator build, it took 31 min 32 s and failed one bar: the derivative's control
mutants, 13 of 20 against 14, where mutants 101 and 102 (the same changes that the uncontended
runs set aside or proved equivalent) left empty proof logs. The derivative's mutants check alone, run again in that clone on the
otherwise idle machine, passed both bars (12 min; 102 proved, 101 still a survivor). The whole
`.ci/run` was not repeated before this landing. The checks of the derivative's routed layout are made the
same way into `build/l4/` (`make l4-scan-shift-final`, `make l4-views`, `make l4-views-check`,
`make l4-region-report`, `make l4-power-sources`); there is no routed layout yet.

`make signoff` builds ECO 2 and signs it off: `make eco2-eco` lays its copy in `build/eco2/src`
and runs the release's flow there to the timing ECO's GDS, in `build/eco2/flow`. The sign-off
command (with `--record`, writing its rows of `runs/signoff.csv`) then runs in the background
while the project's checks read the same databases (`build/signoff_run_eco2.log`,
`build/signoff_checks.log`), and it fails at the end with a list of what failed. Every release
target runs on the copy as `make eco2-TARGET`, for example `make eco2-place`,
`make eco2-cts`, `make eco2-final`, `make eco2-scan-shift-final`, `make eco2-region-report`,
`make eco2-views`, `make eco2-views-check` and `make eco2-reset-loads`, and
`make picture-eco2` draws its routed layout. Outputs go to `build/`. The released design's
targets (`make eco`, `make eco1`, ...) are unchanged and are run at the tag `v1.2`.

Each stage is redone when the content of its inputs changes, not their dates, since a new
checkout dates every file anew (`flow/restart.py`, and stamps for the copies and `make eco1`).
Any change to a tracked file lays ECO 2's copy anew, so no `eco2-` target may run while its
flow or sign-off run reads the copy. The layout repeats itself exactly only at a fixed thread
count, so the Makefile pins them: 8 for placement, 6 for the clock tree, 8 for routing and the
timing ECO. On a 15-core machine with 47 GB, `make eco2-eco` from an empty build took 94 min
(detailed routing 38 min of it) and the sign-off run took 42 min beside the checks, the idle power
replay longest (`runs/r23_eco2_new_layout.rst`). At fb07996, `make signoff` of releases 1.1
and 1.2 took 3 h 56 min (`runs/release_1_2.rst`).
