========================
Alness-TRK specification
========================

Alness-TRK is the tracking back end of a standalone GPS L1 C/A receiver. It takes real
2-bit IF samples from the RF front end, correlates 36 channels in three lanes, finds bit
sync, strips predicted data bits, closes the carrier and code loops of each channel and
sends a measurement record for each loop update. It is built as one flat level,
``alness_trk``, in IHP SG13G2 at 120 MHz, with eight SRAM macros and about 71,000 logic
cells after synthesis (run r07).

What the block shows at its ports and registers is specified in *Alness-TRK interface*.
The chip-level hand-off is in *Alness-TRK integration notes*, and the findings of the plan's
reviews are in *Alness-TRK design review*.

Cell counts marked (est.) are the plan's estimates. Sizes of the floorplan are those of
run r09, the edge floorplan of the present RTL at ``LANES`` = 3.

Size
====

The number of lanes is the top-level parameter ``LANES``, 3 to 5, with 12 channels to a lane.
It is 3, which gives 36 channels. The rule for the choice, set when the plan was reviewed, is
the value whose synthesized cell count comes nearest the 31,000 cells that the requirements
estimate (design review, R8). The first synthesis (run r01) gave these counts of logic cells,
without the buffers that the mapper adds:

.. list-table:: Size against LANES
   :header-rows: 1
   :widths: 16 18 22 22 22

   * - ``LANES``
     - Channels
     - SRAM macros
     - Macro area (um2)
     - Logic cells (r01)
   * - 3
     - 36
     - 8
     - 1,030,601
     - 69,369
   * - 4
     - 48
     - 9
     - 1,180,704
     - 80,595
   * - 5
     - 60
     - 10
     - 1,330,806
     - 98,571

Every count is more than twice the estimate, so the smallest, at three lanes, comes
nearest. The synthesized netlist that sign-off reads (``1_3_synth.v``) is written after the
mapper's buffers have been removed. For the present RTL it holds 71,393 cells, against
153,583 with the buffers (run r07). The frozen RTL synthesized to 72,955 cells (run r14), so
the planned size of the design at three lanes is about 73,000 cells. Nothing is padded or cut
to reach the requirements' estimate.

This document describes the design at three lanes and says where four or five differ. The
memories are laid out for 60 channels, so the memory map does not change with ``LANES``, and
the floorplan script places three to five lane histories from the same rules (design review,
R12).

.. list-table:: Units and their cell estimates
   :header-rows: 1
   :widths: 22 10 50 18

   * - Unit
     - Clock
     - Function
     - Cells (est.)
   * - ``trk_smp_capture``
     - smp
     - packs 16 samples into a word, writes the sample ring, keeps the Gray write pointer
     - 300
   * - ``trk_sample_reader``
     - core
     - reads each complete block once per pass, sends two samples a cycle to the lanes
     - 700
   * - ``trk_scheduler``
     - core
     - block detection, pass sequencing, channel-state prefetch and write-back, channel
       commands, generation table, gate requests, pass and swap measurement
     - 900
   * - ``trk_lane`` x ``LANES``
     - core
     - carrier NCO, code NCO, C/A generator, five taps in I and Q, epoch dumps
     - 3,600 each
   * - ``trk_dump_arbiter``, ``trk_bit_sync``
     - core
     - merges the lanes' dumps, bit-edge histogram
     - 900
   * - ``trk_nav_store``, ``trk_wipe``
     - core
     - nav-bit predictions, reads of finished bit periods, data wipe, coherent and power
       sums
     - 1,400
   * - ``trk_loop_engine``
     - core
     - discriminators, carrier and code loops, C/N0, frequency write-back, records
     - 5,000
   * - ``trk_meas_out``
     - core
     - record FIFO, drop count, sequence numbers, 64-bit stream
     - 1,500
   * - ``trk_ring_node``
     - ring
     - register-insertion ring node, outstanding table
     - 1,200
   * - ``trk_regs``
     - core
     - registers, command staging, nav-bit loading
     - 1,400
   * - wrappers
     - all
     - ``trk_sram_*``, ``trk_clock_gate``, ``trk_sync``, ``trk_reset_sync``,
       ``trk_async_fifo``
     - 400

The estimates add up to about 24,400 cells at three lanes before buffering and repair. They
still show how the work is split between the units, but the block is about three times as
large (see the table above).

Operation
=========

Sample ring
-----------

Samples arrive at 16.368 MHz on ``clk_smp`` (four times the 4.092 MHz IF). The capture unit
packs 16 of them into a 32-bit word and writes the word into the sample ring, a two-port
512x32 macro, through port A. It keeps a 10-bit word count in Gray code that the core reads
through a synchronizer. The ring holds 8,192 samples, which is two blocks and eight samples.

A block is a quarter of a millisecond, 4,092 samples or 255.75 words. Blocks therefore do
not start on word boundaries. Block k starts at ring word ``floor(4092k / 16) mod 512`` with
a sample offset of ``4092k mod 16``, and the offset runs through 0, 12, 8, 4 and repeats.
A block is complete once the word that holds its last sample has been written. The sample
and word formats and the numbering of blocks are given in *Alness-TRK interface*, section
"Samples".

Passes
------

For each complete block the scheduler runs twelve passes. In pass p, lane l works channel
12l + p, so lane 0 serves channels 0 to 11 and lane 2 serves channels 24 to 35. The reader
reads the block once per pass through port B and broadcasts two samples each cycle, so all
lanes see the same samples in the same cycle. A pass takes 2,046 cycles of ``clk_core``.

Between passes each lane swaps channels. The swap, from the last sample of one pass to the
first sample of the next pass of the same block, is limited to 40 cycles, so a pass takes at
most 2,086 cycles and twelve passes at most 25,032. A block lasts 30,000 cycles of
``clk_core``, so the engine is at most 83% busy.

The scheduler takes a complete block from idle when ``CONTROL.run`` is set and at least one
channel is active or has a start pending. Otherwise it skips the block, which is the idle
case. Once passes run, the same condition is looked at when pass 11 begins. If it still
holds, the scheduler prefetches channel 12l of the next block during pass 11, so the next
block follows without a break. If it does not, or if the block is being dropped after a
sample reset, that prefetch is left out and the engine goes idle after pass 11, with each
lane still holding its pass 11 channel.

When passes begin from idle, the scheduler first fills the lanes' shadow sets with the
channels of pass 0 (one prefetch of about ten cycles for each lane) and then starts the
reader.
Each lane swaps its shadow in at the first pair of pass 0, and the channel that it held from
before is written back then. The fill adds well under 100 cycles, so a block from idle still
ends long before the next block completes.

The passes of block k start once block k is complete, and the writer comes back to the first
word of block k at least 4,096 samples (30,029 cycles) later. The twelfth pass therefore
ends about 5,000 cycles before any word of block k is written again, after allowing for the
pointer synchronizer. The scheduler counts an overrun if the synchronized write pointer ever
enters the block being read, or if a block completes before the previous one has been taken.
That can only happen with clocks outside their specification.

Lanes and the state swap
------------------------

Each lane advances its carrier and code NCOs by two samples in one cycle and keeps five
taps, very early (VE), early (E), prompt (P), late (L) and very late (VL), in I and Q. The
arithmetic is fixed bit for bit in `Lane arithmetic`_ below, because the reference model
follows the same text.

A lane holds a live register set and a shadow set. During pass p the scheduler reads the
four state words of the lane's next channel from the channel-state memory and loads them
into the shadow set. The lane then reads that channel's running sums and code delay line
from history words 32 to 35 of its slot (unless the channel has just been started, in which
case they start from zero). After the last sample of the pass the live and shadow sets are
exchanged in one cycle. The shadow then holds the old channel, whose history words 32 to 35
the lane writes back itself, while the scheduler writes its state words 0 and 1 and then
loads the next prefetch. The swap is set by the pipeline depth, and we aim at under 12
cycles of lane latency against the limit of 40. If the shadow is not complete when the last
pair arrives, the lane keeps its live channel and swaps at the first pair of its next pass.

