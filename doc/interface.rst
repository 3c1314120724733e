======================
Toulouse-MCE Interface
======================

This document lists what you see at the ports and registers of ``mce_top``
and ``mce_part``. Sizes follow ``mce_pkg``: ``CHANNELS`` = 8 channels per
partition, 4 partitions, 32 global channels. Global channel g = p x CHANNELS
+ c is channel c of partition p. Data flow, credits, resets and timing are
described in *Toulouse-MCE Specification*.


Ports of mce_top
================

Every port of ``mce_top`` is a plain flop at the pin, except
``m_axis_tready``. It drives the load enable of the ``m_axis`` output
register directly, because an AXI4-Stream master must know in the same cycle
whether its beat was taken, and it is timed against its 380 ps budget like
the others.

Clocks and resets
-----------------

==================  ===  =====  ============  ==========================================
Port                Dir  Width  Clock         Meaning
==================  ===  =====  ============  ==========================================
``clk_core``        in   1                    core clock, 1.0625 GHz
``lclk0..3``        in   1                    link clock of link p, 781.25 MHz.
                                              ``lclk<p>`` may stop while
                                              ``rst_link<p>_n`` is asserted, and
                                              must run again before the release.
``pclk``            in   1                    APB clock, 100 MHz
``rst_core_n``      in   1      async         reset of every ``clk_core`` domain,
                                              active low, also drives each
                                              partition's ``rst_core_n``
``rst_link0..3_n``  in   1      async         reset of link p's domain, active low,
                                              drives ``u_part<p>.rst_link_n``
``presetn``         in   1      async         reset of the APB registers, active low
==================  ===  =====  ============  ==========================================

Board links
-----------

Each of the four links (p = 0 to 3) has the same ports, on the north edge
above ``u_part<p>``. Every port is registered at the partition pin.

=======================  ===  =====  ===========  ==========================================
Port                     Dir  Width  Clock        Meaning
=======================  ===  =====  ===========  ==========================================
``link<p>_rx_data``      in   64     ``lclk<p>``  outbound word from the board
``link<p>_rx_valid``     in   1      ``lclk<p>``  word valid, 0 in an idle cycle.
                                                  ``rx_valid`` may be 0 between the
                                                  words of a message, and ``rx_sop``
                                                  counts only where ``rx_valid`` is 1.
``link<p>_rx_sop``       in   1      ``lclk<p>``  first word of a message
``link<p>_hold``         in   1      ``lclk<p>``  board back-pressure, no channel steps
                                                  while it is 1 (as registered)
``link<p>_tx_data``      out  64     ``lclk<p>``  inbound word to the board
``link<p>_tx_valid``     out  1      ``lclk<p>``  word valid
``link<p>_tx_sop``       out  1      ``lclk<p>``  first word of a message
``link<p>_tx_step``      out  8      ``lclk<p>``  bit c = 1: channel c ticks at this link
                                                  cycle, valid in every cycle
=======================  ===  =====  ===========  ==========================================

Host streams
------------

AXI4-Stream, on the south edge, ``m_axis`` in the west half and ``s_axis``
in the east half.

===================  ===  =====  ============  ==========================================
Port                 Dir  Width  Clock         Meaning
===================  ===  =====  ============  ==========================================
``m_axis_tdata``     out  256    ``clk_core``  units 0 to 7, unit k in bits [32k+31:32k]
``m_axis_tkeep``     out  32     ``clk_core``  4 bits per unit, all ones except on the
                                               last beat of a burst
``m_axis_tlast``     out  1      ``clk_core``  last beat of a burst
``m_axis_tuser``     out  1      ``clk_core``  first beat of a burst
``m_axis_tvalid``    out  1      ``clk_core``  beat valid
``m_axis_tready``    in   1      ``clk_core``  host accepts the beat
``s_axis_tdata``     in   256    ``clk_core``  as ``m_axis_tdata``
``s_axis_tkeep``     in   32     ``clk_core``  as ``m_axis_tkeep``
``s_axis_tlast``     in   1      ``clk_core``  last beat of a burst
``s_axis_tuser``     in   1      ``clk_core``  first beat of a burst
``s_axis_tvalid``    in   1      ``clk_core``  beat valid
``s_axis_tready``    out  1      ``clk_core``  engine accepts the beat
===================  ===  =====  ============  ==========================================

