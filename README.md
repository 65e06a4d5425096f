# Alness-TRK

Alness-TRK is the tracking back end of a standalone GPS L1 C/A receiver, built flat in IHP
SG13G2 at 120 MHz. Real 2-bit IF samples at 16.368 MHz enter a two-clock sample ring, three
correlator lanes work 36 channels in twelve passes of each quarter-millisecond block, and a
shared back end finds bit sync, strips predicted data bits, closes the carrier and code
loops and sends 128-bit measurement records on a 64-bit stream. Registers are reached over
the chip's 20 MHz register ring. The block has eight SRAM macros, three asynchronous clocks
(`clk_core`, `clk_smp`, `clk_ring`) and two modes (`func`, `shift`).

![Routed layout with signal and clock wires, run r12](runs/r12_routed.png)

The specification is in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`, the review table in `doc/design_review.rst` and the chip-level notes in
`doc/integration.rst`.

## Status

The design is not signed off. The RTL is frozen at commit df2bbe6 (see below). r12 took the
clock tree of the RTL before that fix (47c7725) through routing, antenna repair, fill and
GDS with no router violation, and the sign-off command's first full run is on it
(`runs/r12_route_82e3c40.rst`, `runs/r12_signoff.rst`). r13 took the frozen RTL through the
same flow to global routing without overflow, and its detailed routing was stopped to give
the cores to the sign-off run (`runs/r13_frozen_df2bbe6.rst`). The design is flat, so flat timing across a
hierarchy does not apply. Figures below name the run and commit that made them.

The sign-off command's first full run (`signoff run signoff/alness_trk.toml`, both modes,
slow, typical and fast corners) reads r12's routed layout from a checkout of 82e3c40 with
the RTL of 47c7725. Each miss is in `runs/r12_signoff.rst` and has a row in
`signoff/pending`.

| Checks | Result (r12) |
|---|---|
| lock, design, size, bench, coverage, placement, macros, grid, antenna, routing, lvs, corners, clocks, sdc, constrained, exceptions | pass |
| slack | setup -6.221 ns at the slow corner (689 endpoints); hold -0.346 ns at the fast corner (611) |
| electrical | 560 slew and 192 capacitance misses at the slow corner; 4 clock roots with a fanout of 16 |
| parasitics | the 28 clock trunk nets carry none |
| rtl, structure, equiv, crossings, power, ir; gatesim on the final netlist | not run: the final netlist names 28 trunk nets like their buffers, and the reader stops |
| mutants, drc, goals, faults, record, levels | not reported when this was written: five of the DRC deck's seven parts had found nothing, two were still running |

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Pass, first sample to the next pass's first sample | at most 2,086 cycles | 2,056 | bench `workload`, 21cb2e6 |
| Swap, last sample to the next pass's first sample | at most 40 cycles | 11 | bench `workload`, 21cb2e6 |
| Wait between blocks (reported only) | none | 5,370 cycles | bench `workload`, 21cb2e6 |
| LANES nearest 31,000 cells | 3 to 5 | 3 (69,369 logic cells; 80,595 at 4) | r01 |
| Synthesized cells, without the mapper's buffers | at most 1.5 x 62,000 | 72,955 | r13, df2bbe6 |
| Starting utilization | 52% | 52.1% (die 2625.60 x 1750.14 um) | r11, 47c7725 |
| Outline | 1.5:1, long side east-west | 1.50:1 | floorplan check, r11 |
| South-west keep-out | 12% of the outline | 12.00% | floorplan check, r11 |
| Placed `clk_core` WNS, slow corner | -0.42 ns or better | -0.375 ns (TNS -2.87 ns, 8 endpoints) | r11, 47c7725 |
| Scan chains | at most 300 flops, one domain each | 43 chains, 11,400 flops; shifted in `make scan-shift` | CI |
| Coverage | 90% of lines and branches | 98.13% lines, 96.67% branches | sign-off command, 21cb2e6 |
| Mutants caught | 26 of 30, 14 of 20 control | 27 of 30, 14 of 20 | sign-off command, 21cb2e6 |
| `clk_core` insertion delay | at most 2.7 ns | 2.623 to 2.971 ns (scheduler region highest), placement parasitics | clock report, r13, df2bbe6 |
| `clk_core` skew | at most 0.6 ns | 0.348 ns; `clk_smp` 0.044 ns, `clk_ring` 0.044 ns (at most 0.8 ns) | clock report, r13, df2bbe6 |
| `clk_core` flops behind a regional gate | at least 90% | 97.0%, and every macro clock pin | clock report, r13, df2bbe6 |
| Gate enable setup | met | 5.012 ns or more | clock report, r13, df2bbe6 |
| Idle standard-cell power | at most 15% of full load | 13.89% (2.31 of 16.66 mW, 36 channels at full load), placement parasitics, typical corner | `flow/idle_power.py --estimate`, r13, df2bbe6 |
| Global route overflow | none | 0 | r12, r13 |
| Detailed route violations | none | 0 after three antenna rounds | r12 |
| Static IR drop | at most 3% per rail | not measured: the sign-off command's drop analysis did not run on r12 | sign-off r12 |
| Setup and hold at sign-off | no negative slack | setup -6.221 ns (slow), hold -0.346 ns (fast) | sign-off r12, 47c7725 |
| DRC and LVS | clean | LVS pass; DRC five of seven deck parts clean, two not finished | sign-off r12, 47c7725 |

### RTL freeze

The RTL is frozen at commit df2bbe6. Any later change to `rtl/` needs a reason from a report,
a review or a failing test, named in its commit message. The testbench is not frozen: 21cb2e6
added the check that the engine rests with no channel active.

### Closed

- The whole RTL at full size with `LANES` = 3, one module per file; the bench passes on it
  (16 items: eleven runs, about 37 s together).
- The Python reference model and its vectors (`make vectors`), with 127 model tests.
- Coverage and mutants pass in the sign-off command, and CI runs both.
- The project's own four-state reset simulation (`make fourstate`) and scan shift
  simulation (`make scan-shift`, and `make scan-shift-final` on the routed layout), each seen
  to fail on its bad input.
- Placed `clk_core` WNS of -0.375 ns at the slow corner (r11), within the -0.42 ns target.
- Constraints for both modes; the floorplan check and flow checks, each seen to reject a bad
  input; `signoff run --early` passes lock, sdc, constrained and exceptions.
- The clock trunk, regional gates and leaf trees (`flow/clock_tree.tcl`,
  `flow/after_clock_tree.tcl`) and the per-region clock report (`make clock-report`, and
  `make clock-report-final` on the routed layout, seen to fail on a macro clock pin moved onto
  the trunk).
- Global routing without overflow (r12, r13), detailed routing with no violation, antenna
  repair to no violation, fill and GDS (r12).
- The netlist flaw that kept the regional gates open with no channel active (df2bbe6), and a
  bench check that fails on the flawed netlist (21cb2e6). The idle ratio on placement
  parasitics is 13.89% (r13).

### Open

- **Detours round the state SRAM.** Global routing takes 12 of 17 Metal5 tracks as used over
  every upright SRAM, where the detailed router finds them free, so nets that cross the
  scheduler's state SRAM inside the core are routed round it (a 352 um net became 2,133 um
  in r12). Repair before routing sized their drivers for the short path, and after routing
  the slow corner misses setup by 6.221 ns over 689 endpoints, with 560 slew and 192
  capacitance misses (sign-off r12). The cure is the floorplan or the router's model: the
  state SRAM at the core's edge where no net crosses it, or Metal5 left free over the SRAMs.
  The ECO stage cannot mend it, because it reroutes with the same model; on r12 it was
  stopped in its first routing pass.
- **Hold.** The padding of the ungated branches balances the slow corner only, and the
  routed r12 misses hold by 0.346 ns at the fast corner (611 endpoints) and 0.330 ns at the
  slow one (sign-off r12). The ECO's hold repair (1,015 buffers on r12) has not been routed.
- **Trunk net names (fixed in 268d5c2, not yet run).** r12's and r13's trunk nets carry the
  names of their buffers, so 28 nets lost their parasitics and the sign-off command could
  not read the netlist: rtl, structure, equiv, crossings, power and ir did not run on r12
  (listed in `signoff/pending`). New runs name the nets apart, and the ECO renames them in
  older databases.
- **Insertion delay.** 2.971 ns against 2.7 ns (r13 clock report, placement parasitics).
  Every region's earliest sink is at 2.62 ns or later, so the trunk, the gate and the
  die-wide leaf trees must all shorten, which needs each region's cells kept together.
  `clk_ring`, `clk_smp` and the reader's ungated branch have root buffers with a fanout of
  16 against the kit's 8 (sign-off r12, electrical).
- **The frozen RTL is not routed.** r13 reached global routing without overflow; its
  detailed routing was stopped to give the cores to r12's sign-off run. The hand-off views
  (`make views`), the idle ratio on the final netlist and `make signoff` from a clean
  checkout have not been run on a routed database.
- **Idle power** is 13.89% on r13's placement with estimated parasitics; the requirement
  asks for the final netlist and its extracted parasitics. The full-load window carries 36
  channels (three lanes), not 48.
- **Power grid.** The core has no Metal5 straps (pdngen could not join them between the
  macros, PDN-0179). Metal5 is used over the flat macros and TopMetal1 covers the core.
- **SRAM antenna protection.** The SRAMs' LEFs carry no antenna values, so the sign-off
  antenna check cannot see nets into them. No diode has been placed at their inputs, and
  the kit's stricter antenna deck has not been run.
- **Bench.** The restart race of bit sync (review row S6) is timed from a probe of internal
  signals, so a latency change can move it off the race without the run failing, and the
  check passes whether or not the stale write is dropped. The new rest check (21cb2e6)
  probes one channel after the idle window, not inside it. The bench takes about 37 s of
  its 40 s budget on a loaded machine.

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
`signoff run --early` on the placed database, and the four-state and scan shift simulations
with their bad inputs. CI places without the timing- and routability-driven passes, which
`make place` and `make final` use, since its checks do not depend on them.
From a clean clone with an empty HOME, `.ci/run` took 21 minutes 9 seconds at 4626990, on
a machine that was running two flow jobs beside it.

Other targets: `make place`, `make cts`, `make clock-report`, `make final` (to GDS), `make
eco` (the timing ECO on the routed layout, whose result is the one signed off and handed
over), `make clock-report-final`, `make scan-shift-final`, `make idle-power`, `make views`
(GDS, LEF, Liberty at slow, typical and fast, netlist, SPEF and SDC for both modes, each in
an OpenROAD session of its own), `make picture-routed`, `make power-sources` (regenerates
`signoff/alness_trk.power.toml`), and `make signoff`, which rebuilds the design to the ECO's
GDS and runs the sign-off command, the project's own checks and the views, and fails at the
end with a list of what failed. Outputs go to `build/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `alness_trk` |
| `tb/` | self-checking top-level testbench, four-state and scan shift benches |
| `model/` | Python reference model and the vector generator |
| `tests/cases/` | generated vectors and bad inputs for the project's checks |
| `constraints/` | SDC by clock and interface, one file per mode |
| `flow/` | flow configuration and hook scripts |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `doc/` | specification, interface, review table, integration notes |
| `runs/` | run table and run records |
