r18: the ECO in one round, extraction on a copy, and the sign-off run
=====================================================================

r18 keeps r17's flow results (stages 1 to 6 unchanged) and runs the ECO of 1c445c6 on them,
in r17's clone brought to that commit, with ``make eco THREADS=12`` and then ``make signoff
THREADS=4 SIGNOFF_CORES=11`` with ``signoff/pending`` emptied. Three changes to the ECO were
new in this run: its extractions run on a copy of the database in a separate session
(b7f0fde), the buffers that ``repair_design`` adds start as ``sg13g2_buf_4`` (659fa74), and
that repair keeps 5% from the slew and capacitance limits (adb3a15).

Minimum-area violations in r17
------------------------------

r17's layout had 15,168 Metal2, 2,743 Metal3 and 1,018 Metal4 minimum-area violations at
sign-off, where r16's had none. Each one is a via's landing pad left alone on its layer
(0.21 x 0.29 um on Metal2). We read r17's flow database (``base/6_final.odb``), wrote its DEF,
ran ``extract_parasitics`` in the same session and wrote the DEF again. The extraction rewrote
every net's wire and dropped the router's patches::

    RECT patches in NETS: before 172863 after 0
    NEW statements: before 1397667 after 121616

One of the nets that sign-off named, before and after::

    - _078970_ ( hold45506 A ) ( _152494_ Y ) + USE SIGNAL
      + ROUTED Metal3 ( 1580160 217140 ) ( * 217980 )
      ...
      NEW Metal2 ( 1580160 217140 ) RECT ( -100 -570 100 0 )
      NEW Metal2 ( 1575360 217980 ) RECT ( -100 0 100 570 )  ;

    - _078970_ ( hold45506 A ) ( _152494_ Y ) + USE SIGNAL
      + ROUTED Metal1 ( 1575360 217980 ) Via1_YY Via2_YX ( 1580160 * ) ( * 217140 ) Via2_YX Via1_XY ;

r17's ECO extracted in its own session and then wrote its database, so the patches of every
net were lost. In r18 the ECO extracts only on a copy, and sign-off's router check and DRC
are clean.

ECO
---

One round met both corners, so no second round ran (3,012 s at 12 threads)::

    ECO before slow setup WNS  -0.666 TNS   -13.667  hold WNS  -0.001 TNS    -0.001 ns  MISSED
    ECO before fast setup WNS   2.524 TNS     0.000  hold WNS  -0.007 TNS    -0.018 ns  MISSED
    ECO repair_design buffers sized up to sg13g2_buf_4: 20
    ECO buffer chain of 40: rebuffer46656 to rebuffer46614
    ECO buffer chain of 50: rebuffer46609 to rebuffer46554
    ECO removed 90 chained buffers; setup repaired again without buffering
    ECO legalization moved 236 cells, at most 35.6 um
    ECO nets to reroute 469, wires removed 350
    ECO SPEF OPENS 0 of 99883 nets; antenna violations 3
    ECO SPEF OPENS 0 of 99883 nets; antenna violations 0
    ECO routing violations 0
    ECO after  slow setup WNS   0.041 TNS     0.000  hold WNS   0.156 TNS     0.000 ns  met
    ECO after  fast setup WNS   2.524 TNS     0.000  hold WNS   0.053 TNS     0.000 ns  met

The 20 fanout buffers at ``sg13g2_buf_4`` removed the cause of r17's last setup paths (two
``sg13g2_buf_1`` on lane 1's dump enable).

Sign-off
--------

The sign-off command (-j 11) took 2,813 s::

    FAIL  electrical   17 of 19 items passed, 592 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst output11513/X 302.7 fF (at most 300)
            fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst output11513/X 302.7 fF (at most 300)
    PASS  slack        39 of 39 items passed, 608 s
    PASS  routing      6 of 6 items passed, 1582 s
    PASS  lvs          12 of 12 items passed, 2580 s
    PASS  drc          3 of 3 items passed, 2813 s
    SIGNOFF FAIL alness_trk (not signed off): 27 passed; failed: electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

The project's checks on the same database passed: the floorplan check (52.0% at the
floorplan), ``make fourstate`` (no control output unknown from reset to 721,989 ns), ``make
scan-shift-final`` (43 chains, 11,332 flops, 374 cycles at 25 MHz) and the region report's
clock part (``clk_core`` insertion 2.175 to 2.574 ns, skew 0.399 ns, 97.0% of its flops behind
a gate, gate enables met by 5.385 ns)::

    clock     region        flops macros  flop min  flop max macro min macro max    skew
    clk_core  g_lane[2]      1821      1     2.175     2.466     2.285     2.285   0.291
    clk_core  g_sched        1149      1     2.267     2.574     2.284     2.284   0.307
    clk_core  all           10672      8     2.175     2.574     2.201     2.361   0.399
    Clock report: 0 failures

The capacitance miss
--------------------

``output11513`` is the flow's ``sg13g2_buf_1`` on ``scan_core_out[6]``. It stands at (1,283,
1,117) um beside the flop that drives it, and the pin is on the north edge at (1,943, 1,750)
um, so it drives 277.7 fF of wire and the port's 25 fF. The ECO read 302.0 fF on it before its
repair, and ``repair_design -cap_margin 5`` left it as it was. Reading r18's routed database
with the sign-off capacitance scaling, 25 of the 143 output port drivers drive more than two
thirds of their limit, up to 295.1 fF (``meas_data[6]``). The ECO now sizes each such
``sg13g2_buf_1`` or ``sg13g2_buf_2`` port driver to ``sg13g2_buf_4`` (2e28d48), which is run
as r19.

.. list-table:: Sign-off, r17 and r18
   :header-rows: 1
   :widths: 34 33 33

   * -
     - r17
     - r18
   * - Setup, slow, func
     - -0.039 ns, 3 endpoints
     - +0.041 ns
   * - Hold, fast
     - +0.053 ns
     - +0.053 ns
   * - Capacitance, slow
     - 302.8 fF (``output11513``)
     - 302.7 fF (``output11513``)
   * - Router check
     - 18,929 minimum-area, 7 spacing
     - 0
   * - DRC
     - 3 M2.b
     - 0
   * - Checks passed
     - 24
     - 27

The region report's idle power replay on r18's ECO netlist (74 min) gave 10.97% at the
typical corner with every pin annotated::

    full  annotated 321471 of 321471 pins (100.0%), standard cells 69.4524 mW, macros 0.0768 mW
    idle  annotated 321471 of 321471 pins (100.0%), standard cells 7.6205 mW, macros 0.0266 mW
    idle ratio 10.97% (at most 15%)

Not run to the end on r18: the views, which ``make signoff`` builds last, were stopped when
r19's ECO was ready, so that they are built from r19's database.
