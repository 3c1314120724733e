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
planned, 6 to 10 accepted, set in ``mce_pkg``). Channel c of partition p is
global channel g = p x CHANNELS + c, so 0 to 31 at the planned size. Every
port, header field and register is listed in *Toulouse-MCE Interface*. The
results of the plan review are kept in *Toulouse-MCE Design Review*.


Data flow
=========

=========  ==================================================================
Direction  Path
=========  ==================================================================
Outbound   link RX pin registers, RX framer, outbound port register of the
           channel, outbound crossing buffer, core-side registers, bank write
           arbiter, 8 outbound banks, packer, ``m_axis``
Inbound    ``s_axis``, unpacker, 8 inbound banks, inbound fetch, core-side
           registers, inbound crossing buffer, inbound slots of the channel,
           TX framer, link TX pin registers
=========  ==================================================================

A link moves one 64-bit word each way per link cycle, which is 50 Gb/s at
781.25 MHz and 200 Gb/s for the four links. The host streams move 256 bits
per core cycle, 272 Gb/s each way. In core cycles a partition delivers at most
781.25 / 1062.5 = 0.735 words a cycle each way, so the four partitions need
2.94 bank writes and 2.94 bank reads a cycle in each direction out of 8.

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
1 on the first beat of every burst and 0 on the others.

Finding a message start
-----------------------

A receiver that meets a malformed header, or a word or beat that it does not
expect, drops and counts it and everything after it up to the next start. On
the link the next start is the next word with ``sop`` set. On ``s_axis`` it is
the next beat with ``tuser`` set. The same rule applies when a receiver leaves
reset.


Board contract and step rule
============================

Channel storage
---------------

A channel holds one outbound message and two inbound messages in its
partition. The outbound port register takes the board's reply from RX. The
inbound port register and the staging slot form a two-entry queue filled from
the inbound crossing buffer. The head entry is the port register. All three
are written on ``lclk`` through load enables and are never clocked by the
channel clock, because a stopped channel clock could then never receive the
message that starts it again.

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
   error. It is dropped and counted in ``sts_rx_drops``.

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
           freed, and its slot credit goes back to the top.
Outbound   ``reply_pending[c]`` is set and 5 words of ``ob_credit[c]`` are
           reserved for the reply. A data reply of W words keeps W of them
           and releases 5 - W. An empty reply releases all 5.
=========  =================================================================

The outbound port register drains into the shared outbound crossing buffer as
soon as its message is complete. Complete registers are drained in the order
in which they completed, one word per ``lclk`` cycle.

Reset exception
---------------

A synchronous reset needs clock edges. While the partition's link side is in
reset, every regional gate is held open (gate enable = ``step[c]`` or the
link reset level) and ``link_tx_step`` is 0. These edges are not steps. This
is the only case in which a channel clock ticks outside the step rule.

Properties
----------

The step rule and the credits must hold these properties, which the
protocol models check:

* A channel clock ticks only by the step rule, apart from the reset exception.
* A channel never waits on another channel's message beyond the link's own
  bandwidth.
* Each channel keeps its order with no loss and no duplicate, except for what
  a reset discards (section Resets).
* No buffer overflows.
* All channels together sustain the link rate for every length from 1 to 8.

A channel's loop from one tick to the next is estimated at about 6 link
cycles plus the words of its messages. Eight channels therefore sustain the link rate with
1-word messages when the board answers within about 2 cycles.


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
6-bit Gray counter. The partition registers it, synchronizes it into ``lclk``
and keeps ``ob_credit[c]`` = 32 - consumed + returned, modulo 64. Consumption
is the reservation at each tick, corrected when the reply arrives.

The partition counts the slots freed by ticks in a 3-bit Gray counter per
channel, synchronized into ``clk_core`` inside the partition. The inbound
fetch sends a message to channel c only while sent[c] - freed[c] < 2, modulo
8.

The packer returns freed inbound words to the host in CREDIT messages. One is
sent once a channel has 8 or more words pending, or with any pending count
when no data waits. ``IB_FREE_g`` mirrors the free words of each inbound
FIFO.

Because inbound slots are counted as messages, every word in the shared
inbound crossing buffer has a reserved slot and never blocks another channel.
A channel whose reply is withheld can hold two messages while its FIFO keeps
the rest.

