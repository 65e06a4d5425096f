r12: the first full sign-off run
=================================

``signoff run signoff/alness_trk.toml -j 5`` on r12's routed layout, from a checkout of
82e3c40 (the RTL and bench of 47c7725) with ``[files]`` pointing at the flow's own
``base/6_final.odb`` and ``6_final.gds``. Both modes, at the slow (1.08 V, 125 C), typical
and fast (1.32 V, -40 C) corners, max and min RC from the nominal extraction rules scaled by
1.12 and 0.88. The verdict lines, as printed::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 6 s
    PASS  size         2 of 2 items passed, 41 s
    ERROR rtl          0 of 1 items passed, 66 s
    ERROR structure    0 of 1 items passed, 66 s
    ERROR equiv        0 of 1 items passed, 66 s
    ERROR crossings    0 of 1 items passed, 66 s
    PASS  placement    3 of 3 items passed, 392 s
    PASS  grid         7 of 7 items passed, 819 s
    ERROR power        0 of 1 items passed, 948 s
    ERROR ir           0 of 1 items passed, 948 s
    PASS  antenna      1 of 1 items passed, 1092 s
    PASS  bench        16 of 16 items passed, 1162 s
    PASS  coverage     3 of 3 items passed, 1533 s
    FAIL  parasitics   0 of 3 items passed, 1580 s
    FAIL  electrical   1 of 19 items passed, 1580 s
    FAIL  slack        32 of 39 items passed, 1584 s
    PASS  corners      12 of 12 items passed, 1584 s
    PASS  exceptions   3 of 3 items passed, 2112 s
    PASS  constrained  19 of 19 items passed, 2112 s
    PASS  clocks       22 of 22 items passed, 2112 s
    PASS  sdc          22 of 22 items passed, 2113 s
    PASS  lvs          12 of 12 items passed, 2608 s
    PASS  macros       15 of 15 items passed, 2703 s
    ERROR gatesim      11 of 12 items passed, 3542 s
    PASS  routing      6 of 6 items passed, 3736 s

At the time of this record (100 minutes into the run) mutants, drc, goals, faults, record and
levels had not reported, so the run has no verdict line yet. Of the DRC deck's parts, five
(``extra1``, ``extra2``, ``extra5``, ``front``, ``wells``) had finished with no marker, and
two (``extra0``, ``extra4``) were still running after 76 minutes each.

Misses, with the command's own figures:

