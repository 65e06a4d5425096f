r25: ECO 3, a sample restart while passes run, laid out anew
============================================================

ECO 2 (r24) left two defects in the scheduler's handling of a sample restart while passes run.
A restart seen after pass 11's go muted pass 11's prefetch of the next block's pass 0 channels,
although the next block is processed (new in ECO 2, from the mend of defect F4), and a waiting
command acted at a prefetch that the restart loaded inactive (already in release 1.2). r25 is
the patched copy with both mended, laid out again by ``make eco3-eco``.

The change
----------

- ``trk_scheduler.sv`` (``eco/eco3_fixes.patch``, after ECO 2's patch):

  - Pass 11's prefetch of the next block takes ``drop_waiting`` as its mute, not ``dropping``.
    It is muted only when the next block completed before the restart and is dropped whole,
    which keeps that block's pass 0 channels loaded inactive as the specification's sample
    reset paragraph has it.
  - ``held_passed`` and ``held_match`` are false at a muted prefetch, so a waiting reassignment
    is not applied there and a waiting stop is not applied there either.
  - ``dropping`` stays set while the engine is idle after a dropped block, until the next take
    or skip, and a waiting start is not decided again from idle meanwhile. It then waits for a
    block to complete and meets its prefetch there, as a pending start in the same place does.

- The first form of the mend had only the first two changes. The new bench test held it to the
  interface's rule that a waiting start waits until blocks complete again, and it failed: the
  start completed as late when the engine went idle after pass 11 of the cut block, about 50 us
  before the next block completed (``CMD_RESULT 0660 before the next block completed``). A layout
  of that form had reached the timing ECO (first round -0.569 ns to -0.004 ns slow setup) and
  was stopped. The third change was made and r25 was started again from an empty build.
  Deciding waiting starts from idle only while run is clear was considered and not taken, since
  it would also stop the idle decision that the mend of row F1 and its fault rely on.
- Bench (in the patch): ``reset_smp`` gains ``sample_resets_near_prefetches``, and its watchdog
  goes from 20 to 23 ms. After a reset of every domain, channels on passes 0, 4 and 8 track and
  channel 12 is pending for block 1.

  - Blocks 0 and 1 are taken from idle. A sample reset falls a few cycles before pass 11 of block
    0 begins, and another 16 cycles later against block 1, placed from the block's last ring
    word, a lead of 27 + 11 x ``LANES`` cycles and the pass length read from ``PASS_MAX``.
    ``WAIT_MAX`` counts only a wait without idle, so it shows that the first cut pass 11 (0) and
    the second did not (28,061). A start pending for block 2, handed over while ``BLOCK`` read
    1, must make channel 24 active after block 2's pass 0 and complete once, and channels 0, 12
    and 24 must give the records of channels that processed block 2.
  - A reassignment of channel 32 (pass 8) for block 2 waits, and block 2 is cut in pass 1. It
    must not complete until the next block completes, then complete as late, with channel 32
    still active and no record of a new generation.
  - A stop of channel 28 (pass 4) waits for block 4, which is cut in pass 1. It must complete as
    applied when the engine goes idle, no earlier than twelve passes after block 4 and before
    the next block completes.

- Faults of ``signoff/alness_trk_eco3.toml``: ECO 2's six are made again for the new copy, and
  three are new, each restoring ECO 2's code at one part of a mend.

.. list-table:: The bench on ECO 2's scheduler and with each new fault (reset_smp, first lines)
   :header-rows: 1
   :widths: 30 70

   * - Scheduler
     - reset_smp
   * - ECO 2 (r24)
     - ``ACTIVE bit 24 reads 0; channel 24's start named block 2, whose pass-0 prefetch fell in
       pass 11 of block 1 ...``, then ``CMD_RESULT 0620 in the passes of block 2 ...``,
       ``CMD_RESULT 0758 in the passes of block 3 ... never late``, the stop completed 54,454 ns
       after block 4, and channels 0 and 12 as skipped in block 2 (8 errors)
   * - ``eco3_next_block_prefetch_muted``
     - ``ACTIVE bit 24 reads 0``, ``CMD_RESULT 0758``, and the records of channels 0, 12 and 24
       (5 errors)
   * - ``eco3_waiting_command_at_muted_prefetch``
     - ``CMD_RESULT 0620 in the passes of block 2``, the late completion missing, and the stop
       at 54,454 ns (3 errors)
   * - ``eco3_waiting_start_decided_after_cut``
     - ``CMD_RESULT 0660 before the next block completed, after a sample reset cut block 2 in
       pass 1 while a reassignment of channel 32 for block 2 waited ...`` (1 error)
   * - ECO 3
     - passes; the whole bench 17 of 17 items, ``reset_smp`` ends at 19.79 ms simulated

The rows for ECO 2 and the first two faults come from bench runs on the patched tree before the
third change, which those faults and ECO 2's code do not reach. ``eco3_prefetched_lanes_not_muted``
and ``eco3_waiting_block_not_dropped`` still fail ``reset_smp`` through the older tests. The
four-lane derivative's patch applies on top, and its bench passed 17 of 17 items with the new
test, which checks channel 36 too.

The layout
----------

``make eco3-eco`` ran at d462805 in a clone with an empty build, from 01:12 to 03:12 (threads 8,
6, 8 and 8 as pinned), beside CI's run and bench runs; detailed routing took 2,820 s and the
timing ECO 2,058 s. ``make eco3-eco`` at 2772a7f (documents only) then kept every stage. The
clock slew stage passed the database on: worst typical-corner register clock pin 55.4 ps,
no leaf over 135 ps.

.. list-table:: r24 against r25, from the flow's logs
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r24
     - r25
   * - after the clock tree
     -
     - -0.200 ns slow setup (TNS -0.226 ns), +0.098 ns hold
   * - global route
     - 0 overflow, 7,036,531 um
     - 0 overflow, 7,020,792 um
   * - detailed route
     - 0 violations, 5,253,174 um
     - 0 violations, 5,225,347 um
   * - worst register clock pin, typical corner, flow's extraction
     - 71.9 ps
     - 55.4 ps
   * - timing ECO, before
     - -0.694 ns slow setup (TNS -29.553 ns), -0.010 ns fast hold
     - -0.548 ns slow setup (TNS -2.895 ns), -0.007 ns fast hold
   * - after round 1
     - -0.204 ns slow setup, +0.032 ns fast hold
     - -0.008 ns slow setup (TNS -0.014 ns), +0.050 ns fast hold; 456 nets routed again, 7
       antenna violations repaired in one round
   * - after the last round
     - +0.135 ns slow setup, +0.032 ns fast hold (round 3)
     - +0.004 ns slow setup, +0.050 ns fast hold (round 2); 87 nets routed again; 0 opens, 0
       antenna and 0 routing violations

Sign-off
--------

``signoff run signoff/alness_trk_eco3.toml -j 6 --record`` at 2772a7f, from 03:14 to 04:24 beside
the project's checks: **SIGNOFF PASS**, 30 checks passed, with frozen, rebuilt, levels and record
not applicable. Its 20 rows of ``runs/signoff.csv`` are committed with this record.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 290 s
   PASS  slack        39 of 39 items passed, 1145 s
   PASS  drc          3 of 3 items passed, 1396 s
   PASS  lvs          12 of 12 items passed, 1882 s
   PASS  mutants      2 of 2 items passed, 2475 s
   PASS  faults       9 of 9 items passed, 1338 s
   SIGNOFF PASS alness_trk_eco3: 30 passed; not applicable: frozen, rebuilt, levels, record

.. list-table:: r24 against r25 at sign-off
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r24 (ECO 2)
     - r25 (ECO 3)
   * - setup, slow corner; hold, fast corner
     - +0.135 ns; +0.029 ns
     - +0.004 ns; +0.050 ns
   * - clock slew at the typical corner; worst capacitance
     - 71.2 ps; 256.9 fF
     - 55.4 ps; 268.9 fF
   * - synthesized cells; registers proved equal
     - 72,755; 11,347
     - 73,296; 11,347
   * - coverage, lines and branches
     - 98.238%, 96.801%
     - 98.491%, 96.970%
   * - mutants; control
     - 28 of 30; 16 of 20
     - 28 of 30; 16 of 20 (survivors 4, 19; 96, 98, 105, 107)
   * - faults
     - 6 of 6
     - 9 of 9
   * - power on the workload; IR drop
     - 59.22 mW; 0.053%
     - 59.36 mW; 0.087% (1.038 mV on VSS)
   * - wire length
     - 5,253,174 um
     - 5,234,989 um

The setup margin is the thinnest of any release layout: the flow's last round stopped once the
slow corner met, at +0.004 ns, and sign-off read the same figure.

The project's checks on the same build (each target run with ``SIGNOFF_BUILT=1``) passed:

- ``make eco3-check-floorplan``: utilization 52.0% at the floorplan, 43 chains of 11,339 flops,
  the longest 274
- ``make eco3-fourstate``: no control output unknown from reset to 722,389 ns
- ``make eco3-scan-shift-final``: 43 chains gave their patterns back, 374 cycles at 25 MHz
- ``make eco3-views`` and ``make eco3-views-check``: 10 of 10 read-backs passed
- ``make eco3-reset-loads``: 482 of 482, and ``make eco3-reset-loads-bad`` fails 470, as it must
- the region report, REGION REPORT PASS: clk_core 2.257 to 2.582 ns with
  0.324 ns of skew (g_lane[0] widest at 0.249 ns), clk_smp skew 0.086 ns, 10,353 of 10,678
  clk_core flops (97.0%) and all 8 macro clock pins behind a regional gate, worst gate enable
  setup +5.503 ns (g_sched), idle ratio 10.54% (7.2227 of 68.5359 mW); the replay's 703 output
  changes were equal on the RTL and the netlist (netlist build 394 s, replay 2,411 s)

The region report ran as the copy's ``region-report`` target with the same variables that
``make eco3-region-report`` passes, not through ``eco3-src``, so that the sign-off run's new rows
of ``runs/signoff.csv`` (a tracked file) could not lay the copy anew under it. Its RTL build was
made beforehand by ``make eco3-idle-power`` on the routed database before the timing ECO, with
the same command and inputs, in 81 minutes at 6 threads, and that run was stopped once the build
was done; the report found it up to date.

Not run on r25: ``signoff run --release``, a clean-checkout ``make signoff``, the kit's extra DRC
rules and the stricter antenna reading.