Trace bus, APB and scan
-----------------------

===================  ===  =====  ============  ==========================================
Port                 Dir  Width  Clock         Meaning
===================  ===  =====  ============  ==========================================
``trace_in``         in   272    ``clk_core``  trace bus from the link ring, west edge
``trace_out``        out  272    ``clk_core``  ``trace_in`` delayed by exactly 2 cycles,
                                               east edge
``apb_paddr``        in   12     ``pclk``      byte address, bits [1:0] ignored
``apb_psel``         in   1      ``pclk``      select
``apb_penable``      in   1      ``pclk``      access phase
``apb_pwrite``       in   1      ``pclk``      1 for a write
``apb_pwdata``       in   32     ``pclk``      write data
``apb_pstrb``        in   4      ``pclk``      write byte strobes
``apb_pprot``        in   3      ``pclk``      ignored
``apb_prdata``       out  32     ``pclk``      read data
``apb_pready``       out  1      ``pclk``      1 in the second cycle of the access
                                               phase (one wait state)
``apb_pslverr``      out  1      ``pclk``      error response (section Access rules)
``scan_en``          in   1      static        scan shift enable, opens every regional
                                               gate
``scan_mode``        in   1      static        test mode, bypasses every reset
                                               synchronizer
``scan_in``          in   70     chain clock   [p x 12 +: 12] for partition p,
                                               [69:48] for the top's own 22 chains
``scan_out``         out  70     chain clock   as ``scan_in``
===================  ===  =====  ============  ==========================================

In functional mode ``scan_en`` and ``scan_mode`` are 0. Chains are stitched
by the flow, and in RTL the scan outputs are tied low.


Ports of mce_part
=================

The core-side ports run on ``clk_core`` and are registered at the pin at both
levels. ``CHANNELS`` = 8 gives the widths shown.

Clocks, resets and link
-----------------------

====================  ===  =====  ==========  ============================================
Port                  Dir  Width  Clock       Meaning
====================  ===  =====  ==========  ============================================
``clk_core``          in   1                  core clock, pin at the middle of the south
                                              edge
``lclk``              in   1                  link clock, pin at the middle of the north
                                              edge
``rst_core_n``        in   1      async       reset of the core side, active low
``rst_link_n``        in   1      async       reset of the link side, active low
``link_rx_data``      in   64     ``lclk``    as ``link<p>_rx_data`` of the top
``link_rx_valid``     in   1      ``lclk``    as ``link<p>_rx_valid``
``link_rx_sop``       in   1      ``lclk``    as ``link<p>_rx_sop``
``link_hold``         in   1      ``lclk``    as ``link<p>_hold``
``link_tx_data``      out  64     ``lclk``    as ``link<p>_tx_data``
``link_tx_valid``     out  1      ``lclk``    as ``link<p>_tx_valid``
``link_tx_sop``       out  1      ``lclk``    as ``link<p>_tx_sop``
``link_tx_step``      out  8      ``lclk``    as ``link<p>_tx_step``
====================  ===  =====  ==========  ============================================

Core side
---------

====================  ===  =====  ============  ==========================================
Port                  Dir  Width  Clock         Meaning
====================  ===  =====  ============  ==========================================
``ob_valid``          out  1      ``clk_core``  outbound word valid
``ob_sop``            out  1      ``clk_core``  first word of a message
``ob_channel``        out  4      ``clk_core``  local channel of the word
``ob_data``           out  64     ``clk_core``  outbound word
``ob_ready``          in   1      ``clk_core``  the top's input queue has at least 5 of
                                                its 8 entries free
``ob_credit_gray``    in   48     ``clk_core``  6 bits per channel (c x 6 upwards): Gray
                                                count of outbound words freed since the
                                                last restart
``ib_valid``          in   1      ``clk_core``  inbound word valid
``ib_sop``            in   1      ``clk_core``  first word of a message
``ib_channel``        in   4      ``clk_core``  local channel of the word
``ib_data``           in   64     ``clk_core``  inbound word
``ib_ready``          out  1      ``clk_core``  the inbound crossing buffer has at least 8
                                                free entries
