r14: the channel-state SRAM at the east edge
=============================================

r14 runs the frozen RTL (df2bbe6) from synthesis with ``make final THREADS=8`` in a fresh
clone, with the flow of 4ed719e and 53e36ef.

Why
---

In r12 the slow corner missed setup by 6.221 ns at sign-off, with 560 slew and 192
capacitance misses. The channel-state SRAM (CS) stood upright inside the core, and the nets
between the core's east and west halves had to cross it, where the global router counts 12
of 17 Metal5 tracks as taken; it sent many of them round CS (a net of 352 um half-perimeter
was routed at 2,133 um). Repair before routing had sized their drivers for the short path.

What changed
------------

* ``flow/floorplan.tcl``: CS stands upright beside the nav-bit SRAM (NB) at the north end of
  the east edge, pins west, with a 59.78 um channel between them (CS at x = 2,322.24 to
  2,441.02, y = 960.12 to 1,744.60). The north pins now end 20 um short of CS.
* ``flow/clock_tree.tcl``: the first CTS run stopped at once (``invalid command name
  "NULL"``): placement's repair had put a buffer (``place42024``) between the bit-sync gate
  and its enable flop. The script now finds the flop through such buffers.
* ``flow/after_clock_tree.tcl``: clock buffers with more than 8 loads get a level of their
  own master below them. The log::

      Clock fanout: clkbuf_0_g_reader.gclk_regs drove 16 loads, now 2 buffers
      Clock fanout: clkbuf_0_clock_g_reader_ungated_out drove 16 loads, now 2 buffers
      Clock fanout: clkbuf_0_clk_ring drove 16 loads, now 2 buffers
      Clock fanout: clkbuf_0_clk_smp_regs drove 16 loads, now 2 buffers

* ``flow/config.mk``: hold margin 0.1 ns in the repair after the tree (0.03 before).
* ``flow/global_route.tcl`` (53e36ef, after the first global route below): each tie cell
  that holds a macro pin is moved beside that pin.

Placement and tree
------------------

Wire length after detailed placement 4,713,362 um (r13: 5,047,506 um after the tree's
legalization, 5,002,593 before it). The floorplan check passes on ``3_place.odb``.

After the tree, in the flow's two-corner session with placement parasitics::

    Clock padding: 119 cells towards 2.548 ns   (r13: 343 cells towards 2.771 ns)
    Inserted 1266 hold buffers
    worst slack max 0.022
    tns max 0.000
    worst slack min 0.096

Clock report on ``4_cts.odb`` (``flow/clock_report.tcl``, placement parasitics)::

    clk_core  all sinks      2.400    2.659   0.259
    clk_core  g_sched        2.405    2.659   0.253
    clk_core  g_lane[0]      2.463    2.627   0.164
    clk_smp   all sinks      0.705    0.776   0.071
    clk_ring  all sinks      0.640    0.783   0.143
    clk_core flops behind a gate: 10416 of 10740 (97.0%)
    Gate enable setup slack  5.098 ns or more
    Clock report: 0 failures

With CS out of the middle of the core the regions' trees are shorter, and the padding
target fell by 0.223 ns.

Global routing
--------------

The first global route failed after 30 extra iterations::

    Metal2          244135        136290           55.83%             0 /  1 /  1
    Metal3          466780        249690           53.49%             2 /  1 / 43
    Metal4          742473        209277           28.19%             0 /  2 / 84
    Metal5          981965        163409           16.64%             3 /  0 / 119
    Total          2435353        758666           31.15%             5 /  4 / 247

