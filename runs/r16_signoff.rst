r16: the frozen RTL to the ECO's GDS, and the sign-off command's full run
==========================================================================

r16 is the first layout of the frozen RTL with the arctangent's carry-select sums, the
synthesis that keeps state encodings and memory read registers, and the SRAM pin buffers to
reach the sign-off command's full run. It was built in a fresh clone at 3241489 on a new
machine with ``make eco THREADS=8`` (the flow's inputs are those of r15, whose results were
lost with its machine). The clone was then brought to b0cc042, whose changes touch no flow
input, and ``make signoff THREADS=4 SIGNOFF_CORES=11`` ran the sign-off command with
``--record`` beside the project's own checks on the ECO's database.

Flow
----

The flow repeated r15 to the figure: 72,790 synthesized cells without the mapper's buffers,
52.0% utilization at the floorplan, 1,253 SRAM pin buffers, 1,346 hold buffers after the
tree (setup -0.084 ns, hold +0.098 ns on placement parasitics), 776 of 1,544 ties moved,
global routes of 7,011,936 um without overflow, no detailed-route violation after two
antenna rounds. Stage times at 8 threads, with CI and a mutants run on the same machine for
part of it: global placement 15 min, tree 6 min, global route 13 min, detailed route
1 h 40 min, final report 7 min; ``make final`` 2 h 31 min. The flow's own IR drop 0.39%.

ECO
---

``flow/eco.tcl`` of 5088cdf, 3,081 s at 8 threads. With the sign-off capacitance scaling
(1.12 slow, 0.88 fast) on the flow's extraction::

    ECO before slow setup WNS  -0.359 TNS    -5.383  hold WNS   0.041 TNS     0.000 ns  MISSED
    ECO before fast setup WNS   2.509 TNS     0.000  hold WNS  -0.025 TNS    -0.070 ns  MISSED
    ECO touched 269 instances, 298 nets with new or changed pins
    ECO nets to reroute 473, wires removed 317
    ECO antenna repair rounds 1, nets still violating 0
    ECO routing violations 0
    ECO after  slow setup WNS  -1.700 TNS    -2.284  hold WNS   0.141 TNS     0.000 ns  MISSED
    ECO after  fast setup WNS   2.487 TNS     0.000  hold WNS   0.004 TNS     0.000 ns  met

The repair reported setup at +0.024 ns on its estimate. Three causes were read from the
routed database (timing paths from ``report_checks`` on its extraction):

* ``repair_timing`` strung 47 ``sg13g2_buf_1`` (``rebuffer46871`` to ``rebuffer46917``), one
  after the other, into ``u_loop.u_atan2.x_q[1]``: -1.700 ns.
* Nets around resized and new cells are timed from placement during the repair, and came out
  slower once routed: ``x_q[25]`` -0.152 ns, ``u_scheduler.batch_block[31]`` -0.063 ns, and
  the repair's two fanout buffers on ``test_mode`` (``sg13g2_buf_1``) drove 0.226 pF at
  1.42 ns of slew.
* The detailed router left ``clock_branch_1_out``, the clock branch to the taps of
  ``g_regs``, ``g_nav``, ``g_lane[1]`` and ``g_meas``, in four pieces: the piece at its
  branch point was gone and a Metal5 stub below the minimum area was left. The net was not
  among those rerouted, and the router reported no violation.

Fixes, in the flow after this run (not yet run through a layout to the end):
29a9561 removes chains of three or more buffers that a round added and repairs setup again
without buffering, takes a setup margin of 0.1 ns, and runs a second round on the first
round's extraction when that misses; 9e203d2 finds open nets in each round's extraction
(``flow/spef_opens.py``) and routes them again, and ``make eco`` fails on an open net in the
final SPEF.

SRAM pins, before and after the pin buffers
-------------------------------------------

The two worst pins of r14 after its ECO, against r16's ECO layout at the slow corner with
the sign-off command's extraction:

==============================================  ===================  ==================
Pin                                             r14 (after its ECO)  r16 (ECO layout)
==============================================  ===================  ==================
nav-bit SRAM ``A_DIN[37]`` slew, limit 0.595 ns  0.924 ns             0.09 ns
nav-bit SRAM ``A_DOUT[47]`` load, limit 64 fF    92.46 fF             6.1 fF (buffer
                                                                      4 um away)
