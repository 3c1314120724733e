=============================
Toulouse-MCE Protocol Models
=============================

Two Murphi models check the link protocol of one partition at the smallest
size at which requests collide: two channels, messages of one or two words,
and buffers that fill after one or two messages. The message model follows
every message through the partition, the top and the board, one transfer at
a time. The step model follows the clock controller cycle by cycle. Both are
checked with Rumur, and their results feed *Toulouse-MCE Specification*
(sections on steps, credits and resets).

You run both models with ``make model`` from the repository root, or with
``make -C model``. The generated C is compiled with ``cc -O2 -mcx16`` into
``build/model/``, each verifier runs on two threads under a limit of
300 s, and the target fails on an error, a deadlock, a crash or the time
limit. The log of each run is kept in ``build/model/<model>.log``. The models
are not run in CI.

Results
=======

Measured with Rumur v2025.02.02 on two threads:

==================  ==========  =============  ========
Model               States      Rules fired    Run time
==================  ==========  =============  ========
``link_messages``   3,946,188   29,756,289     178 s
``step_pipeline``   975,468     30,558,354     159 s
==================  ==========  =============  ========

Both finish with no error and no deadlock. The models as committed contain
the fixes of the findings below. Each fix has a constant or a line in the
model that you can revert to see its counterexample again.


Message model
=============

``model/link_messages.m`` moves one word per rule. Every buffer holds
explicit messages or words tagged with their channel, tag, length, word
index and reset epoch, so a word that a state does not expect stops the
check at once (a reply with no tick outstanding, an inbound word with no
reserved slot, a write into a full port register or buffer, a stray word).

Contents
--------

======================================  ======================================
Part                                    Size in the model
======================================  ======================================
Host                                    sends messages of 1 or 2 words per
                                        channel within its credit
Top inbound FIFO per channel            2 words, one message
Inbound fetch                           one message at a time, word by word,
                                        against 2 slots of credit per channel
Inbound crossing buffer                 2 words, shared
Inbound slots per channel               port register and staging slot
TX serializer                           any channel whose head message is
                                        complete and unsent
Board                                   holds the last message received per
                                        channel, one tick outstanding, one
                                        reply per tick (empty, 1 or 2 words),
                                        replies never interleaved
Outbound port register (OP)             one message per channel
Drain                                   any complete OP, one word per rule
Outbound crossing buffer                2 words, shared
Top outbound FIFO per channel           2 words, which is the step
                                        reservation
Packer                                  any channel with a committed message
Link reset, core reset                  at any time in normal operation,
                                        any number of times, never overlapping
======================================  ======================================

Arbiters (TX serializer, drain, packer, fetch) pick any eligible channel, so
the round-robin and completion orders of the RTL are special cases of what
the model checks.

Properties
----------

=================================  ==========================================
Property                           How it is checked
=================================  ==========================================
Ownership and order                the tags of every channel, walked from
                                   receiver to sender through every buffer,
                                   are consecutive and end at the sender's
                                   next tag, so no message is lost,
                                   duplicated, reordered or held twice
Data                               every word matches its message's tag,
                                   length and index where it is received
Outbound credit                    credit plus reservations plus every word
                                   held in OP, crossing buffer and FIFO
                                   equals the FIFO size
Slot credit                        the slots the top counts as used equal the
                                   messages in the slots and on their way
Board rules                        a tick finds the whole message at the
                                   board, no second tick while one is owed,
                                   no message before the last is consumed
Link reset                         no message from before the reset reaches
                                   the board, nor the host once flush falls
Deadlock                           every reachable state has a move that
                                   changes it
Drain                              from every state all channels can empty
                                   their buffers and owe no reply
Isolation                          while the board withholds every reply of
                                   channel 1, channel 0 can still empty
                                   every buffer
=================================  ==========================================

Reductions
----------

The tags of each channel and direction are rotated after every delivery so
that the receiver always expects tag 0, and every reset epoch is renumbered
to 0 once flush falls. Idle fields are undefined. Without these the state
space did not finish in 300 s.

What it leaves out
------------------

* The top outbound FIFO holds only the step reservation, so at most one
  outbound message per channel is in flight. An outbound FIFO of 3 words did
  not finish in 300 s (more than 6.5 million states without resets).
* Credit returns and slot returns are applied in the same rule as the read
  or the tick. Their crossing delay only makes the sender wait longer.
* ``ob_ready`` and ``ib_ready`` margins and the pin-register round trip are
  reduced to a check for free space.
* ``link_hold``, channel enables, ``presetn``, malformed headers, the bank
  write arbiter and commit delay.
* A message that the packer has started when a link reset arrives. The
  packer delivers a message in one rule.
* Overlapping resets.


Step model
==========

