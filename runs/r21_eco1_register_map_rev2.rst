r21: functional ECO 1, register map revision 2 on r20's layout
==============================================================

r21 is the first functional ECO of the block. Revision 2 of the register map lets software
clear the overrun count, the drop count and the three pass maxima with a write, and reads 0x02
in ``ID[15:8]``. The released RTL and scripts stay as they are, so ``make`` still builds r20.
The change is ``eco/register_map_rev2.patch``, which ``make eco1`` applies to a copy of the
checkout in ``build/eco1/src``, and ``flow/eco1.tcl``, which edits r20's routed ECO database.
Its sign-off configuration is ``signoff/alness_trk_eco1.toml``.

The change
----------

In the patched RTL the register file decodes a write to ``STATUS``, ``DROPS``, ``PASS_MAX``,
``SWAP_MAX`` or ``WAIT_MAX`` into a one-cycle clear pulse in the cycle in which it performs the
write, and each statistic register takes the clear ahead of its own update, so a clear wins
over an event in the same cycle. The read data register gives 0x02 for ``ID[15:8]``.

No register and no clock gate was added. The pulse is decoded from the register file's
request registers (``work``, ``is_read``, ``addr``) in the cycle that already performs every
other write, so it needs no state of its own. The drop count and the maxima sit behind
``g_meas`` and ``g_sched``, which may be closed when a register request arrives, so those two
gates now also open for every request of ``g_regs``. The request is up a cycle before the
pulse, which is what a gate needs (*Alness-TRK specification*, section "Trunk and regional
gates"). Opening a region for every register access costs power while software accesses
registers. The bench's idle window has such accesses (it polls ``BLOCK`` and ``CMD_RESULT``
and triggers 30 stops), so the idle ratio of r21 is measured anew from the patched bench's
own workload. The overrun count is on the ungated clock.

The netlist edit
----------------

``flow/eco1.tcl`` finds every register that it serves by name, in the database that r20's
``make eco`` wrote, and puts each new gate at the register that it feeds. The legalizer then
moves only the new cells, with every released cell held firm. The script fails if a released
cell moved, changed master or went away.

.. list-table:: Cells added
   :header-rows: 1
   :widths: 46 14 40

   * - Purpose
     - Cells
     - Kind
   * - Request registers into the decode (``work``, ``is_read``, ``addr[3:0]``), since
       ``addr[0]`` to ``addr[2]`` already drive seven loads against the limit of eight
     - 6
     - ``sg13g2_buf_1``
   * - Address decode: ``addr[15:4]`` zero, write and read, ``addr[3:0]`` of five registers and
       of ``ID``, the five clear pulses and the ``ID`` read
     - 23
     - ``inv_1``, ``nor4_1``, ``and3_1``, ``and4_1``, ``and2_1``
   * - Clear at the D input of each statistic bit (8 + 16 + 3 x 16) and ``ID`` bit 8
     - 73
     - ``sg13g2_nor2b_1``
   * - ``ID`` bit 9 and the two gate requests
     - 3
     - ``sg13g2_or2_1``
   * - A clear buffer at each group of up to eight registers, and the request buffer
     - 10
     - ``sg13g2_buf_4``
   * - Antenna diodes placed by the router's repair
     - 2
     - ``sg13g2_antennanp``

The nets whose pins changed are routed again and no other: the 76 D nets that the new gates
took over, the 115 new nets, and the request registers' outputs and ``g_regs``'s request, 210
in all. Their wires are removed, the global router takes only the nets without wires, and the
detailed router routes them among the kept wires. The same extraction on a copy of the database
as in the timing ECO checks for open nets and antennas after each route. Before routing,
repair found nothing to do on the new nets, since the released cells and nets are dont_touch
and nothing on the new ones missed a limit.

The script's lines (``build/flow/logs/ihp-sg13g2/alness_trk/eco1/6_eco1.log``)::

    ECO1 released cells 100094
    ECO1 new cells 115
    ECO1 nets touched by the edits 210
    ECO1 before slow setup WNS   0.037 TNS     0.000  hold WNS   0.156 TNS     0.000 ns  met
    ECO1 before fast setup WNS   2.537 TNS     0.000  hold WNS   0.053 TNS     0.000 ns  met
    ECO1 repair added or changed 0 cells
    ECO1 nets to route 210, released wires removed 95
    ECO1 SPEF OPENS 0 of 99998 nets; antenna violations 2
    ECO1 SPEF OPENS 0 of 99998 nets; antenna violations 0
    ECO1 antenna repair rounds 1, nets still violating 0
    ECO1 routing violations 0
    ECO1 antenna repair added 2 cells
    ECO1 cells added 117, removed 0, resized 0, moved 0; nets routed again 210
    ECO1 after  slow setup WNS   0.034 TNS     0.000  hold WNS   0.156 TNS     0.000 ns  met
    ECO1 after  fast setup WNS   2.538 TNS     0.000  hold WNS   0.053 TNS     0.000 ns  met
    ECO1 took 1239 s