SRAM pins over their slew limit                  9                    0
SRAM pins over their capacitance limit           17                   0
==============================================  ===================  ==================

The sign-off command's electrical check has one miss left, at an ECO fanout buffer
(``fanout46849/X``, 327.2 fF against 300 fF), and no SRAM pin.

The sign-off command
--------------------

``signoff run signoff/alness_trk.toml -j 11 --record``, signoff 1.6d, started 15:13::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   lock         there is no ../shared/lock, so nothing was compared
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 31 s
    PASS  structure    6 of 6 items passed, 117 s
    PASS  antenna      1 of 1 items passed, 229 s
    PASS  crossings    10 of 10 items passed, 238 s
    PASS  placement    3 of 3 items passed, 320 s
    PASS  equiv        6 of 6 items passed, 333 s
    PASS  bench        16 of 16 items passed, 411 s
    PASS  grid         7 of 7 items passed, 518 s
    PASS  coverage     3 of 3 items passed, 521 s
    FAIL  parasitics   0 of 3 items passed, 693 s
            fail slow_1p08V_125C: 1 of 100181 loaded nets have no or partial parasitics (unrouted or open?): clock_branch_1_out
    FAIL  electrical   17 of 19 items passed, 694 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst fanout46849/X 327.2 fF (at most 300)
    FAIL  slack        38 of 39 items passed, 704 s
            fail setup/func/slow_1p08V_125C: -1.6996 ns (at least 0), u_loop.u_atan2.step[1]$_DFFE_PN0P_/Q to u_loop.u_atan2.x_q[1]$_DFFE_PP_/D; 9 of 23416 endpoints miss, by 2.127 ns in all
    PASS  corners      12 of 12 items passed, 706 s
    PASS  macros       15 of 15 items passed, 1213 s
    PASS  gatesim      22 of 22 items passed, 1333 s
    PASS  power        5 of 5 items passed, 1358 s
    PASS  exceptions   3 of 3 items passed, 1422 s
    FAIL  clocks       20 of 22 items passed, 1422 s
            fail slew/func/typ_1p20V_25C: 152.73 ps (at most 150), u_scheduler.req_reader$_DFF_PN0_/CLK; 1 of 11332 pins over
    PASS  constrained  19 of 19 items passed, 1426 s
    PASS  sdc          22 of 22 items passed, 1428 s
    FAIL  routing      4 of 6 items passed, 1913 s
            fail opens: 1 of 100222 signal nets open: clock_branch_1_out (clock_g_regs_tap/A on Metal1 at 2103.650 1101.665 um does not reach clock_branch_1/X)
            fail rules/Min_Area/Metal5: 1 in build/signoff/alness_trk/routing/violations.txt: clock_branch_1_out at 2239.200 1083.600 um
    PASS  ir           2 of 2 items passed, 2164 s
    PASS  mutants      2 of 2 items passed, 2282 s
    FAIL  lvs          11 of 12 items passed, 2560 s
            fail opens: 1 opens: clock_branch_1_out is in 4 pieces, the smallest with clock_g_regs_tap/A (2098.80, 1101.87)
    PASS  drc          3 of 3 items passed, 2800 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: density was not checked
    PASS  rtl          7 of 7 items passed, 2889 s
            note: not a full proof: 94 of 36971 compare points rest on 20000 random cycles
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL alness_trk (not signed off): 22 passed; failed: routing, lvs, parasitics, slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

(Lines shortened: the parasitics, electrical and clocks checks printed the same miss for
each corner or mode; ``build/signoff/alness_trk/report.json`` of the run holds them all.)
Figures that the run printed: coverage 98.217% of lines and 96.752% of branches; mutants 27
of 30 and 15 of 20 in control; bench simulation 32.4 s; workload power 60.25 mW (typical,
func); IR drop 0.043% on VDD and 0.042% on VSS; hold +0.004 ns at the fast corner; setup
+3.640 ns in shift mode; mean clk_core arrival 2.513 ns and clock skew 0.530 ns at the slow
corner; 72,782 synthesized cells; die area 4,595,170 um2; 5,227,830 um of wire.

What failed, and why
--------------------

