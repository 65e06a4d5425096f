# Alness-TRK

Alness-TRK is the tracking back end of a standalone GPS L1 C/A receiver, built flat in IHP
SG13G2 at 120 MHz. Real 2-bit IF samples at 16.368 MHz enter a two-clock sample ring, three
correlator lanes work 36 channels in twelve passes of each quarter-millisecond block, and a
shared back end finds bit sync, strips predicted data bits, closes the carrier and code
loops and sends 128-bit measurement records on a 64-bit stream. Registers are reached over
the chip's 20 MHz register ring. The block has eight SRAM macros, three asynchronous clocks
(`clk_core`, `clk_smp`, `clk_ring`) and two modes (`func`, `shift`).

![Routed layout of r25, ECO 3 laid out anew, signal and clock wires](runs/r25_routed.png)

The specification is in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`, the review table in `doc/design_review.rst` and the chip-level notes in
`doc/integration.rst`. Register map revision 2 is described beside revision 1 in the patched
copies of the first two (`eco/register_map_rev2.patch`, applied by `make eco1-src` in
`build/eco1/src/doc`). The mends of ECO 2 are `eco/eco2_fixes.patch`, applied after revision 2,
and those of ECO 3 are `eco/eco3_fixes.patch`, applied after both by `make eco3-src`. `runs/index.rst` holds the run table and `runs/narrative.rst` the story.

## Status

ECO 3 (`signoff/alness_trk_eco3.toml`) is the design to hand over, and it is signed off. It is
register map revision 2 with ECO 2's mends of five functional defects of release 1.2 (design
review rows F1 to F4 and D2) and of a sample restart between a block's completion and its take,
and with ECO 3's mends of two defects in the scheduler's handling of a sample restart while passes
run (rows F5 and F6, `eco/eco3_fixes.patch`). It was laid out anew as r25 by the release's own
flow and scripts in the patched copy (`make eco3-eco`, `runs/r25_eco3_restart_in_passes.rst`).
Its full sign-off run (`signoff run signoff/alness_trk_eco3.toml -j 6 --record` at 2772a7f)
gave SIGNOFF PASS with 30 checks, and the project's checks passed on the same build. It is not yet a release: no
clean-checkout `make signoff` has been run on it, so it has no tag. `signoff/pending` lists
nothing.

ECO 2 (`signoff/alness_trk_eco2.toml`) was signed off on r24 at 8e4d14d (`signoff run --release`
passed at d96abde) and is superseded by ECO 3. Its configuration, faults and `make eco2-*`
targets stay in the tree outside `make signoff` and CI, and build r24's design at 8e4d14d.
Release 1.1 (`signoff/alness_trk.toml`) is r20, the layout of the frozen RTL after its timing
ECO, and release 1.2 (`signoff/alness_trk_eco1.toml`, tag `v1.2`) is r21, a functional ECO on
r20's routed database that brings register map revision 2. Both were signed off and released
(`runs/release_1_2.rst`). They keep the five defects, and `make signoff` at the tag `v1.2` builds
them.

| Target | Limit | Release 1.2, r21 (ECO 1) | ECO 3, r25 |
|---|---|---|---|
| Pass, first sample to the next pass's first sample | at most 2,086 cycles | 2,056 | 2,056 |
| Swap, last sample to the next pass's first sample | at most 40 cycles | 11 | 11 |
| LANES nearest 31,000 cells | 3 to 5 | 3 (r01: 69,369 logic cells; 80,595 at 4) | 3 |
| Synthesized cells, without the mapper's buffers | at most 1.5 x 62,000 | 73,059 (patched RTL) | 73,296 |
| Die area (locked goal) | at most 4,595,200 um2 | 4,595,168 um2 (2625.60 x 1750.14 um) | the same |
| Starting utilization, outline, keep-out | 52%, 1.5:1, 12% | 52.0%, 1.50:1, 12.00% | the same |
| Scan chains | at most 300 flops, one domain each | 43 chains, 11,332 flops, at most 274, all shifted | 43 chains, 11,339 flops, at most 274, all shifted |
| Coverage | 90% of lines and branches | 98.394%, 96.947% | 98.491%, 96.970% (the copy's bench) |
| Mutants caught | 85% of 30, 70% of 20 control | 28 of 30, 16 of 20 | 28 of 30, 16 of 20 |
| Equivalence | every register proved | r21 netlist against the patched RTL's synthesis, 6 of 6 | final netlist against the patched RTL's synthesis, 6 of 6 (11,347 registers) |
| Setup and hold | no negative slack | setup +0.0345 ns (slow); hold +0.053 ns (fast) | setup +0.004 ns (slow); hold +0.050 ns (fast) |
| Slew, capacitance, fanout | within limits | all within; worst 277.1 fF of 300 | all within; worst 268.9 fF of 300; fanout 8 of 8; clock slew at the typical corner 55.4 ps of 150 |
| `clk_core` insertion and skew | at most 2.7 ns, 0.6 ns | 2.178 to 2.576 ns, 0.397 ns | 2.257 to 2.582 ns, 0.324 ns (region report) |
| `clk_core` flops behind a regional gate | at least 90% | 97.0% (10,348 of 10,672), every macro clock pin | 97.0% (10,353 of 10,678), every macro clock pin |
| Gate enable setup | met | +5.535 ns or more (`g_bsync`) | +5.503 ns or more (`g_sched`) |
| Idle standard-cell power | at most 15% of full load | 11.20% (7.78 of 69.46 mW) | 10.54% (7.22 of 68.54 mW) |
| Static IR drop | at most 3% per rail | 0.043% (0.516 mV) | 0.087% (1.038 mV, VSS) |
| Routing, DRC and LVS | clean | 0 router violations, DRC and LVS clean | 0 overflow, 0 router violations, DRC (590 rules) and LVS clean |
| Defects of release 1.2 and ECO 2 | each test fails on the unmended design and passes on the mend | present | mended; 9 faults caught by their runs (four scheduler rules of ECO 2, the waiting block, the three parts of ECO 3's mends, and bit sync's generation check), reset-load check 482 of 482 (470 fail on release 1.2) |

The release 1.2 figures are from r21's full sign-off run with `--record` and its project checks
(`runs/r21_eco1_register_map_rev2.rst`), repeated figure for figure by the clean-checkout
`make signoff` at fb07996 (`runs/release_1_2.rst`). The ECO 3 figures are from r25's full
sign-off run with `--record` at 2772a7f and from `make eco3-region-report`,
`make eco3-scan-shift-final`, `make eco3-check-floorplan`, `make eco3-fourstate`,
`make eco3-reset-loads` and `make eco3-views-check` on the same build at 2772a7f. ECO 2's
figures on r24 are in `runs/r24_eco2_waiting_block.rst`. The idle ratio is measured with the
workload's 36 channels. All figures read the slow corner with the constraints' 5% derate and the
sign-off capacitance scaling of x1.12 unless noted.

The four-lane derivative `alness_trk_l4` (48 channels, nine SRAMs, release 2.0 when signed
off) is being brought up and is not signed off. Its sources are the released ones with
revision 2, the mends of ECO 2 and ECO 3 and `eco/alness_trk_l4.patch`, its flow configuration is
`flow/alness_trk_l4.mk` and its document *Alness-TRK with four lanes* (`doc/four_lanes.rst`).
Its first layout, r22, reached global routing and overflowed there
(`runs/r22_four_lanes.rst`). The figures below are r22's, from before the mends of ECO 2 and
ECO 3 joined its sources, except the bench, coverage and mutants, which `signoff run
signoff/alness_trk_l4.toml --only lock,design,bench,coverage,mutants` gave on the copy with them
at 2772a7f.

| Target (derivative) | Limit | r22 and the derivative's copy |
|---|---|---|
| Pass, swap | at most 2,086, 40 cycles | 2,056, 11 (48 channels, all 17 bench items) |
| Code periods in the aligned worst block | none missing | none missing in three blocks of 48 dumps each |
| Synthesized cells, without the mapper's buffers | at most 93,000 | 85,068 |
| Die area | at most 5,600,000 um2 | 5,336,300 um2 (2829.12 x 1886.22 um) |
| Starting utilization, outline, keep-out | 52%, 1.5:1, 12% | 51.9%, 1.50:1, 12.0% |
| Scan chains | at most 270 flops, one domain each | 51 chains, at most 268 flops, all shifted on the first placement |
| Coverage | 90% of lines and branches | 98.499%, 96.980% |
| Mutants caught | 85% of 30, 70% of 20 control | 27 of 30, 15 of 20 |
| `clk_core` insertion and skew | at most 2.7 ns, 0.6 ns | 2.176 to 2.540 ns, 0.364 ns after the tree (placement parasitics, r22) |
| `clk_core` flops behind a gate, enables | 90%, met | 97.4%, every macro clock pin; +5.603 ns |
| Setup and hold | no negative slack | -0.228 ns after the tree (r22); not routed |
| Routing | no overflow | 1,731 overflow at global route (r22) |
| Idle power, IR drop, DRC, LVS, views | as the release | not run |

### Closed

- ECO 3, the mends of two defects in the scheduler's handling of a sample restart while passes
  run, as `eco/eco3_fixes.patch` after ECO 2's, laid out anew as r25: SIGNOFF PASS with 30 checks (`signoff run
  signoff/alness_trk_eco3.toml -j 6 --record` at 2772a7f), and the project's checks passed on the
  same build (floorplan, four-state, scan shift through 43 chains, reset loads and its bad input,
  views written and read back, and the region report). Pass 11's prefetch of the next block is
  muted only when that block is dropped whole, a muted prefetch neither applies a waiting command
  nor finds a waiting start passed, and a waiting start is not decided from idle after a dropped
  block. `reset_smp`'s new scenario fails on ECO 2's scheduler, and each of the three parts of
  the mends undone alone is a fault that it catches. The timing ECO took two rounds (-0.548 ns
  before; +0.004 ns slow setup and +0.050 ns fast hold in the flow's reading after). The four-lane derivative's patch applies on top, and its bench
  passes all 17 items (`runs/r25_eco3_restart_in_passes.rst`).
- ECO 2, the mends of five functional defects of release 1.2 and of a sample restart between a
  block's completion and its take, as `eco/eco2_fixes.patch` on revision 2, laid out anew as
  r24 (superseded by ECO 3, which keeps these mends): SIGNOFF PASS with 30 checks (`signoff run signoff/alness_trk_eco2.toml -j 6 --record`
  at 8e4d14d), and the project's checks passed on the same build (floorplan, four-state, scan
  shift through 43 chains, reset loads and its bad input, views written and read back, and the
  region report). The timing ECO took three rounds (-0.694 ns before; +0.135 ns slow setup and
  +0.032 ns fast hold after). The typical-corner clock slew that r23 failed is 71.2 ps of 150,
  with no leaf buffered by the new clock slew stage. The bench's `reassign` and `reset_smp`
  runs test the scheduler rules, each mend undone alone as a fault that its run catches (5 of
  5), and `make eco2-reset-loads` judges the reset loads (`make eco2-reset-loads-bad` shows it
  failing on release 1.2's loads). The four-lane derivative's patch applies on top of it, and
  its bench passes all 17 items (`runs/r24_eco2_waiting_block.rst`).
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

- **The waiting block's test.** `reset_smp`'s sweep of ten sample resets one `clk_core` period
  apart across a block's completion hits the two-cycle window at one step (step 4) in the bench's
  fixed clock phases; steps 0 to 3 lose the block and 5 to 9 fall after the take. The test writes
  the sample driver's first and last block directly, and its check after the sweep reads only
  two records of each channel.
- **A start muted by a restart.** A channel started at a prefetch that a restart then mutes keeps
  an unfilled delay line, which its next prefetch restores as filled. Only the first code period
  after a start is affected, and it is counted but never sent (reasoning, no test).
- **Derivative's layout.** r22's global route overflowed by 1,731, 974 of it over the histogram,
  which stands upright between the lanes and the east end. With the histogram buried against
  the east wall the same netlist overflowed by 156, but that layout breaks the pin-channel rule
  of design review row L1. The layout and the histogram's supply connection are the next
  change. Nothing after global routing has run for the derivative, so release 2.0 is open.
- **Derivative's mutants.** With ECO 3's mends the derivative's draw catches 27 of 30 and 15 of
  20 in control (at 2772a7f), one above its control bar; with ECO 2's it caught 14 of 20.
  Survivors 4, 19, 21 (`u_dump_arbiter.holding` inverted), 91, 97, 99, 107 and 108 have no
  better test. A control mutant of ECO 2's draw (102) was proved equivalent only when the proof
  had time: at `patience = 4` it stayed undecided under load (CI at 5b88f83 failed at 13 of
  20), so the derivative's configuration sets `patience = 8` (a366f3f). Survivor 91 (lane 3's `shadow_fresh` stuck at 0 in
  `prefetch_direct`, only in the derivative's draw) was probed with a scratch reassignment of
  lane 3's first channel over a resident one: the bench passed with the mutant on, since the
  restore that it forces only reads the old delay word, which `live_unfilled` then ignores. The
  probe is not kept.
- **Derivative's bench.** The slowest back-end case, a wipe at a bit end, is counted from the RTL
  (*Alness-TRK with four lanes*) but no run reaches it at four lanes with aligned epochs. The new
  check that every code period arrives has not been seen to fail on a bad design.
- **Write-back path.** At four lanes the write-back from a lane to the channel-state memory still
  crosses the die twice in one cycle (`wb_sel` to `wb_data`). It met timing at placement but is
  not changed.
- **ECO 3 as a release.** `make signoff` now builds ECO 3 alone, and it has not yet been run from
  a clean checkout. `signoff run --release` has not been run on r25. `make signoff` does not yet build the derivative. ECO 2's
  configuration and targets (`signoff/alness_trk_eco2.toml`, `make eco2-*`) are outside
  `make signoff` and CI and built r24 at 8e4d14d. ECO 1's script and targets (`flow/eco1.tcl`,
  `make eco1`) and release 1.1's layout are outside them too, and run at the tag `v1.2`.
- **RTL runs from a random start.** A scratch run of the bench on the RTL with
  `+verilator+rand+reset+2` stopped at about 5 us on `trk_sram_512x64`'s assertion that no access
  follows a closed gate; it also does so without ECO 2's mends. The sign-off command's RTL runs
  start from zeros, and its gate-level runs from random starts carry no RTL assertion and pass.
  The cause was not looked into, and the run was not repeated on ECO 3's copy.
- **ECO 2's tests.** Defect 4's check that each channel's records after the reset are those of
  the block processed or skipped did not fire on release 1.2, since channel 26's records from the
  rewritten words happened to equal the processed block's; the test fails there on its other
  rule, that a pass begun after the reset skips the block. The gate-level runs have no RTL
  assertions, so at gate level only the behaviour of the gate test is checked. The reset-load
  check does not judge the sample ring macro's words, the handshake flops or the load enables,
  and the one-Gray-bit step and the one-cycle lag rest on the argument in design review row D2.
- **ECO 3's tests.** `sample_resets_near_prefetches` in `reset_smp` places the restarts for
  defect F5 at two positions only, a few cycles before pass 11 begins and up to 16 cycles after,
  from the block's last ring word, a lead of 27 + 11 x `LANES` cycles and `PASS_MAX`. The lead
  was measured once with a scratch probe inside the design (not kept), and `WAIT_MAX` confirms at
  the ports only on which side of pass 11's start each restart fell, not that the second one
  came before pass 11's prefetch (about 33 cycles after its start); the probe put the restart
  seen 11 cycles after the start and lane 0's prefetch 45 cycles after it. Records are compared
  with the reference up to block 3 only, and the scenario does not itself catch a pass 11 that
  runs unmuted after an earlier restart (other `reset_smp` tests do).
- **A restart in the cycle of pass 11's prefetch.** A restart seen in the very cycle in which pass
  11 starts its prefetch of the next block is taken as after that prefetch. If the next block
  had also completed before the restart (an overrun), it is dropped whole while its pass 0
  channels were loaded active, and a start pending for it is applied although the block is not
  processed (reasoning, no test).
- **ECO 2's queues.** A queue word becomes visible one write-clock cycle later than in release
  1.2 (50 ns on the command queue, 8.33 ns on the response queue). No document states a queue
  latency.

- **Bench gap (release 1.2).** The released bench tries a clear one period after its meeting only
  for the three maxima. The derivative's bench tries it for `STATUS` and `DROPS` too.
- **Mutants without a test.** In r21's run six survive (the command numbers them anew):
  4 (`trk_wipe.sv:89`), 19 (`req_nav` stuck at 1), and 95, 97, 104 and 106 in control, the
  last five argued in e6e3164 and 6055408 as showing at no port. Mutant 4, new to this
  draw, is argued in `runs/r21_eco1_register_map_rev2.rst` as showing at no port (no proof).
  In r24's sign-off run and again in r25's 4 and 19 survive, and 96, 98, 105 and 107 in
  control, the same changes as r21's 95, 97, 104 and 106 (in CI's run at 0880a8b 4 was set
  aside). None has a better test yet. The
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
  The kit's deck, as sign-off runs it, passes. Not repaired, and not read on r23 to r25.
- **Faults in CI.** CI does not run the faults check, since it copies the build while CI's
  flow writes into it. `make signoff` and the release runs do.
- **DRC scope and fill.** Sign-off leaves out the kit's extra rules. They passed once on
  r20's GDS (862 rules, 105 min) and once on r21's (121 min), and have not been run on r23's to
  r25's. The block has no fill, and the kit's density rules fail 14 minimums on r20's GDS; the
  figures for the chip's fill are in `doc/integration.rst`.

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
lock,design,bench,coverage,mutants` on the released design, on ECO 3's copy and on the four-lane
derivative's copy, and, for ECO 3 and the derivative each, the flow through global placement
with its checks (an unconstrained endpoint, a constraint that matches nothing, an illegal macro
or an unconnected supply fails it), the floorplan and scan target check and its bad input,
`signoff run --early` on the placed database, and the four-state and scan shift simulations
with their bad inputs. For ECO 3 it also runs the reset-load check and its bad input, and
the open-net check's bad input once. `.ci/run` from a clean clone of 2772a7f with an empty HOME passed here
in 20 min 32 s on 15 cores, run beside r25's detailed routing (8 threads). ECO 3's draw caught 28
of 30 and 16 of 20 in control there, and the derivative's 27 of 30 and 15 of 20. CI at 5b88f83 had failed on the derivative's
control mutants (13 of 20, 102 undecided) before its configuration went to `patience = 8`. The checks of the derivative's routed layout are made the
same way into `build/l4/` (`make l4-scan-shift-final`, `make l4-views`, `make l4-views-check`,
`make l4-region-report`, `make l4-power-sources`); there is no routed layout yet.

