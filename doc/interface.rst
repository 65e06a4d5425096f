====================
Alness-TRK interface
====================

Alness-TRK has three interfaces, each on its own clock. Samples enter on the west edge on
``clk_smp``, the chip's register ring passes the north edge on ``clk_ring``, and measurement
records leave on the east edge on ``clk_core``. Inputs are sampled and outputs launched on
the rising edge of their clock. This document gives what a testbench or a chip
can see at the ports and registers. The design behind it is in *Alness-TRK specification*.

Parameters
==========

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - Parameter
     - Default
     - Meaning
   * - ``LANES``
     - 3
     - correlator lanes, 3 to 5, with 12 channels each (36 channels at 3)
   * - ``CORE_CHAINS``
     - 39
     - scan chains in ``clk_core``
   * - ``RING_CHAINS``
     - 3
     - scan chains in ``clk_ring``
   * - ``NODE_ID``
     - 3
     - this block's node number on the register ring, 0 to 15

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 24 7 16 12 9 32

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk_core``
     - in
     - 1
     -
     - south
     - 120 MHz core clock
   * - ``rst_core_n``
     - in
     - 1
     - async
     - south
     - core reset, active low
   * - ``scan_en``
     - in
     - 1
     - static
     - south
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - static
     - south
     - opens all clock gates and bypasses the reset synchronizers, 0 in functional mode
   * - ``clk_smp``
     - in
     - 1
     -
     - west
     - 16.368 MHz sample clock
   * - ``rst_smp_n``
     - in
     - 1
     - async
     - west
     - sample-domain reset, active low
   * - ``smp_data``
     - in
     - 2
     - ``clk_smp``
     - west
     - one sample per rising edge, sign in bit 1, magnitude in bit 0
   * - ``scan_smp_in``, ``scan_smp_out``
     - in, out
     - 1 each
     - ``clk_smp``
     - west
     - scan chain of the sample domain
   * - ``clk_ring``
     - in
     - 1
     -
     - north
     - 20 MHz register-ring clock
   * - ``rst_ring_n``
     - in
     - 1
     - async
     - north
     - ring-domain reset, active low
   * - ``ring_in_valid``, ``ring_in_first``
     - in
     - 1, 1
     - ``clk_ring``
     - north
     - ring word valid, header marker
   * - ``ring_in_data``
     - in
     - 32
     - ``clk_ring``
     - north
     - ring word
   * - ``ring_out_valid``, ``ring_out_first``
     - out
     - 1, 1
     - ``clk_ring``
     - north
     - ring word valid, header marker, registered
   * - ``ring_out_data``
     - out
     - 32
     - ``clk_ring``
     - north
     - ring word, registered
   * - ``scan_ring_in``, ``scan_ring_out``
     - in, out
     - ``RING_CHAINS`` each
     - ``clk_ring``
     - north
     - scan chains of the ring domain
   * - ``meas_valid``, ``meas_last``
     - out
     - 1, 1
     - ``clk_core``
     - east
     - record beat valid, second beat marker
   * - ``meas_data``
     - out
     - 64
     - ``clk_core``
     - east
     - record beat
   * - ``meas_ready``
     - in
     - 1
     - ``clk_core``
     - east
     - the receiver takes the beat
   * - ``scan_core_in``, ``scan_core_out``
     - in, out
     - ``CORE_CHAINS`` each
     - ``clk_core``
     - north
     - scan chains of the core domain

In functional mode ``scan_en`` and ``test_mode`` are low, the scan inputs are ignored and
the scan outputs carry no meaning.

Samples
=======

``smp_data`` is taken on each rising edge of ``clk_smp`` while the sample domain is out of
reset and capturing.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - ``smp_data[1]`` (sign)
     - ``smp_data[0]`` (magnitude)
     - Value
   * - 0
     - 0
     - +1
   * - 0
     - 1
     - +3
   * - 1
     - 0
     - -1
   * - 1
     - 1
     - -3

Samples are packed 16 to a ring word, with sample i of the word (i = 0 is the oldest) in bits
[2i+1:2i]. Samples are numbered from 0 at the first sample captured after the sample domain
leaves reset, which is the one taken at the third rising edge of ``clk_smp`` that sees
``rst_smp_n`` high. Sample s then belongs to block ``N0 + floor(s / 4092)``, where N0 is the
value of ``BLOCK`` when capture started. N0 is 0 after a reset of both domains in which the
core leaves reset less than a block after the sample domain. A block is 4,092 samples or
250 us, and its number is what start commands and records use.

