r23: ECO 2, the mends of five functional defects, laid out anew
================================================================

Release 1.2 broke five rules of its own specification and interface. Four were in the
scheduler: a waiting reassignment completed as late while its block was about to be
processed, a dropped pending start's late result waited behind a waiting command, the
scheduler's gate request dropped for one cycle after a take or skip from idle, and a sample
reset in mid-block let a lane already prefetched for the next pass process it. The fifth was
in the sample capture and the two queues, where flops without reset could load from logic
that the asserting reset changes. The mends are ``eco/eco2_fixes.patch``, applied after
register map revision 2 by ``make eco2-src`` to a copy in ``build/eco2/src``. The released RTL
and bench stay as they are. Each rule, its case and its mend is a row of the design review
(F1 to F4, and D2 for the fifth).

ECO 1 changed every layer of r20 and needed 115 gates, and these mends touch the scheduler's
state machines, the lanes' pass control and the reset loads of three crossings, so they were
laid out anew rather than edited into r21's database. The copy's own Makefile runs the
release's flow and scripts unchanged (``make eco2-eco``, flow in ``build/eco2/flow``) at the
pinned thread counts, and ``signoff/alness_trk_eco2.toml`` signs the result off against the
release's limits. ``flow/eco1.tcl`` and the ECO 1 targets stay in the tree but are no longer
built by ``make signoff`` or CI; they run at the tag ``v1.2``.

The change
----------

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Row
     - Cause in release 1.2
     - Mend
   * - F1
     - From idle a waiting command's distance was ``held_block - block_count``, and
       ``block_count`` moves a cycle or more before the sequencer takes that block
     - a block that has completed but is not yet taken counts as ahead
   * - F2
     - in ``ME_IDLE`` the waiting command's re-decision came before the sweep of pending
       starts, every time
     - the sweep runs first while it is active
   * - F3
     - ``req_self`` was ``ready_waiting | busy_q``, and ``busy_q`` shows new work a cycle late
     - a take or skip, a command or loop-engine intake and a restart not yet seen request the
       gate in their own cycle
   * - F4
     - ``dropping`` muted only prefetches begun after the restart, and a prefetch's mute was
       taken at the pass's go
     - ``pass_mute`` is taken at each pass's go and each lane takes it with the pass's first
       pair, so a muted pass leaves its live channel as it was; a prefetch takes ``dropping``
       when it begins
   * - D2
     - the capture's word count was reset asynchronously, and each queue published a word in
       the edge that wrote it
     - the word count is cleared synchronously, and each queue publishes a word one
       write-clock cycle after its write

The bench for the mends is in the patch. ``reassign`` gains the sweep's gate, the dropped start
behind a waiting reassignment and four rounds of a reassignment taken from idle, and
``reset_smp`` gains a reset over block 6 at ring word 510 and four rounds of a reassignment
across a sample reset. The rounds repeat each other cycle for cycle except that ``clk_smp`` is
held back by 0 to 3 ``clk_core`` periods, which puts the named block's completion in each phase
of release 1.2's re-decision. Each mend undone alone is a fault of the sign-off configuration,
and each was caught by its run (``signoff run --only lock,design,bench,coverage,faults`` on the
copy, 5 of 5 faults)::

    eco2_gate_request_drops_at_take     reassign   %Error: trk_sram_256x64.sv:55: ... access with the gate closed in the cycle before
    eco2_waiting_block_not_counted      reassign   BENCH FAIL ... clk_smp held back 3 clk_core periods: CMD_RESULT 0248 after block 5 completed with run set
    eco2_sweep_behind_waiting_command   reassign   BENCH FAIL CMD_RESULT 021e once block 5 completed with run clear, where channel 30's pending start named it
    eco2_prefetched_lanes_not_muted     reset_smp  BENCH FAIL channel 26, whose pass 2 of block 6 began after the sample reset, processed the block

The fifth defect has no simulation that can fail, since simulation has no metastability.
``flow/check_reset_loads.py`` (``make eco2-reset-loads``) judges the 482 flops without reset
that another clock domain reads. On the loads of release 1.2 (``make eco2-reset-loads-bad``) it
fails 470 of them, the capture's pointer and every word of both queues, and on ECO 2 it passes
all 482.

The bench figures are unchanged (pass 2,056, swap 11, block wait 5,370 cycles). The bench takes
about 4 s more of simulation. Queue words become visible one write-clock cycle later, which no
document states as a latency.

Flow
----