Two ready signals protect the queues between the levels. The top asserts
``ob_ready`` while its input queue for the partition (16 words) has at least
8 free entries, and the partition asserts ``ib_ready`` while its inbound
crossing buffer (16 words) has at least 8 free entries. The margin of 8
covers the round trip through the pin registers of both levels.

When a credit returns in the same cycle as one is consumed, both apply and
the counter moves by the difference.


Resets
======

Every domain has its own asynchronous, active-low reset port. Each level
synchronizes each of its resets with ``mce_reset_sync`` (asynchronous
assertion, release on the second edge, bypassed by ``scan_mode``). All other
flops have a synchronous reset or none, because the ASAP7 scan flops have no
reset pin.

A reset that acts on logic of another domain that keeps running (a flush, a
pointer clear, a step stop) reaches that domain through a reset synchronizer
of that domain followed by two more plain flops, and only that last level is
used. Without the extra flops the flops that the level drives could clear on
different edges, the packer could read stale words, or a gate enable could
change asynchronously. Simulation cannot show metastability, so this is held
by the structure check of sign-off.

No port accepts a transfer while the logic behind it is in reset. The port
behaviour during and after each reset is listed in *Toulouse-MCE Interface*,
section Resets at the ports.

Link reset
----------

``rst_link<p>_n`` alone resets the link side of partition p. It clears every
channel of p (port registers, slots, pending replies, credits) and both
framers. Regional gates are held open and ``link_tx_step`` is 0. RX words are
dropped. The partition holds its own core side in reset until its link side
is out, and reports ``sts_flush`` while it clears.

While ``sts_flush[p]`` is 1 the top flushes p's channels end to end:

* Outbound FIFOs are emptied, except for a message that the packer has
  started, which is sent whole.
* Inbound FIFOs are emptied, and the host credit of every discarded word is
  returned in CREDIT messages.
* An inbound message being fetched to p is abandoned, and the credit of its
  remaining words is returned.
* Host messages for p's channels are dropped, and their credit is returned.
* ``ob_credit_gray`` of p's channels is held at 0 and nothing is sent on
  ``ib_*``.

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
every partition are cleared. A partial message in a channel slot is dropped,
and a message that was partly written into the outbound crossing buffer is
drained again from its first word.

The link side of each partition keeps its channel state (the outbound port
register, complete inbound slots and pending replies) and stops stepping until
its core side is back and credits are re-established. At restart the
partition reports its free slots per channel on ``sts_ib_free``, and the top
loads its slot credit from them. The partition restarts its outbound credit at
32 words less what it still holds reserved for replies or stores in its port
registers, so replies to ticks from before the reset keep their reservation.

Host credit restarts by a handshake:

#. When its core logic leaves reset, the top sends one RESTART message as the
   first message of a burst on ``m_axis``.
#. The top consumes every ``s_axis`` beat, with ``tready`` at 1, and discards
   it until a MARK message arrives as the first message of a burst.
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

A write to ``CHANNEL_ENABLE_p`` reaches the link within 200 ns. The estimate
is about 120 ns: up to 90 ns waiting for the next capture of the ``pclk`` to
``clk_core`` loop, 5 ns for its transfer, 17 ns for the ``clk_core`` to
``lclk`` loop in the partition, and a few cycles of pin registers and step
decision.

Status flows the other way with the same module, from the partition's
``lclk`` side to its core side, to the top, and to a ``pclk`` snapshot.


Top FIFOs and units
===================

FIFO layout
-----------

Each direction has 8 banks of 128 x 64. Channel g owns rows 4g to 4g+3 in
every bank of its direction, 32 words in all, which is six messages of the
longest length. Word i of channel g (i taken modulo 32) is stored in bank
(i + g) mod 8 at row 4g + floor(i / 8). The offset by g keeps channels that
start in phase after a reset on different banks. Each channel keeps a 6-bit
write pointer, commit pointer and read pointer per direction.

Every 4 consecutive words of a channel lie in 4 different banks, so the
packer can read them in one cycle.