After a reset of the core domain alone, capture continues and the block numbering restarts
at 0. The scheduler then starts block 0 at the first sample of a ring word that it picks
when it leaves reset, and the relation to the earlier numbering is lost. To get a known
numbering back, the sample domain is reset as well.

Register ring
=============

Packets
-------

A packet is a header word followed in the next cycle by one data word. The header has
``ring_in_first`` high and the data word has it low. The node sends its own packets the same
way and never leaves a gap inside a packet.

.. list-table:: Header word
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [31:28]
     - node number
   * - [27:25]
     - operation
   * - [24:17]
     - tag, chosen by the master and returned in the response
   * - [16]
     - reserved, sent as 0, forwarded unchanged, 0 in this node's answers
   * - [15:0]
     - word address

.. list-table:: Operations
   :header-rows: 1
   :widths: 10 22 68

   * - Code
     - Operation
     - Data word
   * - 0
     - write
     - the value to write
   * - 1
     - read
     - any value, ignored
   * - 2
     - read response
     - the value read
   * - 3
     - write response
     - the value written
   * - 4
     - nak
     - the request's data word, unchanged
   * - 5 to 7
     - unused
     - forwarded unchanged

Node behaviour
--------------

The node is a register-insertion node, and its outputs are registered.

Forwarding
  A packet that is not a request for this node is forwarded unchanged. That covers
  packets for other nodes, and responses and naks of any node number. A forwarded word
  leaves one cycle after it arrives, or two cycles after while the node makes up the slot
  that an answer's data word took. Words are never reordered, and outside a ring reset they
  are never dropped. A data word is forwarded only behind its header, so one whose header
  arrived while the ring domain was in reset is dropped rather than sent on alone.

Requests for this node
  A write or read whose node number equals ``NODE_ID`` is taken, unless the node cannot
  take it. A taken request does not appear at the output. A request that cannot be taken is
  forwarded in place, with the same latency as through traffic, with its operation changed
  to nak and everything else unchanged. The node cannot take a request when:

  - the word that it would pass to the command queue is still waiting there (the queue is
    full, or the ring side of its reset handshake has not finished),
  - four requests are already taken and not yet answered, or
  - the core domain is in reset, or its reset handshake has not finished.

Responses
  The node keeps a table of four entries for the requests that it has taken, with the tag,
  the address and a slot for the data word. Each taken request gets exactly one answer, in
  the order in which the requests were taken (a ring reset aside). The answer header
  repeats the request's node number, tag and address with the operation read response,
  write response or nak. A read response carries the value read. A write response carries
  the value written and is sent once the core has performed the write. A nak carries the
  request's data word. The core answers with a nak a ``CMD_TRIGGER`` write that it cannot
  hand over (see `Channel commands`_), and a core reset turns every answer still owed into a
  nak. A write answered with a nak because of a core reset may still have been performed
  just before the reset.

Insertion
  The node starts an answer only in a cycle in which no arriving word is forwarded (the
  input is idle, or carries a request that the node takes) and no through word is delayed.
  The answer header leaves in the next cycle, in the slot that the input left free, and its
  data word in the cycle after. A word that arrives while the data word leaves goes into a
  one-word through buffer, and every later arriving word passes through that buffer, one
  cycle late, until a cycle whose input needs no forwarding lets it drain. One word of buffer
  is enough, because an answer takes only one slot from the through traffic (the header uses
  a free one) and no answer starts until the buffer is empty again. Through traffic is
  therefore never delayed by more than one cycle.

While ``ring_out_valid`` is low, ``ring_out_first`` and ``ring_out_data`` have no meaning.

Here is the case that set the design. Foreign packets F1 and F2 pass with one idle cycle
between them, and the node has an answer R ready.

.. list-table::
   :header-rows: 1
   :widths: 12 20 20 48

   * - Cycle
     - ``ring_in``
     - ``ring_out``
     - Note
   * - 10
     - F1 header
     - (earlier)
     -
   * - 11
     - F1 data
     - F1 header
     -
   * - 12
     - idle
     - F1 data
     - answer starts
   * - 13
     - F2 header
     - R header
     - F2 header buffered
   * - 14
     - F2 data
     - R data
     - F2 data buffered
   * - 15
     - idle
     - F2 header
     - buffer drains
   * - 16
     - idle
     - F2 data
     - buffer empty again