An inactive channel is loaded like any other, so the lanes keep their rhythm. Its NCOs stand
still, and the lane neither accumulates, dumps nor touches its history for it. The words that
the lane hands back for it are the ones it was loaded with, and the scheduler does not write
them.

The sample word and the state words fan out to all lanes across the block. Both leave their
source through a register stage and reach each lane through one more register at the lane's
input, so all branches have the same depth.

Back end
--------

The lanes dump their ten sums at each prompt code epoch, once a millisecond per active
channel. For every dump that it sends, the lane writes the prompt sums into its history as
entry ``ms mod 32``. Each lane queues two dumps. A dump that finds both entries taken is not
kept, and its prompt entry is not written, which shows as a missing code period. The dump
arbiter takes the queued dumps from the lanes in turn and passes each through bit sync and
the wipe unit, and the wipe unit hands a loop update to the loop engine when the dump ends
an update interval. A dump stays in its lane's queue until the wipe unit has finished with
it. The integer definitions of all three units are in `Back-end arithmetic`_.

The back end takes each channel through three loop modes, which the records report, with
bit sync between the first two.

Pull-in (``MODE_PULL_IN``)
  After a start the carrier loop runs as a frequency loop on each pair of consecutive
  one-millisecond prompts, with a two-quadrant arctangent so that data bits do not matter.
  Each such update writes the channel's frequency words and produces a record. The code
  loop uses the early and late power summed over 20 code periods and is applied every 20
  code periods. Meanwhile bit sync tests the same prompt pairs and declares frequency lock
  after eight pairs in a row whose phase step is under a quarter radian (about 14 degrees,
  or 39 Hz over one millisecond).

Bit sync
  Once frequency lock is declared, bit sync counts sign changes of the prompt I sum between
  consecutive code periods in a 20-bin histogram, one bin for each code period of a bit. It
  is declared when the leading bin has at least the minimum count (``BSYNC[15:8]``) and
  exceeds every other bin by at least the margin (``BSYNC[7:0]``). Starting the histogram
  only after frequency lock keeps a 25 Hz residual, which flips the prompt sign once every
  20 ms, from posing as a bit edge (design review, S1).

Synced (``MODE_SYNCED``)
  After bit sync, with the wipe disabled for the channel or no usable prediction for the
  bit, the wipe unit reads each finished bit period from the history at the bit end. The
  carrier loop becomes a second-order phase loop with a two-quadrant discriminator on these
  20 ms sums, and the code loop runs with it.

Wiped (``MODE_WIPED``)
  With the wipe enabled and a prediction for the bit, the wipe unit reads each finished bit
  period from the history, multiplies it by the predicted bit and adds it to the channel's
  coherent sum in the accumulator. At the end of each coherent interval (``CF_INTERVAL`` bit
  periods, 20 to 400 ms) it hands the sum to the loop engine, which uses a four-quadrant
  arctangent.

Every loop update writes the channel's ``ST_FREQ`` word through the scheduler and produces
one record, which also carries a C/N0 estimate once the power sums cover exactly the
coherent sum. The new frequency words take effect at the channel's next prefetch.

Predictions are aligned by the channel's nav base, the block in which predicted bit 0
begins. A bit lasts 80 blocks, so predicted bit j is used for the bit period that ends about
80 (j + 1) blocks after the nav base (design review, S4). When a bit period lies beyond the
valid predictions, the channel falls back to ``MODE_SYNCED`` with the flag ``NAV_EXPIRED``
until a NAV command or a new start changes the nav base or the valid count.

Tracking never waits for the measurement stream. A record that finds no room for both
beats in the record FIFO is dropped and counted, and each record carries a sequence number
so that the receiver sees the gap (design review, R2).

Channel commands and generations
--------------------------------

A channel is started, stopped or given new nav-bit fields by a command that the register
interface hands to the scheduler. The scheduler has one command register. A start names the
block B for whose first sample its phases are valid.

For an inactive channel the scheduler writes the start's four state words at once, with the
low 16 bits of B in the configuration word, marks the start pending in its own table and
reports it as applied. The channel becomes active at its prefetch for exactly block B. If
that prefetch goes by without it, the pending start is dropped and reported late, and the
channel stays inactive (design review, D6). The scheduler finds this at the channel's next
prefetch, whose block is then later than B (for example after a block dropped by a sample
reset), or, when a block completes while run is clear, by looking at every pending start
that names that block or an earlier one.

For an active channel the start waits in the command register and is applied at the
channel's prefetch for block B. A stop clears the active bit and advances the generation, at
once for an inactive channel or an idle engine and otherwise at the channel's next prefetch.
A nav command is written at once. While a command waits in the register, a new trigger is
refused with a nak, so the register interface never stalls behind it (design review, D4).
The command rules and results are given in *Alness-TRK interface*, section "Channel
commands".

Each channel has a 4-bit generation, kept in the scheduler's generation table. The lanes'
write-back, bit sync, the wipe unit and the loop engine tag every write to the channel's
data with the generation that they started from. A write whose generation differs from the
table's in the cycle of the write is dropped (design review, R6 and S6).

The back-end memories are not cleared by a start. Instead, the first dump that a lane sends
for an assignment carries the flag ``first``, and at that dump bit sync and the wipe unit
set up the channel's words afresh rather than reading them. Bit sync and the wipe unit also
zero their whole memories after a core reset, before they take a dump. Old words are
therefore never used, and a generation number that comes round again after 16 restarts
cannot bring them back, because these memories hold no generation at all (design review,
D1).

Lane arithmetic
===============

This is the numerical definition of a lane. Samples are taken in order, two per cycle with
the earlier first, and each step uses the state as it stood before the sample. A sample x
is -3, -1, +1 or +3.

1. Carrier. Let k be ``carr_phase[31:29]``. With the tables

   - ``c = {2, 1, -1, -2, -2, -1, 1, 2}``
   - ``s = {1, 2, 2, 1, -1, -2, -2, -1}``

   the I product is ``x * c[k]`` and the Q product is ``-x * s[k]``. Then
   ``carr_phase += carr_freq`` modulo 2^32.

2. Code. The VE code bit of the sample is the current chip of the VE generator. Then
   ``code_frac += code_freq``. On a carry out of bit 31 the generator steps one chip. When
   the chip index would reach 1,023 it returns to 0 and G1 and G2 are reloaded with all ones,
   which is also their natural period. That step is the VE epoch.

3. Taps. The spacing S is ``CF_SPACING`` (1 to 8, with 0 read as 1 and larger values as 8).
   E, P, L and VL are the VE bit delayed by S, 2S, 3S and 4S samples, taken from a 32-bit
   delay line of VE bits that shifts once per sample and is saved with the channel. Chip bit
   0 counts as +1 and chip bit 1 as -1. Each tap adds code times the I product to its I sum
   and code times the Q product to its Q sum.

4. Prompt epoch. At a VE epoch a countdown is loaded with 2S and marked pending. Each later
   sample first looks at the countdown. If it is pending and zero, that sample is the first
   of the new prompt code period, and before it is accumulated all ten sums are dumped as
   they stand and cleared. Otherwise a pending countdown decrements. With two samples a cycle
   the sums are therefore split between the two samples of a cycle where needed.

The dump carries the index of that first sample within its block (0 to 4,091), the block
number, ``code_frac[31:16]`` as it stood before that sample's own add, and ``ms``, the index
of the code period that has just ended. Each dump increments ``ms`` modulo 2^16.

