==========================
Toulouse-MCE Specification
==========================

Toulouse-MCE is the message channel engine of the co-emulation host
interface chip. It carries every message between four emulator-board links
and the two AXI4-Stream ports of the server's PCIe controller. It is built in
ASAP7 for a core clock (``clk_core``) of 1.0625 GHz and has two levels. The
link partition ``mce_part`` is hardened once and placed four times as
``u_part0`` to ``u_part3``. The top ``mce_top`` holds the channel FIFOs in 16
two-port SRAMs, the host side, the trace pipeline and the APB registers.

Each partition terminates one board link with ``CHANNELS`` channels (8 as
built, 6 to 10 accepted, set in ``mce_pkg``). Channel c of partition p is
global channel g = p x CHANNELS + c, so 0 to 31 at the built size. Every
port, header field and register is listed in *Toulouse-MCE Interface*. The
results of the plan review are kept in *Toulouse-MCE Design Review*, and the
protocol models in *Toulouse-MCE Protocol Models*.


Data flow
=========

=========  ==================================================================
Direction  Path
=========  ==================================================================
Outbound   link RX pin registers, RX framer, outbound port register of the
           channel, outbound crossing buffer, core-side registers, input
           queue of the partition, bank write queues, 8 outbound banks,
           packer, ``m_axis``
Inbound    ``s_axis``, unpacker, bank write queues, 8 inbound banks, inbound
           fetch, core-side registers, inbound crossing buffer, inbound
           slots of the channel, TX framer, link TX pin registers
=========  ==================================================================

A link moves one 64-bit word each way per link cycle, which is 50 Gb/s at
781.25 MHz and 200 Gb/s for the four links. The host streams move 256 bits
per core cycle, 272 Gb/s each way. In core cycles a partition delivers at most
781.25 / 1062.5 = 0.735 words a cycle each way, so the four partitions need
2.94 bank writes and 2.94 bank reads a cycle in each direction out of 8.
The budget holds only while the words of a cycle spread over the banks, which
the bank rotation of each channel provides (section FIFO layout). With 1-unit
messages of four channels in a beat the unpacker needs 0.735 beats a cycle.
On the read side each inbound fetch must be granted 0.735 reads a cycle
against the other three, which holds only because a refused header read
moves on to another channel (section Inbound fetch and trace).

``m_axis`` also carries the CREDIT messages that return host credit. One
CREDIT message (2 units) is sent for at least 8 freed inbound words (16
units), which adds at most 200 / 8 = 25 Gb/s. A partial last beat wastes at
most one beat of a 16-beat burst, so the outbound stream needs at most
(200 + 25) x 16 / 15 = 240 Gb/s of its 272 Gb/s.


Messages
========

A message is one 32-bit header unit followed by LEN payload units of 32 bits,
with LEN from 1 to 8. The header fields and the message types are defined in
*Toulouse-MCE Interface*, section Message header. Payload passes through the
engine unchanged. Only the channel field is rewritten: the link, the crossing
buffers and the outbound FIFOs carry the local channel number, the host
streams and the inbound FIFOs carry the global one. The packer converts local
to global on the way out, and the inbound fetch converts global to local on
the way in.

Link and buffer format
----------------------

On the link, in the crossing buffers and in the SRAM FIFOs a message starts
on a 64-bit word boundary. Unit 0 of a word is bits [31:0] and unit 1 is bits
[63:32]. The header is unit 0 of the first word, and the payload units follow
in order. When LEN is even the upper unit of the last word is a pad, sent as
zero and ignored on receipt. A message therefore fills ceil((1 + LEN) / 2)
words, from 1 word at LEN 1 to 5 words at LEN 8.

Every word carries a start bit (``sop``) that is 1 on the first word of a
message only. Messages are never interleaved within one direction of a link.

Host stream format
------------------

On ``m_axis`` and ``s_axis`` messages are packed back to back at unit
alignment with no pads, so the header of a message sits in the unit right
after the last payload unit of the one before. Unit k of a beat is bits
[32k+31:32k]. A burst is at most 16 beats long, ends with ``tlast`` and
never splits a message. ``tkeep`` is all ones except on the last beat, where
it marks the used units from unit 0 upwards, four bits per unit. ``tuser`` is
1 on the first beat of every burst and 0 on the others. After ``tlast`` the
next beat starts a burst even with ``tuser`` 0. ``tuser`` is looked for only
after a malformed header or a core reset.

Finding a message start
-----------------------

A receiver that meets a malformed header, or a word or beat that it does not
expect, drops and counts it and everything after it up to the next start. On
the link the next start is the next word with ``sop`` set. On ``s_axis`` it is
the next beat with ``tuser`` set, and after a message that runs past ``tlast``
it is the next beat. The same rule applies when a receiver leaves reset.


Board contract and step rule
============================

Channel storage
---------------

A channel holds one outbound message and two inbound messages in its
partition. The outbound port register (OP) takes the board's reply from RX.
The inbound port register and the staging slot form a two-entry queue filled
from the inbound crossing buffer. The head entry is the port register. All
three are written on ``lclk`` through load enables and are never clocked by
the channel clock, because a stopped channel clock could then never receive
the message that starts it again.

The channel clock is ``lclk`` through the channel's regional gate. It clocks
only the channel's step state: the inbound read pointer (the hand-over flag
of the inbound port register) and the reply toggle (the hand-over flag of the
outbound port register, which also holds the outbound credit reservation).
Every other flop of the partition is on ``lclk``.

Board contract
--------------

The board model of the testbench keeps these rules, and the partition checks
them.

#. The partition sends the head inbound message of a channel to the board
   once and whole. Channels whose head message is unsent are served
   round-robin.
#. A tick of channel c (``link_tx_step[c]`` = 1) tells the board that the
   emulated channel takes one step and consumes the inbound message that it
   last received for c.
#. The board answers every tick of c with exactly one reply for c on RX, in
   tick order. The reply is either a data message (LEN 1 to 8, forwarded to
   the host) or an empty reply (one word, empty bit set, LEN 1, never
   forwarded).
#. A reply for c that arrives with no tick of c outstanding is a protocol
   error. It is dropped and counted in ``sts_rx_drops``. A reply that is
   dropped, whole or in part, leaves its tick unanswered, and the channel does
   not step again until a link reset.
#. The board resets its own link side with ``rst_link<p>_n``, so after a link
   reset it owes no reply and holds no message. This is an assumption about
   the board that the partition cannot check.

Step rule
---------

The clock controller evaluates, in every link cycle n and for each channel
c, from registered state only::

   step[c] = link_running & cfg_enable_lclk[c] & inbound_ready[c]
             & (ob_credit[c] >= 5) & ~reply_pending[c] & op_empty[c] & ~hold_q

========================  ====================================================
Term                      Meaning
========================  ====================================================
``link_running``          link side and core side out of reset, configuration
                          loaded, credits established
``cfg_enable_lclk[c]``    the channel's enable in the partition's ``lclk``
                          copy of the configuration
``inbound_ready[c]``      the head inbound message is complete and its last
                          word left the TX output register at an earlier edge
``ob_credit[c]``          free words in the top's outbound FIFO of the
                          channel, as known to the partition
``reply_pending[c]``      a tick of c has not been answered yet
``op_empty[c]``           the outbound port register holds no message that
                          has still to enter the outbound crossing buffer
``hold_q``                ``link_hold`` as registered at its pin
========================  ====================================================

``step`` drives each regional gate's enable directly. The gate's latch takes
it during the low phase that ends cycle n, and the channel clock ticks at the
rising edge that ends it. The TX output register takes the same vector at the
same edge, so the board sees ``link_tx_step`` with that cycle's TX word and
steps its own copy of the channel in lockstep. ``link_tx_step`` is valid in
every cycle, idle or not.

What a tick hands over
----------------------

=========  =================================================================
Direction  At the tick of channel c
=========  =================================================================
Inbound    The head message is released to the board's emulated design. The
           staging message becomes the head and is sent next. One slot is
           freed at the tick edge, and its slot credit goes back to the top.
Outbound   ``reply_pending[c]`` is set and 5 words of ``ob_credit[c]`` are
           reserved for the reply. A data reply of W words keeps W of them
           and releases 5 - W. An empty reply releases all 5.
=========  =================================================================

A reply clears ``reply_pending[c]`` and is charged when its header is taken,
because the header carries the length. The outbound port register drains
into the shared outbound crossing buffer as soon as its message is complete.
Complete registers are drained in the order in which they completed, one
word per ``lclk`` cycle.

Reset exception
---------------

A synchronous reset needs clock edges. While the partition's link side is in
reset, every regional gate is held open (gate enable = ``step[c]`` or the
link reset level) and ``link_tx_step`` is 0. These edges are not steps. This
is the only case in which a channel clock ticks outside the step rule.

Properties and channel count
----------------------------

The step rule and the credits must hold these properties, which the
protocol models and the testbench check:

* A channel clock ticks only by the step rule, apart from the reset exception.
* A channel never waits on another channel's message beyond the link's own
  bandwidth.
* Each channel keeps its order with no loss and no duplicate, except for what
  a reset discards (section Resets).
* No buffer overflows.
* All channels together sustain the link rate for every length from 1 to 8.

Two loops of each channel were measured in the testbench at commit c37dfdb.
The outbound loop (tick, reply received, OP drained) takes about 6 link
cycles. The inbound refill loop (slot freed at the tick, slot credit to the
top, message back in the slot, message sent, next tick) takes 15 link cycles
for two ticks, so 7.5 a tick. The channels share one word per link cycle each
way, so 1-unit messages reach the link rate only with 8 or more channels. Six
or seven channels would give about 6 / 7.5 or 7 / 7.5 of the link. For this
reason ``CHANNELS`` stays at 8 although the partition counts about 44,000
cells (section Sizes).


Credits
=======

================  =============  ======  =================================
Loop              Unit           Start   Returned by
================  =============  ======  =================================
Partition to top  words          32      ``ob_credit_gray``, words freed by
FIFO (outbound)                          the packer
Top to partition  message slots  2       ``ib_slot_gray``, slots freed by
slots (inbound)                          ticks
Top FIFO to host  words          32      CREDIT messages on ``m_axis``
(inbound)
================  =============  ======  =================================

The top counts the outbound words that the packer frees, per channel, in a
6-bit Gray counter. The packer can free up to four words of a channel in one
cycle, but the counter steps by at most one a ``clk_core`` cycle and the rest
waits in a per-channel backlog, so that every ``lclk`` sample is a value that
the count really had. The partition registers it, synchronizes it into
``lclk`` and keeps ``ob_credit[c]`` = 32 - consumed + returned, modulo 64. Consumption
is the reservation at each tick, corrected when the reply header arrives.

The partition counts the slots freed by ticks in a 3-bit Gray counter per
channel, synchronized into ``clk_core`` inside the partition. The inbound
fetch sends a message to channel c only while sent[c] - freed[c] < 2, modulo
8.

The packer returns freed inbound words to the host in CREDIT messages. One is
sent once a channel has 8 or more words pending, or with any pending count
when no data waits. The top also returns the credit of every word that a
flush discards. A host message that the unpacker drops for a framing error (a
new ``tuser`` inside a message, a message that runs past ``tlast``, a
malformed header) returns no credit. The host recovers that credit only
through a core reset (RESTART and MARK).

``IB_FREE_g`` reports the free words of each inbound FIFO. The inbound fetch
reads a channel's next header one word ahead, so ``IB_FREE_g`` can be one
word above the host's own count for a channel with messages waiting.

Because inbound slots are counted as messages, every word in the shared
inbound crossing buffer has a reserved slot and never blocks another channel.
A channel whose reply is withheld can hold two messages while its FIFO keeps
the rest.

Two ready signals protect the queues between the levels. The top asserts
``ob_ready`` while its input queue for the partition (8 words) has at least
5 free entries, because up to four words can still arrive after the last
cycle in which it was high. The partition asserts ``ib_ready`` while its
inbound crossing buffer (16 words) has at least 8 free entries.

When a credit returns in the same cycle as one is consumed, both apply and
the counter moves by the difference.


Resets
======