``ib_slot_gray``      out  24     ``clk_core``  3 bits per channel: Gray count of inbound
                                                slots freed since the last restart
``cfg_enable``        in   8      ``clk_core``  channel enables from the top's copy
``cfg_valid``         in   1      ``clk_core``  the top's copy is loaded
``sts_flush``         out  1      ``clk_core``  partition in reset or clearing, 1 at reset
``sts_link_up``       out  1      ``clk_core``  channels can step (link side running,
                                                configuration loaded)
``sts_ib_free``       out  16     ``clk_core``  2 bits per channel: free inbound slots
                                                (0 to 2), stable while ``sts_flush`` is 1
``sts_rx_drops``      out  16     ``clk_core``  link RX words dropped, wrapping
``scan_en``           in   1      static        as at the top
``scan_mode``         in   1      static        as at the top
``scan_in``           in   12     chain clock   scan chain inputs
``scan_out``          out  12     chain clock   scan chain outputs
====================  ===  =====  ============  ==========================================

A word on ``ob_*`` moves when ``ob_valid`` is 1 and ``ob_ready`` was 1 as
registered by the partition. ``ob_ready`` is a level, not a per-word
handshake, and its margin of 5 entries covers the words still on their way
when it falls. The same holds for ``ib_*`` with ``ib_ready`` and a margin of
8 of 16 entries. The top's fetch registers load in every cycle, so
``ib_sop``, ``ib_channel`` and ``ib_data`` carry meaning only where
``ib_valid`` is 1. While ``sts_flush`` is 1 the top holds ``ob_credit_gray``
of the partition at 0 and sends nothing on ``ib_*``, and the partition drops
every ``ib_*`` word that arrives while its core side is in reset. Both Gray
counters are 0 when ``sts_flush`` falls. The top then loads its slot credit
of each channel from ``sts_ib_free``.


Messages
========

Message header
--------------

The header is the first 32-bit unit of a message.

=========  ===========  ==========================================================
Bits       Field        Meaning
=========  ===========  ==========================================================
[5:0]      channel      link and crossing buffers: local channel 0 to CHANNELS-1.
                        Host streams: global channel 0 to 31.
[6]        empty        link RX only: 1 marks an empty reply. 0 elsewhere.
[7]        reserved     0
[11:8]     length       LEN, payload units, 1 to 8
[15:12]    type         message type (table below)
[31:16]    tag          carried unchanged from end to end
=========  ===========  ==========================================================

====  ========  ============  ================================================
Type  Name      Where         Content
====  ========  ============  ================================================
0     DATA      everywhere    LEN payload units
1     CREDIT    ``m_axis``    channel g, LEN 1, payload = inbound words returned
                              to the host for g (1 to 32)
2     RESTART   ``m_axis``    channel 0, LEN 1, payload 0. First message of a
                              burst, sent once after a core reset when every
                              partition has ended its flush.
3     MARK      ``s_axis``    channel 0, LEN 1. Sent by the host after RESTART
                              as the first message of a burst.
====  ========  ============  ================================================

An empty reply is one link word: header with empty = 1, type DATA, LEN 1, and
one ignored payload unit. It is never forwarded to the host.

Malformed messages
------------------

A header is malformed on link RX when the channel is ``CHANNELS`` or more,
LEN is 0 or above 8, the type is not DATA, or bit 7 is set. It is malformed on
``s_axis`` when the channel is 32 or more, LEN is 0 or above 8, the type is
neither DATA nor MARK, or bit 6 or 7 is set. On link RX an empty reply with
LEN other than 1 is malformed. The receiver drops and counts the malformed
word or beat and everything after it up to the next start: the next word with
``sop`` on the link, the next beat with ``tuser`` on ``s_axis``.
Link drops count in ``LINK_ERRORS_p``, host drops in ``HOST_ERRORS``.

On ``s_axis`` the messages that end before the malformed header in its beat
are kept, and the beat counts once in ``HOST_ERRORS``. A message cut by a new
``tuser`` counts nothing in ``HOST_ERRORS``, and one that runs past ``tlast``
counts the ``tlast`` beat.

A link word that the framer does not expect (a payload word with ``sop`` = 0
where a header is due, or a reply of channel c while no tick of c is
outstanding) is dropped and counted in the same way.