* ``slack``: setup at the slow corner, func mode, -1.6996 ns, 9 of 23,416 endpoints,
  2.127 ns in all; the buffer chain and the estimates above. Hold passes at every corner
  (fast +0.004 ns). Shift mode passes (setup +3.640 ns at the slow corner).
* ``parasitics``, ``routing`` (opens, and Metal5 minimum area at 2,239.20, 1,083.60 um) and
  ``lvs`` (opens): the one open clock branch.
* ``electrical``: the ECO's fanout buffer ``fanout46849`` at 327.2 fF.
* ``clocks``: clock slew 152.73 ps against 150 ps at the typical corner at
  ``u_scheduler.req_reader``, on the leaf net ``clknet_5_2__leaf_g_sched.gclk_regs``, which
  carries 0.19 pF in the flow's extraction before and after the ECO alike: a tree leaf, not
  the ECO.
* ``lock`` is N/A in this run, because the clone stood where the locked copy is not reached;
  ``signoff run --only lock`` passed on the checkout the same day (2 of 2).

Project checks on the same database
-----------------------------------

``make signoff`` ran these one after the other beside the sign-off command:

* ``make check-floorplan``: pass (utilization 52.0%, outline 2625.60 x 1750.14 um, keep-out
  12.00%, 43 scan chains holding all 11,332 scan flops).
* ``make fourstate``: ``FOURSTATE PASS: no control output unknown from reset to 721989 ns``.
* ``make scan-shift-final`` on the ECO's netlist: ``SCAN PASS: 43 chains gave their patterns
  back after their lengths, 374 cycles at 25 MHz`` (clk_smp 1 chain of 71 flops, clk_ring 3
  of 195 to 197, clk_core 39 of 260 to 274).
* ``make region-report``, clock part (slow corner, the sign-off capacitance scaling of 1.12
  on the ECO's extraction, the constraints' 5% late derate)::

      clock     region        flops macros  flop min  flop max macro min macro max    skew
      clk_core  g_bsync         840      1     2.644     2.745     2.617     2.617   0.128
      clk_core  g_lane[0]      1821      1     2.665     2.756     2.689     2.689   0.092
      clk_core  g_lane[1]      1821      1     2.463     2.636     2.547     2.547   0.173
      clk_core  g_lane[2]      1821      1     2.556     2.679     2.608     2.608   0.122
      clk_core  g_loop         1042      0     2.575     2.730         -         -   0.155
      clk_core  g_meas          619      0     2.546     2.641         -         -   0.095
      clk_core  g_nav           110      1     2.522     2.557     2.511     2.511   0.046
      clk_core  g_reader        118      1     2.576     2.731     2.676     2.676   0.156
      clk_core  g_regs          307      0     2.476     2.509         -         -   0.033
      clk_core  g_sched        1149      1     2.631     3.020     2.616     2.616   0.404
      clk_core  g_wipe          700      1     2.653     2.759     2.718     2.718   0.106
      clk_core  ungated         324      0     2.517     2.744         -         -   0.227
      clk_core  all           10672      8     2.463     3.020     2.511     2.718   0.557
      clk_smp   all              71      1     0.714     0.734     0.637     0.637   0.097
      clk_ring  all             589      0     0.799     0.833         -         -   0.034
      clk_core flops behind a gate: 10348 of 10672 (97.0%)
      worst gate enable setup slack 5.321 ns (g_bsync)
      FAIL: clk_core insertion 3.020 ns is over 2.7 ns

  The latest sink is ``u_scheduler.block_offset[2]`` in ``g_sched``, the region whose leaf
  ``clknet_5_2__leaf_g_sched.gclk_regs`` also fails the sign-off command's clock slew. The
  figures of ``g_regs``, ``g_nav`` and ``g_lane[1]`` are read through the open clock branch
  and are not trusted. Without the open branch and the ``g_sched`` leaf, the worst is
  ``g_wipe`` at 2.759 ns, still over 2.7 ns. The tree step's own log (placement parasitics,
  no derate) shows the cause: ``flow/after_clock_tree.tcl`` pads every region towards the
  latest region's middle arrival, which was 2.717 ns in r16 against 2.548 ns in r14, and
  ``g_sched``'s arrivals already ran from 2.590 to 2.952 ns there. With the derate and the
  slow capacitance scaling, a padding target of 2.717 ns lands near 2.76 ns; the target has
  to come down to about 2.55 ns, and ``g_sched``'s late leaf has to be split, for the 2.7 ns
  limit.