The bank write arbiter takes outbound words from an input queue per
partition (16 words, one word per partition per cycle), picks the bank from
the channel's write pointer and puts the word into that bank's 4-word write
queue. When partitions meet on one bank, a rotating priority chooses and the
others retry in the next cycle. A message is committed once all its words are
in the SRAM. The commit of its last word waits for the longest queue time,
which the queue depth bounds.

The packer grants channels with committed messages in round-robin order. It
reads up to 4 consecutive words of the granted channel a cycle from 4
different banks and continues into the channel's next committed message, so
5-word messages do not leave a read of one word. A grant holds until the
current message is read. The packer drops pads, writes the global channel
number and builds 256-bit beats across message boundaries. A message is fully
staged before the beat that holds its first unit is offered. The packer also
returns outbound credit and sends the CREDIT messages.

The unpacker parses ``s_axis`` beats (up to 4 messages a beat), realigns each
message to 64-bit words with pads and writes it through the inbound banks'
write queues. ``s_axis_tready`` falls only for a bounded bank conflict, or
when a message would overrun its channel's FIFO. An overrun is counted, and
``tready`` stays low until space frees.

The inbound fetch, one per partition, sends the next committed message of one
of the partition's channels with a free slot (round-robin), one word a cycle
while ``ib_ready`` is 1, with the local channel number. It returns host credit
for every word it reads.

The trace pipeline takes ``trace_in`` into stage 1 at the west end and stage
2 at the east end, then drives ``trace_out``. Its latency is exactly 2
``clk_core`` cycles, and it has no reset.

A row is written only after its credit has come back and read only after its
commit, so the packer and the arbiter never meet on one word. The same holds
for the unpacker and the inbound fetch.

Flush
-----

When ``sts_flush[p]`` rises (registered once at the top), the outbound write
and commit pointers of p's channels are set to the flush point. The flush
point is the read pointer, or the end of the message that the packer has
started on that channel. Words of p still in the input queue are dropped. The
inbound read pointers of p's channels move to their commit pointers, and the
discarded words' credit goes back to the host. The unpacker drops partial and
new messages for p's channels while the flush lasts.


Floorplan
=========

Sizes
-----

The sizes below are estimates until the first synthesis. Two sets are given.
The first takes the cell counts of the requirements. The second counts the
flops that the storage in this specification needs, at 0.3645 um2 per scan
flop (``SDFHx1``).

==================================  ==================  ==============
Figure (estimate)                   From cell count     From storage
==================================  ==================  ==============
Partition flops                     8,000               about 10,400
Partition cell area                 4,000 um2           about 5,000 um2
Partition outline at 58%            6,900 um2           about 8,600 um2
Top flops                           not given           about 16,000
Top cell area, SRAMs excluded       3,500 to 4,500 um2  about 7,800 um2
==================================  ==================  ==============

The partition count is led by the channel storage (three messages of 288
bits for each of 8 channels, 6,900 flops) and the two crossing buffers (2 x 16
x 69 bits, 2,200 flops). The top count is led by the input queues (4 x 16 x
69 bits, 4,400 flops), the 16 bank write queues (about 4,600 flops) and the
SRAM read registers (1,024 flops). The outlines below are drawn for the first
set. On the second set neither level fits at its target utilization, so the
outlines are set from the measured areas of the first synthesis.

Top outline
-----------

Coordinates are in um with the origin at the south-west corner of the die and
north up. The core is the die inset by 1 um on each side.

===============  ==============================================================
Region           Plan
===============  ==============================================================
Die              304 x 152 (core 302 x 150, x from 1 to 303, y from 1 to 151)
Partition row    ``u_part0`` to ``u_part3``, each 72 x 96, placed unflipped at
                 x = 2, 78, 154, 230 and y = 55. The 4 um gaps between them
                 and the 1 um strips at the ends are blocked for placement.
Route band       y from 34.6 to 55, about 20 um, the full core width. It holds
                 the trace bus and its two stages at the ends, the core-side
                 registers of the partition interfaces, the APB block and
                 configuration crossing at the west end, and the
                 ``clk_core`` trunk branches.
SRAM row         y from 1 to 34.6. Outbound banks ``u_ob_bank0`` to
                 ``u_ob_bank7`` in the west half, inbound banks ``u_ib_bank0``
                 to ``u_ib_bank7`` in the east half, each with a 10 um logic
                 gap on its west side.
