r15: buffers beside the SRAM pins, and the ECO without a full re-route
=======================================================================

r15 ran the frozen RTL from synthesis with ``make final THREADS=8`` in a fresh clone at
741a3bb, then ``make eco THREADS=8`` on its routed database. The machine that held it was
replaced while the ECO's detailed route was ending, and every result of r15 was lost with it:
the figures below are those that its logs had printed by then, copied while the run was
going. No sign-off command read r15, and it has no GDS. r16 runs the same flow inputs again
(see ``r16`` in the run table).

Why
---

r14 after its ECO missed setup by 0.108 ns in the loop engine's arctangent, hold by
0.018 ns into the channel-state SRAM's data inputs, and had 9 slew and 17 capacitance
misses at SRAM pins, on nets that run the 60 um channel between the nav-bit and
channel-state SRAMs. Its ECO had routed every net again after the router lost six
connections (DRT-0206) in an incremental route. Its final netlist did not match the RTL
for 2,517 registers.

What changed
------------

* Synthesis keeps state encodings and the memory read registers (b0e539d), so that the
  check against the RTL can match registers one for one.
* ``rtl/trk_atan2.sv`` (862ce30): the arctangent step's sums are formed as carry-select
  pairs, so the step's shift select no longer lies on the carry chain into ``y_q[24]``.
  Proven equal to the version before by equivalence (induction) and the bench passes.
* ``flow/floorplan.tcl`` (e0ee7c4): the outline is given (2,625.60 x 1,750.14 um), as the
  specification's Outline section states, and the floorplan check reports the utilization.
* ``flow/after_global_place.tcl`` (e0ee7c4): a buffer 4 um outside the macro edge beside
  every SRAM signal pin that is not a clock or tied (``sg13g2_buf_2`` on inputs,
  ``sg13g2_buf_4`` on outputs), kept from repair until the tree is built, so that each
  macro pin sees a short net.
* ``flow/after_clock_tree.tcl`` (741a3bb): the pin buffers are freed before the hold repair
  after the tree (the first try of r15 stopped there with RSZ-3009).
* ``flow/eco.tcl`` (5088cdf): the ECO legalizes with the unchanged cells firm, runs the
  pre-route hook inside that legalization, stops if a cell moves after the nets to reroute
  are chosen, and routes only the nets whose pins changed or moved.

Figures from the logs
---------------------

===========================================  ==========================================
Synthesized cells, without mapper buffers    72,790 (156,520 with them)
Utilization at the floorplan                 52.0%
SRAM pin buffers                             1,253
Detailed placement wire length               4,683,350 um
After the tree (placement parasitics)        setup -0.084 ns, hold +0.098 ns; 1,346 hold
                                             buffers; 12 clock fanout splits
Global route                                 overflow 0; 7,011,936 um; 776 of 1,544
                                             ties moved beside their pins
Detailed route                               45 min 38 s, 0 violations after two antenna
                                             rounds (30, 1, 0)
Whole ``make final``                         124 min at 8 threads
Flow's own IR drop                           0.39%
ECO, before (sign-off capacitance scaling)   slow setup -0.359 ns (TNS -5.383 ns); fast
                                             hold -0.025 ns
ECO repair                                   24 fanout buffers; setup to +0.024 ns
                                             (estimate), 72 buffers, 28 resized; 61 hold
                                             buffers; 269 instances, 473 nets rerouted
ECO detailed route                           violations 1,355, 271, 257, 4, 0
===========================================  ==========================================

What was not reached
--------------------

The ECO's extraction, its after-figures, ``do-6_report`` and the GDS; the sign-off
command; the region report, scan shift, four-state simulation and views on the ECO's
database. The per-pin slew and capacitance figures before and after the pin buffers were
to come from the sign-off command's electrical check and were not taken.
