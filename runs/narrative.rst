Alness-TRK run narrative
========================

This is the story of the layout from the first synthesis to the current one, r14, in the
order the runs were made. Each run has its own record in this folder, with the tool's lines,
and ``index.rst`` holds the run table. Figures are at the slow corner (1.08 V, 125 C) with
5% OCV unless a sentence says otherwise, and each names its run.

Size and the first placements (r01 to r07)
------------------------------------------

The first synthesis (r01) counted 69,369, 80,595 and 98,571 logic cells at ``LANES`` = 3, 4
and 5, each more than twice the plan's estimate, because of the state that the interfaces
require and the flow's parallel-prefix adders. The rule is the value nearest 31,000 cells,
so ``LANES`` is 3 (36 channels, eight SRAMs), although the design and bench stayed at four
lanes until r07.

The first placement at four lanes (r02) needed a die of 2784.00 by 1855.98 um for 52%
utilization and read a ``clk_core`` WNS of -4.151 ns (TNS -240.46 ns), the worst path being a
lane's one-cycle NCO, C/A and delay-line update. Raising the placement density from 0.60 to
0.75 (r03) gave -2.528 ns. The bench and mutants ran under the sign-off command for the first
time in r04: the workload printed a pass of 2,056 cycles, a swap of 11 and a block wait of
5,366, and only 14 of 30 mutants were caught, most survivors lying in logic that no run
reached, bit sync and the modes after it.

The first placement of committed RTL (r05, 6c3d6a2) read -3.292 ns. Commit dee17cc moved the
lane's code sums a cycle ahead and registered the dump arbiter (r06, -1.351 ns), but its CI
run failed the floorplan check, since bit sync's logic now sat south of a histogram whose
pins faced north, and the change was reverted until the floorplan followed. r07 (cb2dff7)
brought it back at three lanes on a die of 2614.08 by 1742.58 um and read -1.017 ns on the
detailed placement. Note that r02 to r06 timed the global placement, before ``repair_design``,
so their figures are not comparable with r07's.

Macros to the edges and the clock trunk (r08 to r11)
----------------------------------------------------

Taken through the stock clock tree, r07's global route overflowed by 46,806, of which 42,680
lay in tiles of no capacity along the double row of flat SRAMs through the middle of the
core and over the keep-out. The SRAMs block
Metal1 to Metal4 and Metal5 runs east-west, so a flat macro leaves no vertical track across
it. r08 moved the flat SRAMs to the north and south edges and stood the others upright, and
the global route of its placement overflowed by 150, all at the upright channel-state SRAM.
Placed timing improved to -0.414 ns.

r09 (2e62de9) was the first run through the project's own trunk and regional gates. The
trunk took 28 buffers, but insertion reached 2.974 ns against the 2.7 ns limit, because
each region's flops were spread over most of the die. Global routing stopped at an overflow
of 21 (GRT-0116). r10 (7f1d3ad) and r11 (47c7725) each reworked the two worst path groups
of the run before, and r11 met the placement target with -0.375 ns (TNS -2.87 ns, 8 endpoints) and -0.024 ns after the
tree. Its clock report still failed on 2.772 ns of insertion in the scheduler's region, and
global routing ended at an overflow of 52.

The first routed layout and the first sign-off runs (r12)
---------------------------------------------------------

The global router's model took 12 of 17 Metal5 tracks over an upright SRAM as used, although
the SRAMs draw nothing on Metal5. Commit 82e3c40 gives Metal4 and Metal5 their full capacity,
and r12 took r11's tree to GDS with no overflow, no detailed routing violation after three
antenna rounds and 5,902,018 um of wire. The sign-off command then read setup -6.221 ns.
Many nets that cross the upright channel-state SRAM had been routed round it (a net of 352 um
half-perimeter ran 2,133 um), while repair before routing had sized their drivers for the
short path.

The first sign-off run on r12 could not read the final netlist, because the 28 trunk nets
carried the names of their buffers. With them renamed, the full run reached its verdict
after 3 h 35 min: ``SIGNOFF FAIL``, 25 checks passed, rtl, crossings, slack, electrical and
record failed, DRC clean and the drop 0.07% on VDD at 62.9 mW. That run was made on the RTL
of 47c7725, before the freeze. A timing ECO was started on r12 and stopped after 20 minutes
to give the cores to the sign-off run.

The RTL freeze (r13)
--------------------