A MARK with another channel or LEN, and a burst of more than 16 beats, are
not allowed, and their outcome is free.


APB registers
=============

Registers are 32 bits wide, selected by ``apb_paddr[11:2]``. ``apb_paddr[1:0]``
are ignored. The value after reset is the value read once every domain has
left reset and no traffic has run.

===========  ======================  ======  ============  ======================================
Address      Name                    Access  After reset   Content
===========  ======================  ======  ============  ======================================
0x000        ``ID``                  RO      0x4D43_4501   identification
0x004        ``STATUS``              RO      0x0000_01F1   [0] top core side running,
                                                           [7:4] link p up (``sts_link_up``),
                                                           [8] the top's configuration copy
                                                           loaded (``cfg_valid``)
0x010 + 4p   ``CHANNEL_ENABLE_p``    RW      0x0000_0000   [7:0] enable of channel c of
                                                           partition p
0x040 + 4p   ``LINK_ERRORS_p``       RO      0x0000_0000   [15:0] link RX words dropped by
                                                           partition p, wrapping
0x060        ``HOST_ERRORS``         RO      0x0000_0000   [15:0] ``s_axis`` beats dropped
                                                           for an error, [31:16] credit
                                                           overruns, wrapping
0x100 + 4g   ``IB_FREE_g``           RO      0x0000_0020   [5:0] free words of inbound FIFO g
                                                           (0 to 32), see below
===========  ======================  ======  ============  ======================================

Unused bits read 0. With p from 0 to 3 and g from 0 to 31 the map ends at
0x17C. Beats that the top discards while it waits for MARK are not counted
in ``HOST_ERRORS``. The inbound fetch reads the next header of a channel one
word ahead, so ``IB_FREE_g`` can be one word above your own count for a
channel that has messages waiting.

Access rules
------------

Every transfer has exactly one wait state: ``apb_pready`` is 1 in the
second cycle of the access phase, because the APB pins are registered on
both sides of the register block. An access completes with ``apb_pslverr`` = 1 in these cases, and then a write
changes nothing and a read returns 0:

* the address is not in the map
* a write to a read-only register
* any access whose setup phase starts while ``presetn`` is asserted. One that
  starts at the first ``pclk`` edge after ``presetn`` rises may take either
  outcome.
* a read of ``LINK_ERRORS_p``, ``HOST_ERRORS`` or ``IB_FREE_g`` while the
  top's ``clk_core`` logic is in reset
* a read of ``LINK_ERRORS_p`` while ``sts_flush`` of partition p is 1

Status reaches the APB registers within 1 us. The ``pclk`` side sees
``rst_core_n`` and ``sts_flush`` through a synchronizer and two more flops.
An access within 4 ``pclk`` cycles of either edge of these levels may
therefore take either outcome. A read that completes within 4 ``pclk`` cycles
of a ``rst_core_n`` edge can return 0. A core reset does not clear
``LINK_ERRORS_p``. After a flush of partition p, reads of ``LINK_ERRORS_p``
can fail a little longer, until a status snapshot taken after the flush has
reached ``pclk``, so that a count from before the link reset is never
returned. A read of ``STATUS`` completes without error except under
``presetn``, and returns 0 during a core reset, so that you can poll bit 0.
``CHANNEL_ENABLE_p`` stays writable during a core or link reset.

``apb_pstrb`` selects the written bytes of ``CHANNEL_ENABLE_p``. Bits
``CHANNELS`` and above are not stored. A write to ``CHANNEL_ENABLE_p``
reaches link p within 200 ns. The copies take the whole vector at once, so a
channel never sees part of a write.


Resets at the ports
===================

A reset pin is asynchronous. Inside, release takes two edges of the domain's
own clock, and a reset that reaches another domain takes that domain's
synchronizer and two more flops. A transfer offered during that delay is
treated as during reset, apart from the APB cases in section Access rules.

=================  =================  ===========================================
Port               Reset              Behaviour
=================  =================  ===========================================
``link<p>_rx_*``   ``rst_link<p>_n``  words dropped (not counted). After release
                                      words are dropped until the next ``sop``.
``link<p>_tx_*``   ``rst_link<p>_n``  ``tx_valid`` 0, ``tx_step`` 0. Regional
                                      gates run, and these edges are not steps.
