r12: first routed layout, from r11's clock tree
=================================================

r11 stopped in global routing with 52 tiles over capacity, all but five of them over the
scheduler's state SRAM, which stands upright inside the core. Reading the global router's
tile capacities on r11's clock-tree database (a session with ``global_route
-congestion_iterations 0`` and ``dbGCellGrid getCapacity/getUsage``) shows why::

    Metal5 over the upright state SRAM    17 tracks a tile, 12 taken before routing
    Metal5 over the sample ring (upright)  17 tracks a tile, 12 taken before routing
    Metal3, Metal4 over any SRAM           all taken (the macro's obstructions)

The SRAMs draw nothing on Metal5, so the router's model holds back 12 of 17 tracks that
the detailed router can use. About 530 nets cross the state SRAM east to west, and with the
stock 15% held back on Metal4 and Metal5 as well there was no room for them. Commit 82e3c40
gives Metal4 and Metal5 their full capacity (``flow/global_route.tcl``) and keeps 0.65 on
Metal2 and 0.5 on Metal3. r12 takes r11's ``4_cts.odb`` (commit 47c7725, same RTL and
floorplan) through global routing, detailed routing, antenna repair, fill and GDS with
``make final THREADS=8``.

.. list-table::
   :header-rows: 1

   * - Figure
     - r11
     - r12
   * - Global route overflow
     - 52 (Metal5 32, Metal4 15)
     - 0
   * - Global route wire length
     - 8,302,903 um
     - 7,796,772 um
   * - Detailed route violations, last iteration
     - not reached
     - 0 (27,693 after the first iteration)
   * - Antenna violations after routing
     - not reached
     - 49, then 2, 1 and 0 after three rounds of diodes
   * - Routed wire length
     - not reached
     - 5,902,018 um, 711,647 vias

Stage times at 8 threads: global route 26 min (12 of them pin access), detailed route with
the antenna rounds 2 h 25 min (three of the rounds repeat pin access, about 9 min each),
final report 10 min. The layout picture with signal and clock wires is ``r12_routed.png``:
Metal5 (red) runs round the state SRAM rather than over it, as the global guides placed it.

Timing on the global routes, read in a session of its own at each corner (placement
parasitics, ``set_propagated_clock``)::

    slow   setup WNS -0.375 ns    hold WNS -0.116 ns
    fast   setup WNS +2.476 ns    hold WNS -0.181 ns, TNS -15.6 ns

The worst hold path runs from an ungated scheduler flop (``ready_start``, clocked through the
reader region's padding) to a gated one (``block_start``). The padding of
``flow/after_clock_tree.tcl`` balances the slow corner, and at the fast corner its delay
cells shrink less than the leaf tree's long wires, so the ungated branch leads by 0.5 ns. A
single-corner and a two-corner session read the same fast-corner hold here (-0.181 ns).

Faults found in the layout
--------------------------

* The clock trunk's nets carry the names of the buffers that drive them (28 nets, from
  ``add_clock_buffer`` in ``flow/clock_tree.tcl``). OpenSTA reads each SPEF node of such a
  net (``clock_trunk_0:52``) as a pin of the instance and drops the net's parasitics
  (STA-1652), and the sign-off command's netlist reader stops on the clash of a cell and a
  wire of one name, so its logic checks (rtl, structure, crossings, equivalence) could not
  run. The trunk's nets are now named ``<buffer>_out``; for databases built before that, the
  ECO stage renames them.
* The netlist has the scheduler flaw fixed in df2bbe6 (passes run with no channel active), so
  r12's netlist is no measure of idle power.
* Global routing keeps nets off Metal5 over the upright state SRAM where it can, because its
  model takes 12 of 17 tracks there, so many nets that cross the SRAM east to west go round
  it. Read from ``6_final.odb``::

      net       pins  half perimeter  routed
      _015403_    3      352 um       2133 um   (x 1534 to 1856, across the SRAM)
      _015411_    3      422 um       1510 um
      net38560    8      561 um       1061 um

  Repair before routing sized such drivers for the short path, so after routing a
  ``sg13g2_a21oi_1`` drives 0.433 pF with a 5.5 ns slew, and the worst slow-corner setup path
  (the wipe unit's ``u_wipe.state`` to ``u_wipe.slot``) misses by 4.8 ns. The cure is in the
  floorplan or the router's model, not in repair: an SRAM that no net has to cross (at the
  core's edge), or a global routing model that leaves Metal5 free over the SRAMs.

ECO stage
---------

``make eco`` was started on r12 (``flow/eco.tcl`` of 268d5c2, which renames the trunk's nets
first). From its log, both corners in one session, the routed parasitics scaled by 1.12 and
0.88::

    ECO renamed 28 nets that shared their driver's name
    ECO before slow setup WNS  -6.221 TNS  -814.524  hold WNS  -0.330 TNS   -14.613 ns
    ECO before fast setup WNS   2.611 TNS     0.000  hold WNS  -0.346 TNS   -48.972 ns
    setup repair: 33 buffers, 104 cells resized, 32 pin swaps (701 endpoints)
    hold repair: 1015 buffers
    ECO touched 1184 instances
    ECO nets to reroute 5296, wires removed 4214

The setup repair estimates each changed net from placement, so it reads the detoured nets as
short and stops at +0.025 ns, which the rerouting would not keep. The run was stopped in its
first detailed routing pass after 20 minutes, so that the sign-off run on r12 could finish; it
gives no routed figure.
