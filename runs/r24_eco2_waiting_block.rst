r24: ECO 2 with the waiting block's mend, laid out anew
=======================================================

r23 left two things open in ECO 2: a clock slew of 156 ps against 150 at the typical corner on six
flops behind ``g_nav``, and a sample restart that reaches the scheduler between a block's
completion and its take from idle, which left that block's passes unmuted. r24 is the patched
copy laid out again by ``make eco2-eco`` with the mend of the second and a flow stage for the
first.

The change
----------

- ``trk_scheduler.sv`` (in ``eco/eco2_fixes.patch``, c37931c): a restart that finds a block
  complete and waiting for its take sets ``drop_waiting``, and the take starts that block with
  ``dropping`` set (also when the restart is seen in the take's own cycle), so every pass of it
  runs muted and the engine goes idle after its pass 11. A skip clears the mark. One flop.
- Bench (f32f37b): ``reset_smp`` gains ``sample_reset_at_take``. After run is cleared and a
  sample reset leaves the engine idle, ten sample resets fall one ``clk_core`` period apart
  after the last sample of the block that completes next. Each leaves the engine idle for the
  next step, whether the block was lost in writing or dropped. Every channel, one on each pass
  position, must give the records of a channel that skipped every block over which a reset
  fell. The steps fall on ``clk_core`` edges 42 to 51 after the block's last sample (351.0 to
  422.2 ns). Steps 0 to 3 fell before the completion (block lost), step 4 (384.2 ns) in the
  window, which a scratch probe put at two cycles (the restart seen one or two cycles after the
  completion, the take three cycles after it), and steps 5 to 9 after the take.
- Fault ``eco2_waiting_block_not_dropped`` of ``signoff/alness_trk_eco2.toml``: the take
  without the mark. ``signoff run --only bench`` on the mended copy passed 17 of 17; with the
  fault applied ``reset_smp`` failed at step 4 with 12 errors: channel 0 processed block 2 on
  pass 0, and the eleven other channels gave records that neither the block's samples nor a
  skipped block give. ``--only faults`` caught 6 of 6 (2019 s, on a loaded machine). reset_smp
  now ends at 17.92 ms of simulated time (watchdog 20 ms), 1 s more wall time than before.
  The four-lane copy's bench also passed 17 of 17. A draft of the test with the steps two
  edges earlier (334.4 ns on) hit the window at its step 6 and failed the same way; the figures
  in the commit that added the test are that draft's.
- ``flow/clock_slew.tcl`` (ff9769b, 9751abb) runs first in the ECO variant: at the typical
  corner, on the flow's extraction, each clock leaf with a register pin over 135 ps gets an
  sg13g2_buf_16 at the centre of its loads; only the new buffers are legalized and only the
  leaf's two nets are routed again. On a copy of r23's routed database it found the two
  ``g_nav`` leaves at 156.0 and 147.5 ps (the first matches sign-off's figure), buffered both,
  and left the worst register clock pin at 130.2 ps, with 0 opens, 0 antenna and 0 routing
  violations, in 19 minutes at 4 threads.

The layout
----------

``make eco2-final`` ran from 10:29 to 11:38 and ``make eco2-eco`` from 14:55 (threads
8, 6, 8 and 8 as pinned). The first ECO start stopped at once: the stage's top-level
``return`` on a database with nothing to repair is an error in a run script (fixed in 9751abb).

.. list-table:: r23 against r24, from the flow's logs
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r23
     - r24
   * - global route
     - 0 overflow, 7,016,515 um
     - 0 overflow, 7,036,531 um
   * - worst register clock pin, typical corner, flow's extraction
     - 156.0 ps
     - 71.9 ps (the stage passed the database on unchanged)
   * - timing ECO, before
     - -0.565 ns slow setup, -0.040 ns fast hold
     - -0.694 ns slow setup (TNS -29.553 ns), -0.010 ns fast hold
   * - timing ECO, after round 1
     - +0.128 ns slow setup, +0.034 ns fast hold (one round)
     - -0.204 ns slow setup (TNS -0.534 ns), +0.032 ns fast hold; 0 opens, 0 antenna and
       0 routing violations after one antenna repair

Round 1 missed setup, so the script began its second round at 15:39. That round, the report
and GDS steps, the sign-off command, the project's checks and the picture had not run when the
session's work was landed, which stopped the round. r24 has no final database yet.

``r24_routed.png`` is the flow's routed database ahead of the ECO variant (signal and clock
wires), drawn by ``flow/layout_picture.tcl`` as ``make picture-eco2`` draws the ECO's.