Commit df2bbe6 sized the scheduler's channel tables to the 36 channels that exist. The unused
bits above them had let synthesis fold the active-channel test to one, so the netlist ran
passes with no channel active and kept the regional gates open in the idle window (g_sched
99.86% open before, 0.01% after). That RTL is frozen. r13 ran it from synthesis to global
routing with no overflow, but insertion reached 2.971 ns after the tree, and detailed routing
was stopped because the next run had to start again from the tree with the trunk nets
renamed. Its idle estimate on placement read 13.89%, without the clock tree's power.

The channel-state SRAM at the east edge (r14)
---------------------------------------------

r14 is the current layout: the frozen RTL through synthesis, placement, the clock tree,
routing, antenna repair, fill and GDS with the flow of 53e36ef, which moved the scheduler's
channel-state SRAM from the middle of the core to the east edge. Its first global route
overflowed by 247 over that SRAM and the channel beside it, where 51 of its tie cells stood
on the side away from its pins. 53e36ef moves every macro tie cell more than 20 um from its
pin to 12 um outside the macro edge that carries the pin (728 of 1,544), and
global routing then ended without overflow at 6,977,152 um. Detailed routing took 48 minutes
to no violation, and the clock report on the routed layout passed with insertion of 2.361 to
2.634 ns and a skew of 0.272 ns.

Global routing has no overflow, detailed routing no violation, and the sign-off command (all
checks except drc, bench, coverage and mutants, on the flow's own routed database) reads
setup -0.446 ns and hold -0.089 ns at the slow corner, against -6.221 and -0.546 ns on r12.
The check against the RTL failed here as on r12, so the cause was not the layout's age.
Synthesis had recoded the state machines and moved the lanes' PRN register bits into the C/A
selector ROM. The synthesis after b0e539d (state encodings and memory read registers kept, so
that the check against the RTL matches every register) has been checked only on a floorplan
database; no layout of it exists yet.

The timing ECO (``make eco``) repaired limits, setup and hold on r14's routed database, but
its incremental detailed route of 3,182 nets stopped with DRT-0206 on six nets. With
``ECO_REROUTE_ALL=1`` every net was routed again (99,041 nets, 0 violations after three
antenna rounds, 6,612 s). After its timing ECO, routed again in full, the sign-off command's
slack check reads setup -0.108 ns (2 endpoints) and hold -0.018 ns at the fast corner
(3 endpoints), and its electrical check 9 slew and 17 capacitance misses at the nav-bit
SRAM's pins.

Also on r14's routed database before the ECO, the hand-off views were built in 12 min 17 s,
all 43 scan chains shifted their patterns back in 376 cycles at 25 MHz, and idle power on the
routed netlist read 8.47% of full load (5.79 of 68.37 mW).

Sign-off command, check by check
--------------------------------

The two runs that read a whole routed layout compare as follows.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Checks
     - r12, full run (RTL 47c7725)
     - r14, all but drc, bench, coverage, mutants (RTL df2bbe6)
   * - lock, design, size, placement, antenna, grid, corners, macros, routing, clocks,
       constrained, exceptions, sdc
     - pass
     - pass
   * - structure, equiv, parasitics, power
     - pass
     - pass
   * - crossings
     - fail: no ``[[crossing]]`` entry (listed since b3965cf; ``--only crossings`` then passes)
     - pass
   * - bench, coverage, mutants, goals
     - pass
     - not run here (bench, coverage and mutants pass in CI at b0e539d); goals error, since
       they need the bench's figures
   * - lvs, ir, gatesim
     - pass (IR drop 0.07% on VDD at 62.9 mW)
     - pass (IR drop 0.04% on VDD and VSS at 59.1 mW)
   * - drc
     - pass, density not checked
     - not run (3.6 h on r12)
   * - rtl
     - fail: 2,536 of 11,435 registers unmatched
     - fail: 2,517 of 11,435 (synthesis before b0e539d)
   * - slack
     - setup -6.221 ns (704 endpoints), hold -0.546 ns
     - setup -0.446 ns (6 endpoints), hold -0.089 ns slow, -0.054 ns fast
   * - electrical
     - 560 slew, 192 capacitance, 4 fanout misses
     - 10 slew and 23 capacitance misses, all at SRAM pins; fanout pass
   * - record
     - error: ``runs/signoff.csv`` not yet written
     - not run

In the r14 run, structure, crossings, equiv, parasitics, power, ir and gatesim printed FAIL
only because that checkout's pending file still listed them ("nothing fails under the
pending row"); those rows are removed since.

CI
--

CI places without the timing- and routability-driven passes of global placement, which
``make place`` and ``make final`` use, since its checks read only the placed netlist, the
keep-out, the pins and the chains. From a clean clone with an empty HOME, ``.ci/run`` took
17 minutes 42 seconds at f04697e, on a machine that was running a detailed route, a netlist
simulation and the views beside it (11 minutes 18 seconds at b0e539d).

r15 and r16
-----------

r15 took the frozen RTL with the arctangent's carry-select sums, the synthesis of b0e539d and
a buffer beside every SRAM signal pin to GDS and through the ECO, whose incremental route no
longer lost connections. Its machine was replaced before the ECO had ended, and its results
went with it (``r15_pin_buffers.rst``). r16 ran the same inputs again on the new machine and
reached the sign-off command's first full run with ``--record`` on a layout of the frozen
RTL (``r16_signoff.rst``): 22 checks pass, the check against the RTL and DRC among them, and
no SRAM pin is over a limit. What fails comes from the ECO's repair and route (47 buffers in
series, an open clock branch, a fanout buffer too weak for its routed load) and from one
clock leaf of ``g_sched``; the region report shows ``clk_core``'s insertion over 2.7 ns.
The ECO was changed for its three causes after the run.

