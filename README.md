# Alness-TRK

Alness-TRK is the tracking back end of a standalone GPS L1 C/A receiver, built flat in IHP
SG13G2 at 120 MHz. Real 2-bit IF samples at 16.368 MHz enter a two-clock sample ring, three
correlator lanes work 36 channels in twelve passes of each quarter-millisecond block, and a
shared back end finds bit sync, strips predicted data bits, closes the carrier and code
loops and sends 128-bit measurement records on a 64-bit stream. Registers are reached over
the chip's 20 MHz register ring. The block has eight SRAM macros, three asynchronous clocks
(`clk_core`, `clk_smp`, `clk_ring`) and two modes (`func`, `shift`).

![Routed layout with signal and clock wires, run r14](runs/r14_routed.png)

The specification is in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`, the review table in `doc/design_review.rst` and the chip-level notes in
`doc/integration.rst`. How the layout got here, run by run, is told in `runs/narrative.rst`,
and `runs/index.rst` holds the run table.

## Status

The design is not signed off. The RTL is frozen at commit df2bbe6. The current layout is
r14 (`runs/r14_east_state_sram.rst`), the frozen RTL to GDS with the channel-state SRAM at
the east edge, followed by its timing ECO. The sign-off command's one full run to its verdict
was made on r12 (`runs/r12_signoff_full.rst`). The design is flat, so flat timing across a
hierarchy does not apply. Figures below name the run and commit that made them.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Pass, first sample to the next pass's first sample | at most 2,086 cycles | 2,056 | bench `workload`, 21cb2e6 |
| Swap, last sample to the next pass's first sample | at most 40 cycles | 11 | bench `workload`, 21cb2e6 |
| Wait between blocks (reported only) | none | 5,370 cycles | bench `workload`, 21cb2e6 |
| LANES nearest 31,000 cells | 3 to 5 | 3 (69,369 logic cells; 80,595 at 4) | r01 |
| Synthesized cells, without the mapper's buffers | at most 1.5 x 62,000 | 72,955 (r14); 72,999 counted by the sign-off command on r12 | r14, df2bbe6 |
| Starting utilization | 52% | 52.1% (die 2625.60 x 1750.14 um) | floorplan check, r14 |
| Outline | 1.5:1, long side east-west | 1.50:1 | floorplan check, r14 |
| South-west keep-out | 12% of the outline | 12.00% | floorplan check, r14 |
| Placed `clk_core` WNS, slow corner | -0.42 ns or better | -0.375 ns (TNS -2.87 ns, 8 endpoints) | r11, 47c7725 |
| Scan chains | at most 300 flops, one domain each | 43 chains, 11,400 flops, at most 276; shifted on the routed netlist | `make scan-shift` on r14's `6_final.odb` |
| Coverage | 90% of lines and branches | 98.13% lines, 96.67% branches | sign-off command, 21cb2e6 |
| Mutants caught | 26 of 30, 14 of 20 control | 27 of 30, 14 of 20 | sign-off command, 21cb2e6 |
| `clk_core` insertion delay | at most 2.7 ns | 2.361 to 2.634 ns, extracted parasitics | clock report on r14's routed layout |
| `clk_core` skew | at most 0.6 ns | 0.272 ns; `clk_smp` 0.088 ns, `clk_ring` 0.139 ns (at most 0.8 ns) | clock report on r14's routed layout |
| `clk_core` flops behind a regional gate | at least 90% | 97.0%, and every macro clock pin | clock report on r14's routed layout |
| Gate enable setup | met | 5.188 ns or more | clock report on r14's routed layout |
| Idle standard-cell power | at most 15% of full load | 8.47% (5.79 of 68.37 mW, 36 channels at full load), extracted parasitics, typical corner | `make idle-power` on r14's routed netlist (before the ECO) |
| Global route overflow | none | 0 | r14 |
| Detailed route violations | none | 0 after two antenna rounds | r14 |
| Static IR drop | at most 3% per rail | 0.04% on VDD and VSS (0.51 and 0.53 mV) at the workload's 59.1 mW | sign-off command on r14 |
| Setup and hold at sign-off | no negative slack | setup -0.108 ns (slow, 2 endpoints), hold -0.018 ns (fast, 3 endpoints) | sign-off command (slack only) on r14's ECO |
| DRC and LVS | clean | DRC clean on r12 (density not checked); LVS pass on r12 and r14 | sign-off command, r12 and r14 |

### RTL freeze

The RTL is frozen at commit df2bbe6. Any later change to `rtl/` needs a reason from a report,
a review or a failing test, named in its commit message. The testbench is not frozen: 21cb2e6
added the check that the engine rests with no channel active.

### Closed

- The whole RTL at full size with `LANES` = 3, one module per file; the bench passes on it
  (16 items: eleven runs, about 37 s together). The Python reference model and its vectors
  (`make vectors`), with 127 model tests. Coverage and mutants pass in the sign-off command,
  and CI runs both.
- The four-state reset simulation (`make fourstate`) and the scan shift simulation (`make
  scan-shift`, `make scan-shift-final`), each seen to fail on its bad input. On r14's routed
  netlist all 43 chains give their patterns back.
- Constraints for both modes; the floorplan check and flow checks, each seen to reject a bad
  input; `signoff run --early` passes lock, sdc, constrained and exceptions. Clock-domain
  crossings listed for the sign-off command (b3965cf); crossings passes on r14.
- Placed `clk_core` WNS of -0.375 ns at the slow corner (r11), within the -0.42 ns target.
- The clock trunk, regional gates and leaf trees, and the per-region clock report, seen to
  fail on a macro clock pin moved onto the trunk. On r14's routed layout every clock target
  is met: insertion 2.361 to 2.634 ns, skew 0.272 ns. Clock buffers drive at most 8 loads
  (the sign-off command's fanout check passes on r14).
- The floorplan keeps every upright SRAM on the east or west edge, where no route has to
  cross it, and each macro tie cell stands beside its pin before global routing (r14).
  Global routing without overflow, detailed routing with no violation, antenna repair to no
  violation, fill and GDS (r12, r14). The kit's SRAM LEFs give an antenna gate area for every
  input, so the antenna repair and check cover the nets into them.
- The sign-off command's full run to its verdict (r12).
- Hand-off views from `make views` on r14's routed database: GDS, LEF, netlist, SPEF,
  Liberty at slow, typical and fast (one session each), SDC for func and shift. They are
  views of the flow's layout before the ECO, and none is committed.
- The netlist flaw that kept the regional gates open with no channel active (df2bbe6), and a
  bench check that fails on the flawed netlist (21cb2e6). Idle power on the routed netlist
  with extracted parasitics: 8.47% of full load (r14), the workload's outputs equal on the
  RTL and the netlist over 409 changes.

### Open

- **Timing ECO.** On r14's routed database `make eco` repairs the limits, setup and hold
  (before it: setup -0.446 ns, hold -0.090 ns, with the flow's own extraction), but its
  incremental detailed route of 3,182 nets stopped with DRT-0206: six nets, one of them a
  new hold buffer's input, lost their connection in the router's post-processing.
  `ECO_REROUTE_ALL=1` routes every net again instead. On r14 it routed with no violation
  and no antenna violation after three rounds. Only the sign-off command's parasitics, slack
  and electrical checks have read that layout.
- **Setup and hold at sign-off** (r14 after the ECO, slack check only): setup -0.108 ns at
  the slow corner over 2 endpoints in the loop engine's arctangent; hold -0.018 ns at the
  fast corner over 3 endpoints into the channel-state SRAM's data inputs.
- **SRAM pin limits** (r14 after the ECO): 9 slew misses, worst 0.924 ns at the nav-bit
  SRAM's `A_DIN[37]` against its 0.595 ns limit, and 17 capacitance misses, worst 92.46 fF
  on its `A_DOUT[47]` against 64 fF; the nets run down the 60 um channel beside it.
- **Check against the RTL.** The final netlist of r14 is not matched to the RTL for 2,517
  registers, because synthesis recoded the state machines and moved the lanes' PRN register
  bits into the C/A selector ROM. b0e539d keeps both; on a floorplan database of that
  synthesis the check passes its items, with 102 of 36,971 compare points resting on the
  random runs (81 of them, behind eight listed wipe-unit bits, never changed there). The
  next layout must be built from that synthesis.
- **Idle power** is measured on r14's routed netlist before the ECO (8.47%); the ECO's
  netlist has not been measured. The full-load window carries 36 channels (three lanes),
  not 48.
- **Sign-off record.** `runs/signoff.csv` is written with `--record` only from a full run on a
  layout of the frozen RTL, which has not been made.
- **Power grid.** The core has no Metal5 straps (pdngen could not join them between the
  macros, PDN-0179). Metal5 is used over the flat macros and TopMetal1 covers the core.
- **Bench.** The restart race of bit sync (review row S6) is timed from a probe of internal
  signals, so a latency change can move it off the race without the run failing, and the
  check passes whether or not the stale write is dropped. The rest check (21cb2e6) probes
  one channel after the idle window, not inside it. The bench takes about 37 s of its 40 s
  budget on a loaded machine.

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
with their bad inputs. From a clean clone with an empty HOME, `.ci/run` took 17 minutes 42
seconds at f04697e, on a machine that was running a detailed route, a netlist simulation and
the views beside it (11 minutes 18 seconds at b0e539d).

`make signoff` rebuilds the design to the ECO's GDS (`make final`, then `make eco`), then runs
the sign-off command with `--record` (writing `runs/signoff.csv`; its output goes to
`build/signoff_run.log`) beside the project's own checks and the views (`make views`, `make
views-check`), and fails at the end with a list of what failed. The stages and checks can also be made one by one: `make
place`, `make cts`, `make clock-report`, `make final`, `make eco`, `make clock-report-final`,
`make scan-shift-final`, `make idle-power`, `make views`, `make picture-routed` and `make
power-sources`. Outputs go to `build/`.