Central channel  x from 147.9 to 156.1 in the SRAM row, between the two
                 halves. The ``clk_core`` trunk rises here from its pin.
===============  ==============================================================

The core width follows from both rows. The partition row needs 4 x 72 + 3 x 4
+ 2 x 1 = 302 um. The SRAM row needs 16 x (8.36 + 10) = 293.8 um plus the
8.2 um central channel, also 302 um. The core height is 96 + 20.4 + 33.6 =
150 um.

SRAM row
--------

Every macro is ``fakeregfile_128x64`` (8.36 x 33.6 um, 4,494 um2 for all 16)
in R0, so its pins face west on M4. In the west half bank b starts at x = 11
+ 18.36b, and in the east half at x = 166.1 + 18.36b, both at y = 1. The
10 um gap west of each macro holds its input and read registers and the hold
buffers in front of its pins, about five buffers an input, 470 um2 in all. The
packer and bank write arbiter sit in the west gaps, the unpacker and inbound
fetch in the east gaps.

The macro's Liberty is a single typical view, so sign-off derates it by 10% at
every corner, and every timing or power figure that rests on it remains an
estimate.

Route band
----------

The band is sized by the east-to-west cut just east of ``u_part0`` (x = 76).

=====================================================================  =====
Wires across the cut (estimate)                                        Count
=====================================================================  =====
Trace bus                                                              272
Write ports of the four outbound banks beyond the cut, 4 x 72          288
Bank read data to the packer, 4 x 64                                   256
``ib_*`` to ``u_part0`` with ``ib_ready`` and ``ib_slot_gray`` back    95
``cfg_*`` and ``sts_*`` of ``u_part1`` to ``u_part3``                  129
Total                                                                  1,040
=====================================================================  =====

Horizontal tracks are M4 at 48 nm and M6 at 64 nm, 36.5 tracks per um of band
height. The M6 over the 33.6 um SRAM row adds 525 tracks, since the macros
block only M1 to M4. The global router keeps 75% of each layer. A band of
height H therefore offers 0.75 x (36.5 H + 525) usable tracks, 952 at H = 20.4
um. The first four rows of the table (911 wires) fit in 20 um with 4% to
spare. The full count needs 24 um with every track used and about 28 um at
90% use. The band height is set from the net count across the cut after
synthesis. Each um that it grows adds about 27 usable tracks and 1 um to the
die height, and the die stays near 2:1 up to a height of about 160 um. The
``clk_core`` trunk branches take their tracks first, at double spacing, and
reduce the count available to signals by a few tracks.

Pins
----

=====  ==============================================================  ====
Edge   Ports                                                           Pins
=====  ==============================================================  ====
North  ``link<p>_*`` (141 each), ``lclk<p>`` and ``rst_link<p>_n``     572
       above ``u_part<p>``
South  ``m_axis_*`` (292) in the west half, ``s_axis_*`` (292) in the  586
       east half, ``clk_core`` and ``rst_core_n`` at x = 152
West   ``trace_in`` (272) at the height of the route band, ``apb_*``   362
       (88), ``pclk``, ``presetn``
East   ``trace_out`` (272) at the height of the route band,            378
       ``scan_*`` (106)
=====  ==============================================================  ====

North and south pins are on M5, east and west pins on M4 and M6. The trace
pins fit in the band height at two tracks apart on both layers (20.4 um gives
212 M4 and 159 M6 places, 371 in all).

Utilization
-----------

Top utilization is (top standard-cell area + SRAM area) / (core area -
partition outlines). The denominator is 45,300 - 27,648 = 17,652 um2, of which
1,344 um2 are the blocked gaps and end strips of the partition row. On the
first set of estimates the top reads (3,500 to 4,500 + 470 + 4,494) / 17,652
= 48% to 54% against its 52% target. On the second set it reads about 72%.

Partition outline
-----------------

Coordinates are in um from the partition's south-west corner, north up.

===============  ======================  =====================================
Region           Area                    Content
===============  ======================  =====================================
North strip      y 88 to 96              link I/O registers and framers
Spine            x 31 to 41, y 16 to 88  clock controller, TX and RX datapath,
                                         credit counters, ``lclk`` trunk
