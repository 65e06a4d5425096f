r20: the bit-sync assertion, rebuilt from synthesis, and the sign-off run
=========================================================================

r20 is the first layout of the RTL with the assertion in ``trk_bit_sync`` (10cc63e, design
review row S6). The machine that held r19's build was replaced, so r20 was built from a
fresh checkout at 10cc63e with an empty build folder, at the thread counts of r16, r17 and
r19: ``make place THREADS=8``, ``make cts THREADS=6``, ``make final THREADS=8`` and ``make
eco THREADS=8``. ``make signoff THREADS=4 SIGNOFF_CORES=11`` then ran the sign-off command
with ``--record`` beside the project's checks on the ECO's database.

Flow
----

Synthesis ignores assertions, and the flow repeated r19 stage by stage. The synthesized
database has the same SHA-1 as r19's (``90b136e50b1f...``), 72,782 cells without the
mapper's buffers. Global routing gave 7,005,110 um without overflow, which is r17's figure,
and the detailed route ended with no violation. The ECO printed r19's lines, from the same
start to the same result::

    ECO before slow setup WNS  -0.666 TNS   -13.667  hold WNS  -0.001 TNS    -0.001 ns  MISSED
    ECO before fast setup WNS   2.524 TNS     0.000  hold WNS  -0.007 TNS    -0.018 ns  MISSED
    ECO port drivers sized up to sg13g2_buf_4: 25 of 143
    ECO removed 90 chained buffers; setup repaired again without buffering
    ECO legalization moved 271 cells, at most 35.6 um
    ECO nets to reroute 538, wires removed 419
    ECO routing violations 0
    ECO after  slow setup WNS   0.037 TNS     0.000  hold WNS   0.156 TNS     0.000 ns  met
    ECO after  fast setup WNS   2.527 TNS     0.000  hold WNS   0.053 TNS     0.000 ns  met

The routed picture (``r20_routed.png``) is the same as r19's pixel for pixel (ImageMagick
``compare -metric AE`` gives 0).

.. list-table:: Stage times on this machine
   :header-rows: 1
   :widths: 50 25 25

   * - Step
     - Threads
     - Time
   * - ``make place`` (synthesis to detailed placement)
     - 8
     - 11 min 56 s
   * - ``make cts``
     - 6
     - 2 min 51 s
   * - ``make final`` (global route 259 s, detailed route 2,241 s, final report 210 s)
     - 8
     - 47 min 12 s
   * - ``make eco``
     - 8
     - 23 min 27 s

Sign-off
--------

The sign-off command (-j 11, ``--record``) passed every check that applies, with the lock
and the new faults check among them::

    PASS  slack        39 of 39 items passed, 276 s
    PASS  electrical   19 of 19 items passed, 273 s
    PASS  mutants      2 of 2 items passed, 826 s
    PASS  rtl          7 of 7 items passed, 1008 s
    PASS  drc          3 of 3 items passed, 1024 s
    PASS  lvs          12 of 12 items passed, 1031 s
    PASS  faults       1 of 1 items passed, 128 s
    SIGNOFF PASS alness_trk: 30 passed; not applicable: frozen, rebuilt, levels, record

The faults check applied ``tests/cases/faults/bit_sync_without_generation_check.patch`` to a
copy of the project, and the bench's wipe run failed on it as required: "Assertion failed in
alness_trk_tb.dut.u_bit_sync: trk_bit_sync: write to word 5 of channel 23 after its
generation moved on". ``runs/signoff.csv`` came out the same as r19's, figure for figure.

