Alness-TRK run table
====================

One row for each run that decided something. Figures are at the slow corner (1.08 V,
125 C) with 5% OCV and the specification's uncertainties, ideal clocks, unless a row says
otherwise. Stage names are those of OpenROAD-flow-scripts. The runs are told in order, with
what each decided, in `narrative.rst`.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - clk_core WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - r01
     - synthesis, LANES 3, 4, 5
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - 69,369 / 80,595 / 98,571 logic cells
     - `r01_first_synthesis.rst`
   * - r02
     - detailed placement, density 0.60
     - -4.151
     - -240.46
     - not run
     - not recorded
     - not run
     - die 2784.00 x 1855.98 um, 52.0% at the floorplan
     - `r02_first_placement.rst`
   * - r03
     - detailed placement, density 0.75
     - -2.528
     - -181.29
     - not run
     - 0.195 at the end of global placement
     - not run
     - die 2784.00 x 1855.98 um, 52.0% at the floorplan
     - `r03_placement_density.rst`
   * - r04
     - RTL bench and mutants (sign-off command)
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - `r04_bench_mutants.rst`
   * - r05
     - detailed placement of commit 6c3d6a2, density 0.75
     - -3.292
     - -485.17
     - not run
     - 0.195 at the end of global placement
     - not run
     - die 2784.00 x 1855.98 um, 52.0% at the floorplan
     - `r05_placement_6c3d6a2.rst`
   * - r06
     - detailed placement of commit dee17cc, density 0.75
     - -1.351
     - -62.24
     - not run
     - 0.195 at the end of global placement
     - not run
     - die 2784.00 x 1855.98 um, 52.0% at the floorplan
     - `r06_placement_dee17cc.rst`
   * - r07
     - detailed placement of commit cb2dff7, LANES 3, timed on ``3_place.odb``
     - -1.017
     - -54.77
     - not run
     - 0.193 at the end of global placement
     - not run
     - die 2614.08 x 1742.58 um, 52.0% at the floorplan
     - `r07_placement_three_lanes.rst`
   * - r08
     - global route of the detailed placement, macros on the edges
     - -0.414
     - -6.32
     - not run
     - 150 (clock nets unbuilt), against 46,806 for r07 after the stock tree
     - not run
     - die 2614.08 x 1742.58 um, 52.0% at the floorplan
     - `r08_floorplan_edges.rst`
   * - r09
     - clock tree and global route of commit 2e62de9 (stopped in the repair after global routing)
     - -0.655 placed, -0.665 after the tree
     - -14.56 placed, -4.109 after the tree
     - 0.031 after the tree
     - 21 after 30 iterations (Metal5 20, Metal4 1)
     - not run
     - die 2614.08 x 1742.58 um; insertion up to 2.974 ns
     - `r09_clock_tree_route.rst`
   * - r10
     - detailed placement of commit 7f1d3ad
     - -0.636
     - -7.58
     - not run
     - not run
     - not run
     - die 2625.60 x 1750.14 um, 52.0% at the floorplan
     - `r10_placement_7f1d3ad.rst`
   * - r11
     - detailed placement of commit 47c7725, then the clock tree
     - -0.375 placed, -0.024 after the tree
     - -2.87 placed, -0.024 after the tree
     - 0.030 after the tree
     - 52 after 30 global-route iterations (Metal5 32, Metal4 15), GRT-0116
     - not run
     - die 2625.60 x 1750.14 um, 52.0% at the floorplan; 73,007 synthesized cells
     - `r11_placement_47c7725.rst`
   * - r12
     - r11's clock tree routed to GDS (flow of 82e3c40), then the sign-off command's first full run
     - -0.375 on the global routes; -6.221 at sign-off
     - -814.3 at sign-off (689 endpoints)
     - -0.181 at the fast corner on the global routes; -0.346 at sign-off (fast)
     - 0
     - 0 router violations after three antenna rounds; sign-off routing and LVS pass
     - die 2625.60 x 1750.14 um; 5,902,018 um of wire
     - `r12_route_82e3c40.rst`, `r12_signoff.rst`
   * - r13
     - the frozen RTL (df2bbe6) to global routing, detailed routing stopped
     - +0.001 after the tree
     - 0.000 after the tree
     - 0.031 after the tree
     - 0
     - not reached
     - 72,955 synthesized cells; insertion up to 2.971 ns; idle ratio 13.89% on placement
     - `r13_frozen_df2bbe6.rst`
   * - r12, full sign-off
     - r12's routed layout with its 28 trunk nets renamed, the sign-off command's full run to its verdict (SIGNOFF FAIL, 25 checks pass)
     - -6.221 at sign-off
     - -819.2 at sign-off (704 endpoints)
     - -0.546 (slow), -0.525 (fast) at sign-off
     - 0
     - sign-off DRC clean (3 h 35 min), LVS pass
     - 62.9 mW on the workload; IR drop 0.07%
     - `r12_signoff_full.rst`
   * - r14
     - the frozen RTL to GDS with the channel-state SRAM at the east edge (flow of 53e36ef); sign-off command without drc, bench, coverage and mutants
     - -0.688 on the global routes; -0.446 at sign-off
     - -1.461 at sign-off (6 endpoints)
     - -0.089 (slow), -0.054 (fast) at sign-off
     - 0 (247 before the tie cells were moved)
     - 0 router violations after two antenna rounds; sign-off routing pass
     - 72,955 synthesized cells; 6,977,152 um of global routes; insertion 2.361 to 2.634 ns routed
     - `r14_east_state_sram.rst`
   * - r15
     - the frozen RTL with the arctangent's carry-select sums and SRAM pin buffers to GDS (flow of 741a3bb), then the ECO; lost with its machine before the ECO's extraction
     - -0.084 after the tree (estimate); -0.359 before the ECO (slow, sign-off scaling), +0.024 estimated after its repair
     - -5.383 before the ECO
     - +0.098 after the tree; -0.025 (fast) before the ECO
     - 0
     - 0 router violations after two antenna rounds; the ECO's route ended with 0
     - 72,790 synthesized cells; 1,253 SRAM pin buffers; 7,011,936 um of global routes
     - `r15_pin_buffers.rst`
   * - r16
     - r15's flow inputs again to the ECO's GDS (flow of 3241489), then the sign-off command's full run with --record (SIGNOFF FAIL, 22 checks pass, rtl and drc among them)
     - -1.700 at sign-off (ECO buffer chain)
     - -2.127 at sign-off (9 endpoints)
     - +0.004 (fast) at sign-off
     - 0
     - 0 router violations in the flow; the ECO left clock_branch_1_out open (routing, LVS and parasitics fail); sign-off DRC clean
     - 72,782 synthesized cells; 60.25 mW on the workload; IR drop 0.043%; insertion up to 3.020 ns
     - `r16_signoff.rst`
   * - r17
     - r16's placement with the new clock tree stage (5c35204) to the ECO's GDS, two ECO rounds (e9e5dca), then the sign-off command's full run with --record (SIGNOFF FAIL, 24 checks pass, LVS among them)
     - -0.039 at sign-off (-0.666 before the ECO)
     - -0.078 at sign-off (3 endpoints)
     - +0.053 (fast) at sign-off
     - 0
     - 0 router violations in the flow and the ECO; sign-off's router check 18,929 minimum-area and 7 spacing, DRC 3 M2.b
     - clk_core insertion 2.174 to 2.570 ns, skew 0.396 ns; 60.21 mW on the workload; IR drop 0.043%
     - `r17_clock_tree.rst`
   * - r18
     - r17's flow results, the ECO of 1c445c6 in one round (extraction on a copy, fanout buffers at sg13g2_buf_4), then the sign-off command's full run with --record (SIGNOFF FAIL, 27 checks pass, only capacitance fails)
     - +0.041 at sign-off (-0.666 before the ECO)
     - 0.000 at sign-off
     - +0.053 (fast) at sign-off
     - 0
     - 0 router violations in the ECO and at sign-off; DRC 0
     - port buffer output11513 at 302.7 fF (limit 300); 60.21 mW on the workload; IR drop 0.043%; clk_core insertion 2.175 to 2.574 ns
     - `r18_eco_one_round.rst`
   * - r19
     - r17's flow results, the ECO of 2e28d48 in one round (port buffers sized up), then the sign-off command's full run with --record: SIGNOFF PASS, 28 checks
     - +0.037 at sign-off (-0.666 before the ECO)
     - 0.000 at sign-off
     - +0.053 (fast) at sign-off
     - 0
     - 0 router violations in the ECO and at sign-off; DRC 0
     - worst capacitance 277.1 fF (limit 300); 60.21 mW on the workload; IR drop 0.043%; clk_core insertion 2.176 to 2.573 ns
     - `r19_port_buffers.rst`
   * - r20
     - fresh checkout of 10cc63e (the bit-sync assertion) rebuilt from synthesis at r19's thread counts, the ECO of 2e28d48's script in one round, then the sign-off command's full run with --record: SIGNOFF PASS, 30 checks, faults included
     - +0.037 at sign-off (-0.666 before the ECO)
     - 0.000 at sign-off
     - +0.053 (fast) at sign-off
     - 0 (7,005,110 um)
     - 0 router violations in the ECO and at sign-off; DRC 0
     - synthesized database identical to r19's; worst capacitance 277.1 fF; 60.21 mW on the workload; IR drop 0.043%; clk_core insertion 2.176 to 2.573 ns
     - `r20_bit_sync_assertion.rst`
   * - r21
     - functional ECO 1 (register map revision 2) on r20's routed ECO database: 115 new gates in free sites, no released cell moved, resized or removed, 210 nets with changed pins routed again (296 rerouted in all), then the sign-off command's full run of ``signoff/alness_trk_eco1.toml`` with --record
     - +0.0345 at sign-off (r20 +0.0369)
     - 0.000 at sign-off
     - +0.053 (fast) at sign-off
     - 0 (incremental routes of the changed nets)
     - 0 router violations in the ECO and at sign-off; DRC and LVS clean; SIGNOFF PASS, 31 checks
     - equivalence with the patched RTL's synthesis 6 of 6; frozen: ports, pins, pin order, outline, placement and clock tree unchanged
     - `r21_eco1_register_map_rev2.rst`

   * - r22
     - four-lane derivative ``alness_trk_l4``: synthesis, the first floorplan (outline derived), placement, clock tree without tap buffers, global route failed with overflow; the same netlist with the histogram buried and at the row end, to global route
     - -0.228 after the clock tree
     - -0.411 after the clock tree
     - +0.100 after the clock tree
     - 1,731 (buried 156, row end 1,291)
     - not run
     - 85,068 synthesized cells; die 2829.12 x 1886.22 um (5,336,300 um2), 51.9% at the floorplan; clk_core insertion 2.176 to 2.540 ns (placement parasitics)
     - `r22_four_lanes.rst`
   * - r23
     - ECO 2: revision 2 with the mends of five functional defects of release 1.2, laid out anew by the release's flow in the patched copy (``make eco2-eco``), then the sign-off command's full run of ``signoff/alness_trk_eco2.toml`` with --record
     - +0.128 at sign-off (-0.565 before the ECO)
     - 0.000 at sign-off
     - +0.034 (fast) at sign-off
     - 0 (7,016,515 um)
     - 0 router violations in the route and the ECO; DRC and LVS clean; SIGNOFF FAIL, clock slew 156 ps of 150 at the typical corner on 6 pins
     - 73,215 synthesized cells; 43 chains of 11,338 flops; 59.07 mW on the workload; IR drop 0.054%; clk_core insertion 2.185 to 2.589 ns
     - `r23_eco2_new_layout.rst`
   * - r24
     - ECO 2 with the waiting block's mend (``drop_waiting``), laid out anew by ``make eco2-eco``, whose ECO variant now starts with the typical-corner clock slew stage; then the sign-off command's full run of ``signoff/alness_trk_eco2.toml`` with --record
     - +0.135 at sign-off (-0.694 before the ECO; three rounds)
     - 0.000 at sign-off
     - +0.029 (fast) at sign-off
     - 0 (7,036,531 um)
     - 0 router violations in the route and the ECO; DRC and LVS clean; SIGNOFF PASS, 30 checks
     - 72,755 synthesized cells; 43 chains of 11,339 flops; 59.22 mW on the workload; IR drop 0.053%; typical-corner clock slew 71.2 ps (no leaf buffered); clk_core insertion 2.255 to 2.555 ns, skew 0.300 ns; idle ratio 10.30%
     - `r24_eco2_waiting_block.rst`
   * - r25
     - ECO 3: ECO 2 with the mends of two defects in the scheduler's handling of a sample restart while passes run, laid out anew by ``make eco3-eco`` from an empty build; then the sign-off command's full run of ``signoff/alness_trk_eco3.toml`` with --record. A first layout of an earlier form of the mend was stopped in its timing ECO
     - +0.004 at sign-off (-0.548 before the ECO; two rounds)
     - 0.000 at sign-off
     - +0.050 (fast) at sign-off
     - 0 (7,020,792 um)
     - 0 router violations in the route and the ECO; DRC and LVS clean; SIGNOFF PASS, 30 checks
     - 73,296 synthesized cells; 43 chains of 11,339 flops; 59.36 mW on the workload; IR drop 0.087%; typical-corner clock slew 55.4 ps; clk_core insertion 2.257 to 2.582 ns, skew 0.324 ns; idle ratio 10.54%
     - `r25_eco3_restart_in_passes.rst`