Channel regions  x 0 to 31 and 41 to     two columns of ``CHANNELS / 2``
                 72, y 16 to 88          regions, each 31 x 18 at 8 channels
South strip      y 0 to 16               crossing buffers and core-side
                                         registers
===============  ======================  =====================================

Channel c sits in the west column when c is even and in the east column when
c is odd, in row floor(c / 2) counted from the north. At other sizes the row
height is 72 / ceil(CHANNELS / 2) um.

The partition has 428 pins: 143 on the north edge (``link_*``, ``lclk``,
``rst_link_n``) and 285 on the south edge (``ob_*`` 119, ``ib_*`` 95,
``cfg_*`` 9, ``sts_*`` 34, ``scan_*`` 26, ``clk_core``, ``rst_core_n``). Both
edges use M5. ``lclk`` sits at the middle of the north edge and ``clk_core``
at the middle of the south edge. Partition utilization is standard-cell area
over outline area, 58% as planned.


Clocking
========

=================  =====================  ========================  ==============
Clock              Sinks                  Insertion budget          Skew
=================  =====================  ========================  ==============
``clk_core``       top flops and SRAMs,   die pin to partition pin  100 ps over
                   partition core sides,  250 ps, partition         both levels
                   trace stages           internal 150 ps
``lclk0`` to       one partition each     die pin to partition pin  80 ps within a
``lclk3``                                 20 ps, partition pin to   partition,
                                          gate 220 ps, gate to      channel-clock
                                          region flops 100 ps       flops included
``pclk``           APB registers          300 ps                    50 ps (planned)
=================  =====================  ========================  ==============

Every sink of every clock is at most 595 ps from its die pin.

clk_core trunk
--------------

``clk_core`` enters at x = 152 on the south edge and rises through the
central channel to the route band, where it splits west and east on its
reserved tracks. Taps drop to each SRAM gap and rise to each partition's
``clk_core`` pin at x = 38, 114, 190 and 266. The two outer partitions are
169 um of wire from the pin and the two inner ones 93 um. Every partition pin
is balanced to 250 ps. The partition's own tree is fixed at hardening (150
ps), so the top balances its own sinks to 400 ps, the partition pin arrival
plus that latency, which leaves 195 ps below the 595 ps limit.

Link clock trunk
----------------

Each ``lclk<p>`` enters on the north edge straight above the ``lclk`` pin of
``u_part<p>`` (x = 38 + 76p), 1 um from it. Inside the partition the trunk
runs down the spine from the pin at (36, 96) with four taps at the heights of
the region rows. Each tap feeds the regional gate to its west and to its
east, and each gate stands at the centroid of its region. The gate of channel
c is therefore at x = 15.5 (even c) or 56.5 (odd c) and y = 88 - 18 (floor(c
/ 2) + 0.5).

=======  ===========  =========  =============  ===========  =============  =============
Channel  Gate (x, y)  Spine tap  Wire from pin  Pin to gate  Gate to flops  From die pin
=======  ===========  =========  =============  ===========  =============  =============
0        (15.5, 79)   (36, 79)   37.5 um        220 ps       100 ps         340 ps
1        (56.5, 79)   (36, 79)   37.5 um        220 ps       100 ps         340 ps
2        (15.5, 61)   (36, 61)   55.5 um        220 ps       100 ps         340 ps
3        (56.5, 61)   (36, 61)   55.5 um        220 ps       100 ps         340 ps
4        (15.5, 43)   (36, 43)   73.5 um        220 ps       100 ps         340 ps
5        (56.5, 43)   (36, 43)   73.5 um        220 ps       100 ps         340 ps
6        (15.5, 25)   (36, 25)   91.5 um        220 ps       100 ps         340 ps
7        (56.5, 25)   (36, 25)   91.5 um        220 ps       100 ps         340 ps
=======  ===========  =========  =============  ===========  =============  =============