Master rules
------------

The ring master must follow these rules:

- It retries a request that comes back as a nak.
- It sends a write that depends on an earlier write only after the earlier write's response
  has arrived. In particular, every ``CMD_*`` staging write of a command must be answered
  before ``CMD_TRIGGER`` is written, or a nak'd staging write could let the trigger use a
  stale value (design review, S5).
- It leaves the staging registers alone from the first ``CMD_TRIGGER`` write of a command
  until that trigger has been answered with a write response, because a trigger that is
  nak'd and retried uses the staging registers as they stand at the retry.
- It keeps at most four requests outstanding at this node. More are nak'd.

Registers
=========

Addresses are word addresses. A read of an unmapped address returns 0 with a read response.
A write to an unmapped or read-only address has no effect and gets a normal write response.
Write-only registers and bits not listed read 0.

.. list-table:: Register map
   :header-rows: 1
   :widths: 11 19 8 13 49

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - 0xA17C0103
     - [31:16] 0xA17C, [15:8] 0x01, [7:0] ``LANES``
   * - 0x0001
     - ``CONTROL``
     - RW
     - 0
     - [0] run, [1] stream enable
   * - 0x0002
     - ``STATUS``
     - RO
     - 0
     - [7:0] overruns, saturating at 255
   * - 0x0003
     - ``BLOCK``
     - RO
     - 0
     - [31:0] blocks completed since the core left reset
   * - 0x0004
     - ``DROPS``
     - RO
     - 0
     - [15:0] records dropped, wrapping
   * - 0x0005
     - ``ACTIVE_LO``
     - RO
     - 0
     - [31:0] active flags of channels 0 to 31
   * - 0x0006
     - ``ACTIVE_HI``
     - RO
     - 0
     - [27:0] active flags of channels 32 to 59
   * - 0x0007
     - ``CMD_RESULT``
     - RO
     - 0
     - [15:8] commands completed (wrapping), [7:6] result of the last, [5:0] its channel
   * - 0x0008
     - ``BSYNC``
     - RW
     - 0x0804
     - [7:0] bit-sync margin, [15:8] minimum leading count
   * - 0x0009
     - ``LOOP_GAINS``
     - RW
     - 0x5532
     - [15:0] loop gains as shift amounts, see below
   * - 0x000A
     - ``PASS_MAX``
     - RO
     - 0
     - [15:0] longest pass, cycles of ``clk_core``
   * - 0x000B
     - ``SWAP_MAX``
     - RO
     - 0
     - [15:0] longest swap, cycles of ``clk_core``
   * - 0x000C
     - ``WAIT_MAX``
     - RO
     - 0
     - [15:0] longest wait between blocks, cycles of ``clk_core``
   * - 0x000D
     - ``SEQ``
     - RO
     - 0
     - [11:0] sequence number of the next record
   * - 0x0010
     - ``CMD_CARR_FREQ``
     - RW
     - 0
     - [31:0] carrier frequency word
   * - 0x0011
     - ``CMD_CODE_FREQ``
     - RW
     - 0
     - [31:0] code frequency word
   * - 0x0012
     - ``CMD_CARR_PHASE``
     - RW
     - 0
     - [31:0] carrier phase at the first sample of the named block
   * - 0x0013
     - ``CMD_CODE_FRAC``
     - RW
     - 0
     - [31:0] VE code phase, fraction of a chip, at that sample
   * - 0x0014
     - ``CMD_CODE_CHIP``
     - RW
     - 0
     - [9:0] VE chip index at that sample, 0 to 1,022
   * - 0x0015
     - ``CMD_CONFIG``
     - RW
     - 0
     - [4:0] PRN - 1, [8:5] tap spacing in samples (1 to 8, 0 reads as 1), [13:9] coherent
       interval in bit periods (1 to 20), [14] data wipe enable
   * - 0x0016
     - ``CMD_BLOCK``
     - RW
     - 0
     - [31:0] block for which a start's phases are valid
   * - 0x0017
     - ``CMD_NAV``
     - RW
     - 0
     - [15:0] nav base, the low 16 bits of the block in which nav bit 0 starts, [24:16]
       valid predicted bits, 0 to 256
   * - 0x0018
     - ``CMD_TRIGGER``
     - RW
     - 0
     - [5:0] channel, [9:8] operation (0 start, 1 stop, 2 nav). A write hands the staged
       command over or is nak'd, and a read returns the last one taken.
   * - 0x1000 + 8c + k
     - ``NAV_BITS``
     - WO
     - none
     - [31:0] predicted bits 32k to 32k + 31 of channel c, bit 0 first, k = 0 to 7, reads 0