`make signoff` builds ECO 3 and signs it off: `make eco3-eco` lays its copy in `build/eco3/src`
and runs the release's flow there to the timing ECO's GDS, in `build/eco3/flow`. The sign-off
command (with `--record`, writing its rows of `runs/signoff.csv`) then runs in the background
while the project's checks read the same databases (`build/signoff_run_eco3.log`,
`build/signoff_checks.log`), and it fails at the end with a list of what failed. Every release
target runs on the copy as `make eco3-TARGET`, for example `make eco3-place`,
`make eco3-cts`, `make eco3-final`, `make eco3-scan-shift-final`, `make eco3-region-report`,
`make eco3-views`, `make eco3-views-check` and `make eco3-reset-loads`, and
`make picture-eco3` draws its routed layout. Outputs go to `build/`. ECO 2's targets
(`make eco2-TARGET` into `build/eco2`) work the same way and built r24 at 8e4d14d. The released
design's targets (`make eco`, `make eco1`, ...) are unchanged and are run at the tag `v1.2`.

Each stage is redone when the content of its inputs changes, not their dates, since a new
checkout dates every file anew (`flow/restart.py`, and stamps for the copies and `make eco1`).
Any change to a tracked file lays ECO 3's copy anew, so no `eco3-` target may run while its
flow or sign-off run reads the copy. The layout repeats itself exactly only at a fixed thread
count, so the Makefile pins them: 8 for placement, 6 for the clock tree, 8 for routing and the
timing ECO. On a 15-core machine with 47 GB, `make eco3-eco` from an empty build took 2 h 0 min
for r25, run beside CI and bench runs (detailed routing 47 min of it, the timing ECO 34 min), and
the sign-off run took 70 min beside the checks. The region report's idle power replay is
the longest check: its RTL build took about 90 min at 4 threads for r24, its netlist build 8 min
and its replay 45 min (`runs/r24_eco2_waiting_block.rst`, `runs/r25_eco3_restart_in_passes.rst`). At fb07996, `make signoff` of releases 1.1
and 1.2 took 3 h 56 min (`runs/release_1_2.rst`).