All 229 reported tiles lay between x = 2,300 and 2,500 um, over CS and the channel. Of the 236
cells that placement had put in the channel north of y = 960, 51 were tie cells of CS,
whose pins face west: each of their nets crossed CS, where only Metal5 runs. 53e36ef moves
every macro tie more than 20 um from its pin to 12 um outside the pin's macro edge before
global routing (728 of 1,544 moved), and the stage was run again from the tree::

    Before routing: 728 of 1544 macro tie cells moved beside their pins
    Metal2          244135        138220           56.62%             0 /  0 /  0
    Metal3          466780        244145           52.30%             0 /  0 /  0
    Metal4          742473        181945           24.51%             0 /  0 /  0
    Metal5          981965        142522           14.51%             0 /  0 /  0
    Total          2435353        706832           29.02%             0 /  0 /  0
    Total wirelength: 6977152 um          (r13: 7,837,473 um)

Timing on the global routes (a scratch session on ``5_1_grt.odb`` with ``4_cts.sdc`` and
``estimate_parasitics -global_routing``, not a committed script)::

    GRT slow setup WNS -0.688 TNS -9.600 hold WNS -0.175 TNS -1.675
    GRT fast setup WNS 2.458 TNS 0.000 hold WNS -0.070 TNS -0.473

The worst setup paths end in the loop engine's arctangent (``u_loop.u_atan2.y_q[24]``,
-0.69 ns) and at the scan-enable pins of the capture flops under their maximum delay
(-0.16 ns); r12 had -6.221 ns at sign-off.

Detailed routing, fill and GDS
------------------------------

Detailed routing took 48 minutes (r12: 2 h 25 min)::

    Number of violations = 23949     (iteration 0)
    Number of violations = 6495
    Number of violations = 5786
    Number of violations = 100
    Number of violations = 4
    Number of violations = 0
    Total wire length on Metal2 to Metal5: 1127946, 1765385, 1280287, 1014179 um
    Total number of vias = 694467

Antenna repair found 34 violations, then 1, then none, each round followed by a detailed
route with no violation. Fill and the GDS followed.

Project checks on the routed layout
-----------------------------------

Clock report on ``6_final.odb`` with the flow's extracted parasitics, slow corner (the
recipe of ``make clock-report-final``, run on the flow's own database since the ECO's was
not built)::

    clk_core  all sinks      2.361    2.634   0.272
    clk_core  g_sched        2.385    2.634   0.248
    clk_core  g_lane[0]      2.405    2.633   0.229
    clk_smp   all sinks      0.656    0.744   0.088
    clk_ring  all sinks      0.632    0.772   0.139
    clk_core flops behind a gate: 10416 of 10740 (97.0%)
    Clock report: 0 failures

Scan shift on the routed netlist (``make scan-shift SCAN_DB=.../base/6_final.odb``)::

    Scan chains: 43 ports, 11400 of 11400 scan flops, 0 flops without scan
    SCAN PASS: 43 chains gave their patterns back after their lengths, 376 cycles at 25 MHz

Sign-off command on the flow's routed database
----------------------------------------------