``model/step_pipeline.m`` fires one rule per link cycle. Every register
takes its next value from the values of the cycle, and the inputs of the
cycle (``link_hold``, an inbound message from the top, a credit word
returned by the top, and the board's reply length and delay) are rule
parameters.

Contents
--------

=====================================  =======================================
Register                               Model
=====================================  =======================================
``hold_q``                             ``link_hold`` registered at the pin
Slots, head sent                       lclk, the slot read pointer moves at
                                       the tick
Tick toggle                            channel clock, flips at the tick
Reply toggle                           lclk, flips when the reply header
                                       leaves the RX pin register
Reservation seen, credit counter       lclk, the reservation reaches the
                                       counter one cycle after the tick
Credit flag (credit >= reservation)    lclk, registered from the counter
OP and drain                           one word per cycle over all channels
TX serializer                          round robin, head message whole
TX output register                     word, last flag and step vector
RX pin register                        one reply word per cycle
Board                                  answers each step after 0 or 1 cycles,
                                       with an empty, 1-word or 2-word reply
Slot credit at the top                 sees freed slots one cycle later
Link reset                             gates held open, ``link_tx_step`` 0,
                                       board link side reset
=====================================  =======================================

The step decision is exactly the step rule of the specification on the
registered state, and the gate enable and ``link_tx_step`` take the same
vector at the same edge.

Properties
----------

======================================  =====================================
Property                                How it is checked
======================================  =====================================
Step rule                               a step needs an inbound message and
                                        free outbound space in the true state
                                        of the channel
Board sees each step once               the board steps only on a whole
                                        message whose last word arrived in an
                                        earlier cycle, and never while it
                                        owes a reply
Reply only to a tick                    a reply header with no tick
                                        outstanding is an error
Credit                                  the counter, less a reservation not
                                        yet applied, equals the free space,
                                        and never goes below zero
Slots                                   an inbound message never arrives
                                        without a free slot
Reset                                   every channel-clock flop is known
                                        after the reset
Link bandwidth                          a complete head message waits at most
                                        one message of every other channel
                                        for the TX serializer
======================================  =====================================

What it leaves out
------------------

* The crossing buffers and the top. Inbound messages arrive whole against
  the top's lagging slot credit, and credit words come back in any cycle.
* The outbound FIFO is 2 words and the board delay 0 or 1 cycle. A 3-word
  FIFO with delays up to 2 cycles did not finish in 300 s.
* A liveness property. Rumur's liveness proof did not finish in 300 s on
  this model, so the progress of one channel while the other is stalled is
  checked only by the message model and by the bound on the TX wait.
* The board serializes its replies with a fixed priority.


Findings
========

The message model found three faults of the core reset, and the writing of
both models forced the decisions listed after them. Each entry names the
testbench run that covers it.

Core reset while an OP message drains
-------------------------------------

Trace: channel 1 steps, the board answers with a 2-word reply, the drain
moves word 0 into the outbound crossing buffer, and ``rst_core_n`` clears the
buffer. When flush falls, OP still holds word 1 of a message that no buffer
holds any more. The partition either sends a headless word, which the core
side drops, or charges credit for words that the top never frees. Fix: on a
core reset the drain restarts a partly drained OP message from word 0. OP
still holds the whole message, because OP is not empty until its last word
is drained, so no tick can overwrite it. Model constant ``DRAIN_REWIND``.
Test: ``+test=core_reset`` asserts ``rst_core_n`` while a 5-word OP message is
half drained and checks that the host receives it whole, exactly once, and
that the channel later accepts its full 32 words of credit.

Credit restart with a reply still arriving
------------------------------------------

Trace: channel 0 steps, the header of a 2-word reply enters OP, and
``rst_core_n`` asserts before the last word. Counting only the words already
in OP, the credit restarts one word too high. Fix: "held in OP" at the
restart means the length of the message from its header, less what has been
drained, and a reservation still pending counts in full. Test:
``+test=core_reset`` asserts ``rst_core_n`` between the header and the last word
of a 5-word reply and then runs the channel at its full credit. No outbound
FIFO overrun may occur.

Drain during the credit restart
-------------------------------

Trace: a 1-word reply completes in OP, ``rst_core_n`` asserts and releases,
and the drain moves the word before flush falls. The restart then counts
neither that word in OP nor at the top, so the credit is too high. Fix: the
OP drain stays stopped from the core reset until flush falls. Test:
``+test=core_reset`` with a reply completed in OP during the reset, checking
credit and delivery as above.

Decisions
---------

* A reply clears ``reply_pending`` and is charged when its header is taken,
  because the header carries the length.
* The partition drops ``ib_*`` words while ``sts_flush`` is 1, because words
  sent before the top saw the flush are still in the pin registers. This was
  decided while writing the model and was not produced by a counterexample.
  Test: ``+test=link_reset``.
* The board resets its link side with the link reset, so no tick is owed and
  no message is held after it. Otherwise the first step after the reset
  meets a board that still owes a reply. Test: ``+test=link_reset``.
* Messages that the host sends while the top flushes a partition are dropped
  and their credit is returned. Test: ``+test=credit_restart``.
* The credit flag may be registered one cycle after the counter, and the
  reservation may reach the counter one cycle after the tick, because the
  reply toggle blocks the channel until its reply. The reply toggle, the
  head-sent flag and the slot read pointer must not be delayed: with the
  reply check removed the model breaks the credit in five cycles. Test:
  ``+test=round_trips`` with the board answering in the cycle after the step.
* Gates held open during the link reset: with the gates closed the
  channel-clock flops stay unknown after the reset (model constant
  ``GATES_OPEN_IN_RESET``). Test: the four-state reset simulation and
  ``+test=link_reset``.