Every domain has its own asynchronous, active-low reset port. Each level
synchronizes each of its resets with ``mce_reset_sync`` (asynchronous
assertion, release on the second edge, bypassed by ``scan_mode``). All other
flops have a synchronous reset or none, because the ASAP7 scan flops have no
reset pin.

Inside a partition, either reset restarts both sides of every crossing
(the two crossing buffers and the two handshakes) in one sequence, which the
``clk_core`` side leads through synchronized levels:

#. Both sides hold. A holding side neither reads nor writes a crossing
   buffer.
#. The ``clk_core`` side clears its pointers once it sees the ``lclk`` side
   hold, and the ``lclk`` side clears its own when asked.
#. Once both have cleared and both resets are released, the ``clk_core``
   side drops its hold and then releases the ``lclk`` side.

A side that is free to move therefore never sees the other side's pointer
jump, whichever reset comes first, however short it is, and however the two
overlap. The ``clk_core`` side also synchronizes ``rst_link_n`` itself, so it
holds and flushes while ``lclk`` stands still under the link reset. A
reset that acts on logic of another domain at the top (a flush, a step stop)
reaches it through a synchronizer of that domain. Simulation cannot show
metastability, so this is held by the structure check of sign-off. The
behaviour at each port is listed in *Toulouse-MCE Interface*, section Resets
at the ports.

Link reset
----------

``rst_link<p>_n`` alone resets the link side of partition p. It clears every
channel of p (port registers, slots, pending replies, credits) and both
framers. Regional gates are held open and ``link_tx_step`` is 0. RX words are
dropped without a count, and ``LINK_ERRORS_p`` restarts from 0. The partition
holds its own core side until both sides of its crossings have cleared,
reports ``sts_flush`` while it clears, and drops every ``ib_*`` word
that arrives while its core side is in reset, because words that the top sent
before it saw the flush are still in the pin registers.

While ``sts_flush[p]`` is 1 the top flushes p's channels end to end:

* The packer stops reading p's channels at once. A message that it has read
  only in part is dropped from staging before any of it is offered. Messages
  that were read whole into staging before the flush are still delivered,
  whole and in order.
* The outbound FIFOs of p are emptied. The writer restarts each FIFO at the
  packer's read pointer, and words of p in the input queue are dropped.
* Inbound FIFOs are emptied, and the host credit of every discarded word is
  returned in CREDIT messages.
* An inbound message being fetched to p is abandoned, and the credit of its
  remaining words is returned.
* Host messages for p's channels are dropped and their credit is returned,
  including the rest of a message that was open across beats when the flush
  began. A message that waits in the unpacker ahead of its allocation while
  the flush lasts is dropped as well, even when another partition's credit
  overrun holds it there until after the flush has ended.
* ``ob_credit_gray`` of p's channels is held at 0 and nothing is sent on
  ``ib_*``.

The packer, the unpacker, every input queue of the writer and every sender of
the fetch register the flush beside their own logic, so all four units start
and end it together, one cycle after ``u_status``. The packer keeps one copy
for its grants and one for its credit counters, the unpacker one each for its
allocation, its channel pointers, its commit and the beats that wait ahead of
the allocation, and each sender a second one
for its bank requests, to avoid one flop driving a long net. The fetch
registers ``sts_ib_free`` with the flush, so it still loads its slot credit
from a value taken while the flush was 1.

When ``sts_flush`` falls both Gray counters restart from 0, outbound credit
restarts at 32 words, slot credit at 2 and the configuration reloads. A link
reset never restarts the host's credit, because words sent under the old
credit may still be in flight. No message from before the reset reaches
either side after it.

Core reset
----------

``rst_core_n`` resets the top's ``clk_core`` logic and, through each
partition's ``rst_core_n``, every partition's core side. The FIFOs empty,
``s_axis_tready`` and ``m_axis_tvalid`` are 0, and both crossing buffers of
every partition are cleared. A partial message in a channel slot is dropped.

The link side of each partition keeps its channel state (OP, complete
inbound slots and pending replies) and stops stepping until its core side is
back and credits are re-established. The OP drain stays stopped from the
core reset until ``sts_flush`` falls, and a message that was partly drained
into the cleared crossing buffer is drained again from its first word. At
restart the partition reports its free slots per channel on
``sts_ib_free``, and the top loads its slot credit from them. The partition
restarts its outbound credit at 32 words less what it still holds: 5 words
for each pending reservation, and for a message in OP its length from the
header less what has been drained. Replies to ticks from before the reset
therefore keep their reservation.

Host credit restarts by a handshake:

#. Once the top's core logic is out of reset and every partition has ended
   its flush (``sts_flush`` = 0), the top sends one RESTART message as the
   first message of a burst on ``m_axis``. A link held in reset therefore
   delays RESTART.
#. The top consumes every ``s_axis`` beat, with ``tready`` at 1, and discards
   it until a MARK message arrives as the first message of a burst. These
   beats are not counted in ``HOST_ERRORS``.
#. The host, on RESTART, drops any burst that was cut by the reset, sends
   MARK at the start of a new burst and then sets its credit for every
   channel to 32 words.

Messages that follow the MARK in its burst are accepted under the new credit.
A core reset loses what was in the top's FIFOs, in the crossing buffers and
in the packer. The host must not count on their delivery.

APB reset
---------

``presetn`` alone resets the APB registers, so every channel is disabled, and
the registers push their reset values to every copy below them. Channels stop
at the step rule. Messages already stored and pending replies are kept and
delivered. APB accesses during the reset complete with ``pslverr``.


Configuration
=============

The APB registers are the only source of configuration. Copies are kept in
the top's ``clk_core`` domain, at each partition's ``cfg_*`` pin registers
and in each partition's ``lclk`` domain. Each copy is refreshed continuously
by ``mce_cdc_handshake``, a level request and acknowledge loop that moves the
whole vector at once and reports a loaded flag. A copy that leaves reset
requests a full reload, and its channels do not step until it is loaded.
``cfg_valid`` carries the loaded flag of the top's copy to the partition.

A write to ``CHANNEL_ENABLE_p`` reaches the link within 200 ns, about 120 ns
by estimate, most of it waiting for the next capture of the ``pclk`` to
``clk_core`` loop.

Status flows the other way with the same module, from the partition's
``lclk`` side to its core side, to the top, and to a ``pclk`` snapshot. The
``pclk`` side takes each partition's flush level past the snapshot as well,
so a drop count from before a link reset is never read after it.


Top FIFOs and units
===================

FIFO layout
-----------

Each direction has 8 banks of 128 x 64. Channel g owns rows 4g to 4g+3 in
every bank of its direction, 32 words in all, which is six messages of the
longest length. Word i of channel g (i taken modulo 32) is stored in bank
(i + r) mod 8 at row 4g + floor(i / 8), where r is the channel's bank
rotation in that direction. Each channel keeps a 6-bit write pointer, commit
pointer and read pointer per direction. Every 4 consecutive words of a
channel lie in 4 different banks, so the packer can read them in one cycle.

The rotation is g after a reset and is chosen again by the writer whenever a
message comes into the channel while its FIFO is empty:

* Inbound, the unpacker turns the channel when the message is also the
  channel's only one in its beat. The message then starts on the bank of its
  first unit in the beat plus the count of loaded beats, so no two such
  messages of a beat share a bank and the banks move on from beat to beat.
* Outbound, each partition's input queue starts the message on the next bank
  of its own sequence, which starts at 2p for partition p and steps by one
  for every message. Partitions that run in step therefore write four
  different banks.

A fixed rotation lets 1-unit traffic that visits the channels round-robin
fall into one bank for as long as it runs: every channel moves on by one word
a round, so channels whose write pointers differ by -1 modulo 8 collide in
every beat. With the rotation chosen on an empty FIFO, such a write pattern
breaks up once the channels drain. The same choice leaves a partition's
channels on banks in no order. While the link is the slower side the FIFOs
stay full and no rotation is chosen again, so the four inbound fetches meet
the same banks round after round unless a refused fetch moves on (section
Inbound fetch and trace). The inbound fetch and
the packer read the rotations from copies a cycle old. A channel is turned
only while it holds no word, and its first new word is committed at least
two edges later, so no read uses an old rotation.

A row is written only after its credit has come back and read only after its
commit, so the packer and the writer never meet on one word. The same holds
for the unpacker and the inbound fetch.

Outbound writes
---------------

Each partition's words enter an input queue of 8 words, one word a cycle.
The bank of the head word follows from the channel's write pointer. Each bank
has a write queue of 4 words, built as one slot per partition and served
round-robin, so partitions that meet on one bank are written in turn. A
message is committed ``PARTITIONS`` (4) cycles after its last word is
accepted into a bank slot, which covers the longest wait in the queue.

Packer
------

The packer grants channels with committed messages in round-robin order. It
reads up to 4 consecutive words of the granted channel a cycle from 4
different banks and continues into the channel's next committed message, so
5-word messages do not leave a read of one word. A grant holds until the
current message is read. The packer drops pads, writes the global channel
number and builds 256-bit beats across message boundaries in its staging
buffer. A message is fully staged before the beat that holds its first unit
is offered. The packer also returns outbound credit and sends the CREDIT and
RESTART messages.

Word position k of a read (k = 0 to 3) can only come from bank b or b + 4,
because four consecutive words of a channel sit in four consecutive banks.
Each position therefore picks one of two banks instead of one of eight. Pads
are squeezed out by two small shifts, each unit moving by the number of pads
before it. The staging is a ring of 48 units (6 rows of 8), written by one
rotate by the fill position and read a beat at a time by a row select and one
rotate. A read reserves 2 units a word at issue and gets the reserve back for
pads and sent units. 48 units is the smallest ring that kept the link rate in
the testbench, because a reserved unit stays about 6 cycles between issue and
its beat (32 units gave 170 to 173 Gb/s). A grant that waits behind the
current one is dropped when its partition flushes, so it never reads with an
end pointer from before the flush. A CREDIT message carries the words that
are pending for its channel when it is sent, up to 32. More can be pending
only after a flush has dropped an overrun message on top of a full FIFO (37
words at most), and the rest then goes in the next CREDIT message.

``m_axis_tready`` is the one port that reaches logic without a register. It
drives the load enable of the ``m_axis`` output register and of the staging
head, because an AXI4-Stream master must know in the cycle of a beat whether
the beat was taken. It is still timed against its 380 ps port budget. The
staging room count is formed both with and without the sent beat, so that
``tready`` only selects between the two.

Unpacker
--------

The unpacker is a pipeline. Pin registers take every ``s_axis`` signal. The
parse (``mce_unpack_parse``) takes two stages: the first decodes a possible
header in every unit and records where each message's words would fall, the
second follows the chain of headers one-hot, drops malformed and cut messages
and waits for MARK after a core reset. Parsed beats go to a head register,
directly when the queue behind it (3 beats) is empty, and
``s_axis_tready`` falls when the head, the queue and the decode stage cannot
take the beats still in flight. The allocation stage reserves FIFO space for
the messages of the head beat and checks their host credit against the free
words of the head beat's channels, capped at 15, which are held in four small
registers formed a cycle ahead for every outcome of the load and the take.
The check therefore compares two flops and does no subtraction or channel
select in its own cycle. The free words follow the read pointers two cycles
late, which only makes the check stricter. Beat data waits in a four-beat
store read by a 2-bit index, so the head register holds only the fields that
the allocation needs. A message beyond its credit
holds the beat and is counted once as an overrun, a cycle after it is seen.
The current-beat register holds the beat while its words are written, and
each 64-bit word is read out of it by its unit index, with no shifter per
unit. Each inbound bank has a write queue (``mce_unpack_queue``) that takes
one word from each half of the beat per cycle (words starting in units 0 to
2, or 3 to 7), writes one and holds the other back. A message is committed
one cycle after its last word enters its queue. A held-back word reaches its
bank one edge after that commit, which is safe because the inbound fetch
reads a newly committed word three edges later at the earliest.