``signoff run -j 6 --only lock,design,size,rtl,equiv,structure,crossings,placement,macros,
grid,routing,antenna,power,ir,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,
exceptions,gatesim,goals`` from a checkout of b0e539d with ``[files]`` pointing at r14's
``base/6_final.odb`` and ``6_final.gds`` (the ECO's database did not exist). drc (3 h 35 min
on r12), bench, coverage and mutants were left out; the last three ran in CI at b0e539d.
The lines, as printed (a FAIL whose only item is "nothing fails under the pending row ...:
remove the row" is a pass that the pending file of that checkout still listed; those rows
are gone now)::

    PASS  lock, design, size, placement, antenna, grid, corners, exceptions, clocks,
          constrained, sdc, macros, routing, lvs
    FAIL  structure, crossings, equiv, parasitics, power, gatesim, ir   (remove the row only)
    FAIL  electrical   7 of 20 items passed
    OPEN  slack        32 of 39 items passed
    OPEN  rtl          4 of 6 items passed
    ERROR goals        0 of 2 items passed (the bench's figures are missing, bench was not run)
    figures: synth_cells=72947 cell_area_um2=1.5567e+06 wire_length_um=5.188e+06
             power_mw=59.116 setup_slack_ns=-0.44619 hold_slack_ns=-0.089506

Misses::

    setup/func/slow_1p08V_125C: -0.44619 ns, u_loop.u_atan2.step[2]$_DFFE_PN0P_/Q to
        u_loop.u_atan2.y_q[24]$_DFFE_PP_/D; 6 of 23552 endpoints miss, by 1.461 ns in all
    hold/func/slow_1p08V_125C: -0.089434 ns, g_lanes[2].u_lane.u_accum.g_sum[6].shadow[11]
        to g_lanes[2].u_lane.u_history.u_macro/A_DIN[11]; 7 endpoints, 0.2973 ns in all
    hold/func/fast_1p32V_m40C: -0.053561 ns, g_lanes[2].u_lane.u_dump.entry_1[102] to
        g_lanes[2].u_lane.u_history.u_macro/A_DIN[2]; 20 endpoints, 0.4827 ns in all
    slew/func/slow_1p08V_125C: 10 pins over; worst u_scheduler.u_state_ram.u_macro/A_DIN[33]
        1.679 ns (at most 0.5952), u_nav_store.u_macro.u_macro/A_DIN[36] 0.831 ns
    capacitance/func/slow_1p08V_125C: 23 pins over; worst
        u_scheduler.u_state_ram.u_macro/A_DOUT[45] 188.1 fF (at most 64)
    rtl: 2517 of 11435 registers' next states differ from the RTL; 354 of 2294 macro inputs
    (shift mode repeats the func figures)

The drop analysis read 0.507 mV on VDD and 0.530 mV on VSS (0.04%). Against r12, setup
went from -6.221 to -0.446 ns, the slow-corner slew misses from 560 to 10 and the
capacitance misses from 192 to 23, and the clock roots' fanout misses are gone.

The check against the RTL
-------------------------

``rtl`` fails here as on r12, so the cause is not the layout's age. Its points file lists
191 RTL registers and 75 netlist registers without a partner, among them the state
registers (``u_loop.state``, ``u_wipe.state``) and, in the netlist only, ten registers
``selector[*]`` in each lane's ``u_chip_b``, which the RTL computes combinationally from the
PRN register. Two trial syntheses, each taken to the floorplan in a scratch clone and checked
with ``signoff run --only rtl`` on ``2_floorplan.odb``::

    SYNTH_ARGS=-nofsm            305 of 11,569 registers differ, through 8 RTL and 30 netlist
                                 registers without a partner (the selectors, and bits of
                                 u_wipe.history_count, entry_index and nav_remainder)
    SYNTH_ARGS=-nofsm -nordff    with the eight wipe-unit bits under [[retimed]]: 7 of 8 items
                                 pass, the eighth asks to remove the pending row; 102 of
                                 36,971 compare points rest on 20,000 random cycles, and 81
                                 of those, behind the listed bits, never changed in them

b0e539d takes the second. Its synthesis has 156,804 cells with the mapper's buffers
(156,909 before).

Timing ECO
----------

``make eco`` on ``6_final.odb``: before it, with the flow's extraction scaled as sign-off
scales it, setup -0.446 ns and hold -0.090 ns at the slow corner, hold -0.054 ns at the
fast one. repair_design inserted 21 buffers on 47 nets (9 slew, 13 fanout and 25
capacitance violations), setup repair 5 buffers and 11 resizes, hold repair 128 buffers.
The incremental route of the 3,182 changed nets then stopped::

    Error: checkConnectivity break, net _079228_
    INSTTERM: (INST/CELL/TERM/NET) hold44462 sg13g2_dlygate4sd3_1 A _079228_
    [ERROR DRT-0206] checkConnectivity error.

(six nets in all). eco.tcl now takes ``ECO_REROUTE_ALL=1`` to route every net again, and
that run was started on r14 (first routing iteration: 24,160 violations).

Hand-off views
--------------

``make views THREADS=1 VIEWS_DB=.../base/6_final.odb VIEWS_GDS=.../base/6_final.gds`` wrote
GDS, LEF, the netlist, SPEF at three corners, Liberty at slow, typical and fast (each in a
session of its own) and SDC for both modes, in 12 min 17 s. The first clock-to-output arc of
the Liberty views (table values at the smallest load and slew)::

    slow  3.21348 ns
    typ   2.04135 ns
    fast  1.37055 ns

These are views of the flow's database before the ECO.

Idle power on the routed netlist
--------------------------------

``make idle-power THREADS=2 POWER_DB=.../base/6_final.odb POWER_SPEF=.../base/6_final.spef``
(the workload replayed on the routed netlist, 3,638 s, then power with the flow's extracted
parasitics at the typical corner)::

    outputs: 409 changes from 500581 to 5500514 ns, equal on the RTL and the netlist
    full  annotated 319826 of 319826 pins (100.0%), standard cells 68.3651 mW, macros 0.0768 mW
    idle  annotated 319826 of 319826 pins (100.0%), standard cells 5.7909 mW, macros 0.0266 mW
    idle ratio 8.47% (at most 15%)
    IDLE POWER PASS

r13's estimate on its placement read 13.89% of 16.66 mW. That database had no clock tree,
so the clock nets' power was missing from both windows; the routed netlist carries the
trunk, the gates and the leaf trees.

The ECO with every net routed again
-----------------------------------

``ECO_REROUTE_ALL=1 make eco THREADS=8`` (eco.tcl of f04697e), from the same
``6_final.odb``: the same repairs, then global and detailed routing of all 99,041 nets
(first iteration 24,160 violations, then 0), three antenna rounds (171, then 6, then 0
violations, each followed by a detailed route ending at 0), fill. The script's own figures,
from its extraction with the capacitance scaled as sign-off scales it::

    ECO routing violations 0
    ECO after  slow setup WNS  -0.108 TNS    -0.215  hold WNS   0.040 TNS     0.000 ns
    ECO after  fast setup WNS   2.483 TNS     0.000  hold WNS  -0.018 TNS    -0.032 ns
    ECO took 6612 s

The flow's report and GDS steps for the ECO variant were still running when this was
written, and the sign-off command has not read the ECO's layout.

Sign-off command on the ECO's layout
------------------------------------

``signoff run -j 8 --only parasitics,slack,electrical,clocks`` with ``[files]`` at
``eco/6_final.odb`` and ``.gds`` (checkout of dad6e57; clocks had not reported when this was
written)::

    PASS  parasitics   3 of 3 items passed, 427 s
    OPEN  slack        36 of 39 items passed, 428 s
      setup/func/slow_1p08V_125C: -0.10833 ns, u_loop.u_atan2.step[1] to u_loop.u_atan2.y_q[24];
        2 of 23553 endpoints miss, by 0.2146 ns in all
      hold/func/fast_1p32V_m40C: -0.01771 ns, u_scheduler.mem_wdata[0] to
        u_scheduler.u_state_ram.u_macro/A_DIN[0]; 3 of 23515 endpoints miss, by 0.03213 ns
      (hold at the slow and typical corners passes; shift mode repeats these figures)
    OPEN  electrical   9 of 19 items passed, 425 s
      slew/func/slow_1p08V_125C: 9 pins over; worst u_nav_store.u_macro.u_macro/A_DIN[37]
        0.9243 ns (at most 0.5952)
      capacitance/func/slow_1p08V_125C: 17 pins over; worst
        u_nav_store.u_macro.u_macro/A_DOUT[47] 92.46 fF (at most 64)

The ECO took the state SRAM's pins within their limits; the nav-bit SRAM's pins, whose nets
run down the channel beside it, are now the worst.