The "before" lines time the edited netlist with r20's extraction and the new nets estimated
from placement. The worst new paths after routing are a clear into
``u_scheduler.overrun_count[4]`` at +1.262 ns of setup (slow) and
``u_meas.drop_count[8]`` at +0.258 ns of hold (fast). The design's worst setup path is the
release's own, ``u_scheduler.block_number[1]`` to ``u_scheduler.cursor_block[27]``, which
went from +0.0369 to +0.0345 ns in the sign-off command's timing. It has no new cell, and
its cause was not traced further. ``make eco1`` took 26 min 54 s at
8 threads (the script 20 min 39 s, of which the two detailed routes about 13 min, then the
flow's final report and GDS 5 min 30 s).

The first try stopped in the sign-off command's netlist: the script had named each new net
after the cell that drives it, and Yosys refuses a cell and a signal of one name. Nets now
take the suffix ``_out``, as the release's renamed nets do.

Targets of the frozen figures
-----------------------------

The change needs 76 gates at D inputs (72 statistic bits, two ``ID`` bits, two gate
requests), 29 cells of decode and 10 buffers, 115 cells in all. The goals allow ten more for
repair buffers, and no removed, resized or moved cell. The edit changes the pins of 210
nets. The detailed router also moves wires of neighbouring nets to clear its violations, so
the goal for rerouted nets is one and a half times the edit's, 315.

.. list-table:: Frozen figures, sign-off command
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - Goal
     - r21
   * - ``cells_added``
     - at most 125
     - 115 (the router's two diodes are not counted)
   * - ``cells_removed``, ``cells_resized``, ``cells_moved``
     - 0
     - 0
   * - ``nets_rerouted``
     - at most 315
     - 296
   * - kept: ports, pins, pin order, outline, placement, clock tree
     - no change
     - 0 changes each

Sign-off
--------

The bench for revision 2 is the run ``statistics`` in the patch (design review row E1). It
finds each clear's meeting with its event at the ports and checks that the clear wins::

    MEETING STATUS: offset 2 (ring edge 5018 held back 2 clk_core periods) is the last whose read returns 0, the read one period later returns 1
    STATUS: clear at offset 2, 0 from the meeting, leaves 0
    STATUS: clear at offset 1, -1 from the meeting, leaves 1
    MEETING DROPS: offset 10 (ring edge 10828 held back 10 clk_core periods) is the last whose read returns 0, the read one period later returns 1
    DROPS: clear at offset 10, 0 from the meeting, leaves 0
    beat 1 of record 0 waiting, ready up from edge 66120, record 5 arriving at edge 66122: it       fits, DROPS 0
    beat 1 of record 0 waiting, ready up from edge 66121, record 5 arriving at edge 66122: it is dropped, DROPS 1

The meetings of ``PASS_MAX``, ``SWAP_MAX`` and ``WAIT_MAX`` are at offsets 6, 22 and 16. A
clear one period after the meeting was tried for the three maxima only. The run was first
written against the interface as it stood and failed three checks, the record FIFO's bound
and the count of records of a disabled stream, where the RTL was right and the text was not
(rows E2 and E3). The interface was corrected and the run follows it.

``signoff run signoff/alness_trk_eco1.toml -j 8 --record`` from this workspace, with the
patch of the commit that added ``runs/signoff.csv``'s ``alness_trk_eco1`` rows::

    PASS  frozen       6 of 6 items passed, 397 s
    PASS  equiv        6 of 6 items passed, 367 s
    PASS  bench        17 of 17 items passed, 451 s
    PASS  slack        39 of 39 items passed, 478 s
    PASS  coverage     3 of 3 items passed, 725 s
    PASS  power        5 of 5 items passed, 874 s
    PASS  routing      6 of 6 items passed, 932 s
    PASS  lvs          12 of 12 items passed, 1189 s
    PASS  ir           2 of 2 items passed, 1484 s
    PASS  drc          3 of 3 items passed, 1500 s
    PASS  mutants      2 of 2 items passed, 1587 s
    PASS  rtl          7 of 7 items passed, 1692 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS alness_trk_eco1: 31 passed; not applicable: rebuilt, levels, record

The faults check applied ``tests/cases/faults/eco1_drop_wins_over_clear.patch`` to a copy,
and the statistics run failed on it: "DROPS reads 1 after a clear at offset 10, where the
meeting is offset 10 and the clear must win". Coverage is 98.394% of lines and 96.947% of
branches, and mutants 28 of 30 and 16 of 20. Six survive: 4 (``trk_wipe.sv:89``, new to this
draw), 19, 95, 97, 104 and 106. Mutant 4 loads the wipe unit's copy of the dump's first flag,
channel, generation and code period in every cycle, not only in ``IDLE``. The RTL was read for
it, and no bench run was written: the wipe unit leaves ``IDLE`` only on ``in_valid``, which
the bit synchronizer raises in its ``OUTPUT`` state with ``out_data`` wired to the dump
arbiter's copy; the arbiter loads that copy only while it holds no grant, and drops the grant
only on the handshake that the bit synchronizer makes in the cycle in which the wipe unit takes
the dump in ``HANDOFF`` or ``DROP``. So the input holds while the wipe unit is out of
``IDLE``, and the extra loads take the same value. After a core reset the unit passes
``WAKE`` and ``CLEAR``, where the copy is loaded under the mutant but the memory address is
the clear counter, and ``IDLE`` loads the copy again before ``READ`` uses it. This argument is not a proof, and the mutant stays listed as a
survivor. r20's survivor 15, the FIFO one beat shallower,
is caught by the FIFO trials. The release configuration ran in full from the same workspace
earlier that session, without --record: SIGNOFF PASS, 31 checks, its record check 22 of 22 within 2%
of r20's figures (setup +0.0369 ns, hold +0.0526 ns, 60.209 mW).

.. list-table:: Before and after, sign-off command
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r20
     - r21
   * - Setup, slow, func
     - +0.0369 ns
     - +0.0345 ns
   * - Hold, fast
     - +0.0526 ns
     - +0.0526 ns
   * - Synthesized cells
     - 72,782
     - 73,059 (patched RTL)
   * - Placed cells
     - 100,086
     - 100,203
   * - IR drop, VDD
     - 0.043%
     - 0.043%
   * - Worst capacitance
     - 277.1 fF
     - 277.1 fF

The project's checks on r21: ``make check-floorplan-eco1`` (52.0%, 1.50:1, keep-out 12.00%,
43 chains), ``make fourstate-eco1`` (FOURSTATE PASS), ``make scan-shift-eco1`` (43 chains,
SCAN PASS) and ``make eco1-views-check`` (10 of 10) passed. ``make region-report-eco1`` gave
``clk_core`` insertion 2.178 to 2.576 ns, skew 0.397 ns, 97.0% of flops gated and gate enables
met by 5.535 ns or more. Its idle power replay of the patched workload had not ended in the
session of the record run. ``make region-report-eco1 SIGNOFF_BUILT=1`` ran again in full on the
same database the next session (105 min beside other runs) and passed (REGION REPORT PASS, 0
failures)::

    full window, load_start_ns 500581 ns to load_end_ns 4750524 ns (17.0 blocks): every channel active (36 channels in 3 lanes)
      annotated 321817 of 321817 pins (100.0%), standard cells 69.4634 mW, macros 0.0768 mW
    idle window, idle_start_ns 5250517 ns to idle_end_ns 5500514 ns (1.0 blocks): run set and no channel active, samples still captured
      annotated 321817 of 321817 pins (100.0%), standard cells 7.7802 mW, macros 0.0266 mW
    idle ratio of the standard cells: 11.20% (at most 15%)

r20 read 10.97% (7.62 of 69.46 mW). Revision 2 also opens ``g_sched`` and ``g_meas`` on each
register request; whether that is where the 0.16 mW more in the idle window comes from was not
traced.

Extra DRC rules
---------------

The kit's extra rules ran once on r21's GDS, by ``signoff run signoff/alness_trk_eco1.toml
--only drc -j 3`` in a scratch copy of fb07996 whose configuration sets ``extra_rules =
true``, on the same build. It passed in 121 min 32 s, beside other runs::

    PASS  drc          3 of 3 items passed, 7288 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
            note: density was not checked

Density was not checked, and fails on the unfilled block as on r20's.

Antenna probe
-------------

The kit's antenna deck, as the sign-off command runs it, credits a gate with every diffusion
on its net, even one that only a higher metal joins. A stricter reading credits a diffusion
only once the metal up to the layer being judged joins it. A scratch copy of the kit's deck
changed that way (three substitutions, not kept in the project) ran in KLayout on r21's and on
r20's GDS, 33 min each. Both show the same two gate inputs and nothing else:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Gate input
     - Ratio from
     - Cumulative ratio (limit 200)
   * - ``u_scheduler.u_state_ram.rdata[4]`` D, from the state SRAM's output
     - Metal3
     - 200.38
   * - ``sram_pin_buffer44497`` A (net40892, driven by ``place40935``)
     - Metal4
     - 200.48

Both are released cells and wires, which the ECO does not touch. They are 0.2% over the limit
and were not repaired: a diode on either net means moving released wires. The figures are
written down for the chip's antenna review.

Not done: the clean-checkout ``make signoff`` of both configurations, the release runs and the
tag ``v1.2`` (see ``release_1_2.rst``).