The next beat is loaded once every word of the current one has been taken,
so a bank conflict stalls the pipeline for a cycle, and ``s_axis_tready`` can
fall for single cycles. Messages into empty channels never conflict within a
beat (section FIFO layout). Words of channels that already hold data keep
their channel's rotation and can still meet in one bank. With 1-unit messages
in channel order after the pointer history of ``aligned_short``,
``s_axis_tready`` never fell while a beat waited (dcf5655), where a fixed
rotation of g held it low in 74% of those cycles. The longest stall seen in the testbench is 1 cycle
(``link_hold``, commit 9586dc9). ``IB_FREE_g`` is computed
combinationally from the pointers and reaches APB through the status
snapshot.

A flush of a partition while one of its messages is open across beats drops
the rest of that message and returns its credit. A beat can also wait ahead
of the allocation for longer than a flush, because a credit overrun holds
the head beat until the overrun channel has room. Every message in the queue
and in the head register therefore carries a drop flag, which is set in any
cycle in which its partition flushes. A parsed beat enters with the flag
already set when the partition flushed in that cycle or the one before, which
covers its cycles in the pin register and the decode stage. The allocation
treats a flagged message like one of a partition that flushes now: it
reserves no space, and the message's credit is returned from the commit
stage like that of any other dropped message.

Inbound fetch and trace
-----------------------

The inbound fetch, one per partition, sends the next committed message of one
of the partition's channels with a free slot (round-robin), one word a cycle
while ``ib_ready`` is 1, with the local channel number. It returns host
credit for every word it reads. Its output registers load in every cycle and
``ib_valid`` marks the valid words.

Each fetch reads one bank word a cycle. That is the next word of the message
that it is sending or, when it sends none, the header of another channel's
next message (the header prefetch, round-robin over the channels with a
committed word). The four fetches share the inbound banks through an arbiter
whose priority moves on by one partition every cycle, and a fetch is refused
when one ahead of it asks for the same bank. A refused message word is asked
for again. A refused header is passed over for the next channel with a word
waiting, and the channel passed over is marked, so that once it comes round
again it is asked for until it is granted. The priority brings every fetch
first once in four cycles, so the mark bounds the wait of a channel that
keeps being refused, which passing over it every time would not.

The trace pipeline takes ``trace_in`` into stage 1 at the west end and stage
2 at the east end, then drives ``trace_out``. Its latency is exactly 2
``clk_core`` cycles, and it has no reset.


Floorplan
=========

Sizes
-----

The plan estimated 26,000 cells for the partition and 18,000 for the top's
own logic, taken from the requirements. The measured sizes are well above
both.

====================================  ========  =======================  =================
Figure                                Estimate  Measured                 Source
====================================  ========  =======================  =================
Partition cells, synthesis            26,000    46,055 (41,144 without   commit c37dfdb
                                                4,911 ABC buffers)
Partition cells, placed               26,000    43,724                   part-place-1
Partition cell area                   5,000     6,532 um2 synthesis,     part-place-1
                                      um2       7,166 um2 placed
Partition flops                       10,400    10,472                   part-place-1
Top cells (own logic)                 18,000    156,084 (141,371         first top
                                                without buffers)         synthesis
Top cells (own logic)                 18,000    120,891 (about 109,600   commit 9586dc9
                                                without 11,245 buffers)
Top cells (own logic)                 18,000    116,277 (about 105,500   top-place-1
                                                without 10,754 buffers)
Top flops                             16,000    24,748, then 19,287      as above
Top area with partitions and SRAMs    none      47,701 um2               top-place-1
====================================  ========  =======================  =================

Most of the partition is message storage that this specification fixes:
2,304 flops of outbound port registers, 4,672 of inbound slots and 2,208 of
crossing buffers, each data flop with its load-enable multiplexer. The
partition stays within its locked limit of 52,000 cells. The top's own logic,
about 110,000 cells without buffers, is three times its locked limit of
36,000 cells and twice the 54,000 at which the size check (1.5 x the limit)
fails. This is an open item (section Open points).

Each top-level instance of the top was synthesized alone with the flow's
settings (slow corner, the flow's ABC script and cell list, partitions and
SRAMs as black boxes) on the RTL of commit a1f29ee. The instances add up to
126,355 cells and 19,690 flops, within 3.3% of the flat synthesis (122,323
cells, 100,967 without buffers and inverters) and equal in flops.

================  =======  ======================  ======  ==========
Instance          Cells    Without buffers and     Flops   Area (um2)
                           inverters
================  =======  ======================  ======  ==========
``u_unpacker``    36,113   29,685                  4,866   4,481
``u_ob_writer``   28,694   24,178                  5,780   3,760
``u_packer``      27,434   22,764                  3,288   3,266
``u_ib_fetch``    26,375   21,589                  3,262   3,120
``u_cfg``         3,552    2,033                   696     430
SRAM wrappers     2,064    1,040                   1,024   374
``u_trace``       1,088    544                     544     182
``u_apb``, rest   1,035    690                     230     137
================  =======  ======================  ======  ==========

Stored bits cost about five cells each (the flop, the inverter behind the
scan flop's only output, the load-enable multiplexer and a share of the read
select), and the four channel FIFO units hold most of the top's 19,690 flops:
the unpacker holds host beats in a pin register, a parse stage, a four-entry
store and the beat being written (about 2,100 flops) and two words in each
bank's write queue, the outbound writer holds an 8-entry
input queue per partition and a slot per partition in each bank's queue, the
packer stages 48 units of 33 bits, and the inbound fetch holds a prefetched
header for each of the 32 channels (1,856 flops). Trimming these (one beat
copy, one word per bank queue, 24 staging units, one register per bank in
the writer, headers read at pick time) is estimated to bring the top to
about 75,000 cells, still above 54,000. At five cells a bit, 36,000 cells
hold only 6,000 to 7,000 flops, so the locked limit needs a different
architecture for the top's FIFO path, with about one register per pipeline
stage, and the throughput of such a design is not yet known.

Partition outline
-----------------

The partition outline was set from its first synthesis: 6,532 um2 of cells,
7,294 um2 once every flop is a scan flop (0.073 um2 more per flop), at 58%
utilization. The core is 97.2 x 129.6 um inside a die of 99.36 x 131.76 um.
The placement is not fenced into channel regions.

The frozen RTL's routed partition (part-route-2) has 7,655 um2 of cells
without taps, 60.8% of this core. At 58% it would need a core of about
13,200 um2, 4.8% more than the present 12,597 um2. The outline stays as it
is, because 60.8% lies inside the 58% +- 3 band and the partition signs off
on it, and a taller partition would shrink the top's route band.

The partition has 428 pins, all on M5: 143 on the north edge (``link_*``,
``lclk`` and ``rst_link_n`` at the middle) and 285 on the south edge
(``ob_*`` 119, ``ib_*`` 95, ``cfg_*`` 9, ``sts_*`` 34, ``scan_*`` 26,
``rst_core_n``, and ``clk_core`` at the middle). Outbound and status pins
lie west of ``clk_core``, and the test and inbound pins east of it.

Top outline
-----------

The top floorplan is built by the flow around the partition abstract.
Coordinates are in um from the south-west corner of the die, north up.

===============  ==============================================================
Region           Placement
===============  ==============================================================
Die, core        438.912 x 243.81, core 436.752 x 241.65 inset by 1.08
Partition row    ``u_part0`` to ``u_part3`` unflipped at y = 107.73, 3.24 um
                 below the north core edge, in a row centred in the core with
                 3.024 um gaps between them, which are blocked for placement.
                 The columns of about 15 um at each end hold top logic.
Port strip       eight rows (y from 240.57 to 242.73) above the partitions for
                 the buffers of the ``link<p>_*`` ports, each between its die
                 pin and the partition pin straight below it
Route band       y from 34.70 to 107.73 (about 73.0 um), the full core width.
                 It holds the trace bus and its stages, the core-side
                 registers of the partition interfaces, the APB block and the
                 ``clk_core`` trunk.
SRAM row         y from 1.10 to 34.70. Each half of the core has 8 slots of
                 27.3 um. Outbound banks are in the west half, each at the
                 east end of its slot, so that its west-facing pins open onto
                 a logic gap of about 19 um. Inbound banks are in the east
                 half, in four back-to-back pairs centred on every second
                 slot boundary: the west macro of a pair faces west, the east
                 one is mirrored (MY) and faces east, and the gaps between
                 pairs are about 38 um wide.
Trunk tracks     obstructions on M6 along the band and on M7 up from the
                 ``clk_core`` pin, removed by the clock tree step
===============  ==============================================================

The outline is derived from the placed areas of the RTL that is now frozen.
In top-place-4 the top's own cells took 17,200 um2 and the SRAMs 4,494 um2,
55.5% of the 39,088 um2 beside the partitions of the earlier 429.84 x 216.0
um die. At 50% after placement, which leaves about two points for the clock
tree and hold repair below the 52% target, the top needs about 43,400 um2
beside the four partitions (52,367 um2). A core of 438.48 x 218.16 um (2:1)
gives 43,292 um2, and the top placed at 50.8% on it (top-place-5).
The route band then proved too low for the nets that cross it (section Route
band), and the core was made 8.64 um taller, all of it in the band: 438.48 x
226.80 um (1.93:1), 47,080 um2 beside the partitions. Detailed routing on
that core did not converge (section Route band), and the core grew by another
10.8 um, again all of it in the band: 438.48 x 237.60 um (1.85:1), 51,816 um2
beside the partitions (top-route-13). The frozen RTL's unpacker needed all of
M4 in the band at the second inbound pair, and its detailed route did not
converge there (top-route-20), so the band gained another 4.05 um and the core
gave up 1.728 um of width: 436.752 x 241.65 um, a die of 1.80:1 with nearly
the same area (top-route-21).

On this outline the first global route (top-route-2) left about 10,000
tracks of overflow, three quarters of it over the inbound SRAMs, where the
top has only M6 to run east to west. A core as narrow as the partition row
allows (414.72 x 229.04 um, 1.8:1) raised the band to 60.3 um at nearly the
same area, but took the end columns from the inbound side's logic and
doubled the overflow in the east quarter (top-route-3). The 2:1 outline
stays, and global routing now keeps more of each layer, with which the
overflow was gone (top-route-4, section Layers and power).

The port strip exists because the partitions' link pins face the north die
edge. With the partitions flush against the core edge, the flow placed the
link ports' buffers in the end columns, and each of their nets ran along the
north edge over the partitions, where only M7 is free for the top. Global
routing of top-route-1 could not remove that overflow. In the strip, all 564
buffers sit within 5 um of their die pin (top-place-5).

Every macro is ``fakeregfile_128x64`` (8.36 x 33.6 um, 4,494 um2 for all 16),
in R0 except the east macro of each inbound pair (MY). The packer and
outbound writer sit in the west gaps, the unpacker and inbound fetch in the
east gaps. Over a macro only M6 runs east to west, so every net between two
gaps crosses the macros between them on M6. With eight inbound gaps the
placer put about 3,900 um2 of logic into the row, and global routing
overflowed over the inbound banks by 2,258 after 15 rounds (top-route-8).
The pairs halve the number of gaps, and the overflow fell to 125 after 10
rounds (top-route-11), but stalled at 100 beside the unpacker, at the two pin
edges that face the gap between the second and third pairs. The nets that
cross a vertical line below the partitions are most there (3,442 at
x = 330 um, against 1,264 at x = 200 um). The flow therefore closes two of
every five rows at those two edges, from inside the SRAM row up into the
band (``MCE_PLACE_RELIEF``), and the global route then ends without
overflow after 17 rounds at the same placed slack (top-route-12). The macro's Liberty is a single typical view,
so both modes of the top derate its cell delays by 1.64 late and 0.55 early
at every corner, and every timing or power figure that rests on it remains
an estimate. The factors are the widest delay ratio of the kit's LVT cells
to TT at 10 to 80 ps slew and 1 to 20 fF (1.56 at SS, 0.58 at FF, from
``scripts/derate_basis.py``) times the 5% on-chip variation, which the macro
derate replaces. They are pessimistic at TT, and the macro's own setup and
hold checks keep their typical values. Every SRAM rail is joined to
the grid by 20 or more via stacks.

Route band
----------