r17
---

r17 kept r16's placement and rebuilt the clock tree stage (``r17_clock_tree.rst``). The
tool's single-stage buffers ahead of each SRAM region's register tree are taken out, and
leaves far from the rest of their region hang from a hub beside the region's root. The
padding target fell from 2.717 to 2.402 ns, and the region report measures ``clk_core``'s
insertion at 2.570 ns at most on the ECO's database (r16: 3.020 ns). Setup before the ECO
was worse than r16's (-0.666 ns), because the regions no longer sit at one padded arrival
and the dump arbiter's paths from the lanes lost that skew. Two ECO rounds brought it to
-0.039 ns, and the sign-off command's full run gave 24 passing checks, LVS and clock slew
among them. Setup, one port buffer's capacitance, and the router check and DRC on the ECO's
routes fail. The ECO was changed for all three after the run.

r18
---

r18 ran the ECO of 1c445c6 on r17's flow results (``r18_eco_one_round.rst``). One round met
setup and hold at both corners, and the sign-off command's full run gave 27 passing checks,
slack, routing, DRC and LVS among them. The router check's minimum-area violations of r17
came from extracting in the ECO's own session, which drops the router's patches from every
wire, and the ECO now extracts on a copy. One port buffer's capacitance still fails, at
302.7 fF against 300 fF, because ``repair_design`` leaves the routed loads of output port
nets as they are. The ECO now sizes such port buffers up itself.

r19
---

r19 ran the ECO of 2e28d48 on the same flow results (``r19_port_buffers.rst``). The ECO now
sizes up every small output port buffer whose routed load is over two thirds of its limit
(25 of 143), and one round met both corners again. The sign-off command's full run gave
SIGNOFF PASS with 28 checks passing, and the project's own checks passed on the same
database. This is the layout that is handed over.

r20
---

The assertion for design review row S6 (10cc63e) went into ``trk_bit_sync`` as a concurrent
boolean assertion, which the flow's synthesis ignores, so the synthesized database stayed
byte for byte r19's. r20 rebuilt everything from that checkout on a new machine at the
thread counts of r16, r17 and r19, and repeated r19 stage by stage to the ECO's result
(``r20_bit_sync_assertion.rst``). The sign-off command's full run gave SIGNOFF PASS with 30
checks, the lock and the new faults check among them: a copy without the generation check
fails the bench's wipe run on the assertion. The region report first failed because it
compared its two inputs' database paths as text, and ``build/`` was a link. It now compares
the files, and passed on the same database.

r21
---

Register map revision 2 came as a late functional change to release 1.1, made as an ECO so
that the released RTL and scripts still rebuild r20 (``r21_eco1_register_map_rev2.rst``). The
patch in ``eco/`` changes four RTL files, the interface and the specification, and the bench,
and ``make eco1`` synthesizes the patched copy as the reference for the equivalence check.
``flow/eco1.tcl`` then adds 115 gates to r20's routed database beside the registers that
they feed, moves no released cell and routes only the 210 nets whose pins changed. The
scheduler's and the measurement output's gates open for every register request, so the clear
pulse needs no new register or gate. A review of the change found the bench unchanged, two
statements of the interface that the RTL had never matched (the record FIFO's bound and the
records of a disabled stream) and two wordings, rows E1 to E5 of the review table. The
documents were corrected and the patched bench tests them.