Synthesis gave 73,215 cells without the mapper's buffers (r20 72,782, r21's patched RTL
73,059). The floorplan, macros, pins and scan are the release's, with 43 chains of 11,338 flops,
the longest 274. Global routing ended without overflow at 7,016,515 um
(r20 7,005,110 um). Detailed routing ended with no violation. The timing ECO then ran its one
round::

    ECO before slow setup WNS  -0.565 TNS    -1.704  hold WNS   0.011 TNS     0.000 ns  MISSED
    ECO before fast setup WNS   2.673 TNS     0.000  hold WNS  -0.040 TNS    -0.041 ns  MISSED
    ECO legalization moved 163 cells, at most 31.1 um
    ECO nets to reroute 315, wires removed 240
    ECO routing violations 0
    ECO after  slow setup WNS   0.128 TNS     0.000  hold WNS   0.153 TNS     0.000 ns  met
    ECO after  fast setup WNS   2.673 TNS     0.000  hold WNS   0.034 TNS     0.000 ns  met

.. list-table:: Stage times (flow logs, 15 cores, shared with sign-off groups of the copy's bench)
   :header-rows: 1
   :widths: 50 25 25

   * - Step
     - Threads
     - Time
   * - synthesis to detailed placement (global placement 7 min 27 s)
     - 8
     - 11 min
   * - clock tree
     - 6
     - 3 min 13 s
   * - global route, detailed route, final report
     - 8
     - 6 min, 38 min, 4 min 17 s
   * - timing ECO
     - 8
     - 19 min 1 s
   * - ``make eco2-eco`` in all
     -
     - 94 min (05:47 to 07:21)

The same session rebuilt r20 from an empty build on this machine with ``make eco`` at the same
thread counts. Its ECO printed r20's lines (before -0.666 ns, after +0.037 ns slow setup and
+0.053 ns fast hold), so the variables that the shared scripts gained for the derivative left
the release's flow as it was. The sign-off command was not run again on r20.

Sign-off
--------

``signoff run signoff/alness_trk_eco2.toml -j 6 --record`` ran from 07:21 to 08:03 beside the
project's checks. It passed 29 checks and failed one, with the faults check catching all five
faults (the release's bit-sync fault and the four mends undone)::

    PASS  slack        39 of 39 items passed, 468 s
    PASS  equiv        6 of 6 items passed, 584 s
    PASS  drc          3 of 3 items passed, 1619 s
    PASS  faults       5 of 5 items passed, 539 s
    FAIL  clocks       20 of 22 items passed, 1242 s
            fail slew/func/typ_1p20V_25C: 156 ps (at most 150), u_nav_store.u_macro.rdata[10]$_DFF_P_/CLK; 6 of 11338 pins over
    SIGNOFF FAIL alness_trk_eco2 (not signed off): 29 passed; failed: clocks; not applicable: frozen, rebuilt, levels, record

.. list-table:: r21 against r23, sign-off command and project checks
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r21 (ECO 1 on r20)
     - r23 (ECO 2, new layout)
   * - setup, slow corner
     - +0.0345 ns
     - +0.128 ns (``u_loop.u_atan2.step[1]`` to ``y_q[25]``)
   * - hold, fast corner
     - +0.053 ns
     - +0.034 ns
   * - worst capacitance
     - 277.1 fF of 300
     - 272.9 fF of 300
   * - power on the workload (typical)
     - 60.21 mW (r20)
     - 59.07 mW
   * - IR drop
     - 0.043%
     - 0.054% (0.651 mV, VSS)
   * - ``clk_core`` insertion, skew (region report)
     - 2.178 to 2.576 ns, 0.397 ns
     - 2.185 to 2.589 ns, 0.403 ns
   * - flops behind a gate, worst enable
     - 97.0%, +5.535 ns
     - 97.0% (10,352 of 10,677), +5.356 ns
   * - clock slew at the typical corner
     - within 150 ps
     - 156 ps on 6 pins (fails)

The clock slew miss is on one leaf of ``g_nav``: the six read-data flops of the nav store's
macro wrapper. The slow corner's clock slew passes, so the leaf buffer drives its load close to
the typical corner's tighter limit. It was not traced further before landing, and the fix, a
larger drive for that buffer in a timing ECO round on r23's database, was not made.

The project's checks on the same build passed: the floorplan and scan targets (52.0%, 2625.60 x
1750.14 um, keep-out 12.00%, 43 chains of at most 274 flops), the four-state reset simulation,
the scan shift through all 43 chains, the reset-load check (482 of 482) and its bad input (470
failed), the views and their read-back (10 steps), and the region report's clock part. Its idle
power replay had not ended at landing, so r23 has no idle ratio yet.

Open
----

- The clock slew above.
- A sample restart in the cycles between a block's completion and its take leaves that block's
  passes unmuted, because ``dropping`` is set only while a block is active. It was found by
  reasoning after r23 was laid out, in a second implementation of the mends, and is neither
  mended nor tested.
- The idle ratio.