The band is sized by the east-to-west cut just east of ``u_part0``. About
1,040 wires cross it (estimate): the trace bus (272), the write ports of the
four outbound banks beyond the cut (288), the bank read data to the packer
(256), ``ib_*`` of ``u_part0`` with its return signals (95), and ``cfg_*`` and
``sts_*`` of the other three partitions (129). Horizontal tracks are M4 at 48
nm and M6 at 64 nm, 36.5 tracks per um of band height, and M6 over the SRAM
row adds 525 tracks. With 75% of each layer usable, a band of height H offers
0.75 x (36.5 H + 525) tracks, about 1,750 at the 49.5 um that the first
derived outline left. The trunk takes its tracks first, at double spacing. The
placed top of top-place-3 had 1,866 nets with pins on both sides of the cut
(``make cut-count``, ``scripts/report_cut.tcl``), 80% more than the estimate,
because the scan chains and the wider unit interfaces of the reworked top
cross it as well, and top-place-10 had 1,969. The band was therefore made
58.2 um high, which gives 1,985 tracks. M2 is left out of this count, so the
global route's congestion in the band was taken as the measure that decides.

On that band the global route of top-route-12 ended without overflow, with
2,309 nets across the cut, but detailed routing did not converge: 90,177
violations after the first pass, 36,836 and 35,221 after two optimization
iterations, where the partition went from 17,699 to 1,888 in its first
iteration. The first pass's markers (top-route-13) lie all over the band
and the SRAM row, about eight in each 4 x 4 um tile whatever the cell
density there, and more than half of them on M2: the global route had given
M2 more of its tracks than the cells' pins leave. The band was then made
69.0 um high, and the global route keeps 75% of M2 in place of 85%. It is
now 73.0 um high (top-route-21), which gives 0.75 x (36.5 x 73.0 + 525) =
2,392 tracks.

Pins
----

=====  ==============================================================  ====
Edge   Ports                                                           Pins
=====  ==============================================================  ====
North  ``link<p>_*`` (141 each), ``lclk<p>`` and ``rst_link<p>_n``     572
       straight above the pins of ``u_part<p>``
South  ``m_axis_*`` (292) in the west half, ``s_axis_*`` (292) in the  586
       east half, ``clk_core`` and ``rst_core_n`` at x = 227.88
West   ``trace_in`` (272), ``apb_*`` (88), ``pclk``, ``presetn``,      432
       ``scan_in`` (68), ``scan_en``, ``scan_mode``
East   ``trace_out`` (272), ``scan_out`` (68)                          340
=====  ==============================================================  ====

North and south pins are on M5, east and west pins on M4 and M6, over the
SRAM row and the route band.

Utilization
-----------

Top utilization is (top standard-cell area + SRAM area) / (core area -
partition outlines). The denominator is 99,447 - 52,367 = 47,080 um2, of
which 1,195 um2 are the blocked gaps. The target is 52%.


Clocking
========

=================  =====================  ========================  ==============
Clock              Sinks                  Insertion budget          Skew
=================  =====================  ========================  ==============
``clk_core``       top flops and SRAMs,   die pin to partition pin  100 ps over
                   partition core sides,  250 ps, partition         both levels
                   trace stages           internal 180 ps
``lclk0`` to       one partition each     die pin to partition pin  80 ps within a
``lclk3``                                 20 ps, partition pin to   partition,
                                          gate 220 ps, gate to      channel-clock
                                          region flops 100 ps       flops included
``pclk``           APB registers          300 ps                    50 ps (planned)
=================  =====================  ========================  ==============

Every sink of every clock is at most 595 ps from its die pin. The latencies
below are the plan's; the measured ones stand in section Open points and in
the run records.

``clk_core`` enters at x = 227.88 on the south edge, rises on its M7 tracks
to the middle of the route band and splits west and east on its M6 tracks.
Taps drop to each SRAM gap and rise to each partition's ``clk_core`` pin at
x = 74.3, 176.7, 279.1 and 381.5. The two outer partitions are about 250 um
of wire from the die pin and the two inner ones about 147 um. Every
partition pin is balanced to 250 ps. The partition's own tree is fixed at
hardening (180 ps), so its flops see at most 430 ps, and the top balances its
own sinks to 400 ps, which leaves 165 ps below the 595 ps limit and 30 ps
between the two levels' latest sinks, inside the 100 ps of skew.

The partition's budget was 150 ps until part-route-2, whose tree reached its
flops in 152.7 to 174.0 ps: one ``clk_core`` pin on the south edge drives about
3,000 core-side flops spread over the partition's 97 um width, through three
levels of BUFx4 to BUFx12. A shorter tree needs a wider top level of buffers
along the south strip, and 30 ps more inside the partition costs neither limit
above, so the budget follows the measured tree.

Each ``lclk<p>`` enters on the north edge straight above the ``lclk`` pin of
``u_part<p>``, about 1 um from it. Inside the partition every regional gate
gets 220 ps from the pin, the nearer ones through balance delay, so every
channel-clock flop sees 20 + 220 + 100 = 340 ps from the die pin, 255 ps
below the limit. A gate drives only the few channel-clock flops of its
channel. The ungated ``lclk`` sinks are balanced to the mean arrival at the
gated flops, 320 ps from the partition pin. The measured latencies are
checked against these budgets at sign-off.

Trunk plan
----------

Inside the partition (north up, coordinates in um from the die corner) the
link I/O registers and framers fill a strip along the north edge above
y = 112, and the crossing buffers and core-side registers a strip along the
south edge below y = 20. The eight channel regions lie between them in two
columns of four, 40.6 um wide, either side of a spine that holds the clock
controller, the TX and RX datapaths and the credit counters. The ``lclk`` pin
sits at the middle of the north edge.

The ungated ``lclk`` flops of the regions, the framers and the crossing
buffers take the stock clock tree from the pin. A regional gate drives only
the two hand-over flops of its channel (the inbound read pointer flag and the
reply toggle), and placement puts those beside the clock controller on the
spine, because the step decision reads them. Each gate therefore stands with
its two flops in one column on the spine, in channel order, and the clock
tree step fixes it there before the tree is built (``MCE_GATE_PLAN`` in the
partition's flow configuration). The gates hang on a short branch of their
own from the pin.

=======  ====================  ==============  ==============  ===============
Channel  Gate location (x, y)  Pin to gate     Gate to flops   Die pin to flop
=======  ====================  ==============  ==============  ===============
0        (40.5, 33.5)          220 ps          100 ps          340 ps
1        (40.5, 36.2)          220 ps          100 ps          340 ps
2        (40.5, 38.9)          220 ps          100 ps          340 ps
3        (40.5, 41.6)          220 ps          100 ps          340 ps
4        (40.5, 44.3)          220 ps          100 ps          340 ps
5        (40.5, 47.0)          220 ps          100 ps          340 ps
6        (40.5, 49.7)          220 ps          100 ps          340 ps
7        (40.5, 52.4)          220 ps          100 ps          340 ps
=======  ====================  ==============  ==============  ===============

The budgets are upper limits at SS. The gates' branch is shorter than the
register tree, so the channel clocks can arrive ahead of the ungated flops;
the 80 ps skew window over all ``lclk`` sinks, channel-clock flops included,
bounds that. Part-place-1 had left the gates and their flops at x = 39 to 41,
y = 33 to 53, so the column costs no more than 20 um of wire to any of them.

``pclk`` enters on the west edge next to the APB block and feeds only that
block, so its tree is small.

Crossings
---------

``lclk`` and ``clk_core`` meet only in the partition's crossing buffers,
credit counters, configuration and status crossings. ``pclk`` and
``clk_core`` meet only in the configuration and status handshakes at the top.
Every crossing is a two-flop synchronizer chain (Gray counters, level
handshakes, reset levels) or data qualified by one. Each is bounded with
``set_max_delay -ignore_clock_latency`` of at most one ``clk_core`` period,
with ``set_false_path -hold``. No clock groups and no blanket false paths are
used.


Timing budgets
==============

Targets are at SS, 0.63 V, 100 C with 5% OCV, and hold is also checked at FF.

Stall loop
----------

The path from a channel-clock flop through the credit compare, the empty and
full flags and the registered ``link_hold`` to its gate's enable must fit one
link cycle. The gate sees its clock 100 ps before the flops that launch into
it.

=============================================  ======
Item (SS, estimate)                            ps
=============================================  ======
Link period                                    1,280
Setup uncertainty                              -38
Skew within the partition's link domain        -80
Gate to region flops                           -100
Scan flop clock to Q                           -95
Clock gate enable setup                        -110
5% derate on the unshared clock latency        -17
Logic budget                                   840
=============================================  ======

The decision takes registered inputs only. The gate enable of every channel
is its own path group and must show positive setup slack at every corner.

Ports of the top
----------------

Port budgets count from the mean clock arrival at the port registers. Every
port is a plain flop at the pin, except ``m_axis_tready`` (section Packer).

==============================  ==========  ============  ==========  =======
Interface                       Edge        Clock         Outside     Inside
==============================  ==========  ============  ==========  =======
``link<p>_*``                   north       ``lclk<p>``   640 ps      602 ps
``m_axis_*``, ``s_axis_*``      south       ``clk_core``  380 ps      533 ps
``trace_in``, ``trace_out``     west, east  ``clk_core``  470 ps      443 ps
``apb_*``                       west        ``pclk``      4 ns (40%)  5.96 ns
``scan_in``, ``scan_out``       west, east  chain clock   200 ps      shift:
                                                                      9.6 ns
==============================  ==========  ============  ==========  =======

The inside figure is the period less the outside delay and the setup
uncertainty. Scan ports carry nothing in the functional mode, so their
functional budget only bounds them and leaves most of the cycle to the wire
from a partition pin to the die edge. The partitions' ``lclk`` chains need
that, because their last flops are clocked a partition's tree (about 250 ps)
after the ``lclk<p>`` pin, and the top's mean arrival does not see inside the
partition. In the shift mode every port keeps 380 ps outside of 10 ns. Stage 1 to stage 2 of the trace bus spans about 400 um in one
``clk_core`` cycle.

Ports of the partition
----------------------

Every port of the partition is registered at its pin.

==================================  ============  ==================
Ports                               Clock         Outside (in, out)
==================================  ============  ==================
``link_*``                          ``lclk``      680 ps, 950 ps
``ob_*``, ``ib_*``, ``cfg_*``,      ``clk_core``  565 ps
``sts_*``
==================================  ============  ==================

The link ports take the top's 640 ps plus 40 ps for the top's port buffer and
the wire from the die pin down to the partition pin. The top has no ``lclk``
registers of its own, so it times the link outputs from the edge at its die
pin, and the partition's own tree (247 ps mean arrival in part-route-1, plus
20 ps to the partition pin) counts against them. The link outputs therefore
leave 950 ps outside the partition in the functional mode, counted from the
partition's mean arrival, and the inputs keep 680 ps.

Each core-side port is one register hop between the partition's pin register
and a top register that is placed in the route band within 15 um of the pin.
The partition keeps 40% of the 941 ps period (376 ps) for its register and
up to 10 um of wire, so its constraints put 565 ps outside. The top takes the
other 60% (565 ps), because its side also carries up to 100 ps of
``clk_core`` skew between the levels and the longer wire in the band.


Scan
====

Synthesis maps every flop to a cell with a scan twin, and the flow swaps it to
``SDFH`` and stitches chains by location after global placement. A chain has
one clock and at most 1,000 flops, and no chain ends on the first stage of a
synchronizer. Reset synchronizers are bypassed by ``scan_mode``. Every
regional gate's test enable is driven by ``scan_en``, so every channel clock
runs in shift. The shift mode runs every clock at 10 ns with ``scan_en`` at
1.

A partition has 12 chains (2 on ``clk_core``, 10 on ``lclk``). part-place-1
stitched its 10,464 scan flops into chains of 752 to 896 flops. The top has
70 chain ports (``TOP_SCAN_CHAINS`` = 22): partition p uses ``scan_in`` and
``scan_out`` [p x 12 +: 12], the top's ``clk_core`` flops use [68:48] and its
``pclk`` flops use 69. The top's 19,040 ``clk_core`` flops in top-place-2
overfilled nineteen chains, so there are now 21 of them, about 910 flops each
at that count.


Layers and power
================

