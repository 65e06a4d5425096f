r12: the sign-off command's full run, to its verdict
=====================================================

``signoff run -j 6 --out ... signoff/alness_trk.toml`` on r12's routed layout, from a
checkout of 82e3c40 (the RTL and bench of 47c7725, the configuration of that commit: no
``[[crossing]]`` entry yet). Both modes, at the slow (1.08 V, 125 C), typical and fast
(1.32 V, -40 C) corners, max and min RC from the nominal extraction rules scaled by 1.12 and
0.88.

The first run on r12 (``r12_signoff.rst``) could not read the final netlist, because 28
clock trunk nets had the names of their buffers. For this run the routed database was read
and written once by OpenROAD with only the renaming that ``flow/eco.tcl`` applies (each
such net gets ``_out`` appended; 28 nets), and the GDS was taken unchanged, since it holds
no net names. Started 01:22, verdict after 3 h 35 min, DRC being the last part.

The verdict lines, as printed::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 20 s
    PASS  structure    6 of 6 items passed, 93 s
    PASS  antenna      1 of 1 items passed, 228 s
    PASS  placement    3 of 3 items passed, 252 s
    PASS  equiv        6 of 6 items passed, 252 s
    FAIL  crossings    1 of 2 items passed, 297 s
    PASS  grid         7 of 7 items passed, 649 s
    PASS  bench        16 of 16 items passed, 657 s
    PASS  coverage     3 of 3 items passed, 669 s
    PASS  parasitics   3 of 3 items passed, 883 s
    FAIL  electrical   1 of 19 items passed, 884 s
    FAIL  slack        32 of 39 items passed, 891 s
    PASS  corners      12 of 12 items passed, 894 s
    PASS  macros       15 of 15 items passed, 1117 s
    PASS  constrained  19 of 19 items passed, 1268 s
    PASS  clocks       22 of 22 items passed, 1268 s
    PASS  exceptions   3 of 3 items passed, 1269 s
    PASS  sdc          22 of 22 items passed, 1269 s
    PASS  routing      6 of 6 items passed, 1422 s
    PASS  power        5 of 5 items passed, 1544 s
    PASS  lvs          12 of 12 items passed, 2008 s
    PASS  ir           2 of 2 items passed, 2789 s
    PASS  gatesim      22 of 22 items passed, 3074 s
    FAIL  rtl          4 of 6 items passed, 5452 s
    PASS  mutants      2 of 2 items passed, 5504 s
    PASS  drc          3 of 3 items passed, 12918 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL alness_trk (not signed off): 25 passed; failed: rtl, crossings, slack, electrical, record; not applicable: frozen, rebuilt, levels, faults

The run's figures line, in part::

    synth_cells=72999 die_area_um2=4.5952e+06 core_area_um2=4.5552e+06
    cell_area_um2=1.5431e+06 wire_length_um=5.902e+06 power_mw=62.929 period_ns=8.333
    setup_slack_ns=-6.2207 hold_slack_ns=-0.55792 timed_endpoints=50722 exceptions=14

The drop analysis (``ir``) read a worst drop of 0.898 mV on VDD (0.07% of 1.2 V) at the
workload's 62.9 mW, fed at the chip strap crossings of ``signoff/alness_trk.power.toml``.
The DRC deck's notes: the SRAMs are black boxes, and density was not checked.

Misses, with the command's own figures
--------------------------------------

::

    crossings  fail unlisted/func: 762 crossings with no [[crossing]] entry
    electrical fail slew/func/slow_1p08V_125C: 560 pins over; worst _225314_/B 6.933 ns (at most 2.507)
               fail capacitance/func/slow_1p08V_125C: 192 pins over; worst u_scheduler.wb_sel[1]$_DFF_PN0_/Q 574.6 fF (at most 300)
               fail fanout/func/slow_1p08V_125C: 4 pins over; worst clkbuf_0_clk_ring/X 16 (at most 8)
               fail slew/func/fast_1p32V_m40C: 4 pins over; worst u_sample_ring.u_macro/A_BM[27] 0.5029 ns (at most 0.38)
    slack      fail setup/func/slow_1p08V_125C: -6.2207 ns, u_wipe.state[5]$_DFF_PN0_/Q to u_wipe.slot[2]$_DFFE_PP_/D; 704 of 23552 endpoints miss, by 819.2 ns in all
               fail hold/func/slow_1p08V_125C: -0.54651 ns, u_meas.beat_data[6][20]$_DFFE_PP_/Q to g_lanes[2].u_lane.dump_header[129]$_DFFE_PP_/SCD; 402 endpoints
               fail hold/func/fast_1p32V_m40C: -0.52535 ns, same path; 1045 of 23515 endpoints miss, by 149.3 ns in all
    rtl        fail registers: 2536 of 11435 registers' next states differ from the RTL
               fail macros: 354 of 2294 macro inputs differ from the RTL
    record     error run: runs/signoff.csv has no row for alness_trk: run once with --record, and commit it

The shift mode repeats the func figures. With all trunk nets now carrying parasitics, hold
reads worse than in the first run (-0.546 against -0.330 ns at the slow corner), since the
trunk's real wire delay now reaches the clock arrivals.

What followed
-------------

* crossings: b3965cf lists the crossings of the specification's table. ``signoff run --only
  crossings`` on this layout then passes 10 of 10 items.
* rtl: the same failure appears on r14's tree, which has the frozen RTL, so it is not the
  layout's age. Synthesis had recoded the state machines and moved each lane's PRN register
  bits into the C/A phase-selector ROM, and the check finds no partner for those registers.
  b0e539d synthesizes with ``-nofsm -nordff`` and lists eight dropped or merged bits of the
  wipe unit under ``[[retimed]]``; on a floorplan database of that synthesis the check passes
  its items (``r14_east_state_sram.rst``). Not yet through layout.
* slack and electrical: the detours round the state SRAM (``r12_route_82e3c40.rst``); r14
  moves the SRAM to the east edge.
* record: ``runs/signoff.csv`` is not written from this run, since its layout is not the
  frozen RTL's.

This run is the "one full sign-off run on a routed GDS in both modes and at both corners"
that the first full pass asks for. It was made on the RTL of 47c7725, which df2bbe6 later
changed (the scheduler's channel tables); bench, coverage, mutants and goals ran on that RTL.
