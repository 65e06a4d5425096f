Release 1.2: the clean-checkout build and the release runs
==========================================================

Release 1.2 is register map revision 2, the functional ECO on release 1.1's layout
(``r21_eco1_register_map_rev2.rst``), signed off by ``signoff/alness_trk_eco1.toml``. Release
1.1's configuration, ``signoff/alness_trk.toml``, is signed off with it, since the ECO starts
from its database and its figures must not move.

The build
---------

A fresh clone of fb07996 with ``build/`` linked to an empty folder ran ``make signoff`` at the
Makefile's thread counts (placement 8, clock tree 6, routing 8, ECOs 8, each sign-off run 6)
on a 15-core machine with 47 GB. It rebuilt r20 from synthesis, ran the timing ECO and ECO 1 on
it, ran both sign-off runs with ``--record`` side by side, and the project's checks of both
configurations beside them. The stages, from the flow's logs:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Stage
     - Ended
     - Took
   * - synthesis to detailed placement (started 06:16:46)
     - 06:32
     - 16 min
   * - clock tree, global route
     - 06:44
     - 11 min
   * - detailed route
     - 07:36
     - 52 min
   * - final stage, then the timing ECO of 2e28d48's script
     - 08:08
     - 32 min
   * - ECO 1 (``make eco1``: copy, patched synthesis, ``flow/eco1.tcl``, final stage)
     - 08:32
     - 24 min
   * - sign-off run of ``signoff/alness_trk.toml`` with ``--record``
     - 08:35
     - 26 min
   * - sign-off run of ``signoff/alness_trk_eco1.toml`` with ``--record``
     - 09:07
     - 34 min
   * - project checks of both (the ECO's region report replay last)
     - 10:12
     - 1 h 40 min from the ECO's layout

``make signoff`` took 3 h 55 min 54 s in all and ended with "make signoff passed". The layouts of
both configurations were built in 2 h 16 min; the rest is the two sign-off runs and the
checks, whose idle power replays (a Verilator build of the workload's RTL and a replay on the
netlist, one for each configuration) are the longest part.

Both ECOs repeated the workspace's lines::

    ECO1 cells added 117, removed 0, resized 0, moved 0; nets routed again 210
    ECO1 after  slow setup WNS   0.034 TNS     0.000  hold WNS   0.156 TNS     0.000 ns  met
    ECO1 after  fast setup WNS   2.538 TNS     0.000  hold WNS   0.053 TNS     0.000 ns  met

(117 is the 115 gates and the 2 antenna diodes; the sign-off command counts 115 cells added.)

The record runs::

    SIGNOFF PASS alness_trk: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS alness_trk_eco1: 31 passed; not applicable: rebuilt, levels, record

They wrote ``runs/signoff.csv`` again, unchanged: every figure of both configurations equals
the committed one (r20's and r21's). The project's checks, each passing:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Check
     - Release 1.1 (r20)
     - Release 1.2 (r21)
   * - floorplan and scan targets
     - 52.0%, 2625.60 x 1750.14 um, keep-out 12.00%, 43 chains, 11,332 of 11,332 flops
     - the same
   * - four-state reset simulation
     - FOURSTATE PASS to 721,989 ns
     - FOURSTATE PASS to 721,989 ns (patched RTL, ID 0xA17C0203)
   * - scan shift
     - SCAN PASS, 43 chains, 374 cycles at 25 MHz
     - SCAN PASS, 43 chains (1 of 71, 3 of 195 to 197, 39 of 260 to 274 flops)
   * - region report
     - insertion to 2.573 ns, skew 0.397 ns, 97.0% gated, 8 of 8 macro pins, enables +5.385 ns, idle 10.97%
     - insertion 2.178 to 2.576 ns, skew 0.397 ns, 97.0% gated, 8 of 8 macro pins, enables +5.535 ns, idle 11.20% (7.78 of 69.46 mW)
   * - views read back
     - 10 of 10
     - 10 of 10 (views written by ``make eco1-views``)

The release runs
----------------

On the same checkout and build, after ``make signoff``, the two release runs ran side by side,
each with its own ``--out``:
``signoff run signoff/alness_trk.toml -j 5 --release --out build/signoff_release`` and
``signoff run signoff/alness_trk_eco1.toml -j 5 --release --out build/signoff_release_eco1``.
They took 32 min 31 s and 42 min 53 s, beside the ECO's region report::

    signoff 1.6d: alness_trk (block, ihp-sg13g2)
    PASS  faults       1 of 1 items passed, 147 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS alness_trk: 31 passed; not applicable: frozen, rebuilt, levels

    signoff 1.6d: alness_trk_eco1 (block, ihp-sg13g2)
    PASS  frozen       6 of 6 items passed, 310 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       1 of 1 items passed, 396 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS alness_trk_eco1: 32 passed; not applicable: rebuilt, levels

Every other check of each passed as well (lock, design, size, structure, placement, antenna,
crossings, equiv, power, grid, bench, electrical, parasitics, slack, corners, coverage,
routing, constrained, clocks, exceptions, sdc, drc, lvs, macros, ir, gatesim, mutants, rtl).

.. list-table:: Figures of the release runs
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Setup, slow, func
     - +0.0369 ns
     - +0.0345 ns
   * - Hold, fast, func
     - +0.0526 ns
     - +0.0526 ns
   * - Synthesized cells
     - 72,782
     - 73,059
   * - Placed cells
     - 100,086
     - 100,203
   * - Frozen: added, removed, resized, moved; nets rerouted
     - none
     - 115, 0, 0, 0; 296
   * - Coverage, lines and branches
     - 98.217%, 96.752%
     - 98.394%, 96.947%
   * - Mutants, all and control
     - 28 of 30, 16 of 20
     - 28 of 30, 16 of 20
   * - Power on the workload
     - 60.209 mW
     - 60.245 mW
   * - IR drop
     - 0.043%
     - 0.043%
   * - clk_core skew, sign-off's reading
     - 0.378 ns
     - 0.378 ns

The mutant survivors are those of the record runs: 15, 19, 95, 97, 104 and 106 in release
1.1's draw, and 4, 19, 95, 97, 104 and 106 in release 1.2's (r20's 15 is caught there).

What is open
------------

- The kit's extra DRC rules are not part of either release run, as for any release of over
  10,000 cells. They passed once on r20's and once on r21's GDS. Density was not checked, and
  the block is unfilled.
- The idle ratio is measured at 36 channels (``LANES`` = 3), not 48.
- The core has no Metal5 straps.
- Mutant survivors have no test (see above and ``r21_eco1_register_map_rev2.rst``).
- A clear one period after its meeting is tried in the bench only for the three maxima, not
  for ``STATUS`` and ``DROPS``.
- A stricter antenna reading shows two released gate inputs 0.2% over the limit on both
  layouts (``r21_eco1_register_map_rev2.rst``, section "Antenna probe").