::

    error run: yosys exited with 1: layout/final.v:310622: ERROR: Cannot add cell `\clock_branch_0' because a signal with the same name was already created
    fail slow_1p08V_125C: 28 of 98016 loaded nets have no or partial parasitics (unrouted or open?): clock_g_sched_ungated, clock_trunk_0, clock_g_loop_ungated, clock_g_regs_tap, clock_g_reader_ungated...
    fail typ_1p20V_25C: 28 of 98016 loaded nets have no or partial parasitics (unrouted or open?): clock_g_sched_ungated, clock_trunk_0, clock_g_loop_ungated, clock_g_regs_tap, clock_g_reader_ungated a...
    fail fast_1p32V_m40C: 28 of 98016 loaded nets have no or partial parasitics (unrouted or open?): clock_g_sched_ungated, clock_trunk_0, clock_g_loop_ungated, clock_g_regs_tap, clock_g_reader_ungated...
    fail slew/func/slow_1p08V_125C: 560 pins over; worst _225314_/B 6.932 ns (at most 2.507), _224133_/B1 6.822 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 192 pins over; worst u_scheduler.wb_sel[1]$_DFF_PN0_/Q 574.6 fF (at most 300), place36954/X 559.3 fF (at most 300)
    fail fanout/func/slow_1p08V_125C: 4 pins over; worst clkbuf_0_clk_ring/X 16 (at most 8), clkbuf_0_clk_smp_regs/X 16 (at most 8)
    fail slew/func/typ_1p20V_25C: 142 pins over; worst _225314_/B 4.1 ns (at most 2.507), _263467_/B1 4.021 ns (at most 2.507)
    fail capacitance/func/typ_1p20V_25C: 139 pins over; worst u_scheduler.wb_sel[1]$_DFF_PN0_/Q 515.8 fF (at most 300), place36954/X 501.7 fF (at most 300)
    fail fanout/func/typ_1p20V_25C: 4 pins over; worst clkbuf_0_clk_ring/X 16 (at most 8), clkbuf_0_clk_smp_regs/X 16 (at most 8)
    fail slew/func/fast_1p32V_m40C: 4 pins over; worst u_sample_ring.u_macro/A_BM[27] 0.5029 ns (at most 0.38), u_sample_ring.u_macro/A_DIN[24] 0.4343 ns (at most 0.38)
    fail capacitance/func/fast_1p32V_m40C: 78 pins over; worst u_scheduler.wb_sel[1]$_DFF_PN0_/Q 457.1 fF (at most 300), place36954/X 444.3 fF (at most 300)
    fail fanout/func/fast_1p32V_m40C: 4 pins over; worst clkbuf_0_clk_ring/X 16 (at most 8), clkbuf_0_clk_smp_regs/X 16 (at most 8)
    fail slew/shift/slow_1p08V_125C: 560 pins over; worst _225314_/B 6.932 ns (at most 2.507), _224133_/B1 6.822 ns (at most 2.507)
    fail capacitance/shift/slow_1p08V_125C: 192 pins over; worst u_scheduler.wb_sel[1]$_DFF_PN0_/Q 574.6 fF (at most 300), place36954/X 559.3 fF (at most 300)
    fail fanout/shift/slow_1p08V_125C: 4 pins over; worst clkbuf_0_clk_ring/X 16 (at most 8), clkbuf_0_clk_smp_regs/X 16 (at most 8)
    fail setup/func/slow_1p08V_125C: -6.2207 ns (at least 0), u_wipe.state[5]$_DFF_PN0_/Q to u_wipe.slot[2]$_DFFE_PP_/D; 689 of 23552 endpoints miss, by 814.3 ns in all
    fail hold/func/slow_1p08V_125C: -0.32989 ns (at least 0), g_lanes[1].u_lane.wb_channel[0]$_DFFE_PP_/Q to g_lanes[2].u_lane.wb_channel[0]$_DFFE_PP_/SCD; 145 of 23515 endpoints miss, by 14.61 ns in all
    fail hold/func/typ_1p20V_25C: -0.34617 ns (at least 0), g_lanes[1].u_lane.wb_channel[0]$_DFFE_PP_/Q to g_lanes[2].u_lane.wb_channel[0]$_DFFE_PP_/SCD; 292 of 23515 endpoints miss, by 28.33 ns in all
    fail hold/func/fast_1p32V_m40C: -0.34614 ns (at least 0), u_scheduler.ready_start[4]$_DFFE_PN0P_/Q to u_scheduler.block_start[4]$_DFFE_PN0P_/D; 611 of 23515 endpoints miss, by 48.96 ns in all
    fail hold/shift/slow_1p08V_125C: -0.32971 ns (at least 0), g_lanes[1].u_lane.wb_channel[0]$_DFFE_PP_/Q to g_lanes[2].u_lane.wb_channel[0]$_DFFE_PP_/SCD; 145 of 23515 endpoints miss, by 14.6 ns in all
    fail hold/shift/typ_1p20V_25C: -0.3462 ns (at least 0), g_lanes[1].u_lane.wb_channel[0]$_DFFE_PP_/Q to g_lanes[2].u_lane.wb_channel[0]$_DFFE_PP_/SCD; 293 of 23515 endpoints miss, by 28.34 ns in all
    fail hold/shift/fast_1p32V_m40C: -0.34614 ns (at least 0), u_scheduler.ready_start[4]$_DFFE_PN0P_/Q to u_scheduler.block_start[4]$_DFFE_PN0P_/D; 611 of 23515 endpoints miss, by 48.96 ns in all
    error final/build: yosys exited with 1: layout/final.v:310622: ERROR: Cannot add cell `\clock_branch_0' because a signal with the same name was already created

What the misses come from
-------------------------

* The clock trunk's 28 nets share their names with the buffers that drive them. OpenSTA
  reads their SPEF nodes as buffer pins (parasitics), and the netlist written from the
  database declares a wire and a cell of one name, which stops the reader of rtl,
  structure, equiv, crossings, power, ir and the final half of gatesim. 268d5c2 names them
  apart; these checks have not yet run on a layout of this design.
* Setup, slew and capacitance: nets that cross the upright state SRAM are routed round it
  (``runs/r12_route_82e3c40.rst``), so drivers sized for the short path see up to 0.57 pF.
* Hold: the padding of the ungated branches balances the slow corner only, and no hold
  repair has been routed since the tree.
* Fast-corner slew at the sample ring's inputs (0.503 ns against the SRAM's 0.38 ns) comes
  from the same long nets beside the west-edge SRAM.
* Fanout: the roots of ``clk_ring``, ``clk_smp`` and the reader's ungated branch drive 16
  buffers, which the tree builder placed under one root.

The figures are recorded here and in ``signoff/pending``; ``runs/signoff.csv`` is not written,
since this layout is not the frozen RTL's.