The first code period after a start is partial, so its dump is counted in ``ms`` but not
sent. A start sets the flag ``ST_CODE[52]``, and every dump carries it as ``first``. A dump
with ``first`` = 1 and ``ms`` = 0 is the partial period and is not sent. The flag is cleared
once a dump has been kept in the lane's queue, so the first dump that reaches the back end
carries ``first`` = 1 even if the one before it found the queue full. Every later dump
carries ``first`` = 0 and is sent, including the one whose ``ms`` wraps to 0.

Take S = 1 as an example. If the VE generator steps to chip 0 during sample n, the countdown
is 2 after sample n, 1 after sample n + 1 and 0 after sample n + 2. Sample n + 3 finds it at
zero, so the dump happens before sample n + 3 is accumulated. That is the first sample whose
P bit is the VE bit of sample n + 1, chip 0, so the dump falls exactly on the prompt epoch
(design review, D5). The countdown field of ``ST_CODE`` therefore holds the number of samples
that still pass before the dump sample.

The C/A generator uses G1 = 1 + x^3 + x^10 and G2 = 1 + x^2 + x^3 + x^6 + x^8 + x^9 + x^10,
both all ones at chip 0. The chip is stage 10 of G1 added modulo 2 to the two G2 stages that
select the PRN (*IS-GPS-200, Navstar GPS Space Segment/Navigation User Interfaces*, Table
3-Ia). ``CF_PRN`` holds PRN - 1. In ``ST_CODE`` stage n of each register is held in bit
n - 1.

The sums are 20-bit signed. A one-millisecond sum is at most 6 x 16,400 in magnitude, which
fits in 18 bits, so they never saturate.

At a start, the scheduler derives G1 and G2 for the command's chip index. The countdown and
the pending bit are cleared and ``ms`` is zero. The delay line is filled with the VE bit of
the start chip, rather than with the bits of the 4S samples before the start. This touches
only the first 4S samples after a start, which normally lie in the first code period, whose
dump is not sent.

Back-end arithmetic
===================

This is the integer definition of bit sync, the wipe unit and the loop engine, in the order
in which a dump passes through them. Each unit works on one dump at a time and reads the
channel's words as the previous dump of that channel left them. The notation is:

``a >> s``
  arithmetic shift right, which rounds toward minus infinity.

``rsh(a, s)``
  ``(a + 2^(s-1)) >> s`` for s of 1 or more, and a for s = 0.

``tdiv(a, b)``
  integer division truncated toward zero.

``w16(a)``
  a wrapped to the range -32,768 to 32,767.

``fold(a)``
  a - 32,768 if a > 16,384, a + 32,768 if a < -16,384, and a otherwise. It removes half
  turns, so a data bit drops out of an angle.

Angles are in units of 2^-16 turn and frequency words are taken modulo 2^32. I and Q of a tap
are written Ei, Eq, Pi and so on, and the prompt of the previous code period is (Ip, Qp).

Bit sync
--------

For every dump, in this order:

1. A dump whose generation is not the channel's current one is dropped here and goes no
   further.
2. If the dump has ``first`` = 1, the channel's state starts from zero: no previous prompt,
   no frequency lock, no bit sync, a zero lock count and edge bin 0. Otherwise the stored
   state is read.
3. ``cons`` is true when a previous prompt is stored and ``ms = (prev_ms + 1) mod 2^16``.
   ``wrap`` is true when a previous prompt is stored and ``ms < prev_ms``.
4. With bit sync declared, a wrap moves the edge bin to ``(edge + 4) mod 20``, because
   65,536 is 16 modulo 20. The lock test and the bins are no longer used.
5. Without frequency lock, and with ``cons``, the unit forms ``cross = Ip*Q - I*Qp`` and
   ``dot = Ip*I + Qp*Q``. If ``4*|cross| < |dot|`` the lock count goes up by one, and the
   eighth such pair in a row declares frequency lock, which clears the bins and the count.
   That dump skips step 6, so the bins start with the next dump. Otherwise, or without ``cons``, the count returns to 0. The test passes for a phase step
   below atan(1/4), which is 14 degrees in a millisecond, or 39 Hz.
6. With frequency lock and without bit sync, a wrap clears the bins. Otherwise, with ``cons``
   and ``I[19] != Ip[19]``, bin ``ms mod 20`` goes up by one, saturating at 65,535, and only
   then are the bins scanned, so a lower ``BSYNC`` takes effect at the next counted sign
   change. The lead is the first bin with the largest count, and the second is the
   largest count among the other nineteen. Bit sync is declared if the lead is at least
   ``BSYNC[15:8]`` and exceeds the second by at least ``BSYNC[7:0]``, and the edge bin e is
   the lead's index.
7. The state and (I, Q), as the previous prompt, are written back.

The dump then goes to the wipe unit together with the bit-sync flag and the edge bin as they
stand after these steps. For edge bin e the bit periods are the code periods m to m + 19 with
``m mod 20 = e``, so a bit ends with the dump whose ``ms mod 20 = (e + 19) mod 20``.

Wipe
----

For every dump, in this order:

1. If the dump has ``first`` = 1, the channel's words start from zero: no coherent sum, no
   bits in it, no expiry, E = L = W = 0 and n = 1, and the loop integrator starts from the
   dump's carrier frequency word. Otherwise n becomes ``min(n + 1, 511)``, and an expiry is
   lifted if the dump's nav base and valid count differ from the pair stored at expiry. The
   count n is the number of code periods in the power sums.
2. The power sums grow, each saturating at 2^32 - 1:

   - ``E += (Ei >> 4)^2 + (Eq >> 4)^2``
   - ``L += (Li >> 4)^2 + (Lq >> 4)^2``
   - ``W += (Pi >> 4)^2 + (Pq >> 4)^2``

3. Before bit sync the unit reads history entry ``ms - 1``. If it is valid, has the dump's
   generation and holds code period ``ms - 1``, the update carries a carrier update with that
   entry as the previous prompt. If ``ms mod 20 = 19``, the update carries a code update, and
   E, L, W and n are zeroed after it. A dump with neither gives no update. The mode is
   ``MODE_PULL_IN`` and nb = 1.
4. After bit sync only the dump that ends a bit does more than step 2. The unit reads entries
   ``ms - 1`` to ``ms - 19`` and forms H = P + the sum of their prompts. If any of them is
   missing (not valid, another generation or another code period), the bit is skipped and
   nothing else changes.
5. If the channel's wipe is enabled and it has not expired, the predicted bit is looked up.
   With B the dump's block, ``x = (B[15:0] - nav_base - 40) mod 2^16``. A bit with x of
   32,768 or more lies before the predictions and is not usable. Otherwise ``idx = x div
   80``. If idx is not below both the valid count and 256, the predictions have run out and
   the channel is marked expired until a start or a changed nav base or valid count.
   Otherwise the predicted bit is bit ``idx mod 64`` of nav-bit macro word
   ``channel * 4 + idx div 64``.
6. With a usable bit b, ``S += b ? -H : H`` and the bit count goes up by one. Once the count
   reaches the interval (``CF_INTERVAL``, 0 read as 1 and values above 20 read as 20), the
   unit makes a ``MODE_WIPED`` update with nb equal to the count and ``cn0_valid = (n = 20 *
   nb)``.
7. Without a usable bit, the unit makes a ``MODE_SYNCED`` update with S = H, nb = 1 and
   ``cn0_valid = (n = 20)``. A partly accumulated wiped sum is discarded.
8. Both kinds of update zero S, the bit count, E, L, W and n after use, and both carry a code
   update as well as the carrier update.