``ID[7:0]`` follows ``LANES``, so it reads 0x03 at three lanes. The active flags of channels
12 x ``LANES`` and above read 0, because such a channel cannot be started.

``CONTROL.run`` lets the scheduler run passes. It is looked at when a block completes while
the engine is idle, and at the start of pass 11 for the block after it, so a block whose
passes have begun finishes all twelve. Channels keep their state while run is clear, but
that state no longer matches the samples, so channels are started again after run is set.
``CONTROL`` stream enable is described under `Stream rules`_.

``BLOCK`` counts blocks as they complete, so it also gives the number of the next block to
complete. While passes run, they work on block ``BLOCK - 1``. It keeps counting while run is
clear and across a reset of the sample domain.

``STATUS[7:0]`` counts overruns, which are a writer that enters the block being read and a
block that completes before the previous one has been taken. They only happen with clocks
outside their specification, and the records of such a block carry no meaning.

``BSYNC`` resets to a margin of 4 and a minimum leading count of 8. ``LOOP_GAINS`` holds
four shift amounts, which the loop engine reads at each update. Their use is defined in
*Alness-TRK specification*, section "Back-end arithmetic". A new value applies from the next
update.

.. list-table:: LOOP_GAINS fields
   :header-rows: 1
   :widths: 12 10 10 68

   * - Bits
     - Name
     - Reset
     - Use
   * - [3:0]
     - kf
     - 2
     - frequency loop in pull-in, raised by 2 (at most 15) once a channel has run 32 code
       periods
   * - [7:4]
     - kp
     - 3
     - proportional path of the phase loop
   * - [11:8]
     - ki
     - 5
     - integral path of the phase loop
   * - [15:12]
     - kc
     - 5
     - code loop

``PASS_MAX``, ``SWAP_MAX`` and ``WAIT_MAX`` are measured in the cycles in which the reader
sends the first and last sample pair of each pass. Let f(p) and l(p) be those cycles for
pass p of a block. ``PASS_MAX`` is the largest f(p+1) - f(p) and ``SWAP_MAX`` the largest
f(p+1) - l(p), for p = 0 to 10, over every block with passes since the core left reset.
``WAIT_MAX`` is the largest f(0) of a block minus l(11) of the block before it, where the
passes of the one follow those of the other without the engine going idle in between. All
three are measured only within a block or between such consecutive blocks, so they stay far
below 65,536 unless the sample clock stops between two such blocks, when ``WAIT_MAX`` keeps
the low 16 bits of the wait. For example, a pass whose first pair is in cycle 0,
whose last pair is in cycle 2,045 and whose successor starts in cycle 2,055 has a pass of
2,055 cycles and a swap of 10. The limits of 2,086 and 40 cycles are in *Alness-TRK
specification*, section "Passes".

Channel commands
----------------

A command is staged in the ``CMD_*`` registers and handed to the scheduler by a write to
``CMD_TRIGGER``. The scheduler holds one command at a time in its command register. A
trigger that finds the register free hands the staged command over, and its write response
is sent after the hand-over. A trigger that finds the register occupied by a command that
has not completed is answered with a nak and has no effect, and the master retries it. The
register file never waits for the scheduler, so every other register stays reachable while
a command waits, for example ``CONTROL`` to set run while a reassignment waits for a
prefetch (design review, D4). The staging registers keep their values after a trigger.

A command completes when it is applied or rejected. Commands complete in order, and each
completion adds one to the count in ``CMD_RESULT[15:8]`` and puts that command's result and
channel in ``CMD_RESULT[7:0]``. A start for an inactive channel that is later dropped, as
described below, adds a second completion with ``RES_LATE``, which may come after the
completions of later commands.

.. list-table:: Command results
   :header-rows: 1
   :widths: 12 22 66

   * - Code
     - Result
     - Meaning
   * - 0
     - ``RES_APPLIED``
     - the command was written or applied
   * - 1
     - ``RES_LATE``
     - the start's prefetch had already passed, or went by without it
   * - 2
     - ``RES_INVALID``
     - operation 3, a channel of 12 x ``LANES`` or more, a start with a chip index above
       1,022, or a start more than 1,024 blocks ahead