``link<p>_*``      ``rst_core_n``     RX accepted into the port registers,
                                      ``tx_step`` 0 until credits are back.
``s_axis_*``       ``rst_core_n``     ``tready`` 0. After release ``tready`` is
                                      1 and every beat is discarded, uncounted,
                                      until a MARK starts a burst.
``s_axis_*``       ``rst_link<p>_n``  messages for p's channels are dropped
                                      while the flush lasts, including the rest
                                      of one open across beats, and their
                                      credit is returned. The flush ends
                                      within 500 ns of the release.
``m_axis_*``       ``rst_core_n``     ``tvalid`` 0. A burst in progress is cut
                                      without ``tlast``. The first message after
                                      release is RESTART, with ``tuser`` 1, once
                                      no partition flushes.
``m_axis_*``       ``rst_link<p>_n``  messages of p read whole into the packer's
                                      staging are delivered in order. A message
                                      read in part is dropped before any of it
                                      is offered. Nothing else of p is sent.
``apb_*``          ``presetn``        ``pslverr`` 1 (section Access rules)
``apb_*``          ``rst_core_n``,    ``pslverr`` 1 for the registers that the
                   ``rst_link<p>_n``  reset concerns (section Access rules)
=================  =================  ===========================================

After a core reset the host receives RESTART, sends MARK as the first message
of a new burst and then sets the credit of every channel to 32 words. A link
held in reset delays RESTART. A link reset never changes the host's credit,
and every word that a flush discards has its credit returned in CREDIT
messages. A host message dropped for a framing error (a new ``tuser`` inside
a message, a message that runs past ``tlast``, a malformed header) returns no
credit, and the host gets that credit back only through a core reset.


Requests that meet
==================

=================================  ===================================================
Case                               Outcome
=================================  ===================================================
Two partitions on one bank in one  Each bank's write queue has one slot per
cycle                              partition and writes them round-robin. Order
                                   between partitions is free. Order within a
                                   channel is kept, because a channel belongs to
                                   one partition.
Words of one host beat on one      The bank's queue takes one word from each half
bank                               of the beat a cycle and holds one back. The
                                   next beat waits, and ``s_axis_tready`` can
                                   fall for a cycle.
Packer and writer on one FIFO      Cannot happen. A word is written only after its
word                               credit came back and read only after its commit.
Inbound fetch and unpacker on one  Cannot happen for one word, for the same reason.
inbound FIFO                       Reads and writes of different words of one FIFO
                                   proceed in the same cycle, in free order. The
                                   unpacker's free-space check may see the read
                                   pointer late, which only delays it.
Credit return and consumption in   Both apply, and the counter moves by the
the same cycle                     difference. This holds for outbound credit,
                                   slot credit and host credit.
Tick and reply of one channel in   A tick needs no reply outstanding. A reply
one cycle                          header that the RX pin register takes at the
                                   tick's own edge answers the tick. One taken
                                   at an earlier edge is dropped and counted.
                                   The board sees the tick only after its edge,
                                   on ``link_tx_step``.
Host message beyond its credit     ``s_axis_tready`` falls until the channel's FIFO
                                   has room for the whole message, and the overrun
                                   is counted once in ``HOST_ERRORS``. The message
                                   is kept. Every link's inbound traffic waits
                                   meanwhile.
APB write against a status update  Status registers are read-only. The write
                                   completes with ``pslverr`` and changes nothing.
                                   The update proceeds.
APB write against a configuration  The copies take a whole vector at a time. A
transfer                           write that misses a transfer is taken by the
                                   next one.
APB access while a domain is in    ``pslverr`` as in section Access rules.
reset                              ``CHANNEL_ENABLE_p`` stays writable while
                                   link p is in reset and reaches the partition
                                   when its copy reloads.
Flush against the packer           The packer stops reading p at once. Messages
                                   already read whole into staging are sent, a
                                   message read in part is dropped from staging,
                                   and the writer restarts the FIFO at the
                                   packer's read pointer.
Flush against an open host         The rest of the message is dropped and its
message                            credit is returned. Nothing of it is
                                   committed.
Flush against an inbound fetch     The message is abandoned and the credit of its
                                   unsent words is returned.
=================================  ===================================================