Partitions route on M1 to M6 and carry power on M1 rails and M5 and M6
straps, with power pins on M6. The top routes signals up to M7 and carries
power on M8 and M9 as well. M7 straps join the top to each partition's M6
power pins. M5 straps cross every SRAM to reach its M4 rails.

The static IR drop limit of 3% per rail is shared out as 0.6% inside a
partition and 2.4% at the top, because the drops of the two levels add. A
partition is fed at its own pins over its whole area and is estimated at
about 0.2%. The SRAM row draws 16 x 3 mW = 48 mW in a strip along the south
edge, the densest load of the top, so the top takes the larger share. M8 and
M9 stay at full width over the SRAM row, and feed points sit above it.

The top is fed from the chip's flip-chip bumps, not over its whole M9 grid.
VDD and VSS bumps alternate every 21.6 um in x, each centred on an M9 strap
of its rail, in five rows 50 um apart from the SRAM row (y = 18 um)
northwards. Each rail so has a bump every 43.2 um in x. Each bump's pad is a
16 um square, and its feed points are the M9 straps of its rail under the
pad, a point every 1.6 um along each of them. ``scripts/bump_points.py``
writes these points into ``signoff/mce_top.bumps.toml``, which the top's
sign-off configuration includes.

M8 and M9 carry only power, as a pair of 1.6 um straps every 5.4 um on each
(30% of each layer for each rail); the pitch divides the bumps' 21.6 um, so
every pad stands over three straps of its rail. The first routed top
(top-route-6) had a pair every 21.6 um and one feed point per bump, and read
7.91% at sign-off: the drop lay in the straps between the bumps, 50 to 55 mV
over the whole SRAM row and 17 to 20 mV even in the port strip. An estimate
on the placed top of top-route-5 compared the grids before the next run
(top-ir-1, ``flow/scripts/ir_estimate.tcl``: OpenROAD's grid analysis with
the kit's layer resistances, 145 mW from a uniform activity of 0.2, against
sign-off's 325 mW from the workload). With one point per bump the old grid
read 2.46% and the new 0.77%; with the 16 um pads 1.35% and 0.50%. Sign-off
read 3.2 times the estimate on the old grid with one point per bump; at that
ratio only the new grid with the pads stays below the 2.4% share (about
1.6%).

Global routing of the top keeps 75% of M2 and M3, 95% of M4, all of M6 and
85% of M5 and M7 for signals. With the partition's shares (55% of M2, 65%
of M3, 80% of the rest) the top overflowed by about 10,000 tracks
(top-route-2). With 75% of M2, 70% of M3 and 95% of M4 and M6 it still kept
44 tracks after 30 extra iterations, and with the present shares the
overflow was gone after 11 (top-route-4).

LVT is the main flavour, for flops, clock buffers and the port drivers. SLVT
cells stay at or below 35% of the cells at each level.


Verification
============

Testbench
---------

The self-checking top-level testbench and its reference model are written
from this specification, independently of the RTL, and check each partition
where it stands in the top. Run every test with ``make bench`` or one with
``+test=NAME``. All eighteen runs pass on commit dcf5655, in 36 s together.
Sign-off's bench list holds
at most twelve runs, so it runs ``core_reset_resend`` after ``core_reset``,
``link_reset_errors`` after ``link_reset``, and ``aligned_short`` and
``short_phases`` after ``short_in_phase``, in one run each. It leaves out
``credit_gray_step`` and ``reset_between_edges``.

In every run the reference model checks that each channel's messages arrive
in order and once. ``make bench`` also binds two checks into each partition.
``tb/mce_gray_check.sv`` fails a run when ``ob_credit_gray`` or
``ib_slot_gray`` of a channel changes in more than one bit between two
``clk_core`` cycles outside a reset or flush. ``tb/mce_reset_level_check.sv``
fails a run when ``core_cross_reset`` of the reset control changes other than
at a rising ``clk_core`` edge, or ``link_cross_reset`` other than at a rising
``lclk`` edge, because each must come from a flop on its own clock. Changes
before the first edge of the clock are not judged. Sign-off does not accept a
bench that reaches inside the design, so its runs go without both checks, and
the two runs that depend on them fail when they are left out.

A run can start the engine again from power-on with other clock phases. The
testbench then drains the traffic, asserts every reset at a rising edge of
its own clock, stops all clocks for 100 ns and restarts each from its own
offset with the timing of power-on. With ``+phase_draw=N`` the offsets of
``clk_core`` and of each ``lclk`` are drawn from N at power-on, in whole
picoseconds within one period, and ``+phase_draws=N,M`` makes
``short_phases`` replay other draws. A draw gives the same rates either
way, which was checked for draws 1 to 200.

=======================  ==========================================================
Run                      Content
=======================  ==========================================================
``workload``             Lengths 1 to 8 mixed on every channel of every link, the
                         host within its credit, the board answering every tick
                         with a reply of the same length. Prints ``FIGURE
                         ob_gbps`` and ``FIGURE ib_gbps`` (link words over four
                         links, at least 196 Gb/s each) and gives the activity
                         for power. Each channel must get at least three
                         quarters of an even share of its link's inbound
                         messages.
``short_in_phase``       1-unit messages on every channel, all starting in phase
                         right after reset, then 2-unit messages. Both rates are
                         checked both ways.
``long_messages``        8-unit messages with the rate checked both ways, then a
                         phase with random ``m_axis_tready`` that fills 16-beat
                         bursts (at least 40 bursts of 15 or 16 beats).
``core_reset``           ``rst_core_n`` alone in mid-traffic for 200 cycles, 24
                         cycles and half a cycle, with OP messages partly
                         drained or partly received. RESTART and MARK, and an
                         access on every port in the first cycle after reset.
``link_reset``           Each ``rst_link<p>_n`` alone in mid-traffic with port
                         registers full and messages staged in the packer while
                         ``m_axis_tready`` is low. Staged messages arrive whole
                         and in order, and no other message from before the
                         reset is delivered after it. Reads and enable writes
                         during a long reset, first-cycle accesses.
``apb_reset``            ``presetn`` alone in mid-traffic, reload after an odd and
                         an even number of writes, readback, first-cycle access.
``link_hold``            A long ``link_hold`` on link 0 while the host sends to all
                         32 channels. Links 1 to 3 keep their inbound rate.
``tready_low``           ``m_axis_tready`` held low and released, then 8-unit
                         messages with random ``tready`` in 16-beat bursts.
                         Nothing is lost or duplicated.
``framing_errors``       Malformed headers from the board, link reset pulses of
                         half a cycle to 6 cycles at each word of a message, host
                         bursts with malformed headers, a new ``tuser`` inside a
                         message and a message past ``tlast``, then recovery.
``round_trips``          100 request and reply round trips on one channel and on
                         all. The first message to an idle channel steps. A
                         channel whose reply is withheld holds its messages while
                         the others keep stepping.
``credit_restart``       Host credit across link and core resets: each link reset
                         in turn while the others carry traffic and the host
                         leaves gaps inside its bursts, credit of discarded words
                         returned, RESTART and MARK, the first burst after a core
                         reset accepted. 88 link resets meet host messages of the
                         partition inside the unpacker. The first long message
                         starts at each unit of a beat, and the reset steps from
                         5 beats ahead of it to 5 cycles after its first beat,
                         with short messages of both partitions in the same
                         beats. After each reset all credit is back,
                         ``IB_FREE_g`` reads 32, later messages arrive whole and
                         ``HOST_ERRORS`` has not moved. Eight more link resets
                         meet a credit overrun on a disabled, full channel,
                         which holds ``s_axis`` with a long message of the
                         reset partition open across the stalled beat. The
                         overrun is on the reset partition in four of them and
                         on the next partition in the other four, where the
                         stall outlasts the flush. Neither the open message nor
                         a message of the reset partition held behind the
                         overrun arrives, ``s_axis`` resumes during the flush
                         only when the overrun is on the reset partition, each
                         overrun counts once, all credit comes back and no
                         CREDIT message carries more than 32 words.
``trace_config``         Trace latency of exactly 2 cycles, channel enables,
                         disabled channels never step, a host credit overrun,
                         APB error responses.
``core_reset_resend``    One-word messages on one channel, and a reset just
                         after the last tick: ``rst_core_n`` alone for 30, 24,
                         3, 2 and 1 cycles, 200 cycles and under half a cycle,
                         one round with a reply withheld, and ``rst_link<p>_n``
                         alone in four rounds. Then ten rounds under traffic on
                         every channel with each reset alone and both
                         overlapping in either order. The resets fall just after
                         an ``lclk`` edge, where a ``clk_core`` edge follows
                         within 0.1 to 0.3 ns. No message reaches the board
                         twice.
``link_reset_errors``    Stray RX words before a 300 ns link reset, words on
                         about half the cycles of a 200 ns link reset, and 100 ns
                         link resets from the first to third word of a 5-word
                         reply. ``LINK_ERRORS_p`` fails or reads 0 from 100 ns
                         into each reset until 1 us after it, and counts 1 for
                         one stray word after it.
``credit_gray_step``     ``m_axis_tready`` low until a channel's outbound FIFO
                         is full, then released, so that the packer frees four
                         words of one channel in a cycle. Then every channel
                         alike, then random ``tready``.
``aligned_short``        The engine restarted with all four ``lclk`` on the
                         same edges. Global channel g first gets (8 - g mod 8)
                         mod 8 1-unit messages, which leaves its inbound write
                         pointer at -g modulo 8. The host then sends 1-unit
                         messages in strict channel order in full 16-beat
                         bursts, waiting for credit rather than passing over
                         a channel, so every beat holds four consecutive
                         channels at units 0, 2, 4 and 6. Both link rates
                         must reach 196 Gb/s over 2 us. Prints ``FIGURE
                         aligned_ob_gbps``, ``aligned_ib_gbps`` and
                         ``aligned_tready_low_share``, the share of cycles
                         with ``s_axis_tvalid`` 1 and ``s_axis_tready`` 0.
``short_phases``         The traffic of ``short_in_phase`` from power-on at 17
                         phase draws in turn (see Clock phase sweep), with
                         both rates checked at each. Prints ``FIGURE
                         phase_draw_N_unitL_ob_gbps``, ``_ib_gbps`` and
                         ``_tready_low_share`` for the 1-unit and the 2-unit
                         window (L = 1, 2) of each draw.
``fetch_refusal``        Three restarts of the engine with ``clk_core`` at
                         942 ps and the four ``lclk`` at 1280, 1282, 1282 and
                         1280 ps, at phase draws 48 and 299 with 1-unit
                         messages and draw 211 with 7-unit messages. The host
                         sends from the MARK on. Both link rates are measured
                         over 6 us from 4 us after start-up and must reach
                         196 Gb/s. Prints ``FIGURE
                         fetch_refusal_draw_N_unitL_ob_gbps`` and ``_ib_gbps``.
``reset_between_edges``  Under traffic, ``rst_core_n`` asserted at a falling
                         ``clk_core`` edge, ``rst_link1_n`` at a falling
                         ``lclk1`` edge, then a core reset of 80 cycles with a
                         link 2 reset inside it and a link 3 reset of 40
                         cycles with a core reset inside it, each pin falling
                         at a falling edge of its clock. Every channel must
                         step again after each. Fails only in ``make bench``,
                         where the reset level check judges the crossing
                         levels, and fails without that check because it then
                         sees no change of either level.
=======================  ==========================================================

A reset pulse of half a cycle covers no clock edge. The reference model
skips its check at the one edge that ends such a pulse, because the design
may take either state there.

After a link reset the reference model forbids every host message of the
partition whose first beat was taken before the reset ended. The flush drops
the rest of a message that it finds open and lasts beyond the reset pin, so
no such message may reach the link, whole or in part.

Up to commit a467e69 two outcomes of the overrun rounds broke a rule of this
specification, and ``credit_restart`` only counted them. A message of the
reset partition that waited behind another partition's overrun until the
flush had ended reached the board, in 4 of 4 rounds, although no message from
before a link reset may reach either side after it (section Link reset). A
flush that found a full FIFO and dropped its overrun message returned 37
words in one CREDIT message, where section Message header of *Toulouse-MCE
Interface* allows 1 to 32. The run ``credit_restart_strict`` checked both
rules and failed (first error ``malformed CREDIT ch 5 ... payload 37``).
Both are fixed at commit f7149fe, in the unpacker's drop flags and the
packer's 32-word cap (sections Unpacker and Packer). ``credit_restart`` now
checks both rules and passes, and ``credit_restart_strict`` is another name
for the same run. With only the cap in place the run fails in the four rounds
with the overrun on another partition, on the held message.