The checks are made at the hand-over. Let d be ``CMD_BLOCK - BLOCK`` as a signed 32-bit
number at that moment. A start with d above 1,024 is invalid. Otherwise it is late if the
channel's prefetch for the named block has begun. For channel 12l + p with p from 1 to 11
that prefetch falls in pass p - 1 of the named block. For p = 0 it falls in pass 11 of the
block before, or in the fill before pass 0 of the named block if the block before had no
passes. So a start with d of 1 or more is never late, one with d of -2 or less is always
late, and for d of 0 or -1 the outcome depends on the channel and the moment of hand-over.
The distance is counted from the next prefetch, which may still lie in block ``BLOCK - 1``,
so a start with d = 1,024 can also be invalid. Software names a block at least two and at
most 1,023 ahead of a fresh reading of ``BLOCK``.

What happens next depends on the command and on whether the channel is active.

Start (operation 0)
  The start's phases are those of the first sample of block ``CMD_BLOCK``. It sets the
  carrier and code phases, the chip index, both frequency words, ``CMD_CONFIG`` and
  ``CMD_NAV``, and advances the channel's generation. For an inactive channel it is written
  into the channel's state as soon as its code generators have been stepped to its chip
  index (four chips a cycle), marked pending, and completes as applied. That completion can
  come after the trigger's write response, so ``CMD_RESULT`` may show it only then. The
  channel becomes active at its prefetch for exactly the named block, and ``ACTIVE`` shows
  it from then on. If that prefetch goes by without it (the block completed while run was
  clear, or was dropped by a sample reset), the start is dropped, the channel stays inactive
  and the start completes a second time, as late. That happens at the channel's next
  prefetch, or when the named block or a later one completes while the engine is idle with
  run clear, whichever comes first. For an active channel (a reassignment) the start waits
  in the command register, is applied at the channel's prefetch for the named block and
  completes there. If a sample reset loads that prefetch inactive, the start goes on waiting
  until blocks complete again, and then completes as late. Records of the new generation begin
  with the first loop update after the channel becomes active.

Stop (operation 1)
  Clears the active flag and advances the generation. For an active channel it is applied
  at once while the engine is idle, that is, from the end of a pass 11 that no block follows
  without a break (run clear, or a block dropped by a sample reset) until passes begin
  again, and otherwise at the channel's next prefetch. A stop that waits and whose prefetch a
  sample reset loads inactive is applied when the engine goes idle. For an inactive channel it
  is applied at once and cancels a pending start.

Nav (operation 2)
  Replaces the nav base and valid count with ``CMD_NAV`` and changes nothing else. It is
  written at once, completes as applied and takes effect at the channel's next prefetch.

A spacing of 0 reads as 1 and one of 9 to 15 as 8. An interval of 0 reads as 1 and one of
21 to 31 as 20.

A start or stop that waits for an active channel's prefetch holds the command register until
then, which can take up to 1,024 blocks (256 ms) for a start, and every trigger meanwhile is
nak'd. While the engine is idle because run is clear, a waiting stop is applied at once and
a waiting start completes as late once ``BLOCK`` exceeds its block. While no block completes
at all, because the sample clock is stopped or the sample domain is in reset, a waiting
command waits with it.

Nav-bit predictions
-------------------

``NAV_BITS`` holds 256 predicted bits per channel. Bit j of word k is predicted bit 32k + j,
and a 1 means that the data bit inverts the prompt. Writes for channels 12 x ``LANES`` to 63
are taken and have no effect on tracking. The wipe unit picks bit ``idx`` for each bit period
as *Alness-TRK specification*, section "Back-end arithmetic", defines. The bits are written
first and then made valid with a start or a nav command that sets the base and the valid
count. A nav command that changes the base or the count also lifts an expiry, from the
channel's next dump.

Measurement records
===================

Each loop update produces a 128-bit record, sent as two beats on ``meas_data``. Beat 0 has
``meas_last`` low and beat 1 has it high.