.. list-table:: Sign-off, r19 and r20
   :header-rows: 1
   :widths: 34 33 33

   * -
     - r19 (2e28d48)
     - r20 (10cc63e)
   * - Setup, slow, func
     - +0.037 ns
     - +0.037 ns (``u_scheduler.block_number[1]`` to ``cursor_block[27]``)
   * - Hold, fast
     - +0.053 ns
     - +0.053 ns (into lane 2's history SRAM, ``A_DIN[17]``)
   * - Capacitance, slow
     - 277.1 fF
     - 277.1 fF (limit 300 fF)
   * - Router check, DRC, LVS
     - 0, 0, clean
     - 0, 0, clean
   * - Power on the workload, IR drop
     - 60.21 mW, 0.043%
     - 60.21 mW, 0.043% (VDD), 0.041% (VSS)
   * - Mutants caught
     - 27 of 30, 15 of 20
     - 28 of 30, 16 of 20
   * - Faults
     - not applicable
     - 1 of 1
   * - Checks passed
     - 28
     - 30, SIGNOFF PASS

The mutants drawn are the same. In this run the command set mutant 3 (``trk_wipe.sv:89``)
aside by its RAM rule and proved mutant 100 (``trk_scheduler.sv:779``, the ``ME_WB_CHECK``
match in ``wb_ok``) equivalent, where r19's run had left both as survivors. Six survive:
15 and 19, and 95, 97, 104 and 106 in control, each argued in e6e3164 and 6055408 as showing
at no port. No test was added for them.

Project checks
--------------

The floorplan check passed (52.0% at the floorplan, keep-out 12.00%), ``make fourstate``
found no control output unknown from reset to 721,989 ns, ``make scan-shift-final`` shifted
all 43 chains (374 cycles at 25 MHz) and ``make views-check`` passed 10 of 10 steps on the
views built from this database.

The region report failed in ``make signoff`` with every figure within its target, on
"the clock and idle power reports read different databases". The clock report named the
ECO's database under ``build/`` and the idle power replay by the folder that ``build/``
links to. a7aca90 compares the resolved files, and still fails on a copy of the idle power
report that names the flow's base database. ``make region-report THREADS=4`` at a7aca90, on
the same database, then passed::

    clk_core  g_lane[2]      1821      1     2.176     2.467     2.286     2.286   0.291
    clk_core  g_sched        1149      1     2.266     2.573     2.283     2.283   0.307
    clk_core  all           10672      8     2.176     2.573     2.200     2.359   0.397
    clk_smp   all              71      1     0.640     0.661     0.557     0.557   0.104
    clk_ring  all             589      0     0.746     0.781         -         -   0.034
    flops behind a gate: 10348 of 10672 (97.0%, at least 90%)
    worst gate enable setup slack: 5.385 ns (g_sched), of 11 gates
    idle ratio of the standard cells: 10.97% (at most 15%)
    REGION REPORT PASS: 0 failures

The full-load window carries the workload's 36 channels, not the requirement's 48.

Density
-------

The sign-off run's DRC ran the kit's main deck. The density rules were then run once on the
same GDS by ``signoff run signoff/alness_trk.toml --only drc`` in a scratch copy of a595617
whose configuration adds ``density = true`` (25 min 40 s). As expected for a block without
fill, 14 rules fail, all of them minimums::

    Activ      Density % = 29.03%  [Min = 35.00%,  Max = 55.00%]
    Metal1     Density % = 25.85%  [Min = 35.00%,  Max = 60.00%]
    Metal2     Density % = 14.37%  [Min = 35.00%,  Max = 60.00%]
    Metal5     Density % =  8.13%  [Min = 35.00%,  Max = 60.00%]
    TopMetal1  Density % = 13.35%  [Min = 25.00%,  Max = 70.00%]
    TopMetal2  Density % =  0.00%  [Min = 25.00%,  Max = 70.00%]
    fail rule/M2Fil.h: 24 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio
         for any 800.0 x 800.0 µm2 chip area [%]: 25.00'

The block is handed over unfilled, and ``doc/integration.rst`` gives the chip these figures.

Extra rules
-----------

The sign-off run leaves out the kit's extra DRC rules (``decks.extra_rules`` is false, as a
release of a block of over 10,000 cells leaves them out). They were run once on the same GDS
by ``signoff run signoff/alness_trk.toml --only drc -j 6`` in a scratch copy of a595617 whose
configuration sets ``extra_rules = true``, beside the density run. It passed in 105 min 34 s,
two of its six parts running flat on one thread::

    PASS  drc          3 of 3 items passed, 6329 s
    deck ran 862 KLayout rules

Not run
-------

The check against the RTL rests 99 of 36,971 compare points on 20,000 random cycles.