9. For a code update E and L are shifted right together until both are below 2^16.
10. The words are written back. An update whose generation has moved on by then is not sent.

``NAV_EXPIRED`` is set in every update of a channel that has bit sync and the wipe enabled
but no usable bit. For example, with a nav base of 1,000 the bit that spans blocks 1,000 to
1,079 ends in a dump in block 1,080, so x = 40 and idx = 0. The 40 rounds to the nearest
bit, so the predictions may be misaligned by up to half a bit.

Loop engine
-----------

The loop engine takes one update at a time. The gains are read from ``LOOP_GAINS`` when the
update is taken: kf in bits [3:0], kp in [7:4], ki in [11:8] and kc in [15:12]. Let integ be
the carrier loop integrator carried in the update, except when the engine's previous update
was for the same channel and generation. Then integ is the value that update produced,
because its write to the accumulator may not have landed when the wipe unit read the word.

The angle of a vector (x, y) comes from a 16-step CORDIC. If x < 0, x and y are negated and
z starts at -32,768, otherwise z starts at 0. Step i, for i = 0 to 15, adds
``(y >> i, -(x >> i), T[i])`` to (x, y, z) if y >= 0 and subtracts it otherwise, with z
wrapping in 16 bits and

``T = {8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0}``.

The angle is the final z. The inputs are the one-millisecond prompts times 16, or the
coherent sums shifted right by 3.

Pull-in carrier update
  ``dphi = fold(w16(angle(16*I, 16*Q) - angle(16*Ip, 16*Qp)))``, then
  ``integ' = integ + rsh(4 * dphi, kf')`` and ``carr = integ'``. The shift kf' is kf until
  the dump's ``ms`` reaches 32 and ``min(kf + 2, 15)`` from then on, which lowers the gain
  fourfold. The lock flag is ``|dphi| <= 2555``.

Pull-in code update without a carrier update
  ``integ' = integ``, ``carr = integ`` and the lock flag is 0.

Phase update (``MODE_SYNCED``, ``MODE_WIPED``)
  ``phi = angle(Si >> 3, Sq >> 3)``, folded in ``MODE_SYNCED`` and used as it is in
  ``MODE_WIPED``. Then ``phib = tdiv(phi, nb)``, ``integ' = integ + rsh(phib, ki)`` and
  ``carr = integ' + rsh(phib, kp)``. The lock flag is ``|phi| <= 2555``.

