r13: the frozen RTL through the flow
=====================================

Commit df2bbe6 sizes the scheduler's channel tables to the 36 channels that exist. The 24
bits above them were written only by reset, the synthesis front end gave them an undefined
value, and the reduction OR over the active table was folded to one. The netlist therefore
ran every block's passes with no channel active, while RTL simulation rested. Opening shares
of the regional gates in the workload's idle window, from a probe on a Yosys netlist with
the bench (outside the repository)::

    gate        before df2bbe6   after
    g_reader        82.29%       0.00%
    g_sched         99.86%       0.01%
    g_lane[0..2]    82.4%        0.00%

This is the RTL that the README declares frozen. r13 runs it from synthesis with ``make
final THREADS=6`` in a fresh clone (flow of 645dca6: full Metal4 and Metal5 capacity in
global routing; the clock trunk still names its nets after their buffers, which 268d5c2
changes later).

Figures, slow corner unless stated::

    Synthesis: 156909 cells, 72955 without the mapper's buffers
    After the tree (flow's two-corner session, placement parasitics):
      setup WNS +0.001 ns, hold WNS +0.031 ns, 655 hold buffers
      Clock padding: 343 cells towards 2.771 ns
    Global route: overflow 0, 7,837,473 um (pin access 12.5 min, routing 8 min)

Clock report on ``4_cts.odb`` (``flow/clock_report.tcl``, placement parasitics)::

    clk_core  all sinks      2.623    2.971   0.348
    clk_core  g_sched        2.623    2.971   0.348
    clk_core  g_regs         2.760    2.779   0.019
    clk_smp   all sinks      0.694    0.738   0.044
    clk_ring  all sinks      0.756    0.800   0.044
    clk_core flops behind a gate: 10416 of 10740 (97.0%)
    Gate enable setup slack  5.012 ns or more
    FAIL: clk_core insertion 2.971 ns is over 2.7 ns

Every region's earliest sink is already at 2.62 ns, so the miss is not one late branch: the
trunk, the gate and a leaf tree that spans the die each take their share, and the padding
raises the early sinks towards the latest.

Idle power on r13's placement (``flow/idle_power.py --estimate``, typical corner, workload
replayed on the netlist, outputs equal to the RTL's over 409 changes)::

    full  annotated 311115 of 311115 pins (100.0%), standard cells 16.6568 mW
    idle  annotated 311115 of 311115 pins (100.0%), standard cells 2.3132 mW
    idle ratio 13.89% (at most 15%)
    IDLE POWER PASS

The four-lane dry run before the fix read 75%. The figure is on placement parasitics; the
final netlist with its extracted parasitics has not been measured.

Detailed routing was started (28,070 violations after the first iteration, 7,669 after the
second, 6,909 after the third) and then stopped, to give the cores to r12's sign-off runs.
r13's clock trunk still has nets named like their buffers, and its global routes still detour
round the upright state SRAM, so the next run starts again from the tree with 268d5c2's flow
rather than from these routes.
