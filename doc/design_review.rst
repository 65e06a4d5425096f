========================
Alness-TRK design review
========================

The plan was reviewed before any design work by reviewers who had no part in it and who had
only the requirements and the plan. They worked concrete cases through it and reported only
faults that they could show, and rows R1 to R12 are their findings. A second review of the
revised plan gave rows S1 to S6. Rows D1 to D6 were found while writing the specification,
row D7 while bringing up the top-level testbench and row D8 in the first global route of the
design, and their fix column says how the design settles each of them. Register map revision 2
(release 1.2), a functional ECO, was reviewed in the same way by a reviewer who had no part in
it, who had the requirements, the plan, the patch, the revised documents and the ECO script.
Rows E1 to E5 are the findings, some of which the revision's own testbench run also hit.
Rows F1 to F4 are faults of release 1.2 that ECO 2 mends, and the second half of row D2 is
the fifth.
The plan's four-lane derivative (``alness_trk_l4``, *Alness-TRK with four lanes*) was reviewed
once, after release 1.2, by one reviewer who read the requirements, the plan and the
specification and recomputed its budgets. Rows L1 to L3 are its faults and rows L4 to L9 its
lesser points.

Severity is serious where the block gives wrong results or misses a target, moderate where
it works only with margin taken from elsewhere and minor otherwise. The cover names the
testbench run (``+test=NAME``), the make target or the run record (``runs/``) that shows the
case, or says "not covered" and why. The results themselves belong to the sign-off results
rather than to this table.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - Row
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Cover
   * - R1
     - Pass and swap were measured across the wait between blocks. After pass 11 of a block
       the "swap" came out near 5,300 cycles and pass 11 near 7,400, against 40 and 2,086.
     - serious
     - Pass and swap are measured only between passes of one block. The wait between blocks
       has its own figure (``WAIT_MAX``, ``block_wait_cycles``).
     - workload, over 17 loaded blocks, failing above 2,086 or 40
   * - R2
     - With ``meas_ready`` low for 2 ms and 48 channels, the record FIFO filled, the loop
       engine waited, the dump queue overflowed and the lanes could not wait without
       overrunning the sample ring.
     - serious
     - Tracking never waits for the stream. A record without room for both beats is
       dropped and counted, and records carry sequence numbers.
     - meas_stall
   * - R3
     - With only channel 0 active, the wipe read H0 during pass 6. The gate opened for the
       read edge and closed before the capture edge, so the wipe took the previous word
       without any error.
     - serious
     - Requests rise a cycle ahead and the enable stays high until the last read data is
       captured. Each SRAM wrapper asserts the rule.
     - one_channel, which relies on the wipe's history read at each pull-in update, and the
       wrapper assertions in every run
   * - R4
     - A foreign packet in cycles 10 and 11, an idle cycle 12 and another packet in 13 and
       14. A response inserted from cycle 13 had no room for its data word.
     - moderate
     - Register-insertion node. An answer starts only in a cycle whose input needs no
       forwarding and with the through buffer empty, and its header takes that free slot.
       Only its data word displaces through traffic, so a one-word buffer is enough and
       through traffic is delayed by one cycle at most.
     - ring
   * - R5
     - A 30 ns pulse on ``rst_core_n``. The ring side missed it, kept its write pointer and
       replayed old commands, and a request taken just before was neither answered nor
       nak'd. An asynchronous ``rst_smp_n`` did the same to the sample-ring pointer.
     - serious
     - Both sides of every shared structure are reset together, and the node naks every
       taken request that the core did not answer. The mechanism was replaced in S3.
     - reset_core, reset_smp and reset_ring, each with a short and a long pulse in
       mid-traffic. reset_core and reset_ring read a register in the first ring cycle after
       each pulse.
   * - R6
     - Channel 5 moved from PRN 7 to PRN 12 while resident in lane 0. The lane wrote PRN 7's
       phases back, a late loop update wrote PRN 7's frequency and the old histogram
       declared bit sync at once.
     - serious
     - Each channel has a generation. Start and stop apply at the channel's prefetch and
       advance it, and writes with an old generation are dropped.
     - reassign, while resident and with a loop update pending
   * - R7
     - Gated sinks at about 2.4 ns of insertion and ungated enable flops at about 1.3 ns gave
       1.1 ns of skew on paths between them, against 0.6 ns.
     - serious
     - Every ``clk_core`` sink is balanced to one insertion. Enable paths lose about 1.2 ns
       and come straight from a flop beside their gate.
     - ``make clock-report`` and ``make clock-report-final``, whose skew covers every
       ``clk_core`` sink with the macro clock pins. Run r14 records 0.272 ns on the routed
       layout. ``make clock-report-bad`` shows the report rejecting a macro clock pin on the
       trunk.
   * - R8
     - The locked cell count of 62,000 lets synthesis reach 93,000 cells, which would not
       fit.
     - serious as reported
     - No change. The figure is a ceiling against a synthesis blow-up. ``LANES`` is chosen
       at the first synthesis to come nearest 31,000, and area is bound by the outline
       target added at RTL freeze.
     - run r01, with 69,369, 80,595 and 98,571 logic cells at ``LANES`` = 3, 4 and 5, which
       set ``LANES`` to 3
   * - R9
     - The limits bind neither insertion delay nor skew, so 3.0 ns of insertion would still
       pass sign-off.
     - serious as reported
     - No change to the locked limits. The command's figures count registers only, so the
       project's per-region script measures both, macro clock pins included, and fails
       ``make signoff`` on a miss.
     - ``make clock-report`` and ``make clock-report-final`` (insertion 2.361 to 2.634 ns on
       r14's routed layout, run r14), seen to fail on the bad input of ``make
       clock-report-bad``
   * - R10
     - One back-end gate covered a region of about 1,290 by 1,140 um, whose leaf tree of 1.0
       to 1.3 ns broke the 2.7 ns insertion limit.
     - moderate
     - Separate gates for nav bits, bit sync, wipe and loop engine, each compact at its tap.
     - ``make clock-report`` after clock tree synthesis, with insertion and skew for each
       region. Run r14 records 2.400 to 2.659 ns over all ``clk_core`` sinks after the tree.
   * - R11
     - Port B of the sample ring takes 6.56 to 6.63 ns at the slow corner, 6.97 ns with the
       derate, leaving 1.12 ns rather than the 1.3 ns budgeted.
     - moderate
     - Each read path is budgeted from its own macro's view, with the capture flops at the
       macro pins.
     - run r03, whose placed timing gave every SRAM read path +0.14 to +2.04 ns of slack,
       and run r14, where the sign-off command's slack check on the ECO's layout finds its
       only two setup misses in the arctangent
   * - R12
     - At ``LANES`` = 5 the rows hold no fifth history and no fifth lane region.
     - moderate
     - The floorplan script finds three to five histories by query. The first half, rounded
       up, goes in the north row and the rest in the south row east of the trunk channel. The
       histogram moves inside the core when the south row is full.
     - runs r07 and r09 at ``LANES`` = 3. Not covered at four and five lanes, because no
       floorplan has been built there and the design is built at three.
   * - S1
     - The carrier loop stayed open until bit sync. A 50 Hz start error puts a null into
       every 20 ms sum, so the phase loop never pulls in, and a 25 Hz error flips the prompt
       sign once every 20 ms, which can win the histogram as a false edge.
     - serious
     - A frequency loop on 1 ms prompts runs before bit sync, and the histogram starts only
       after frequency lock.
     - track, with 25 Hz and 50 Hz start errors, for the pull-in. bit_sync, with two channels
       started 9 degrees per code period off the carrier (25 Hz over 1 ms), which still take
       the true edge.
   * - S2
     - A start's code phase was not tied to any block, so the phases could be applied up to a
       block away from the sample that they described.
     - serious
     - Blocks are numbered (``BLOCK``), a start names its block and applies at the
       channel's prefetch for it, and a late start is rejected with ``RES_LATE``.
     - track, with a start naming a block and a late start
   * - S3
     - The fix of R5 reset flops of one domain asynchronously from another domain's reset,
       whose release is then asynchronous to their clock.
     - serious
     - Reset handshake. The resetting side sets a sticky request, the other side blocks the
       structure, clears its side synchronously and acknowledges.
     - reset_core, reset_smp and reset_ring for the behaviour, and the sign-off command's
       crossings check for the structure, which passed 10 of 10 items on r12's layout once
       the crossings were listed (run r12's sign-off record)
   * - S4
     - Nav-bit predictions had no defined alignment to bit periods and no expiry, so the
       wipe went on with stale bits after the last loaded one.
     - serious
     - Nav base block and valid count per channel. After expiry the channel returns to
       ``MODE_SYNCED`` with ``NAV_EXPIRED`` set.
     - wipe, with bit sync, synced and wiped modes, predictions run out and before their
       start, and a nav command. bit_sync, with a nav command that lifts an expiry.
   * - S5
     - A staging write nak'd with the queue full was overtaken by an accepted trigger, which
       started the channel with a stale value.
     - serious
     - Write responses are sent once the write is performed, and the master waits for them
       before a dependent write.
     - ring
   * - S6
     - Bit sync could write an old channel's histogram state back after a restart of that
       channel.
     - serious
     - Bit-sync writes carry the generation that they started from and are checked in the
       cycle of the write.
     - Covered by the assertion at the end of ``trk_bit_sync`` and by the sign-off command's
       faults check. No port can show a stale write: it can only land before the next
       assignment's first dump, and that dump sets the channel's words up afresh (row D1),
       so the outputs are the same whether the write is dropped or not; before the
       assertion, a copy of the RTL without the generation check passed all 16 bench
       items. The assertion therefore
       looks inside: every write after the sweep must go to the channel of the dump in hand,
       with the generation that the scheduler's table holds for that channel, both read
       from the dump where it waits rather than from bit sync's registered copies. The
       faults check applies ``tests/cases/faults/bit_sync_without_generation_check.patch``
       (the writes without the generation check) to a copy of the project and requires
       the bench's wipe run to fail. On such a copy, wipe failed at 2,456,590 ns ("write to
       word 5 of channel 23 after its generation moved on"), the stale write of the
       channel's state word that wipe's stop of a synced channel provokes; on the RTL all
       16 items pass with the assertion. wipe also checks that the next assignment starts
       without bit sync, which covers D1's fresh start. Synthesis ignores assertions, and
       with this one the flow's synthesized database and constraints are byte for byte
       those of r19's layout (run r20).
   * - D1
     - The generation table restarts at 0 after a core reset, while the back-end memories
       keep arbitrary contents (at power-up too). After the first start (generation 1),
       about one word in 16 of old histogram or accumulator data also carries generation 1
       and is taken as current, which gives R6's false bit sync. The generation also
       repeats after 16 restarts of a channel.
     - serious
     - Bit sync and the wipe unit zero their memories after every core reset, before they
       take a dump. The first dump that a lane sends for an assignment carries the flag
       ``first``, and at that dump both units set up the channel's words afresh instead of
       reading them. The memories hold no generation, so one that comes round again after 16
       restarts cannot revive old words either.
     - reset_core, which starts channel 0 again after each core reset and fails if its
       first record carries bit sync or any other old state. The sign-off command's gatesim
       check runs every bench run on the netlists from random memory contents and from all
       ones, and passed 22 of 22 items on r12 (run r12's sign-off record).
   * - D2
     - A reset request and the pointer that it guards pass equal synchronizer depths. If
       the request resolves a cycle later than the pointer, the other side sees, for one
       cycle, a pointer that jumped (for example 5 to 0 on the response queue, read as
       three entries) and takes a stale word. A reset asserted close to a clock edge can
       also change the data input or load enable of a flop without reset that the other
       domain reads. The sample pointer could then load part of gray(0) over its held value,
       and a queue could advance its pointer over a word caught half-written at that edge.
     - moderate
     - The resetting side holds its exported pointer through the reset and restarts it in
       the cycle that its request falls. The receiving side stays blocked for one cycle after
       its copy of the request falls, through its acknowledge flop, so a pointer bit that
       resolves a cycle later than the request is never used. The scheduler waits four more
       cycles before it takes its block origin from the sample pointer. From ECO 2 on, no
       exported pointer takes its data input from logic with an asynchronous reset. The
       sample capture clears its word count synchronously while the synchronized reset is
       low, and each queue loads its write pointer from the registered count while its
       request is clear. At the edge nearest the reset's assertion only a pointer's load
       enable can change, and its data input then differs from the held value in at most one
       Gray bit, which the synchronizer allows. A word written at that edge would be counted
       only one edge later, by which time the request holds the pointer, so queue words
       become visible one write-clock cycle later than in release 1.2.
     - ``make eco2-reset-loads`` judges every flop without reset that another clock domain
       reads. A synchronized pointer's data input must be free of reset logic, and a queue
       word must be published by the Gray code of its registered count.
       ``make eco2-reset-loads-bad`` shows it failing on the loads of release 1.2. It does
       not judge the sample ring macro's words, the handshake flops or the load enables, and
       the one-bit step and the one-cycle lag rest on the argument above. Simulation has no
       metastability, so no run shows a pointer bit that resolves a cycle late.
   * - D3
     - The sample ring is turned by 90 degrees, so its Metal4 supply pins run east-west,
       parallel to the Metal5 straps, which cannot cross them.
     - moderate
     - TopMetal1 straps over the macro with via stacks down to its Metal4 pins. The edge
       floorplan of D8 turns three more macros, which are fed the same way.
     - power-grid step of run r09, which builds this grid for all four upright macros, and
       the sign-off command's grid and ir checks, which passed on r12 (run r12's sign-off
       record). Run r14 records a drop of 0.04% on each rail.
   * - D4
     - A reassigning start or a stop of an active channel waits for that channel's
       prefetch, which does not come while run is clear or the sample clock is stopped. A
       second trigger then holds the register file, the ``CONTROL`` write that would set
       run queues behind it, and every later request is nak'd. A reassignment up to 1,024
       blocks ahead holds it for 256 ms in the same way.
     - serious
     - A trigger that finds the scheduler's command register occupied is answered with a nak
       and has no effect, and the master retries it. The register file never waits for the
       scheduler, so ``CONTROL`` and every other register stay reachable while a command
       waits.
     - ring, with a trigger while a command waits
   * - D5
     - The prompt-epoch rule as first worded ("the sample at which the countdown reaches
       zero") can be read to dump one sample before the first prompt chip 0, which would
       make every code measurement one sample early.
     - minor
     - The specification states the rule so that the dump falls on the first sample whose
       prompt bit is chip 0 (2S + 1 samples after the VE epoch sample).
     - track, against the signal's true epochs within the sample tolerance
   * - D6
     - A start for an inactive channel is written at once and marked pending. If its named
       block gets no prefetch (run cleared before it, or the block dropped by a sample
       reset) and the pending flag is honoured at a later prefetch, the channel starts a
       block or more late with phases meant for the named block, which is S2's failing
       case again.
     - serious
     - A pending start activates the channel only at the prefetch for exactly its named
       block. If that prefetch goes by without it, the start is dropped, the channel stays
       inactive and the start completes a second time with ``RES_LATE``. The scheduler finds
       this at the channel's next prefetch, or when the block completes while the engine is
       idle with run clear.
     - reset_smp, with a start pending for the dropped block and a start whose block passes
       with run clear
   * - D7
     - A pending start was marked by a bit of ``ST_CONFIG`` in the channel-state memory,
       whose contents are arbitrary after power-up and survive a core reset. A channel that
       was never started could find that bit set at its prefetch and come alive with
       arbitrary state, sending records of generation 0.
     - serious
     - The pending flag is kept only in the scheduler's table, which the core reset clears.
       The memory keeps just the named block, which is read only for a channel whose start
       is pending.
     - track, and every other run, which fail on a record of a generation that the
       testbench never assigned
   * - D8
     - In run r07 the channel state, histogram, nav-bit and accumulator macros lay flat in a
       double row across the middle of the core. The SRAMs obstruct Metal1 to Metal4 and
       Metal5 runs east-west, so the row left no vertical track over 1,610 um of the core,
       and every net between the two halves had to pass the trunk channel, the 40 um gap in
       the row or the east end. Global routing after the stock clock tree overflowed by
       46,806, of which 42,680 lay in tiles without capacity, almost all vertical, along
       the row and over the keep-out.
     - serious
     - Edge floorplan. Flat macros line only the north and south edges, and the others
       stand upright (R90 or R270), where Metal5 still crosses them. The accumulator and
       nav-bit macros stand on the east edge with the measurement pins between them, the
       channel state stands inside the core, the histogram joins the south row, and the
       core's scan pins move to the north edge.
     - runs r07 and r08. The global route of r08's placement, with the clock nets unbuilt,
       overflowed by 150, all at the upright channel-state macro. Run r14, with the clock
       tree built and CS at the east edge, routed without overflow.
   * - E1
     - The patch changed the RTL and the documents but not the testbench. The bench still
       expected ``ID`` 0xA17C0103 and failed every run on the revised RTL, and no run wrote
       the five statistics, so no test showed a clear reaching a closed ``g_sched`` or
       ``g_meas``, a clear meeting an event, or a clear followed by a read.
     - serious
     - The patch carries the bench for revision 2: the new ``ID``, and a run that clears
       each statistic in traffic, finds each meeting at the ports and checks that the clear
       wins, and clears as the first access after a core reset.
     - statistics, in the patched copy's bench
   * - E2
     - The interface said that four records wait while ``meas_ready`` is low and that the
       sink keeps the fifth if it raises ``meas_ready`` in the cycle before the fifth
       arrives. A sink that took beat 0 and then lowered ``meas_ready`` leaves beat 1 in the
       output register with the FIFO empty. Four records then fill all eight places, and the
       fifth is dropped with ``meas_ready`` raised one cycle before it, since a beat that
       leaves in the cycle of an arrival does not make room.
     - moderate
     - The interface gives the rule in beats and both cases. A sink that raises
       ``meas_ready`` two cycles before the fifth record loses nothing. The RTL is unchanged,
       because room that counted the same cycle's pop would put the ``meas_ready`` input in
       the accept path.
     - statistics, at the bound and one cycle past it
   * - E3
     - The interface said that records offered while stream enable is clear are dropped and
       counted and use up their sequence numbers. The RTL takes them without a count and
       without a number, as it has since release 1.0.
     - moderate
     - The interface says what the RTL does, for both revisions. A receiver sees no gap for
       records that the disabled stream discarded.
     - statistics, with the stream disabled over part of a block's records
   * - E4
     - The ECO's run record said that opening ``g_sched`` and ``g_meas`` for every register
       request costs no idle power, because no register is accessed in the bench's idle
       window. The workload polls ``BLOCK`` and ``CMD_RESULT`` and triggers 30 stops there.
     - minor
     - The record says so, and the idle ratio of the ECO's layout is measured from the
       patched bench's workload.
     - ``make region-report-eco1``
   * - E5
     - The interface said that the first pass that begins after a clear of ``PASS_MAX`` sets
       it. A maximum is measured at the first sample pair of the next pass, so the first
       value is that of the pass that ends there, which may have begun before the clear.
     - minor
     - Reworded for the pass, swap and wait maxima.
     - statistics, which reads each maximum right after its clear in mid-block
   * - F1
     - In release 1.2 a waiting reassignment is decided again from idle every few cycles,
       and its distance was counted from ``BLOCK`` alone. In the cycles between a block's
       completion and its take, a reassignment named for that block was completed as late
       although run was set (after run was cleared and set again, or after a sample reset).
     - serious
     - ECO 2 counts a block that has completed but is not yet taken as still ahead.
     - reassign and reset_smp, four rounds each with the completion in each phase of the
       decision (fault ``eco2_waiting_block_not_counted``)
   * - F2
     - In release 1.2 the idle decision of a waiting command came before the sweep of
       pending starts, so a dropped pending start's late result waited behind a reassignment
       for up to 1,024 blocks.
     - moderate
     - ECO 2 runs the sweep before a waiting command is decided again.
     - reassign (fault ``eco2_sweep_behind_waiting_command``)
   * - F3
     - In release 1.2 the scheduler's gate request dropped for one cycle when a block was
       taken or skipped from idle, because its registered busy flag showed the new work a
       cycle late. The sweep's first read could follow a closed ``g_sched`` cycle.
     - moderate
     - ECO 2 counts a take or skip, a command or loop-engine intake and a sample restart
       not yet seen as work in their own cycle.
     - reassign, through the state memory wrapper's assertion (fault
       ``eco2_gate_request_drops_at_take``)
   * - F4
     - In release 1.2 a sample restart muted only prefetches begun afterwards, so a lane
       already prefetched active for the next pass processed it over ring words that the
       restarted writer was overwriting.
     - serious
     - In ECO 2 every pass whose start is issued after the restart runs with its lanes
       muted, so the live channel stays as if it had been loaded inactive, and a prefetch
       begun after the restart is muted, except pass 11's prefetch of the next block (row F5).
       A block that completed before the restart and
       still waits for its take (``drop_waiting``) is taken with all its passes muted, where
       r23's ``dropping`` was set only while a block was active.
     - reset_smp, a reset over block 6 at ring word 510 (fault
       ``eco2_prefetched_lanes_not_muted``), and ten resets swept one ``clk_core`` period
       apart across the completion of the first block after an earlier reset (fault
       ``eco2_waiting_block_not_dropped``; one step of the ten falls in the window).
   * - F5
     - In ECO 2 a sample restart seen after pass 11's go and before its prefetch of the next
       block's pass 0 channels muted that prefetch, although the next block is processed.
       Those channels skipped the first block after the break, and a start pending for it was
       reported late a block later.
     - serious
     - ECO 3 mutes pass 11's prefetch only when the next block completed before the restart
       and is dropped whole (``drop_waiting``).
     - reset_smp, one restart just before pass 11 begins and one up to 16 cycles after,
       told apart by ``WAIT_MAX`` (fault ``eco3_next_block_prefetch_muted``)
   * - F6
     - In ECO 2 a waiting command acted at a prefetch that a restart loaded inactive. A
       reassignment was applied with phases meant for a block that was not processed, and a
       stop was applied there rather than when the engine went idle. A waiting start was
       also decided again from idle after the cut block, and completed as late before blocks
       completed again.
     - serious
     - In ECO 3 a muted prefetch neither applies a waiting command nor finds a waiting start
       passed. ``dropping`` stays set while the engine is idle after a dropped block, until
       the next take or skip, and a waiting start is not decided from idle meanwhile.
     - reset_smp, a reassignment and a stop whose prefetches fall in a block cut in pass 1
       (faults ``eco3_waiting_command_at_muted_prefetch`` and
       ``eco3_waiting_start_decided_after_cut``)
   * - L1
     - With the histogram (BH) upright west of the accumulator (CA) and both facing west, CA's
       whole pin face looks at BH's back across 40 um, 20 um of rows after the halos. About 204
       pin nets, 190 tie cells, the pin buffers and 64 read-capture flops can't stand there,
       so the wipe unit goes west of BH and every CA net crosses BH on Metal5 or goes round it,
       the crossing that cost 6.2 ns of setup in r12. The floorplan check, which compared only
       the mean position of a macro's logic with its pin side, would pass it.
     - serious
     - BH stands inside the core above the south row with its pins east, facing CA's pins
       across a 300 um courtyard that holds bit sync and the wipe unit. The floorplan check
       now projects each macro's pin span forward and fails when another macro stands closer
       than that macro's pin channel (40 um, 60 um for the nav bits, the courtyard for BH and
       CA). The buried layout is kept only as the check's bad case and for the comparison at
       global route.
     - ``make l4-check-floorplan-buried`` (fails on CA at 40.02 um, as it must); the global
       route comparison of both layouts in ``runs/r22_four_lanes.rst``
   * - L2
     - The flow configuration fixed the release's die size and design name, the clock-tree
       script the trunk's buffers, and the power settings the release's supply sources. A
       trunk redesigned in those files would move r20, so ECO 1's frozen start, its goals and
       both records would fail, and with one top name both builds would write one results
       tree.
     - serious
     - The derivative has its own top name, flow configuration (``flow/alness_trk_l4.mk``),
       work area (``build/l4``), outline, macro settings, trunk setting, chain limit and
       supply sources. Shared scripts take variables whose defaults are the release's, and
       ``make l4-TARGET`` runs a release target with the derivative's.
     - ``make signoff``, whose record checks of r20 and r21 must pass after these scripts are
       in (not yet run with them)
   * - L3
     - Code epochs come every fourth block and phases are free, so in the worst block every
       channel of every lane dumps, four dumps a pass, with two queue entries per lane. Each
       dump must clear the back end in 514 cycles on average (685 at three lanes). A workload
       with spread phases averages about 2,500 cycles a dump and never reaches this.
     - moderate
     - *Alness-TRK with four lanes* counts the slowest back-end cases from the RTL against 514
       and 685 cycles (a bit-end wipe with a C/N0 update, about 336 cycles, is the worst).
       The derivative's workload starts channels with their epochs in one block and checks
       that no code period goes missing.
     - the derivative's ``+test=workload`` with aligned epochs
   * - L4
     - About 12,540 ``clk_core`` flops give about 47 chains at 270 flops, not 49.
     - minor
     - The chain count follows the floorplan's flops: 47 core chains, the longest 268 flops
       on the first placement.
     - ``make l4-check-floorplan``, ``make l4-scan-shift``
   * - L5
     - The state loads and write-backs into the channel-state memory happen during the pass
       (16 reads and 8 writes at four lanes), not in the swap.
     - minor
     - Stated with the port's load in *Alness-TRK with four lanes*.
     - not covered by a test of its own; the workload's pass and swap figures
   * - L6
     - The redesigned trunk did not state its layer range.
     - minor
     - The trunk's nets carry a double-width, double-spacing rule on Metal4 and Metal5, and
       the insertion budget per part is stated for four lanes.
     - the region report of the derivative's routed layout (not yet run)
   * - L7
     - Lane 0 stands about 2.85 mm from the courtyard, so the dump path needs a register
       stage.
     - minor
     - The dump arbiter registers each lane's request and take, so the dump crosses the die
       once, flop to flop, and the grant logic sees only its own flops. The history read
       port is registered at both ends for the same reason.
     - the placed and routed timing of ``runs/r22_four_lanes.rst``
   * - L8
     - Gate-level and mutant runs on an 85,000-cell netlist take longer, and the bench is
       already at 38 of 40 s and twelve runs.
     - minor
     - The derivative's runs were timed at four lanes before its bench was settled.
     - the derivative's bench figures in ``runs/r22_four_lanes.rst``
   * - L9
     - The derivative's views need a cell name of their own.
     - minor
     - The top is renamed ``alness_trk_l4``, and the views take the design name by variable.
     - ``make l4-views-check`` (not yet run on a routed layout)