Clock phase sweep
-----------------

On commit 97b0e1a the traffic of ``short_in_phase`` and of ``aligned_short``
passed from power-on at each of phase draws 1 to 200, ``short_in_phase`` at
196.8 Gb/s or more with 2-unit messages and ``aligned_short`` at 199.7 Gb/s
or more each way. ``short_phases`` replays draws 62, 71, 120, 122, 137, 317,
359, 437, 478, 503, 580, 611 and 689, at which the 2-unit rate of an earlier
RTL stayed under 196 Gb/s, and draws 1, 2, 83 and 812. Its lowest rate is
196.9 Gb/s. It takes 7 to 12 s, depending on the load of the machine.

The testbench has these known limits:

* The host model picks channels round-robin, so the bank conflicts of the
  unpacker under random channels are not exercised.
* The board always answers at once. A slow board is modelled only through
  the withheld reply.
* For 300 ns after each reset, new messages may be lost without failing the
  run.
* The first access after ``presetn`` and after a core reset is accepted with
  either outcome, as long as it is consistent.
* The starved outbound credit of review finding 4 cannot be produced from the
  ports, so the withheld reply stands in for it.
* ``aligned_short`` cannot read the inbound write pointers from the ports. It
  sets them only through the count of preload messages, which assumes that
  every pointer is 0 after power-on and moves one word per 1-unit message.
* No phase draw of 1 to 1000 lowered the 1-unit rate of ``short_in_phase``
  below 199.8 Gb/s, so its draws do not cover a 1-unit shortfall. The draws
  move ``clk_core`` and the four ``lclk`` only. ``pclk`` and the start of the
  traffic keep their power-on timing.
* Only ``fetch_refusal`` starts the traffic with the MARK and runs the links
  at unequal periods. Its three draws are clock phases in which the fetches
  met in the same banks every round before a refused header was passed
  over. On commit 97b0e1a a sweep of its clocks gave none under 196 Gb/s in
  1,000 draws with 1-unit messages (lowest 199.5) and in 200 draws of each
  length from 2 to 8 (lowest 196.7). These sweeps ran a copy of the bench
  and are not part of it.
* Every rate is measured over a window of 1 to 2 us, which gives a step of
  0.064 Gb/s per link word.
* A channel keeps its bank rotation while it holds words. A host that keeps
  chosen channels backlogged, with write pointers that put their next words
  in one bank, can still make them meet there. No run sends such traffic.
* No run makes several partitions write one outbound bank in step. In the
  runs measured ``ob_ready`` stays low for a cycle at most, and two replies
  of one channel never reach the top's input in consecutive cycles.
* The reset level check and the Gray step check need a bench that binds
  into the partition, which sign-off's bench does not allow.

Mutant check
------------

The sign-off mutant check inserts faults into the RTL as Yosys reads it and
runs the testbench against each. For the top, at commits c4627f5 and
088506f, it catches 28 of 30 mutants and 19 of 20 control mutants, against
thresholds of 85% and 70%. At commits 2016e19 and ad2c3a8 it catches 29 of 30 and 19
of 20, and its two survivors are the ``mce_ib_fill`` ones below. The three
survivors below change nothing that a port can show:

===================================  ==========================================
Mutant                               Why no test at the ports catches it
===================================  ==========================================
``mce_ib_fetch`` line 105, bank      the bank is read in every cycle, but the
request stuck at 1                   address still comes from the granted
                                     requests, and a sender uses read data only
                                     two cycles after its own grant
``mce_ib_fill`` line 101,            the inverted term drives the write enable
``fill_write`` inverted              of word 0 only, where ``word_index`` is
                                     0, which it is only before the first
                                     inbound word after power-up, and that
                                     slot is written again before it is full
``mce_ib_fill`` line 91, ``stray``   a word of another channel can enter a
stuck at 0                           message only when the fetch abandons one
                                     on a flush, and every flush resets the
                                     crossing, which clears the open message
===================================  ==========================================

The bank rotation of commit dcf5655 left three more survivors at commit
96a87f7. Each was applied by hand to a copy of the RTL (for the outbound one,
in partition 1's input queue only, as drawn) and every one of the eighteen
runs passes with it.

===================================  ==========================================
Mutant                               Why no test at the ports catches it
===================================  ==========================================
``mce_unpacker`` line 832,           the channel of the last message that ran
``alloc_take && continue_write``     across a beat counts as written in every
stuck at 1                           cycle, so it is never marked empty and
                                     keeps its rotation until another message
                                     runs across. Words are still placed and
                                     read with one rotation, and one channel
                                     adds at most a stall cycle in the beats
                                     that hold it
``mce_unpacker`` line 517,           messages into empty channels start on the
``load_count + 1'b1`` with bit 0     bank of their first unit, which still
inverted (control)                   keeps the messages of a beat apart. Only
                                     the move from beat to beat is lost, which
                                     costs stall cycles but no rate
``mce_ob_input`` line 129,           not caught, and not shown to be
``!capture_select[c]`` inverted      unreachable (see below)
===================================  ==========================================

The load count mutant raises the share of cycles in which a beat waits on
``s_axis_tready`` in ``aligned_short`` from 0 to 0.070. With each length
from 1 to 8 in turn it rose from 0.042 to 0.078 at most. The rates stayed
within 1.2 Gb/s of the unmutated RTL and at 196.4 Gb/s or more, because the
unpacker needs only 0.735 beats a cycle. The open channel mutant moved no
figure at all.

The outbound mutant marks a channel empty only in the cycle after a word
enters an empty channel. A message of the same channel captured in that
cycle turns the channel while the first word is unread, and the packer then
reads that word from the wrong bank. This needs two one-word replies of one
channel at the top's input in consecutive ``clk_core`` cycles. The second
tick waits until the first reply has left the outbound port register, so the
two replies enter the crossing buffer about six ``lclk`` cycles apart, and
they are read back to back only if ``ob_ready`` stays low over that gap.
``ob_ready`` falls only while four words wait in the partition's input queue
behind busy bank slots. In nine of the runs, measured on an instrumented
copy, the shortest gap between such replies is 8 cycles, and ``ob_ready``
stays low for at most 1 cycle outside a flush. A trial run that held
``m_axis_tready`` low and lined up the next word of every channel on one
bank kept it low for 8 cycles at most, and the two replies still came 8
cycles apart. Several partitions would have to write one bank
in step for longer than that, which the protocol does not rule out, so the
mutant stays listed as a survivor.

A fourth survivor at commit e5cfbec, ``pick_last[1]`` of partition 0's fetch
stuck at 1, made the fetch skip channels 1, 2, 5 and 6 whenever several
headers waited at a pick. In the ``workload`` window it left one channel of
link 0 with 21 of 522 inbound messages, where every channel of the design
gets 62 to 66. The ``workload`` run now checks each channel's share and
catches it.

Each of the unpacker's three flush copies in ``mce_unpacker`` was also tied
to 0 in a copy of the RTL and run against the testbench of commit 0ff770d.

==================  ============================================================
Copy tied to 0      Result
==================  ============================================================
``flush_pointer``   ``credit_restart`` fails from its eleventh link reset on:
                    ``IB_FREE_26`` reads 27 words, the credit of a dropped
                    message comes back twice, and the dropped message reaches
                    the link. ``framing_errors`` fails too.
``flush_alloc``     ``credit_restart`` fails in its first overrun round on the
                    next partition: the open message reaches link 0 and
                    ``IB_FREE_4`` reads 37. ``framing_errors`` fails too,
                    because inbound traffic stops after two overruns that
                    the host never made.
``flush_commit``    every run passes
==================  ============================================================

The other runs pass in each case. Before ``credit_restart`` had its 88 link
resets, it passed with ``flush_pointer`` tied to 0, and so did
``link_reset``.

The commit copy cannot be seen at the ports. The three copies and the fetch's
own copy take the flush on the same edge, and the allocation copy already
drops every message allocated during the flush. The commit copy therefore
decides only for a message allocated before the flush and committed during
it. That commit follows the allocation within a few cycles (at most 3 in any
run, measured on an instrumented copy), while a flush lasts at least 14
cycles (a link reset of half a cycle). During the flush the fetch moves its
read pointers to the commit pointers and returns the credit of the
difference, so such a message is emptied and its credit returned, as if the
commit copy had dropped it.

The partition's own check draws its mutants from ``mce_part`` alone and runs
the same twelve runs, with each partition in its place in the top. At commit
63b05ab it catches 27 of 30 mutants and 19 of 20 control mutants. With the
``workload`` run alone it caught 23 of 30, so every run must stay in the
partition's bench list. The ``framing_errors`` run idles the last channel on
even links and the first on odd links, because a reply decode stuck open on
channel 0 went unseen while only channel 7 got unexpected replies. These
survivors remain:

===================================  ==========================================
Mutant                               Why no test at the ports catches it
===================================  ==========================================
``mce_cdc_handshake`` line 47,       the status copy is taken one lclk cycle
``src_req_seen`` inverted in the     earlier, and while the first transfer
status crossing                      after a reset is taken the link side
                                     does not step, so the free slots it
                                     carries are the same
``mce_link_state`` line 45,          the link crossing reset ends only after
``credit_live`` set without a        the core side's flush has reached lclk,
noted flush                          so ``flush_noted`` is already set. This
                                     rests on the reset timing, with about
                                     two lclk cycles to spare after a core
                                     reset of half a cycle, and is not proved
``mce_reset_sync`` line 25, scan     shows only while ``scan_mode`` is high,
bypass of the core reset stuck off   which every functional run holds low
``mce_ob_drain`` line 48, queue      the drain takes the head entry at once,
written while idle (control)         so at most ``CHANNELS`` - 1 entries wait
                                     and the idle write never lands on one
===================================  ==========================================

The check first runs the bench on the RTL as Yosys reads it, without a
mutant. That run found a difference between the two readings of the packer
(indices written as ``3'(lane - 1)`` keep the sign of the integer, which
Yosys reads as a negative index), and every index of that kind now wraps
with a modulo instead.

Coverage
--------

``make coverage`` (``scripts/coverage.sh``) builds the testbench with
Verilator's line coverage, runs its twelve runs and merges their counts. It
reports the line points (one per block) and the branch points (each arm of
an ``if`` and ``?:`` and each case item) of every file in ``rtl/``. A point
counts once however many instances share it. The script fails below 90% of
either kind, and CI runs it after the mutant check. The points that no run
reaches are listed in ``build/coverage/uncovered.txt``.

At commit ad2c3a8 every file reaches 100% except these:

======================  ====================  ====================
File                    Line points           Branch points
======================  ====================  ====================
``mce_reset_sync``      1 of 1                3 of 4
``mce_unpack_parse``    21 of 21              34 of 36
``mce_unpacker``        93 of 94              129 of 132
All of ``rtl/``         510 of 511 (99.8%)    616 of 622 (99.0%)
======================  ====================  ====================

The missed arm of ``mce_reset_sync`` is the ``scan_mode`` bypass, which no
functional run sets. Note that these points are coarse: ``trace_config``
alone reaches 98.5% and 96.6%, because most blocks are entered in every
cycle, so the mutant check remains the better measure of the stimulus. With
``--min 100`` the script fails, as it must.

Four-state reset run
--------------------

``make reset-xcheck`` (``scripts/reset_xcheck.sh``) simulates ``mce_top``
in Icarus with four-state values. Every reset is held for 200 ns with the
inputs idle and every clock running at its own period, and then all are
released together. ``m_axis_tready`` is held at 1. From 8 cycles after the
release, every control output must be 0 or 1 at every cycle of its clock for
3 us, and exactly one RESTART beat must appear. The SRAM contents start
unknown, as in silicon.

=============  ==============================================================
Clock          Control outputs
=============  ==============================================================
``clk_core``   ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tuser``,
               ``m_axis_tkeep``, ``s_axis_tready``, ``scan_out``
``lclk<p>``    ``link<p>_tx_valid``, ``link<p>_tx_sop``, ``link<p>_tx_step``
``pclk``       ``apb_pready``, ``apb_pslverr``
=============  ==============================================================

Data outputs are checked only where a valid qualifies them: the kept units
of a valid ``m_axis`` beat, ``link<p>_tx_data`` with ``tx_valid`` and
``apb_prdata`` with ``apb_pready``. ``trace_out`` has no reset and is not
checked.

Icarus 13 elaborates the partition's RTL but not nine units of the top,
where a variable indexes an array of packed vectors inside a procedure. The
script therefore has Yosys elaborate the top into processes and muxes, with
``mce_part`` left as a black box, and runs that netlist with the partition's
own RTL. Note that a mux spreads an unknown select where an ``if`` in the
RTL would take the else branch, as gates do.

At commit e5cfbec the run fails. ``m_axis_tvalid``, ``m_axis_tlast``,
``m_axis_tuser`` and ``m_axis_tkeep`` turn unknown 25 cycles after the
release and stay unknown. The packer's grant registers (``current_channel``,
``current_read``, ``current_end``, ``next_channel``, ``next_read`` and
``next_end``) have no reset, so the read tag of the RESTART word carries an
unknown bank, and ``mce_pack_align`` cannot place the inserted word. Its
length, the unit count and then the beat pointers of ``mce_pack_beat``
become unknown. In silicon every bank value gives the same length, but a
gate-level simulation shows the same unknowns. With those six registers
reset in a local copy of the packer, the run passes and sees one RESTART
beat. Every link, APB and ``s_axis`` output is known throughout.

