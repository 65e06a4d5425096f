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

``make eco2-final`` ran from 10:29 to 11:38 and the first ``make eco2-eco`` from 14:55 (threads
8, 6, 8 and 8 as pinned). The first ECO start stopped at once: the stage's top-level
``return`` on a database with nothing to repair is an error in a run script (fixed in 9751abb).
The second start's first round ended at -0.204 ns, and the landing stopped its second round.
``make eco2-eco`` was run again at 5b88f83 from 16:18: every flow stage was kept (only the
merged GDS was written again), the clock slew stage passed the database on in 64 s, and the
timing ECO ran its three rounds in 3,939 s at 8 threads.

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
   * - after round 1
     - +0.128 ns slow setup, +0.034 ns fast hold (one round)
     - -0.204 ns slow setup (TNS -0.534 ns), +0.032 ns fast hold; 540 nets routed again,
       7 antenna violations repaired in one round
   * - after round 2
     -
     - -0.180 ns slow setup (TNS -8.616 ns), +0.032 ns fast hold; 117 nets routed again
   * - after round 3
     -
     - +0.135 ns slow setup, +0.032 ns fast hold; 99 nets routed again; 0 opens, 0 antenna
       and 0 routing violations

Round 2 found 56 endpoints under its 0.2 ns margin, built two buffer chains of 35 and 32 that
the script removed again, and repaired without buffering; its TNS came out worse once its nets
were routed (-0.534 to -8.616 ns) while the worst path improved. The cause was not looked into;
round 3 repaired 142 endpoints under the margin and met both corners.

Sign-off
--------

``signoff run signoff/alness_trk_eco2.toml -j 6 --record`` at 8e4d14d, from 18:39 to about 19:31
on a machine also running the region report: **SIGNOFF PASS**, 30 checks passed, with frozen,
rebuilt, levels and record not applicable. A first run at a366f3f was stopped after 19 groups
had passed: its clocks check failed only because ``signoff/pending`` still listed r23's
typical-corner clock slew, which r24 meets ("nothing fails under the pending row"), and
8e4d14d removed the row.

.. list-table:: r24's sign-off figures (report.json of the run at 8e4d14d)
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - r24
   * - setup, slow corner, func
     - +0.13471 ns, ``g_lanes[0].u_lane.dump_header[32]`` to ``corr_i_b[1]``
   * - hold, fast corner, func
     - +0.028954 ns, ``scan_core_in[19]`` to ``g_lanes[1].u_lane.u_dump.entry_0[325]``/SCD
   * - clock slew, typical corner
     - 71.237 ps of 150, 0 of 11,339 pins over
   * - worst capacitance, slow corner
     - 256.9 fF of 300 (``g_lanes[2].u_lane.u_history.rdata[18]``); fanout 8 of 8
   * - equivalence
     - 11,347 registers, 100 outputs, 2,294 macro inputs proved against the synthesized netlist
   * - routing, DRC, LVS
     - 0 opens, 0 violations, 0 shorts; 590 KLayout rules clean; LVS 12 of 12
   * - power, IR drop
     - 59.22 mW on the workload (typical corner); 0.053% (0.637 mV, VSS)
   * - bench, gate level, coverage
     - 17 of 17; 24 of 24; lines 98.238%, branches 96.801%
   * - mutants
     - 28 of 30 and 16 of 20 control (survivors 4, 19; 96, 98, 105, 107)
   * - faults
     - 6 of 6, each caught by its run
   * - synthesized cells, wire
     - 72,755; 5,253,174 um

The project's checks, run with ``SIGNOFF_BUILT=1`` at 5b88f83 on the same build (the checkout's
later commits change only the pending list and the derivative's configuration): floorplan pass
(43 chains, 11,339 flops, longest 274), four-state pass (no control output unknown from reset
to 722,389 ns), scan shift pass (43 chains, 374 cycles at 25 MHz), reset loads 482 of 482 with
the bad input failing 470, and views written and read back (10 of 10 checks pass).
``make eco2-region-report`` (at 4 threads, 17:50 to 20:16, its RTL and netlist simulation
builds made anew) passed: ``clk_core`` insertion 2.255 to 2.555 ns to the flops, skew 0.300 ns
(latest sink in ``g_lane[1]``), ``clk_smp`` skew 0.098 ns, 10,353 of 10,678 ``clk_core`` flops
and all 8 macro clock pins behind a regional gate, worst gate enable setup +5.242 ns
(``g_bsync``), and an idle standard-cell ratio of 10.30% (7.0417 of 68.3890 mW, typical corner,
36 channels).

``r24_routed.png`` is the final database (signal and clock wires), drawn by ``make
picture-eco2``.

Release bars
------------

``signoff run signoff/alness_trk_eco2.toml -j 6 --release`` at d96abde on the same build, from
20:24 to 21:25: **SIGNOFF PASS**, 31 checks (record 22 of 22 against ``runs/signoff.csv``, faults
6 of 6, goals 3 of 3), with frozen, rebuilt and levels not applicable. No clean-checkout
``make signoff`` was run, so r24 is not tagged.