.. list-table:: Beat 0
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Field
   * - [15:0]
     - ``code_frac[31:16]`` of the VE code NCO at the prompt epoch sample
   * - [27:16]
     - index of the prompt epoch sample within its block, 0 to 4,091
   * - [28]
     - ``NAV_EXPIRED``: bit sync and the wipe are on, but the bit had no usable prediction
   * - [29]
     - bit sync declared for the channel
   * - [30]
     - lock: the update's phase step (pull-in) or phase error was at most 2,555 / 65,536 of a
       turn, about 14 degrees, and 0 in a pull-in update without a carrier update
   * - [31]
     - reserved, 0
   * - [33:32]
     - loop mode: 0 pull-in, 1 synced, 2 wiped
   * - [37:34]
     - generation of the channel
   * - [43:38]
     - channel
   * - [51:44]
     - C/N0 estimate, in units of 0.25 dB-Hz, or 0 where the update makes none
   * - [63:52]
     - sequence number

.. list-table:: Beat 1
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Field
   * - [31:0]
     - block of the prompt epoch
   * - [63:32]
     - carrier frequency word after the update

The prompt epoch is the first sample of the code period that follows the update's last code
period, as the lane arithmetic of *Alness-TRK specification* defines it. Block, sample index
and fraction together give the code phase measurement. A channel in pull-in produces up to
one record per millisecond, a synced channel one per 20 ms bit period and a wiped channel one
per coherent interval. The fields of a record are defined, bit for bit, in *Alness-TRK
specification*, section "Back-end arithmetic".

Stream rules
------------

The stream follows the usual valid/ready rules. A beat moves on a rising edge of
``clk_core`` at which ``meas_valid`` and ``meas_ready`` are both high. While ``meas_valid``
is high and ``meas_ready`` is low, ``meas_valid``, ``meas_last`` and ``meas_data`` hold.
The two beats of a record are sent one after the other, with no other beat between them,
though ``meas_valid`` may be low between them. ``meas_ready`` may stay low for any time.

Tracking never waits for the stream. A record that finds no room for both beats in the
record FIFO is dropped whole and ``DROPS`` goes up by one. Every record gets the next 12-bit
sequence number, dropped or not, so the receiver sees exactly as many missing numbers
(modulo 4,096) as records were dropped. The first record after the core leaves reset has
sequence number 0, and ``SEQ`` shows the number of the next record. The depth of the FIFO is
not part of the interface.

While ``CONTROL`` stream enable is clear, new records are discarded without a count and
without a sequence number, so ``DROPS`` and ``SEQ`` stay as they are and the receiver sees no
gap for them. Records already in the FIFO are still sent.

Resets
======

Each reset pin is taken asynchronously when it falls. Its domain leaves reset on the second
rising edge of its own clock after the pin rises, or one edge later if the pin rises close
to an edge. A pulse of any length that meets the flops' minimum reset pulse width has its
full effect, and no clock needs to run while the pin is low. The handshakes between domains
described in *Alness-TRK specification*, section "Resets", then finish within the bounds
below, provided the other domain's clock runs.

.. list-table:: Each reset alone
   :header-rows: 1
   :widths: 16 28 28 28

   * -
     - ``rst_smp_n``
     - ``rst_core_n``
     - ``rst_ring_n``
   * - Samples
     - Not captured from the fall of the pin. Capture resumes as the domain leaves reset,
       and the sample taken at the third rising edge of ``clk_smp`` that sees the pin high is
       sample 0.
     - Captured throughout. Block numbering restarts (see `Samples`_).
     - Captured throughout.
   * - Ring
     - Unaffected.
     - Forwarding goes on. From no later than the 3rd rising edge of ``clk_ring`` after the
       pin falls until no later than the 12th after it rises, requests for this node are
       nak'd. Requests taken and not answered are answered with a nak.
     - Outputs are 0 from the fall of the pin and inputs are ignored. Forwarding resumes
       with the first header word after the domain leaves reset. Requests for this node are
       nak'd until no later than the 12th rising edge after the pin rises.
   * - Records
     - Go on for the channels that are processed.
     - ``meas_valid`` is low from the fall of the pin. A record whose beat 0 has left is cut.
       After the reset the stream is disabled and the sequence restarts at 0.
     - Unaffected.
   * - Registers
     - Unchanged. ``BLOCK`` goes on counting.
     - All return to their reset values.
     - Unchanged.
   * - Channels
     - Stay active. The rest of the block being read runs with no channel processed, and
       the partly written block is lost. The next block to complete starts with sample 0 and
       gets the number that ``BLOCK`` shows, which is the lost block's number. A pending
       start whose prefetch falls in the part of the block that is not processed is dropped
       and reported late.
     - All inactive, with generation 0 and no start pending. The histogram and accumulator
       memories are zeroed, and the others keep their contents. Every channel must be
       started again.
     - Tracking goes on.
   * - Commands
     - A waiting start waits until blocks complete again, and a waiting stop is applied
       when the engine goes idle after the cut block.
     - A waiting command is lost.
     - Requests in the command queue may or may not be performed, and their responses are
       lost. A command already handed to the scheduler is applied.