Release 1.2
-----------

A fresh clone of fb07996 with an empty build ran ``make signoff``: it rebuilt r20 from
synthesis, ran the timing ECO and ECO 1, and signed off both configurations with their
project checks in 3 h 56 min, repeating every committed figure of both. Both release runs
then passed on that build, and the checkout was tagged ``v1.2`` (``release_1_2.rst``). In the
same session r21's idle ratio was measured at 11.20%, the kit's extra DRC rules passed on
r21's GDS, and a stricter antenna reading found two released gate inputs 0.2% over the
limit on both layouts.


The four-lane derivative
------------------------

The planned four-lane block came next as a derivative of release 1.2: its own top
(``alness_trk_l4``), patch, flow configuration and work area, so that the released layouts
stay as they were. Its testbench carries 48 channels with every channel's epochs in one block,
and no code period went missing. The first layout (r22) derived its outline from the first
synthesis and met the insertion limit once the trunk's tap buffers were left out, but global
routing overflowed around the histogram, which stands upright between the lanes and the east
end. The same netlist with the histogram against the east wall overflowed a tenth as much
(``r22_four_lanes.rst``).



ECO 2
-----

After release 1.2, five of its behaviours were found to break rules of its own documents:
four in the scheduler (a waiting reassignment made late by a block about to be taken, a late
result held behind a waiting command, a gate request that dropped for a cycle, and a lane that
processed a pass over rewritten ring words after a sample reset) and one in the reset loads of
the sample pointer and the queues. Each got a test that fails on release 1.2, run as a fault of
the new configuration, and a mend in ``eco/eco2_fixes.patch``. Since the mends reach state
machines, the lanes and three crossings, the patched copy was laid out anew by the release's
own flow rather than edited into r21. The layout, r23, followed r20 closely: the same outline,
macros, pins and chains, no overflow, and a timing ECO that ended with more setup margin than
r20's. Its sign-off run failed only on a typical-corner clock slew at six pins, and a further
instance of the fourth defect's cause was found by reasoning after the layout (``r23_eco2_new_layout.rst``). The same session rebuilt r20 on a new machine and got its
ECO lines back exactly. Seven sentences of the specification and interface that misstated or
left open what the RTL does were corrected at the same time.

The open instance of the fourth defect's cause, a restart that meets a completed block before
its take, was mended with one flop that marks the waiting block, and its test sweeps ten sample
resets one core cycle apart across such a completion; in the bench's clock phases one step of
the ten lands in the window, and the unmended scheduler fails there. r23's clock slew turned out
to be wire, not drive: the leaf's buffer was already the largest, 250 um from its flops. The ECO
variant therefore gained a stage that buffers such a leaf at the centre of its loads, which took
r23's worst pin from 156 to 130 ps on a copy. The new layout, r24, came out of routing with every
clock pin under 72 ps at the typical corner, so the stage left it alone. Its timing ECO needed
three rounds: the second met the worst path better but left more endpoints failing once its
nets were routed, and the third met both corners. The sign-off run then passed every check,
and ECO 2 was signed off on r24 (``r24_eco2_waiting_block.rst``).

The derivative's control mutants sit exactly at their bar, and one of them is proved equivalent
only if its proof has time; under CI's load it did not, and CI failed. The derivative's
configuration now gives its tools twice the time.

Two more defects of the same kind were then found in ECO 2's scheduler. A sample restart seen in
the few cycles between pass 11's go and its prefetch of the next block muted that prefetch, which
the mend of F4 had begun to do, so the next block's pass 0 channels skipped the first block after
the break. And a waiting command still acted at a prefetch that a restart loaded inactive, as in
every release before. The mends went into a third patch, ECO 3, with a bench scenario that puts
restarts on both sides of pass 11's start and cuts blocks over a waiting reassignment and a
waiting stop. That scenario also showed the first form of the mend deciding the waiting start
as late as soon as the engine went idle, before blocks completed again, so the mend was
extended, and the layout, r25, was started again from an empty build with it
(``r25_eco3_restart_in_passes.rst``).
