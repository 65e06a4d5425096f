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