After a reset of the sample domain the channels go on, but the samples after the reset are
not continuous with those before, so software starts its channels again. A record cut by a
core reset shows at the receiver as a beat 0 followed by another beat 0, and the receiver
discards the first.

No port takes a transfer while the logic behind it is in reset. In the first cycle after a
reset ends, the sample is captured as sample 0, through traffic on the ring is forwarded, a
ring request for this node is nak'd within the bounds above or taken and answered, and the
measurement stream stays idle until ``CONTROL`` enables it.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Channel-state words and their owners
     - The lane writes ``ST_PHASE`` and ``ST_CODE``, the loop engine ``ST_FREQ`` and the
       commands ``ST_CONFIG``. Only a start writes all four, at once for an inactive channel
       and at the channel's prefetch for its block for an active one. A write whose
       generation is older than the channel's in the cycle of the write is dropped.
   * - A start and a loop update for the same channel
     - An update written before the start is applied is overwritten by the start's
       frequency words. An update with the old generation that arrives later is dropped.
       Records of the old generation may still leave after the start and carry the old
       generation. A stop behaves the same way, and the channel is then inactive.
   * - A loop update and the channel's prefetch
     - Order free. The new frequency takes effect at this prefetch or the next, at most one
       block later.
   * - Bit-sync, wipe or loop writes after a restart
     - Dropped in the cycle of the write when their generation is old.
   * - Lane write-back and a command for the same channel
     - A write-back that follows a start or stop of its channel carries the old generation
       and is dropped. An inactive channel is never written back.
   * - Channel-state macro port
     - The scheduler serves prefetch reads, write-backs, loop updates and command writes one
       access a cycle. Their order is free within the rules above.
   * - History macro port
     - The lane's own accesses come first and back-end reads wait. The lane never writes an
       entry that the back end is reading, because a finished bit period is read well
       within the 12 ms before its first entry is written again.
   * - Nav-bit macro port
     - A ``NAV_BITS`` write and a wipe read of the same word are served in either order, so
       the wipe uses the old or the new bits.
   * - Histogram and accumulator ports
     - Bit sync alone uses the histogram. The wipe unit owns the accumulator and serves the
       loop engine's integrator writes through its own port, with the generation check.
   * - Sample ring, port A and port B
     - They never touch the same word, except in an overrun, which ``STATUS`` counts.
   * - Command queue full, or four requests outstanding
     - The request is nak'd.
   * - Response queue full
     - The register file waits, requests wait in the command queue, and once that is full
       new requests are nak'd. No response is lost.
   * - Ring requests during a reset
     - As in `Resets`_.
   * - Record FIFO full
     - The whole record is dropped, ``DROPS`` goes up and its sequence number is used up. No
       record is split.
   * - Stream disabled
     - The record is discarded. ``DROPS`` and ``SEQ`` stay as they are.
   * - Two commands in a row
     - The second trigger is nak'd while the first command holds the command register, which
       takes a few cycles for a stop or nav command and up to 350 cycles for a start, whose
       code generators are first stepped to its chip index, unless the first waits for a
       prefetch. The nak'd trigger has no effect, and the retried one is handed over once
       the register is free. Results appear in order. ``CMD_RESULT`` shows the last one, and
       its count shows how many have completed.
   * - Two starts of one channel
     - While the first is still pending, the second replaces it. Once the channel is active,
       a second start naming the same block is late, and one naming a later block is a
       reassignment.
   * - A start followed by a stop of the same channel
     - A stop of a channel whose start is still pending cancels it at once. A stop of an
       active channel follows the rule for stops above.
   * - Staging writes and a trigger
     - Requests are performed in order, so a staging write sent after a trigger is performed
       after that trigger has been handed over or nak'd. It does not change a command that
       was handed over, but it does change the one that a retried trigger hands over, which
       the master rules exclude.
   * - A write and a read of one register back to back
     - Performed in order. The read returns the written value if the write was taken.
   * - A counter read while it changes
     - Returns the old or the new value.