The run was seen to fail on ``tests/cases/reset_xcheck/mce_framer_tx.sv``, a
copy of the framer whose ``send_valid`` has lost its reset:
``scripts/reset_xcheck.sh --unit tests/cases/reset_xcheck/mce_framer_tx.sv``
reports ``link<p>_tx_valid`` and ``link<p>_tx_sop`` unknown on every link.

Scan shift run
--------------

``make scan-flush`` (``scripts/scan_flush.sh``) checks the chains of a
stitched netlist. It traces each chain from ``scan_out`` back to
``scan_in`` through buffers, inverters, ``SDFH`` flops and, at the top, the
partitions' own chains, which gives the chain's length, clock and polarity.
Every ``SDFH`` must lie on exactly one chain. A chain with an odd number of
flops inverts, because the ``SDFH`` has only ``QN``. A generated bench then
shifts 0011 repeated and then its complement through every chain at once,
offset by the chain's index, with ``scan_mode`` and ``scan_en`` at 1 and
every chain clock at 100 MHz, and checks every ``scan_out`` at every cycle
after the chain's length. The flops and clock gates are modelled with
nonblocking assignments, because the kit's UDP flops race with a gated clock
in a zero-delay run.

By default ``make scan-flush`` writes the partition's placed database as
Verilog and checks it. For the top, give both netlists::

    make scan-netlists
    make scan-flush NETLIST=build/scan_flush/mce_top.v PART_NETLIST=build/scan_flush/mce_part.v

Sign-off passes the routed netlists in the same way. Verilator is the
default simulator, and ``--icarus`` runs the partition in four states.

=================================================  ======  =================  ======
Netlist                                            Chains  Flops per chain    Result
=================================================  ======  =================  ======
``mce_part``, part-place-1                         12      752 to 896         pass
``mce_top``, top-place-2, with part-place-1        68      442 to 992         pass
=================================================  ======  =================  ======

The partition has 2 chains on ``clk_core`` and 10 on ``lclk``, and chains 1
and 2 invert. At the top, chains 0 to 47 run through the partitions on
``clk_core`` and ``lclk0`` to ``lclk3``, 19 chains run on ``clk_core`` and
one on ``pclk``. top-place-2 predates the 21st ``clk_core`` chain, so the
top with 70 chain ports has not been run, nor has any routed netlist.

``tests/cases/scan_flush/break_chain.sh`` writes two broken copies of a
netlist, and the script fails on both. In ``si_moved.v`` one flop's ``SI``
is moved to its own ``D`` net, the trace reports chain 3 broken with 593
flops on no chain, and the shift fails that chain. In ``se_low.v`` the same
flop's ``SE`` is tied low, the chain still traces whole, and the shift fails
chain 3 at every checked cycle.

Protocol models
---------------

Two Murphi models in ``model/`` check the link protocol at the smallest size
at which requests collide: the message and credit protocol of one link with
two channels, and the clock controller's step pipeline cycle by cycle. Run
them with ``make model``, outside CI. Both finish with no error. The message
model found three faults of the core reset, and the rules in section Core
reset are their fixes. The decisions taken while writing them are stated in
sections What a tick hands over, Board contract and Link reset. What each
model leaves out is listed in *Toulouse-MCE Protocol Models*.

Sign-off
--------

Sign-off is the installed ``signoff`` command with one configuration per
level (``signoff run signoff/mce_part.toml`` and ``signoff run
signoff/mce_top.toml``). ``make signoff`` rebuilds both levels from a clean
checkout and runs it with the project's own scripts:

* a scan shift simulation through every chain
* a four-state Icarus run in which no control output is unknown after reset
* flat timing across the hierarchy
* insertion delay and skew per clock, held against the clocking budgets
* utilization and SLVT share at each level
* ``scripts/check_floorplan``, which runs in CI after global placement and
  holds the placed design to utilization, keep-outs, pin sides, macro
  orientation, scan chains and routing layers.

CI runs the bench, the mutant check, the early sign-off of each level and the
flow through placement of the partition.

Physical checks and flat timing
-------------------------------

Two scripts hold the layout to the targets that sign-off does not measure.
``scripts/check_physical.tcl`` reads one level's database in OpenROAD, and
``scripts/flat_timing.tcl`` times the top with its four partitions in OpenSTA.
Each prints a line for every item, ends with ``PASS`` or ``FAIL`` and exits
with status 1 on a failure or when an input is missing. Run them after
routing with::

    make -f flow/flow.mk -f scripts/checks_physical.mk physical-part physical-top flat-timing

By default they read the flow's final results (``6_final.odb``, ``.v`` and
``.spef``). To check sign-off's layout instead, point ``FLAT_TOP_NETLIST``,
``FLAT_PART_NETLIST``, ``FLAT_TOP_SPEF`` and ``FLAT_PART_SPEF`` at its
``OUT/layout/final.v`` and ``OUT/parasitics/CORNER.spef``, and
``PHYSICAL_PART_ODB`` or ``PHYSICAL_TOP_ODB`` at any database. With
``PHYSICAL_PART_SPEF`` empty the parasitics are estimated from the placement,
and ``PHYSICAL_CHECKS=area`` leaves out the clock checks on a database that
has no clock tree yet.

The physical check measures each clock at SS with the functional constraints
read as sign-off reads them, clocks propagated and the 5% derate applied. The
insertion delay of a sink is the late arrival of the rising edge at its clock
pin, counted from the level's clock pin. Skew is the spread of these
arrivals over the sinks of one clock. A sink is a register or SRAM clock pin,
or a partition's clock pin at the top. A clock whose pin still drives more
than eight loads directly has no tree, and the check fails. Fill, decap and
tap cells are left out of every count, so that a routed database is measured
like the placed one in ``scripts/check_floorplan``.

======================  ===============================================  ==================
Item                    Measured as                                      Limit
======================  ===============================================  ==================
Utilization, partition  standard-cell area / core area                   58% +- 3
Utilization, top        (standard-cell area + SRAM area) / (core area -  52% +- 3
                        partition outlines)
SLVT share              SLVT cells / standard cells, by count            35% at most
Partition ``clk_core``  insertion delay, skew                            180 ps, 100 ps
Partition ``lclk``      insertion delay, skew (channel-clock flops       320 ps, 80 ps
                        included)
Top ``clk_core``        insertion delay to the top's sinks, to each      400 ps, 250 ps,
                        partition pin, skew over the top's sinks         100 ps
Top ``lclk<p>``         insertion delay to the partition pin             20 ps
Top ``pclk``            insertion delay, skew                            300 ps, 50 ps
Regional gate           ``lclk`` pin to the gate's clock pin             220 ps
Channel clock           gate's clock pin to each of its flops            100 ps
Gate location           gate centre within 1 um of the location in the   table in section
                        trunk plan, in x and in y                        Trunk plan
Gate enable             setup slack of path group ``gate_enable_<c>``    positive
======================  ===============================================  ==================

The flat timing links ``mce_top`` with the partition netlist in each of the
four instances and reads the partition's SPEF once for each instance. It reads
the top's functional or shift constraints, then repeats the partition's
crossing bounds (synchronizer first stages, crossing buffer words and
handshake vectors) for each instance, because the top's constraints reach
only its own synchronizers. ``make flat-timing`` runs one session for each
mode and corner (functional and shift, SS and FF). Each session reports the
worst and total negative slack of every path group for setup and hold, lists
the ten worst setup and hold paths through the partition pins, and fails on
any of these:

* a negative slack in any path group
* a sink of any clock later than 595 ps from its die pin, partitions included
* ``clk_core`` skew above 100 ps over the sinks of both levels
* ``lclk<p>`` skew above 80 ps over the sinks of ``u_part<p>``, channel-clock
  flops included.

``tests/cases/checks_physical_fail.sh`` runs six bad inputs and passes only
if each of them fails: a wrong utilization target, a low SLVT limit, and for
each script a layout without a clock tree and a missing SPEF. It takes about
15 minutes, most of it in the flat run.

These runs were made. The flat runs rest on estimated parasitics of the top
and on a top clock tree built without timing repair, so their figures are
estimates.

==================================  ============================================  ======
Run                                 Figures                                       Result
==================================  ============================================  ======
Physical, partition, part-place-1,  utilization 56.9%, SLVT 17.6% (7,688 of       PASS
area only                           43,736 cells)
Physical, top, top-place-2, area    utilization 55.0%, SLVT 6.3% (7,667 of        PASS
only                                121,975 cells)
Physical, partition, routed by the  utilization 62.6%, SLVT 15.1% (7,696 of       FAIL
flow, extracted parasitics          50,928 cells). ``clk_core`` 154.3 to 174.1
                                    ps, skew 19.9 ps. ``lclk`` 238.7 to 274.8
                                    ps, skew 36.1 ps. Pin to gate 159.9 to 189.8
                                    ps, gate to flops 69.4 to 85.7 ps, enable
                                    slack +668.5 ps or more. Seven of eight
                                    gates lie outside their regions.
Flat, functional, SS, top-place-2   ``clk_core`` 300.7 to 761.7 ps, skew 461.0    FAIL
and part-place-1, each with a       ps. ``lclk<p>`` 298.5 to 327.2 ps, skew 28.7
clock tree and no repair            ps. Setup WNS ``clk_core`` -559.6 ps, hold
                                    WNS -164.3 ps. The worst hold paths across
                                    the boundary run from top registers into the
                                    partitions' core-side registers, at about
                                    -100 ps.
Flat, functional, FF, same inputs   ``clk_core`` 209.6 to 601.8 ps, skew 392.2    FAIL
                                    ps. ``lclk<p>`` skew 37.2 ps. Setup WNS
                                    ``clk_core`` -536.8 ps, hold WNS -141.0 ps.
Flat, shift, SS, same inputs        The 16 channel-clock flops of each partition  FAIL
                                    get no rising clock edge through their gates
                                    while ``scan_en`` is held at 1, so their
                                    shift paths are not timed. The reset inputs
                                    miss their 940 ps bound into the partitions
                                    by up to 67.5 ps through the bypassed
                                    synchronizers.
Flat, functional, SS, top-place-2   ``clk_core`` reaches the top's sinks at       FAIL
with a clock tree and no repair,    300.7 to 761.7 ps and the partitions' flops
and the routed partition            at 567.7 to 636.5 ps, above 595 ps in
                                    ``u_part0`` and ``u_part3``. ``lclk<p>``
                                    239.9 to 276.0 ps, skew 36.1 ps. Hold WNS
                                    -47.1 ps from the partitions' ``ob_data``
                                    registers into the top's input queues.