* ``make region-report``, idle power part (``make idle-power`` on the ECO's netlist and the
  flow's extraction of it, typical corner; replay 3,379 s, the workload's 703 output changes
  equal on the RTL and the netlist), and the report's target table::

      full window, load_start_ns 500581 ns to load_end_ns 4750524 ns (17.0 blocks): every channel active (36 channels in 3 lanes)
        annotated 322078 of 322078 pins (100.0%), standard cells 69.4861 mW, macros 0.0768 mW
      idle window, idle_start_ns 5250517 ns to idle_end_ns 5500514 ns (1.0 blocks): run set and no channel active, samples still captured
        annotated 322078 of 322078 pins (100.0%), standard cells 7.6919 mW, macros 0.0266 mW
      idle ratio of the standard cells: 11.07% (at most 15%)
      Full load is the workload's 36 channels at LANES = 3. The specification's 48-channel figure assumes LANES = 4.

      target                                            limit   measured
      clk_core insertion delay, latest sink            2.7 ns   3.020 ns
      clk_core skew                                    0.6 ns   0.557 ns
      clk_smp skew                                     0.8 ns   0.097 ns
      clk_ring skew                                    0.8 ns   0.034 ns
      clk_core flops behind a gate                        90%      97.0%
      clk_core macro clock pins behind a gate             all     8 of 8
      worst gate enable setup slack                      0 ns   5.321 ns
      standard-cell idle power, share of full load        15%     11.07%
      REGION REPORT FAIL: 9 failures

  The nine failures are the insertion delay: the latest sink and the regions ``g_bsync``,
  ``g_lane[0]``, ``g_loop``, ``g_reader``, ``g_sched``, ``g_wipe`` (a flop and the macro)
  and the ungated flops, from 2.718 to 3.020 ns. The idle ratio rose from 8.47% (r14 before
  its ECO) to 11.07%; what moved it was not read.
* ``make views`` on the ECO's database (views in ``build/views``, none committed), then
  ``make views-check``, which passed all 14 steps (Liberty per mode and corner, corners per
  mode, SDC per mode). Sizes: GDS 127,622,150 bytes; LEF 43,515; netlist 12,722,224;
  Liberty 199,635 to 199,725 each (func: 140 ports with their arcs; shift: 86); SPEF
  107,307,264 (slow), 107,329,641 (typ), 107,366,959 (fast); SDC 101,426 (func) and 101,508
  (shift). The first arcs of the func views, slow / typ / fast in ns::

      meas_ready         clk_core    1  setup               0.780 / 0.348 / 0.105
      meas_ready         clk_core    1  hold                1.499 / 1.001 / 0.728
      meas_data[*]       clk_core   64  clock-to-output max 4.207 / 2.619 / 1.709
      ring_in_data[*]    clk_ring   32  setup               6.603 / 3.949 / 2.467
      ring_in_data[*]    clk_ring   32  hold                0.083 / 0.067 / 0.063
      ring_out_data[*]   clk_ring   32  clock-to-output max 1.280 / 0.806 / 0.538
      scan_core_out[*]   clk_core   39  clock-to-output max 4.524 / 2.829 / 1.867   (shift)

  ``make signoff`` ended with ``make signoff failed: region-report signoff-run``.

The ECO of 29a9561 on the same routed database
-----------------------------------------------

Beside the sign-off run, the ECO of 29a9561 (chains removed, margin 0.1 ns, two rounds) ran
on r16's routed database in a second clone with ``make eco THREADS=4``. Its first round
removed two chains that ``repair_timing`` had built again (41 and 49 buffers), and extracted::

    ECO after  slow setup WNS  -0.027 TNS    -0.043  hold WNS   0.143 TNS     0.000 ns  MISSED
    ECO after  fast setup WNS   2.488 TNS     0.000  hold WNS   0.005 TNS     0.000 ns  met

against -1.700 ns for the ECO of 5088cdf. ``flow/spef_opens.py`` on that round's extraction
again names ``clock_branch_1_out`` in four pieces, so the same branch is cut by the same
route; 9e203d2's reroute of open nets was not in that clone's ECO. Its second round had
removed two chains again (40 and 49) and was routing when this record was written; it is
not part of this record's results.