Gate coordinates are in partition coordinates. In die coordinates add (2 +
76p, 55) for ``u_part<p>``. Every gate gets the same 220 ps from the
partition pin, the nearer ones through balance delay, so every region sees
20 + 220 + 100 = 340 ps from the die pin, 255 ps below the 595 ps limit. A
gate drives only the few channel-clock flops of its region, so the 100 ps from
gate to flops is not at risk. The ungated ``lclk`` sinks (link I/O, framers,
controller, credit counters, both sides of the crossing buffers on ``lclk``,
and the region's data registers) are balanced to the mean arrival at the
gated flops, 320 ps from the partition pin. The measured latencies are checked
against this table at sign-off.

``pclk`` enters on the west edge next to the APB block at the west end of
the route band and feeds only that block, so its tree is small.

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
data port is registered, with no logic between the pin and its flop.

==============================  ==========  ============  ==========  =======
Interface                       Edge        Clock         Outside     Inside
==============================  ==========  ============  ==========  =======
``link<p>_*``                   north       ``lclk<p>``   640 ps      602 ps
``m_axis_*``, ``s_axis_*``      south       ``clk_core``  380 ps      533 ps
``trace_in``, ``trace_out``     west, east  ``clk_core``  470 ps      443 ps
``apb_*``                       west        ``pclk``      4 ns (40%)  5.96 ns
==============================  ==========  ============  ==========  =======

The inside figure is the period less the outside delay and the setup
uncertainty. Stage 1 to stage 2 of the trace bus spans about 300 um in one
``clk_core`` cycle.

Link ports of the partition
---------------------------

The die pins sit 1 um above the partition pins, so the partition takes the
same budgets. Its link ports are constrained at 650 ps outside, which leaves
10 ps for the top-level wire.

Core-side ports of the partition
--------------------------------

The core-side budgets are derived from the top floorplan. Both ends are
registered, so each path is the clock-to-Q of the launching flop, the wire
across the route band with its repeaters, and the setup of the capturing
flop, within one ``clk_core`` period less uncertainty and the skew between
the two ends. The partition side owns only the short wire between its pin
and its register. After the first placement of the top, the longest route of
each interface is measured, the partition's share is taken from it, and the
partition's input and output delays are set to the period less that share.


Scan
====

Synthesis maps every flop to a cell with a scan twin, and the flow swaps it to
``SDFH`` and stitches chains by location after global placement. A chain has
one clock and at most 1,000 flops, and no chain ends on the first stage of a
synchronizer. Reset synchronizers are bypassed by ``scan_mode``. Every
regional gate's test enable is driven by ``scan_en``, so every channel clock
runs in shift. The shift mode runs every clock at 10 ns with ``scan_en`` at
1.

A partition has 12 chains, and the top brings them out with 4 chains of its
own (52 in all). The partition estimate of 10,400 flops needs about 11 chains
of 1,000 (9 on ``lclk``, 2 on ``clk_core``). The top estimate of 16,000 flops
needs about 17 chains, against the 4 that the package provides. This is an
open point (section Open points).


Layers and power
================

Partitions route on M1 to M6 and carry power on M1 rails and M5 and M6
straps, with power pins on M6. The top routes signals up to M7 and carries
power on M8 and M9 as well. M7 straps join the top to each partition's M6
power pins. M5 straps cross every SRAM to reach its M4 rails (45 per supply
net). Two straps per net across each macro give about 90 via stacks per net,
well above the 20 that each macro needs.

The static IR drop limit of 3% per rail is shared out as 0.6% inside a
partition and 2.4% at the top, because the drops of the two levels add. A
partition is fed at its own pins over its whole area and is estimated at
about 0.2%. The SRAM row draws 16 x 3 mW = 48 mW in a strip of about 300 x 34
um, the densest load of the top, so the top takes the larger share. M8 and
M9 stay at full width over the SRAM row, and feed points sit above it.

LVT is the main flavour, for flops, clock buffers and the port drivers. SLVT
cells stay at or below 35% of the cells at each level.


Verification
============

The specification and a SystemVerilog reference model come first. The
self-checking top-level testbench is written from this specification,
independently of the RTL, and it checks each partition where it stands in the
top. Run a test with ``+test=NAME``.

==================  ==========================================================
Run                 Content
==================  ==========================================================
``workload``        Sustained lengths 1 to 8 mixed on every channel of every
                    link, the host within its credit, the board answering
                    every tick with a reply of the same length. Prints
                    ``FIGURE ob_gbps`` and ``FIGURE ib_gbps`` (link words over
                    four links, at least 196 Gb/s each) and gives the
                    activity for power.
``short_in_phase``  1-unit messages on every channel, all starting in phase
                    right after reset, rate checked both ways.
``long_messages``   8-unit messages, rate checked both ways.
``core_reset``      ``rst_core_n`` alone in mid-traffic, RESTART and MARK,
                    an access on every port in the first cycle after reset.
``link_reset``      Each ``rst_link<p>_n`` alone in mid-traffic with port
                    registers full, including a message that the packer has
                    started. No message from before the reset is delivered
                    after it. First-cycle accesses.
``apb_reset``       ``presetn`` alone in mid-traffic, reload after an odd and
                    an even number of writes, readback, first-cycle access.
``link_hold``       A long ``link_hold`` on link 0 while the host sends to all
                    32 channels. Links 1 to 3 keep their inbound rate.
``tready_low``      ``m_axis_tready`` held low and released. Nothing is lost
                    or duplicated.
``framing_errors``  Reset pulses of 1 to 6 cycles at each word of a message,
                    malformed headers from the board and the host, recovery.
``round_trips``     100 request and reply round trips on one channel and on
                    all. The first message to an idle channel steps. A
                    channel whose reply is withheld holds three 1-word
                    messages while the others keep stepping.
``credit_restart``  Host credit across link and core resets: credit of
                    discarded words returned, RESTART and MARK, the first
                    burst after a core reset accepted.
``trace_config``    Trace latency of exactly 2 cycles, channel enables,
                    disabled channels never step, APB error responses.
==================  ==========================================================

Two Murphi models in ``model/`` check the link protocol at the smallest size
at which requests collide: the message and credit protocol of one link with
two channels, and the clock controller's step pipeline cycle by cycle. Run
them with ``make model``, outside CI. Their findings, the decisions taken for
them and what each model leaves out are added here when they have run.

Sign-off is the installed ``signoff`` command with one configuration per
level (``signoff run signoff/mce_part.toml`` and ``signoff run
signoff/mce_top.toml``). ``make signoff`` rebuilds both levels from a clean
checkout and runs it with the project's own scripts:

* a scan shift simulation through every chain
* a four-state Icarus run in which no control output is unknown after reset
* flat timing across the hierarchy
* insertion delay and skew per clock, held against the link clock trunk
  table
* utilization and SLVT share at each level
* ``scripts/check_floorplan``, which runs in CI after global placement and
  holds the placed design to utilization, keep-outs, pin sides, macro
  orientation, scan chains and routing layers.

CI runs the bench, the early sign-off of each level and the flow through
global placement of the partition.

Measured figures
----------------

Every figure in this table is an estimate until it is replaced by a
measured value. Figures that rest on the typical-only SRAM model stay
estimates.

=========================================  ==============  =====================  ========
Figure                                     Target          Estimate               Measured
=========================================  ==============  =====================  ========
Partition cells                            none            26,000                 not yet
Partition cell area                        58% of outline  4,000 to 5,000 um2     not yet
Top cells (own logic)                      none            18,000                 not yet
Top utilization                            52%             48% to 72%             not yet
Wires across the cut                       usable tracks   1,040                  not yet
Stall-loop setup slack                     positive        not estimated          not yet
``lclk`` latency, die pin to gated flops   595 ps          340 ps                 not yet
``clk_core`` latency                       595 ps          400 ps                 not yet
Static IR, partition and top               0.6%, 2.4%      0.2%, not estimated    not yet
``ob_gbps`` and ``ib_gbps``                196 Gb/s        200 Gb/s               not yet
=========================================  ==============  =====================  ========

Open points
===========

* Both levels exceed their planned outlines on the storage count (section
  Sizes), and the route band on the full cut count (section Route band).
  The first synthesis decides both.
* The package gives the top 4 scan chains, while its estimated flops need
  about 17 chains of 1,000.
* While ``m_axis_tready`` is low, a message that the packer has started may
  still be partly in the SRAM when the flush of a link reset ends. Its words
  then occupy the FIFO while the partition restarts its outbound credit at
  32, and if the packer counts them as freed the credit exceeds the FIFO for
  good. The top must not count those words in ``ob_credit_gray`` and must
  hold ``ob_ready`` of the partition low until they have been read.
* A MARK that arrives when none is awaited has no effect.
