r19: port buffers sized up in the ECO, and the sign-off run
============================================================

r19 keeps r17's flow results (stages 1 to 6 unchanged) and runs the ECO of 2e28d48 on them,
in a fresh clone with r17's flow results copied in, with ``make eco THREADS=8`` and then
``make signoff THREADS=4 SIGNOFF_CORES=11`` with ``signoff/pending`` emptied. The only
change from r18 is the ECO's new step for output port drivers.

Port drivers
------------

r18's sign-off failed on one capacitance item, the port buffer ``output11513`` of
``scan_core_out[6]`` at 302.7 fF against 300 fF (``r18_eco_one_round.rst``). The flow's port
buffers stand beside the logic that drives them, up to 1.3 mm from their pins, and
``repair_design`` leaves the routed loads of port nets as they are, even with 5% margin. The
ECO now reads each output port driver's load at the slow corner with the sign-off
capacitance scaling, and sizes every ``sg13g2_buf_1`` or ``sg13g2_buf_2`` above two thirds of
its Liberty limit (0.3 and 0.6 pF) to ``sg13g2_buf_4``::

    ECO port driver output11391 (sg13g2_buf_1) of meas_data[21] drives 290.8 fF
    ECO port driver output11438 (sg13g2_buf_1) of meas_data[6] drives 290.3 fF
    ECO port driver output11491 (sg13g2_buf_1) of scan_core_out[21] drives 292.7 fF
    ECO port driver output11500 (sg13g2_buf_1) of scan_core_out[2] drives 286.8 fF
    ECO port driver output11513 (sg13g2_buf_1) of scan_core_out[6] drives 302.0 fF
    ECO port drivers sized up to sg13g2_buf_4: 25 of 143

ECO
---

One round met both corners (3,491 s at 8 threads)::

    ECO before slow setup WNS  -0.666 TNS   -13.667  hold WNS  -0.001 TNS    -0.001 ns  MISSED
    ECO before fast setup WNS   2.524 TNS     0.000  hold WNS  -0.007 TNS    -0.018 ns  MISSED
    ECO repair_design buffers sized up to sg13g2_buf_4: 20
    ECO port drivers sized up to sg13g2_buf_4: 25 of 143
    ECO removed 90 chained buffers; setup repaired again without buffering
    ECO legalization moved 271 cells, at most 35.6 um
    ECO nets to reroute 538, wires removed 419
    ECO SPEF OPENS 0 of 99883 nets; antenna violations 2
    ECO SPEF OPENS 0 of 99883 nets; antenna violations 0
    ECO routing violations 0
    ECO after  slow setup WNS   0.037 TNS     0.000  hold WNS   0.156 TNS     0.000 ns  met
    ECO after  fast setup WNS   2.527 TNS     0.000  hold WNS   0.053 TNS     0.000 ns  met

Sign-off
--------

The sign-off command (-j 11, ``--record``) took 2,376 s and passed every check that applies::

    PASS  electrical   19 of 19 items passed, 520 s
    PASS  slack        39 of 39 items passed, 553 s
    PASS  routing      6 of 6 items passed, 1319 s
    PASS  lvs          12 of 12 items passed, 2215 s
    PASS  rtl          7 of 7 items passed, 2269 s
    PASS  drc          3 of 3 items passed, 2376 s
    SIGNOFF PASS alness_trk: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock check is not applicable in a clone outside the project's workspace, and ``record``
is not compared in a run that writes ``runs/signoff.csv``. The release run on the same
database covers both (see the README's release section). The worst capacitance is now a
flop in lane 2's history read path at 277.1 fF against 300 fF, and ``output11513`` is no
longer among the worst. DRC ran the kit's main deck; the extra rules were not run (a block of
over 10,000 cells is released without them), and density was not checked.

.. list-table:: Sign-off, r18 and r19
   :header-rows: 1
   :widths: 34 33 33

   * -
     - r18
     - r19
   * - Setup, slow, func
     - +0.041 ns
     - +0.037 ns (``u_scheduler.block_number[1]`` to ``cursor_block[27]``)
   * - Hold, fast
     - +0.053 ns
     - +0.053 ns
   * - Capacitance, slow
     - 302.7 fF (``output11513``, fail)
     - 277.1 fF (pass)
   * - Router check and DRC
     - 0 and 0
     - 0 and 0
   * - Power on the workload, IR drop
     - 60.21 mW, 0.043%
     - 60.21 mW, 0.043%
   * - Checks passed
     - 27
     - 28, SIGNOFF PASS

Project checks
--------------

``make signoff`` ran the project's checks on the same database beside the command. The
floorplan check passed (52.0% at the floorplan), ``make fourstate`` found no control output
unknown from reset to 721,989 ns, and ``make scan-shift-final`` shifted all 43 chains (11,332
flops, 374 cycles at 25 MHz). The region report passed with 0 failures::

    clock     region        flops macros  flop min  flop max macro min macro max    skew
    clk_core  g_lane[2]      1821      1     2.176     2.467     2.286     2.286   0.291
    clk_core  g_sched        1149      1     2.266     2.573     2.283     2.283   0.307
    clk_core  all           10672      8     2.176     2.573     2.200     2.359   0.397
    clk_smp   all              71      1     0.640     0.661     0.557     0.557   0.104
    clk_ring  all             589      0     0.746     0.781         -         -   0.034
    clk_core flops behind a gate: 10348 of 10672 (97.0%)
    worst                  5.385 ns (g_sched)
    full  annotated 321470 of 321470 pins (100.0%), standard cells 69.4565 mW, macros 0.0768 mW
    idle  annotated 321470 of 321470 pins (100.0%), standard cells 7.6204 mW, macros 0.0266 mW
    idle ratio 10.97% (at most 15%)
    REGION REPORT PASS: 0 failures

The idle window carries the workload's 36 channels at full load, not the requirement's 48
(four lanes), as the report says.

Views
-----

``make signoff`` built the hand-off views from r19's ECO database
(``eco/6_final.odb`` and its GDS) in the clone at 2e28d48, and ``make views-check`` passed
on them (10 of 10 steps). Sizes: GDS 127,548,426 bytes, LEF 43,515, netlist 12,693,315,
SPEF about 107.2 MB a corner, each Liberty view about 199.7 kB, SDC 103,346 (func) and
103,428 (shift). Some of the read-back's arcs, slow / typical / fast::

    meas_ready         clk_core    1  setup               0.914 / 0.437 / 0.172
    meas_ready         clk_core    1  hold                1.423 / 0.944 / 0.678
    meas_data[*]       clk_core   64  clock-to-output max 3.705 / 2.311 / 1.508
    ring_in_data[*]    clk_ring   32  setup               6.601 / 3.939 / 2.457
    ring_out_data[*]   clk_ring   32  clock-to-output max 1.246 / 0.787 / 0.526
    scan_core_in[*]    clk_core   39  hold                1.820 / 1.167 / 0.799
    scan_core_out[*]   clk_core   39  clock-to-output max 4.428 / 2.753 / 1.803

``make signoff`` ended with "make signoff passed" after 92 min 44 s (the ECO was already
built).