Code word
  With ``aid(w) = (int32(w - 2^30) * 2788940) >> 32``, where 2,788,940 is
  ``round(2^32 / 1540)``, a code update sets D = 0 if E + L = 0 and otherwise
  ``D = tdiv((E - L) * 2^15, E + L)``, and then
  ``code = 2^28 + aid(integ') + rsh(tdiv(D, nb), kc)``. An update without a code update keeps
  the code loop's share of the live code word and moves only its aiding, with
  ``code = code_live + aid(integ') - aid(integ)``.

C/N0
  Only a phase update with ``cn0_valid`` gets an estimate, and every other update reports 0.
  With ``N = (Si >> 4)^2 + (Sq >> 4)^2``, ``num = N - W`` and ``den = 20 * nb * W - N``, the
  estimate is 0 if num <= 0 and 255 if den <= 0. Otherwise it is
  ``clamp(120 + (((l(num) - l(den)) * 385 + 512) >> 10), 0, 255)``, where
  ``l(v) = 32 * floor(log2 v)`` plus the five bits below the leading one of v.

The ratio num / den estimates the signal-to-noise ratio of a one-millisecond prompt. A step
of l is 1/32 of an octave, and 385 / 1024 turns it into quarter decibels, while the 120
quarter decibels (30 dB) take the ratio from a 1 kHz bandwidth to 1 Hz.

Each update ends with three writes, each held until it is taken: ``{code, carr}`` to the
channel's ``ST_FREQ`` word through the scheduler, integ' to the wipe unit's word 2, both
dropped there if the generation has moved on, and the record to the measurement output. The
record carries the mode, C/N0 and the flags ``NAV_EXPIRED`` (bit 0), bit sync (bit 1) and
lock (bit 2), with bit 3 reserved as 0, and its second beat carries carr.

Memories
========

Each macro sits behind a wrapper that ties the BIST inputs off, ties ``A_DLY`` and ``B_DLY``
high and captures the read data in flops placed at the macro's pin edge. A read is issued in
cycle t, the macro output is captured at the end of cycle t + 1, and the data is valid from
cycle t + 2 until the next read is captured. Writes use the macro's bit mask.

.. list-table:: Memory instances
   :header-rows: 1
   :widths: 20 34 12 34

   * - Instance
     - Macro
     - Clock
     - Per channel
   * - sample ring
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - A smp, B core
     - none (samples)
   * - channel state
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - core
     - 4 words, 240 words at 60 channels
   * - history x ``LANES``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - core
     - 40-word slot, 480 words a lane
   * - bit-edge histogram
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - core
     - 8 words, 480 words
   * - nav-bit predictions
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - core
     - 4 words, 240 words
   * - coherent accumulator
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - core
     - 4 words, 240 words

Channel state
-------------

Word ``channel * 4 + index`` holds one of four words. Each word has one owner. The lane owns
the phase and code words, the loop engine owns the frequency word and the register interface
owns the configuration word through its commands. A start writes all four.

.. list-table:: Channel-state words
   :header-rows: 1
   :widths: 14 12 14 60

   * - Word
     - Owner
     - Bits
     - Field
   * - 0 ``ST_PHASE``
     - lane
     - [31:0]
     - carrier phase
   * -
     -
     - [63:32]
     - code phase, fraction of a chip
   * - 1 ``ST_CODE``
     - lane
     - [9:0]
     - G1 register
   * -
     -
     - [19:10]
     - G2 register
   * -
     -
     - [29:20]
     - chip index of the VE tap, 0 to 1,022
   * -
     -
     - [45:30]
     - code periods dumped since the start (``ms``)
   * -
     -
     - [50:46]
     - samples left to the prompt epoch
   * -
     -
     - [51]
     - prompt epoch pending
   * -
     -
     - [52]
     - set by a start, cleared once the first dump sent has been kept
   * - 2 ``ST_FREQ``
     - loop engine
     - [31:0]
     - carrier frequency word, phase per sample
   * -
     -
     - [63:32]
     - code frequency word, chip fraction per sample
   * - 3 ``ST_CONFIG``
     - commands
     - [14:0]
     - PRN - 1, spacing, interval and wipe, as in ``CMD_CONFIG``
   * -
     -
     - [18:15]
     - generation
   * -
     -
     - [19]
     - active
   * -
     -
     - [35:20]
     - nav base, the low 16 bits of the block in which nav bit 0 starts
   * -
     -
     - [44:36]
     - number of valid predicted bits, 0 to 256
   * -
     -
     - [61:46]
     - low 16 bits of the block that a start names

Bits not listed are unused. At a prefetch the scheduler sends the generation and the active
bit from its own tables rather than from the memory, and sends ``ST_CONFIG[63:45]`` as zero.
Whether a start is pending is also kept only in its tables. The memory's contents are
arbitrary after power-up and survive a core reset, so nothing that decides whether a channel
runs is read from it.
The carrier word for an IF of 4.092 MHz plus a Doppler f is
``round((4.092 MHz + f) / 16.368 MHz * 2^32)``, so the nominal word is 2^30 and one hertz is
about 262.4 counts. The code word is ``round(f_code / 16.368 MHz * 2^32)``, nominally 2^28
(one sixteenth of a chip per sample), and the code Doppler is the carrier Doppler divided by
1,540.

History
-------

Each lane's history holds twelve 40-word slots, one per pass, at word ``pass * 40``. Words 0
to 31 are prompt entries at index ``ms mod 32``, so a slot keeps the last 32 ms of prompts.
Words 32 to 35 hold the ten running sums and the 32-bit code delay line between passes.
Each of words 32 to 34 holds three sums in bits [19:0], [39:20] and [59:40], in the order
VE I, VE Q, E I, E Q, P I, P Q, L I, L Q, VL I, and word 35 holds VL Q in bits [19:0] and the
delay line in bits [51:20]. Words 36 to 39 are spare. The back end reads
prompt entries through the lane's history port, and the lane serves its own accesses first.

.. list-table:: Prompt entry
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [19:0]
     - prompt I, signed
   * - [39:20]
     - prompt Q, signed
   * - [55:40]
     - ``ms`` of the code period
   * - [59:56]
     - generation
   * - [60]
     - valid

Bit-edge histogram, predictions and accumulator
-----------------------------------------------

The prediction memory holds 256 bits per channel in four words, which is 5.12 s at 50 bit/s.
Register word k of a channel (predicted bits 32k to 32k + 31) is half ``k mod 2`` of macro
word ``channel * 4 + k / 2``, with half 0 in bits [31:0]. It is written only through the
registers and keeps its contents across every reset.

The histogram holds eight words per channel at word ``channel * 8``, and the accumulator
four at word ``channel * 4``. Both are zeroed after a core reset, and the channel's words are
set up afresh at a dump with ``first`` = 1, so no word of an earlier assignment is used.

.. list-table:: Histogram and accumulator words
   :header-rows: 1
   :widths: 22 10 16 52

   * - Memory
     - Word
     - Bits
     - Field
   * - histogram
     - 0 to 4
     - [16j+15:16j]
     - bin 4k + j in word k, 16-bit count
   * -
     - 5
     - [0]
     - previous prompt stored
   * -
     -
     - [16:1]
     - ``ms`` of the previous prompt
   * -
     -
     - [20:17]
     - lock count
   * -
     -
     - [21]
     - frequency lock
   * -
     -
     - [22]
     - bit sync
   * -
     -
     - [27:23]
     - edge bin
   * -
     - 6
     - [39:0]
     - previous prompt, I in [19:0] and Q in [39:20]
   * - accumulator
     - 0
     - [53:0]
     - coherent sum S, I in [26:0] and Q in [53:27]
   * -
     -
     - [58:54]
     - bit periods in S
   * -
     -
     - [63]
     - expired
   * -
     - 1
     - [63:0]
     - early power E in [31:0], late power L in [63:32]
   * -
     - 2
     - [63:0]
     - prompt power W in [31:0], carrier loop integrator in [63:32]
   * -
     - 3
     - [8:0]
     - code periods n in the power sums
   * -
     -
     - [33:9]
     - nav base in [24:9] and valid count in [33:25], as they stood at expiry

Word 7 of the histogram and bits not listed are unused. Neither memory holds a generation.
The loop engine writes the integrator half of accumulator word 2 through the wipe unit, which
also writes it at a dump with ``first`` = 1, and the wipe unit writes everything else.

Read timing
-----------

Nothing but wire sits between a macro output and its capture flop, and each read path is
budgeted from its own macro's view. The access times below are read from the macros'
slow-corner Liberty tables (1.08 V, 125 C, rising output, 0.19 ns clock slew, 5 fF load).

.. list-table:: Macro read paths at the slow corner
   :header-rows: 1
   :widths: 34 22 22 22

   * - Macro
     - Access (ns)
     - With 5% derate (ns)
     - Left of 8.333 ns after 0.25 ns uncertainty (ns)
   * - 1P 512x64
     - 6.48
     - 6.81
     - 1.27
   * - 1P 256x64
     - 5.23
     - 5.49
     - 2.59
   * - 2P 512x32, port B
     - 6.62
     - 6.95
     - 1.13

The remainder covers wire, setup and skew. Macro clock pins may be taken up to 0.3 ns ahead
of their capture flops to help these paths, within the skew limit (design review, R11).

Clocking
========

.. list-table:: Clock domains
   :header-rows: 1
   :widths: 16 16 68

   * - Clock
     - Frequency
     - Contents
   * - ``clk_core``
     - 120 MHz
     - everything except capture and the ring node, in 8 + ``LANES`` gated regions
   * - ``clk_smp``
     - 16.368 MHz
     - sample capture and port A of the sample ring
   * - ``clk_ring``
     - 20 MHz
     - ring node and the ring sides of both queues

The three clocks are asynchronous to each other. Crossings go through the sample ring
(with its Gray write pointer) and two asynchronous queues, each with a synchronizer.

.. list-table:: Crossings
   :header-rows: 1
   :widths: 14 14 42 30

   * - From
     - To
     - What
     - Scheme
   * - smp
     - core
     - sample-ring write pointer (Gray), reset request
     - synchronizer
   * - core
     - smp
     - reset acknowledge
     - synchronizer
   * - ring
     - core
     - command queue, 4 entries of 57 bits
     - asynchronous FIFO, Gray pointers
   * - core
     - ring
     - response queue, 4 entries of 58 bits
     - asynchronous FIFO, Gray pointers
   * - pins
     - each domain
     - ``rst_core_n``, ``rst_smp_n``, ``rst_ring_n``
     - reset synchronizer

Trunk and regional gates
------------------------

``clk_core`` enters on the south edge in the middle of the trunk channel, just east of the
keep-out. Its tree has three parts: a buffered trunk from the pin to a tap for each regional
gate, the gates themselves (``trk_clock_gate``, built on ``sg13g2_slgcp_1``), and a leaf tree
below each gate. The project's clock-tree script places the trunk and the gates before the
tool's clock tree synthesis, which then builds only the leaf trees. The script finds the
gates as the ``sg13g2_slgcp_1`` cells on ``clk_core``, so it needs no change for another
``LANES``. It works in this order:

1. Each gate is placed at the centre of the bounding box of the flops that it clocks,
   because the tool roots the gate's leaf tree at that point. A centre that falls in a
   macro, its 10 um halo or the keep-out is moved to the nearest free point. The gate's
   enable flop is placed beside it, and the script stops if the enable does not come from a
   flop on ``clk_core``.
2. The gating cell is the weakest driver of the kit, so an ``sg13g2_buf_16`` beside each
   gate drives its region.
3. Every ungated sink joins the tap nearest to it, through an ``sg13g2_buf_8`` that each tap
   has for its ungated sinks, so that they can be padded apart from the gated region.
4. The trunk starts at a buffer just north of the ``clk_core`` pin and runs north in the
   nearest column that crosses no macro, halo or keep-out, which is the trunk channel. At
   the height of the taps' centroid it turns east to a hub buffer at that centroid.
5. The hub drives a branch buffer for each group of up to four taps, grouped in order of
   their direction from the hub, and each branch buffer stands at the centroid of its taps.
   The path from the hub to each branch, and from each branch to each of its taps, runs north
   or south in the free column nearest its start and then east or west. Each path to a tap
   ends in a buffer at the gate's clock pin.
6. Along every path an ``sg13g2_buf_16`` repeater stands about every 1 mm, the spacing at
   which a buffer of this size is fastest per millimetre of Metal4 wire. A repeater goes in
   only outside the macros, their halos and the keep-out, so over a macro it waits for the
   far side.
7. Every trunk net gets a non-default rule of double width and spacing on Metal4 and Metal5.
   Clock nets are estimated with Metal4 wire rather than the platform's clock wire, which is
   fitted to the lower layers.

The tool then builds a tree below each gate's buffer and each ungated buffer, and the trees
of ``clk_smp`` and ``clk_ring`` (``clock_tree_synthesis -clk_nets``). Only the listed nets get
a tree, so the trunk stays as placed. The kit's fanout limit of 8 binds clock buffers too, so
the tool clusters at most 8 sinks within 120 um and spaces its buffers at most 300 um apart.

Note that the trunk nets are not held to Metal4 and Metal5 in routing. The rule widens them
only on those layers, and the router may take parts of them on Metal2 or Metal3 at the
default width. A layer range for the trunk nets is planned.

The script prints the trunk's arrival at each gate's clock pin at the slow corner, for
comparison with the 1.2 ns trunk budget (see `Insertion`_), but nothing fails on that
figure. In run r09, the first whose tree was built this way, ``clk_core`` had a worst setup
slack of -0.665 ns (TNS -4.109 ns) after the tree and timing repair, against -0.655 ns at
placement, and hold was met. Both figures rest on parasitics estimated from the placement.

.. list-table:: Regional gates
   :header-rows: 1
   :widths: 16 40 44

   * - Gate
     - Clocks
     - Region
   * - ``g_reader``
     - sample reader, sample ring port B
     - west, east of the sample ring's pins
   * - ``g_sched``
     - scheduler datapath, channel-state macro
     - east of the channel-state macro
   * - ``g_lane[0]`` to ``g_lane[LANES-1]``
     - one lane and its history macro
     - along that history macro's pins
   * - ``g_nav``
     - nav store and its macro
     - west of the nav-bit macro, north-east
   * - ``g_bsync``
     - dump arbiter, bit sync and the histogram macro
     - above the histogram in the south row (east of it inside the core at four and five
       lanes)
   * - ``g_wipe``
     - wipe unit and the accumulator macro
     - west of the accumulator, south-east
   * - ``g_loop``
     - loop engine
     - open core, east of the scheduler
   * - ``g_meas``
     - measurement output
     - east edge, between the accumulator and the nav-bit macro
   * - ``g_regs``
     - register file and command handling
     - north edge, near the ring node

The enable flop of each gate has no reset. It holds its gate open while the core is in
reset, so every flop behind the gate sees clock edges with its reset asserted, and a
simulator resets them even when the reset net starts low and never falls. An asynchronous
clear that closed the gate instead could cut off read data that a macro has already begun
to deliver.

Only the enable flops, the core sides of the synchronizers and of the two queues, the reset
synchronizer and the scheduler's block counting stay ungated, on the ungated buffer of the
nearest tap. At least 90% of ``clk_core`` flops and every ``clk_core`` macro clock pin must
sit behind a gate. The floorplan of run r07 has 11,198 scan flops in all three domains, so
fewer than 1,120 core flops may stay ungated, and the response queue's storage alone takes
232 of them.

A gate opens whenever any user of its region has work, so a history's gate opens for a
back-end read as well as for its lane. A request raised in cycle t is captured by the enable
flop at the end of cycle t, and the gated clock has its first edge at the end of cycle t + 1.
The enable stays high until the read data of the last access has been captured in the
region, so a gate never closes on data in flight (design review, R3). Every valid/ready
transfer into a gated unit has its ready qualified by the unit's own enable, and signals
without a handshake (sample broadcast, state loads) are sent only while the scheduler holds
the receiving region's request, raised at least two cycles before the first of them.

Insertion
---------

Every ``clk_core`` sink, gated or not, is balanced to one insertion delay, because the 0.6 ns
skew limit covers them all (design review, R7). An enable flop therefore launches at full
insertion while its gate captures near the trunk, and the enable path loses that difference,
about 1.2 ns, from the cycle. To keep that path short, each enable comes straight from a
flop placed beside its gate, with no logic between them, and the logic that computes the
enable works a cycle ahead.

.. list-table:: Insertion budget of clk_core
   :header-rows: 1
   :widths: 60 40

   * - Part
     - Budget (ns)
   * - trunk to the farthest tap
     - 1.2
   * - regional gate
     - 0.3
   * - leaf tree
     - 0.9
   * - margin
     - 0.3
   * - limit
     - 2.7

The tool balances each leaf tree on its own, so the regions end at different insertion
delays, and the script that follows the tree pads them to one. A region's middle arrival is
halfway between its earliest and latest sink, and the latest middle arrival of any region is
the target. Delay cells go in ahead of the gate or the ungated buffer of every earlier region,
one at a time, for as long as the region's shortfall exceeds the delay of the cell, so no
region overshoots. The macro clock pins hang on their gates' nets without a tree, and each is
padded to the same target on its own. Timing is then repaired with the constraints read
again, because the port budgets count from the clock arrival, which exists only once the tree
is built.

``clk_smp`` and ``clk_ring`` are small domains at their own edges with ordinary trees and a
skew limit of 0.8 ns. The sign-off command's latency and skew figures count registers only,
so the project's own script reports insertion delay and skew per region, macro clock pins
included, and fails on a miss (design review, R9). It also fails when fewer than 90% of the
``clk_core`` flops sit behind a gate, when a ``clk_core`` macro clock pin does not, or when a
gate enable misses setup. Its run on the present floorplan is planned.

Idle power
----------

With samples still captured and no channel active, the scheduler skips all blocks, so only
``clk_smp``, the trunk and the ungated flops toggle. The standard-cell power in that state
must be at most 15% of the power at full load, with all 36 channels active. The project's
script computes the ratio from the activity of the testbench's workload run, between the
window bounds that the run prints.

Resets
======

Each domain has an active-low reset pin, asserted asynchronously and released through a
two-flop synchronizer in its own domain. A reset of one domain never resets a flop of
another domain asynchronously (design review, S3). Each structure shared between two domains
has a handshake instead:

1. The resetting side sets a sticky request flop asynchronously with its reset. Its
   exported pointer is held, not reset, so the other side never sees it change in the middle
   of a cycle.
2. The request is synchronized into the other domain, which blocks the structure's outputs
   there (the queue reads empty or full, block detection stops), clears its own side
   synchronously and raises an acknowledge.
3. The resetting side, once out of reset, sees the acknowledge, clears its request and
   restarts its pointer in the same cycle. It keeps its side blocked until the acknowledge
   has been seen and removed again.

The other side stays blocked for one cycle more than its copy of the request, through its
acknowledge flop. A pointer bit that resolves one cycle later than the request is therefore
never used (design review, D2). The structures are the two queues between ``clk_ring`` and
``clk_core`` and the sample ring's write pointer between ``clk_smp`` and ``clk_core``.
Because the request is sticky, a pulse of any length that meets the flops' minimum reset
pulse width takes effect on both sides.

The three resets do the following inside the block. Their effects at the ports and
registers, and the timing, are given in *Alness-TRK interface*, section "Resets".

Core reset
  Every core flop with a reset takes it, and every gate is held open while the domain is in
  reset. The scheduler's tables come up with every channel inactive, no start pending and
  every generation at 0. Bit sync and the wipe unit then zero their memories, which takes
  512 and 256 cycles, before they take a dump. The channel-state, history and nav-bit
  memories keep their contents, and because nothing that decides whether a channel runs is
  read from them, that is harmless. Capture goes on, and when the scheduler leaves reset it
  numbers the next block 0, starting at the ring word that the write pointer shows. The ring
  node answers every request that it holds with a nak, and naks new requests for this node
  until the handshakes of both queues are done.

Sample reset
  Capture stops while the pin is low and resumes as soon as the domain leaves reset, with
  the word count back at 0. The exported write pointer is held until the scheduler has
  acknowledged the reset, so the next block starts at ring word 0 with the first sample
  after the reset. The remaining passes of the block being read run with every channel
  loaded inactive, so no channel advances over the break. A reset seen after pass 11 has begun
  leaves that pass, and its prefetch of the next block's pass 0 channels, as they are. A block
  that completed before the reset but was not yet taken is read the same way in all twelve
  passes, with its pass 0 channels loaded inactive too, and the engine goes idle after it.
  Block numbers go on, so the first block after the reset takes the number of the block that
  was being written. A pending start whose prefetch falls in the part that is not processed
  is dropped and reported late. A stop waiting for such a prefetch is applied when the engine
  has gone idle after the block, and a start waiting for one completes as late once blocks
  complete again.

Ring reset
  The ring outputs are 0 and the node's table is emptied. Requests already in the command
  queue may or may not be performed, and their responses are lost. The register file drops
  the response of the request that it was working on. The core keeps tracking.

Scan
====

Scan chains stay within one clock domain and hold at most 300 flops, and we aim at 270 to
leave room for ECO flops. Chains are stitched by location after global placement.

.. list-table:: Chains
   :header-rows: 1
   :widths: 20 30 50

   * - Domain
     - Ports
     - Chains
   * - ``clk_core``
     - ``scan_core_in``, ``scan_core_out``
     - ``CORE_CHAINS`` = 39
   * - ``clk_smp``
     - ``scan_smp_in``, ``scan_smp_out``
     - 1
   * - ``clk_ring``
     - ``scan_ring_in``, ``scan_ring_out``
     - ``RING_CHAINS`` = 3

The chain counts were set after the first synthesis as the domain's flop count divided by
270, rounded up. In shift mode ``scan_en`` and ``test_mode`` are high and all three roots run
at 25 MHz. ``test_mode`` holds all clock gates open through their test enables and makes each
reset synchronizer pass its pin straight through, so the tester controls all resets. No
chain ends on the first stage of a synchronizer, so that a metastable capture never drives
a scan output directly.

Floorplan
=========

Outline
-------

Starting utilization is standard-cell plus macro area over the core area, keep-out included,
and it is 52%. The floorplan script measures the cells as they will stand at the end of the
floorplan step, with every flop counted as its scan twin, the mapper's buffers left out and
each tie cell counted once for every pin that it holds. The macro areas come from the macros'
LEF views.

The outline was sized this way up to the RTL freeze and then fixed at 2,625.60 by
1,750.14 um (4,595,168 um2), the outline of run r14, where the frozen RTL gave 52.1%. It is a
bound on die area in the limits. From then on the floorplan script takes the outline as given
(``FLOORPLAN_DIE_SIZE``) and reports the utilization that results, and the floorplan check
holds it to 52% within one point. The derivation below is how the outline was reached.

.. list-table:: Macro area at three lanes
   :header-rows: 1
   :widths: 34 10 28 28

   * - Macro
     - Count
     - Size (um)
     - Area (um2)
   * - 1P 512x64 (histories, histogram)
     - 4
     - 784.48 x 191.34
     - 600,410
   * - 1P 256x64
     - 3
     - 784.48 x 118.78
     - 279,542
   * - 2P 512x32
     - 1
     - 685.49 x 219.77
     - 150,650
   * - total
     - 8
     -
     - 1,030,601

Each further lane adds one 512x64 history of 150,102 um2.

In run r09 the cells take 1,319,504 um2, so the core must be (1.320 + 1.031) / 0.52 =
4.52 mm2. At 1.5:1 with the long side east-west its height is sqrt(4.52 / 1.5) = 1,735.8 um,
which the script rounds to 459 rows of 3.78 um, or 1,735.02 um. The width is 1.5 times
that on the 0.48 um site grid, 2,602.56 um, and the utilization comes out at 52.0%. The die
adds one row above and below the core and 5.76 um at each side, which keeps the ratio, so
the die is 2,614.08 by 1,742.58 um. All coordinates below are in microns from the die's
south-west corner, as run r09 placed them, and the core runs from (5.76, 3.78) to
(2,608.32, 1,738.80).

Scan flops dominate the cell area. The floorplan step of run r07 replaced 11,198 flops by
scan flops of 63.5 to 72.6 um2 each, which take 0.71 to 0.81 mm2 of the 1.32 mm2. The flop
count therefore moves the outline more than the gate count does.

Keep-out
--------

The south-west corner is reserved for the PLL's VCO and loop filter. It is 12% of the
outline, and we take it as 25% of the die width by 48% of its height. A quarter of
2,614.08 um is 653.52 um, which the script snaps to the site grid at 653.76 um, and 48% of
1,742.58 um is 836.44 um. The keep-out is therefore 653.76 by 836.44 um, 0.547 mm2 or 12.0%
of the die's 4.555 mm2. It is a hard placement blockage and a routing blockage on Metal1 to
Metal5, and the rows beside it start at its east edge.

Its shape follows from the south row and the west edge. East of the keep-out the south row
needs the 60 um trunk channel and then lane 2's history and the bit-edge histogram, each
followed by a 40 um channel, which is 60 + 2 x (784.48 + 40) = 1,708.96 um. The upright
macros of the east edge take the last 118.78 um of the core. In run r09 this leaves 166.40 um between the
histogram and the east edge's macros. The histogram stays in the south row while three
quarters of the die width, less the side margins and those 118.78 um, hold the 1,708.96 um,
which needs a die at least 2,445 um wide. At 52% such a die holds about 1.02 mm2 of cells
at three lanes, against the 1.32 mm2 that the design has. Above the keep-out, the sample
ring stands at the top of the west edge, 685.49 um tall from y = 1,050.84, and the band for
the sample capture between the two is 214.40 um tall.

Macros
------

The SRAMs obstruct Metal1 to Metal4 over their whole outline, and Metal5, the only signal
layer above them, runs east-west. A macro that lies flat therefore leaves no vertical track
across its 784.48 um width, while Metal5 still crosses a macro that stands upright, and
vertical routes only step around its 118.78 um (219.77 um for the sample ring). Flat macros
therefore line only the north and south edges, where no route needs to cross them, and the
others stand upright (design review, D8).

The native orientation has all signal pins on the south edge (Metal2) and the supply pins as
vertical Metal4 stripes, so R0 faces the pins south, MX north, R90 east and R270 west. Each
macro faces the logic that it serves. The script finds every macro by its instance name and
places the lane histories in lane order.

- The sample ring stands at the top of the west edge, turned (R90) so that its pins face
  east.
- The north row holds the first half of the lane histories (H0 for lane 0, and so on),
  rounded up, east of the sample ring, with their pins south.
- The east edge holds the accumulator (CA) at its south end and the nav-bit memory (NB) at
  its north end, both upright (R270) with their pins west. The measurement pins take the
  edge between them.
- The south row holds the other histories east of the trunk channel and then the bit-edge
  histogram (BH), with their pins north, as long as the histogram still leaves a 40 um
  channel to the east edge's macros.
- The channel-state macro (CS) stands upright (R270) beside NB, at the north end of the east
  edge, with its pins west toward the scheduler. A 60 um channel between CS and NB takes
  NB's pins, which face west as well, south into the open core, so no route has to cross
  CS. A histogram that finds the south row full stands upright inside the core, with its
  pins east, between the trunk channel and the east edge's macros.

Until run r13, CS stood inside the core at mid-height with its pins east. Routes between the
east and west halves of the core then had to cross it on Metal5, where the global router
counts 12 of 17 tracks as taken over an upright macro, and it sent many of them round CS:
after routing in r12 a net of 352 um half-perimeter was 2,133 um long, and the slow corner
missed setup by 6.221 ns. Run r14 moves CS to the east edge.

.. list-table:: Macros in the rows
   :header-rows: 1
   :widths: 16 28 28 28

   * - ``LANES``
     - North row
     - South row
     - Inside the core
   * - 3
     - H0, H1
     - H2, BH
     - none
   * - 4
     - H0, H1
     - H2, H3
     - BH
   * - 5
     - H0, H1, H2
     - H3, H4
     - BH

At five lanes the north row needs 219.77 + 3 x (40 + 784.48) = 2,693.21 um of core width,
and 2,851.99 um with a 40 um channel and the nav-bit memory east of it, against the
2,602.56 um of three lanes. The script stops with an error when a macro ends outside the
core, but it does not check that the macros clear one another, so a north row that ran into
the nav-bit memory would not be caught at the floorplan. No floorplan has been run at four
or five lanes.

.. list-table:: Macro placement in run r09
   :header-rows: 1
   :widths: 14 30 14 14 12 16

   * - Macro
     - Instance found by
     - x (west)
     - y (south)
     - Orient
     - Pins face
   * - sample ring
     - ``u_sample_ring``
     - 5.76
     - 1,050.84
     - R90
     - east
   * - H0
     - ``g_lanes[0]`` history
     - 265.44
     - 1,546.02
     - R0
     - south
   * - H1
     - ``g_lanes[1]`` history
     - 1,090.08
     - 1,546.02
     - R0
     - south
   * - H2
     - ``g_lanes[2]`` history
     - 713.76
     - 3.78
     - MX
     - north
   * - BH
     - ``u_bit_sync``
     - 1,538.40
     - 3.78
     - MX
     - north
   * - CA
     - ``u_wipe``
     - 2,489.28
     - 3.78
     - R270
     - west
   * - NB
     - ``u_nav_store``
     - 2,489.28
     - 952.56
     - R270
     - west
   * - CS (r14)
     - ``u_scheduler`` state
     - 2,322.24
     - 960.12
     - R270
     - west

.. code-block:: text

        y=1743 +------+---------------+---------------+--------+----+--+------+
               |  SR  | H0 (pins S)   | H1 (pins S)   | ring   |    |  |      |
        y=1546 |      +---------------+---------------+ node   | CS |  |  NB  |
               | pins |  lane 0         lane 1          regs   |    |  |      |
               |  E   |                                        |pins|  | pins |
        y=1261 |      |  reader                     scheduler  | W  |  |  W   |
        y=1051 +------+                                        |    |  |      |
        y=960  |  capture                                      +----+  +------+
               |                              loop        nav    meas        |
        y=836  +-----------+                                               |<- meas pins
        y=788  |           |                                        +------+
               |           |                                  wipe  |      |
               | KEEP-OUT  |                                        |  CA  |
               |           |   lane 2         bit sync              | pins |
        y=195  |           |  +----------+  +---------------+       |  W   |
               |           |  | H2       |  | BH (pins N)   |       |      |
               |           |  | (pins N) |  |               |       |      |
        y=0    +-----------+--+----------+--+---------------+-------+------+
               x=0       654 714      1498 1538          2323 2441 2501  2625
                           clk_core

The drawing is not to scale. It shows where each unit is meant to sit, although the placer
is free to move them (see below). The trunk channel is the 60 um strip just east of the
keep-out.

Channels and regions
--------------------

The script spaces the macros 40 um apart before it snaps them to the site grid, so the
channels in the rows come out between 39.91 um (sample ring to H0) and 40.16 um (H0 to H1,
and H2 to BH). The trunk channel is 60 um wide, from x = 653.76 to 713.76. It runs north
from the ``clk_core`` pin (placed at x = 684.00 in run r09) between the keep-out and H2 into
the open core. The other gaps at the edges are wider:

.. list-table:: Gaps at the edges in run r09
   :header-rows: 1
   :widths: 34 22 44

   * - Between
     - Width (um)
     - Holds
   * - BH and CA (south-east)
     - 166.40
     - back-end logic
   * - CA and NB (east edge)
     - 164.30
     - measurement output and its pins
   * - H1 and NB (north edge)
     - 614.72 (r14: 447.68 to CS, which stands in it)
     - ring node, register file, ring and core scan pins
   * - keep-out and sample ring (west edge)
     - 214.40
     - sample capture and its pins

Between the rows the core is open from y = 195.12 to 1,546.02, 1,350.90 um, and from the
sample ring or the keep-out to the east edge's macros at x = 2,489.28. Through run r13 CS
stood in the middle of it (281.16 um above the south row and 285.26 um below the north
row), and east-west routes had to cross it on Metal5. From run r14 nothing stands in the
open core at three lanes: CS stands west of NB with a 59.78 um channel between them
(x = 2,441.02 to 2,500.80 in r14), and the core is open below both from y = 960.12 down to
the accumulator and the south row.

Each unit with a macro sits in front of that macro's pins. Lanes 0 and 1 sit along the pins
of H0 and H1, lane 2 along H2 and bit sync along BH. The scheduler sits west of CS, and the
loop engine, which has no macro, in the open core south of the scheduler. The nav store sits
in the channel between CS and NB and below it, the wipe unit west of CA, and the measurement
output between NB and CA at its pins. The register file and the ring node sit at the north
edge between H1 and CS. The sample
reader sits east of the sample ring's pins, and the capture logic in the band between the
sample ring and the keep-out. At four lanes lane 3 sits along H3 in the south row, and bit
sync east of BH inside the core. At five lanes lane 2 sits along its history in the north
row, and lanes 3 and 4 along the south row.

Cells are placed freely, and the placed design is checked for every macro: the logic on a
macro's pins must lie on its pin side. In run r08, with CS facing west, the scheduler was
placed east of it and the check failed. Run r09 turns CS to face east, and the check passes.
From run r14 CS stands at the east edge facing west, with the whole open core on its pin
side.

Each SRAM input that the design holds constant has a tie cell of its own, about 190 for each
macro. The global placer left many of them on the far side of their macro, where each tie's
net had to cross the macro on Metal5: in r14 global routing overflowed by 247 over CS and the
channel beside it, 51 of CS's ties standing in that channel. Before global routing, the
flow therefore moves every tie that stands more than 20 um from its pin to 12 um outside the
macro edge that carries the pin, and legalizes it (``flow/global_route.tcl``). In r14 this
moved 728 of 1,544 ties, and global routing then ended without overflow.
Note that an inclusive placement region in front of the pins was tried and dropped, because
the global placer of this tool version diverges on such regions (GPL-0304).

The core less the macros and the part of the keep-out inside it leaves 2.945 mm2, so the
cells take 1.320 / 2.945 = 45% of it at the floorplan, before buffering and repair.

In run r07 the macros CS, BH, NB and CA lay flat in a double row through the middle of the
core, and global routing overflowed by 46,806 after the stock clock tree. A global route of
the edge floorplan's placement in run r08, with the clock nets still unbuilt, overflowed by
150, all of it at CS (x = 1,400 to 1,800 um).

Power grid
----------

The core grid has Metal1 rails and vertical TopMetal1 straps, 4 um wide, with VDD and VSS
alternating every 30 um, so each net has a strap every 60 um. The straps run over the whole
core, keep-out included, and the rails join them directly. The core has no Metal5 straps,
because Metal5 straps would stop at every macro, and the grid generator then cannot join the
rails in the channels between macros (PDN-0179). TopMetal2 belongs to the chip, which feeds
the block from TopMetal2 straps crossing our TopMetal1.

The flat macros (R0 or MX) have vertical Metal4 supply pins, which horizontal Metal5 straps
(2.2 um wide at a 20 um pitch) cross and join to the TopMetal1 straps above. The upright
macros (the sample ring, CS, NB and CA) have their Metal4 supply pins running east-west,
parallel to Metal5, so the core's TopMetal1 straps run on across them and drop onto those
pins with via stacks (design review, D3). Static IR drop is limited to 3% of the supply on
each rail, with the TopMetal2 crossings as sources at the chip strap pitch that *Alness-TRK
integration notes* state.