==================================  ============================================  ======

Measured figures
----------------

Timing is at SS, with ideal clocks before the clock tree and with the
extracted layout after routing. Figures that rest on the typical-only SRAM
model stay estimates.

=====================================  ==============  =============  ==========================  ===============
Figure                                 Target          Estimate       Measured                    Run or commit
=====================================  ==============  =============  ==========================  ===============
Partition cells, placed                52,000 (limit)  26,000         47,774 (41,142 without      part-route-2
                                                                      buffers)
Partition utilization                  58% +- 3        58%            61.2%                       part-route-2
Partition SLVT share                   35% at most     none           16.1%                       part-route-2
Partition setup WNS, routed            positive        none           +114.0 ps                   part-route-3
Partition hold WNS, routed, FF         positive        none           +7.06 ps                    part-route-3
Stall loop (gate enable) slack         positive        none           +704.0 ps or more           part-route-3
Top cells (own logic)                  36,000 (limit)  18,000         125,293 placed              top-place-7
Top utilization                        52% +- 3        41%            50.7%                       top-place-7
Top setup WNS, ``clk_core``            positive        none           -106.9 ps and -192.9 ps,    top-route-6,
                                                                      first routing pass          top-route-7
Top setup WNS, ``lclk0`` to ``lclk3``  positive        none           +404.1 ps                   top-place-7
Top SLVT share                         35% at most     none           7.9%                        top-route-5
Wires across the cut                   1,750 tracks    1,040          1,841 nets                  top-route-5
Partition ``lclk`` latency, pin to     320 ps          320 ps         236.1 to 273.3 ps           part-route-3
flops
Partition ``clk_core`` latency         180 ps          150 ps         153.3 to 174.0 ps           part-route-3
``lclk`` and ``clk_core`` latency,     595 ps          340, 400 ps    399.3 to 530.0 ps, flat,    top-route-7
die pin to any sink                                                   first routing pass
Static IR, partition and top           0.6%, 2.4%      0.2%, none     0.31%, 1.68%                part-route-3,
                                                                                                  top-route-7
``workload`` ob and ib                 196 Gb/s        200 Gb/s       196.7, 196.7 Gb/s           97b0e1a
``short_in_phase``, 1 unit, ob and ib  196 Gb/s        200 Gb/s       199.7, 199.8 Gb/s           97b0e1a
``short_in_phase``, 2 units            196 Gb/s        200 Gb/s       197.6, 197.5 Gb/s           97b0e1a
``long_messages`` ob and ib            196 Gb/s        200 Gb/s       196.4, 196.4 Gb/s           97b0e1a
``fetch_refusal``, 1 unit, ob and ib   196 Gb/s        200 Gb/s       199.8, 199.8 Gb/s at both   97b0e1a
                                                                      draws
``fetch_refusal``, 7 units, ob and ib  196 Gb/s        200 Gb/s       197.2, 197.1 Gb/s           97b0e1a
``link_hold``, links 1 to 3 inbound    49 Gb/s each    50 Gb/s each   49.2 to 49.5 Gb/s each,     97b0e1a
while link 0 is held                                                  148.0 Gb/s together
=====================================  ==============  =============  ==========================  ===============


RTL freeze
==========

The RTL is frozen at commit 97b0e1a, whose partition RTL is that of commit
41dc7b2. Every later RTL change needs a reason from a report, a review or a
failing test, and the record of the run that follows names it. The last three
changes hold each side of the partition's crossings from a flop (41dc7b2, for
the shift-mode reset bound), turn a channel's banks when a message comes into
its empty FIFO (dcf5655, for the 1-unit rate in channel order) and let an
inbound fetch pass over a refused header (97b0e1a, for the 1-unit rate while
the FIFOs stay full). The partition of this RTL is routed and signed off
(top-route-17, and again from the committed files in top-route-19 and
top-route-21). Its top is laid out through its global route (r32 of
top-route-20, and on the taller band of top-route-21). The last routed top
is r29 of dcf5655, whose detailed route left 9 violations and whose threshold
voltage ECO read setup -14.1 ps and hold -9.4 ps without a whole sign-off
(top-route-18). The outlines derived from the frozen RTL's areas are those in
sections Partition outline and Top outline: 99.36 x 131.76 um for the
partition (60.8% routed) and 438.912 x 243.81 um for the top, whose route band
grew by 8.64 um after top-place-10 counted the nets across its cut, by 10.8
um more after detailed routing on the lower band did not converge
(top-route-13), and by 4.05 um more when the frozen RTL's global route needed
all of M4 at the second inbound pair (top-route-21).


Open points
===========

* The top's own logic counts about 101,000 cells without buffers and
  inverters (122,323 in all) against its locked limit of 36,000, and the
  size check fails above 54,000. The breakdown in section Sizes shows that
  trimming the present units leaves about 75,000, so the top's FIFO path
  needs a different architecture, which must be reviewed like the plan.
* The top misses ``clk_core`` by 88.3 ps at placement (top-place-7), by
  46.8 ps after its clock tree and by 62.0 ps on its global route after
  repair (top-route-5). The worst paths are the unpacker's pending-word
  counts, loaded from its one-hot head channel, the packer's head pointer
  into its output data select, and the fetch's registered ready into its
  read pointers. The same RTL moved by 20 to 40 ps between runs
  (top-place-5, top-place-6, top-place-7). On the RTL of f7149fe and the
  taller die the fetch's path leads, at -121.8 and -100.4 ps placed, and the
  tree's repair leaves -20.7 and -25.1 ps (top-route-8, top-route-10).
* The inbound side's wires cross the SRAM row, where the top has only M6
  east to west. Global routing needs all of M6 and 85% of M2 to finish
  without overflow (top-route-4), and the every-partition-to-every-bank
  traffic and the trace bus from the west edge to the east cross the whole
  die. On the RTL of f7149fe and the taller die, global routing overflowed
  over the inbound SRAMs (2,258 after 15 rounds, top-route-8): the placer
  put about 3,900 um2 of logic into the gaps of the SRAM row, and every net
  between two gaps crosses the macros between them on M6. A soft placement
  blockage over the whole row, or over its inbound half, keeps that logic in
  the band, but the placed slack then falls to -967.8 or -475.1 ps
  (top-route-9, top-route-10), so the band has no room for it at this
  size. Pairing the inbound banks back to back leaves the logic in the row
  but halves the gaps, and the overflow fell to 125 after 10 rounds
  (top-route-11). With two of every five rows closed at the pin edges
  beside the unpacker, the global route ends without overflow
  (top-route-12).
* The partition signs off (part-route-3), but its hold slack on the link
  inputs is only +7.06 ps at FF (+0.06 ps in part-route-2). With the top's link nets now about 2 um
  long, the top's hold repair puts about 80 ps of buffers on each link
  input in the port strip.
* Detailed routing of the top did not converge until top-route-14. On its overflow-free
  global route the router kept 24,169 violations after one optimization
  iteration, two thirds of them on M2, where global routing was allowed 85%
  of the tracks to clear the SRAM row (top-route-5). Of the first pass's
  markers, 78% sit in the route band where the top's cells stand, the most
  in the unpacker's corner, and 18% over the SRAM row. The top was finished
  and signed off on its first pass (top-route-6, top-route-7), so its
  routing, DRC, LVS and slew checks fail on the route's violations. The flow
  now lets the router iterate up to 30 times. On the overflow-free global
  route of f7149fe it left 90,177 violations after the first pass and 36,836
  after the first optimization iteration (59 minutes at 12 threads), again
  most on M2 (top-route-12); that route was not finished. On the die
  10.8 um taller, with 75% of M2 for global routing, the router converged:
  62,599 violations after its first pass, 369 after nine iterations and one
  short (VSS against a signal on M4) after thirty, in 4 h 35 min at 11
  threads (r25, top-route-13 and top-route-14). Rebuilt on a new machine
  with the constraints read again after parasitics, the same floorplan
  routed without a violation after 19 iterations, in 1 h 40 min at 14
  threads, and routing, DRC and LVS pass at sign-off (r26, top-route-15).
* The static IR drop at the bump points was 7.9% against 2.4% on the first
  routed top (top-route-6). The grid estimates of top-ir-1 put the drop in
  the M8 and M9 straps between the bumps and in the single feed point of
  each bump. With a pair of M8 and M9 straps every 5.4 um, and each bump
  feeding its rail through the straps under its 16 um pad, the top reads
  1.45% on VDD and 1.68% on VSS (top-route-7), so this point is closed.
* Flat timing over both levels puts the ``clk_core`` sinks of both levels
  at 399.3 to 530.0 ps at SS, within the 595 ps limit, but 130.6 ps apart
  (top-route-7; 168.0 ps in top-route-6), because the SRAM clock pins come
  last and the partitions' flops first. The top's tree alone spreads over
  121.5 ps (top-route-7). Each SRAM's two clock pins load 25 fF each; hung
  on a leaf buffer's input net, four of them slowed every leaf behind that
  net by about 150 ps (175.1 ps of spread, estimated on top-route-12's
  global route). Each SRAM now has a clock buffer of its own beside its pins,
  fed from the nearest leaf's input net, and a tree built that way on the
  same placement spans 401.8 to 474.6 ps (72.7 ps, placement parasitics).
  Routed and extracted (r25, top-route-14), the top's own sinks span 375.3
  to 520.9 ps (145.6 ps): every leaf after 480 ps stands in or beside the
  gap between the second and third inbound SRAM pairs, where the
  unpacker's queue registers and the inbound bank wrappers sit at the SRAM
  pins, and the tree's routed wires into that gap come out slower than its
  estimate. On r26 (top-route-15) the top's own sinks span 378.3 to
  496.5 ps (118.3 ps). The latest leaves stand in that gap, and their
  parent branch buffer stands west of the second SRAM pair: its net crosses
  the pair to nine leaves and takes 53.5 ps routed, and the leaves, slowed
  by its slew, take 58 ps against about 35 elsewhere. The tree builder keeps
  its buffers off the macros and so moves a branch point that falls on an
  SRAM to the macro's edge. The tree step now moves such a buffer to its
  loads' side, or gives the loads across the macro a copy of it driven from
  the same net (``clock_macro_side.tcl``); on r26's placement that moved
  one buffer and copied many more (r27, tree step only, not routed). The
  ECO on the routed top swaps the buffers of late subtrees to SLVT
  (``clock_balance.tcl``), which on r26 took the latest sink from 496.5 to
  456.1 ps (r26e) and no further, because the gap's leaves share their
  parent with leaves that are on time. The balance now also takes a subtree
  whose earliest sink comes at least the margin after the clock's earliest,
  and the top's last stage swaps only threshold voltages
  (``eco_swap.tcl``), so the routing stays. On r28 that reached 478.4 ps
  for the balance alone, and 489.8 ps with the earlier rule inside the ECO
  (top-route-17). On r29, the layout of the frozen RTL, it swapped 158
  buffers and left the top's own sinks at 373.3 to 477.8 ps (104.5 ps) and
  pclk's at 228.9 to 323.8 ps (94.9 ps) (top-route-18).
* The top's utilization reads 47.0% on r29s (45.5% on r26), below the
  planned 52% +- 3: the band's height is set by the 2,320 nets across its
  cut (2,372 on r26's global route), not by the cells' area.
* Sign-off's comparison of the final netlist with the RTL failed because
  synthesis merged equal registers (the keep bits of each ``m_axis`` unit,
  equal bits of the partitions' Gray credit counts), and the registers that
  read them lost their partners too: 327 registers of the RTL had no
  partner (top-route-6). The top is now synthesized with every flop kept
  apart (``flow/scripts/synth_registers.tcl``), and the check passes on the
  synthesized netlist at the same placed slack (top-route-10), and on the
  final netlist of the first top synthesized so (r24, top-route-13).
* Registering the unpacker's start pointers and word banks at the head load
  took its pending-word counts off the worst path, but the next path of the
  unpacker is nearly as long, and the placement lost 29 ps overall
  (top-place-8), so the change was not taken into the RTL.
* A MARK that arrives when none is awaited has no effect.
