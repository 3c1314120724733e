==========================
Toulouse-MCE Design Review
==========================

The plan was reviewed before design work, by reading alone, with the
requirements and the plan as the only input. Each finding below was shown
with a concrete failing case, and the plan was changed as its fix says. Rows
A to E came from a second reading of the changed plan. Nothing was simulated
for them.

Every test or run named below is part of the testbench (``+test=NAME``) or of
the flow. All twelve testbench runs pass at commit 590eb34, and the figures
quoted in the table come from that commit unless another run is named. Rows
10, 11 and 13 need a routed or globally routed top and wait for the first
full pass of the flow, so they have not been checked. Row F was found while
the unpacker was reworked, after the review.

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 33 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - An idle channel has its gate shut. Its first inbound message can only
       go to a port register clocked by the stopped channel clock, so the
       channel never steps and the shared crossing buffer blocks the others.
       A reply after a tick meets the same register.
     - serious
     - Message data is written on ``lclk`` through load enables. The channel
       clock clocks only the step state (hand-over flags, reply
       reservation).
     - ``round_trips`` (first message to an idle channel steps, 100 round
       trips on one and on all channels), message model
   * - 2
     - Gates reset closed, so channel-clock flops with synchronous reset see
       no edge during a link reset. The hand-over flags stay unknown, and a
       message from before the reset is sent again.
     - serious
     - Every regional gate is held open during the link reset with
       ``link_tx_step`` at 0. These edges are not steps.
     - four-state Icarus reset run, ``link_reset`` (port registers full, no
       pre-reset message delivered)
   * - 3
     - After reset every channel starts at word 0, so in-phase 1-word
       traffic hits one bank at a time: 68 Gb/s against 200, both ways.
     - serious
     - Word i of global channel g goes to bank (i + r) mod 8, where the
       channel's rotation r starts at g and is chosen again whenever a
       message comes into the empty channel, so that such messages of one
       beat (inbound) or of the four partitions (outbound) fall into
       different banks. An offset by g alone only moved the collapse to
       other write pointer offsets (70.1 Gb/s in ``aligned_short``). The
       rotation leaves a partition's channels on banks in no order, so an
       inbound fetch whose header read is refused moves on to another
       channel once. Asking for the same bank again locked the four
       fetches into repeating conflicts (188.3 Gb/s in ``fetch_refusal``
       before commit 97b0e1a).
     - ``short_in_phase``, ``aligned_short``, ``short_phases``,
       ``fetch_refusal`` (at least 196 Gb/s both ways; measured on dcf5655
       200.0 with 1 unit and 198.5 with 2 units, 200.1 in
       ``aligned_short``, at least 197.1 over the draws of
       ``short_phases``; on 97b0e1a 199.8 with 1 unit and 197.1 with 7
       units in ``fetch_refusal``)
   * - 4
     - With one inbound message per channel a freed slot refills 12 to 15
       link cycles later, so 1-word messages reach about 27 Gb/s a link.
       Sending more per channel blocks the shared buffer behind a stopped
       channel.
     - serious
     - A port register and one staging slot per channel, with inbound
       credit per channel (slots, see row A). The slot is freed at the tick
       edge, so the refill loop measures 7.5 link cycles a tick (commit
       c37dfdb).
     - ``short_in_phase``, ``workload``, ``round_trips`` (withheld reply).
       A starved outbound credit cannot be produced from the ports, so the
       withheld reply stands in for it.
   * - 5
     - A 2 us ``link_hold`` on link 0 fills its FIFOs in 0.24 us. ``s_axis``
       stops and links 1 to 3 starve for the rest.
     - serious
     - Per-channel host credit in CREDIT messages on ``m_axis``, mirrored in
       ``IB_FREE_g``. ``s_axis_tready`` falls only for a bounded bank
       conflict or a credit overrun.
     - ``link_hold`` (links 1 to 3 at 148.6 Gb/s together, longest
       ``s_axis`` stall 1 cycle)
   * - 6
     - One whole message shifted per cycle: 3-unit messages give 136 Gb/s,
       9-unit messages 170 Gb/s, against 200.
     - serious
     - The packer reads up to 4 words of a channel, several messages where
       they fit, drops pads and fills beats across message boundaries.
     - ``short_in_phase`` (1 and 2 units), ``long_messages`` (8 units),
       ``workload`` (lengths 1 to 8 mixed, 197.3 Gb/s both ways)
   * - 7
     - A link reset in the middle of a message leaves the framer reading
       payload as a header, and every later boundary is wrong. A bad header
       or a core reset does the same.
     - serious
     - A start bit on both link directions and on every buffered word.
       Receivers drop to the next start (``tuser`` on ``s_axis``, row E).
     - ``framing_errors`` (link reset pulses of half a cycle to 6 cycles,
       host bursts with malformed headers, a new ``tuser`` inside a message
       and a message past ``tlast``)
   * - 8
     - With ``m_axis_tready`` low and part of a message staged, a link reset
       empties the FIFO. A new message is written at the same place and the
       held beat is finished with its words.
     - serious
     - A message is fully staged before its first beat is offered. On a
       flush the packer stops reading at once, drops a message that it has
       read only in part, and still delivers messages read whole. The
       writer restarts the FIFO at the packer's read pointer.
     - ``link_reset`` (messages staged while ``m_axis_tready`` is low
       arrive whole and in order), ``tready_low`` and ``long_messages``
       (random ``tready`` in 16-beat bursts)
   * - 9
     - The ``lclk`` copy of the configuration reloads only on a toggle
       change, so after a link reset it can run on reset values while APB
       reads back enabled. A core or APB reset alone does the same.
     - serious
     - The APB registers are the only source. Every copy reloads in full
       when it leaves reset, and its channels wait for the reload.
       ``presetn`` pushes the reset values down.
     - ``apb_reset`` (odd and even write counts), ``link_reset``,
       ``core_reset`` (readback and message in the first cycle after)
   * - 10
     - A 10 um channel under the partitions offers about 273 usable M4 and
       M6 tracks, and the trace bus takes 272. The ``clk_core`` trunk has no
       room.
     - serious
     - Route band between the partition row and the SRAM row, 58.2 um high
       in a die of 440.64 x 239.76 um (228.96 um up to top-route-13). Trunk tracks are reserved on M6 and M7
       before signal routing.
     - top global route with the bus and trunk in place. With the
       partition's layer shares it overflowed, a quarter of it in the band
       and the rest over the SRAM row (top-route-2), and a narrower die with
       a 60.3 um band did worse (top-route-3). With more of each layer kept
       for signals the overflow was gone after 11 extra iterations
       (top-route-4, 32.8% of the resources used), and after 12 on the
       rebuilt top with the routed partition's views (top-route-5, 32.4%).
       On the RTL of f7149fe and the 58.2 um band it ended after 17 rounds
       with the inbound banks paired and rows closed at their pin edges
       beside the unpacker (top-route-12, 31.7%).
   * - 11
     - About 870 wires cross from east to west at x = 75 um against 667 to
       833 usable tracks.
     - serious
     - Route band plus M6 over the SRAM row, about 1,750 usable tracks at
       the band's present height (estimate). Striping half the partitions
       over half the banks was not taken, because every channel uses all
       eight banks.
     - net count across the cut after synthesis, top global route
       congestion in the band. ``make cut-count`` fails: 1,866 nets in
       top-place-3 and 1,841 on the global route of top-route-5 against
       1,750 tracks, while that global route has no overflow.
   * - 12
     - Top utilization met only by counting the empty gaps and strips of
       the partition row, so the band itself ran at 64% to 72%. The APB
       block had a 6 um strip.
     - serious
     - Narrow gaps with placement blocked, the APB block in the route band,
       the outline set from measured areas.
     - ``scripts/check_floorplan`` after global placement (utilization and
       density per region). The partition passes in part-place-1, the top
       in top-place-5 (50.8%).
   * - 13
     - 48 mW of SRAMs in a 300 x 34 um strip could reach 4% against a 2.0%
       top share, while a partition fed at its pins reads about 0.2% against
       1.0%.
     - serious (estimate)
     - Split changed to 0.6% partition and 2.4% top. M8 and M9 at full width
       over the SRAM row, feed points above it, at least 20 via stacks per
       macro supply net.
     - IR at both levels with 3 mW per SRAM. The partition reads 0.26%
       (part-route-2). The top, fed at one point per bump, read 7.91% on
       VDD and 7.69% on VSS at 325 mW (top-route-6), with the drop in the
       M8 and M9 straps between the bumps (top-ir-1). With a pair of M8
       and M9 straps every 5.4 um and each bump fed through the straps
       under its 16 um pad it reads 1.45% and 1.68% (top-route-7).
   * - 14
     - The stall-loop budget took 50 ps clock to Q, 30 ps gate enable setup
       and no skew. At SS these are 90 to 97 ps, 62 to 109 ps and 80 ps.
     - moderate
     - Budget restated at about 840 ps of logic. The step decision keeps
       registered inputs only.
     - gate-enable path groups with positive setup slack at placement and
       sign-off (part-place-1: at least 817 ps from a stall-loop register,
       before the clock tree)
   * - A
     - Inbound credit in words while a channel stores two messages: three
       1-word messages to a stopped channel leave the third with no slot,
       and it blocks the shared inbound crossing buffer.
     - serious
     - Inbound credit of the partition is counted in message slots, two per
       channel.
     - ``round_trips`` (withheld reply: the channel holds its messages
       while the others keep stepping)
   * - B
     - Resets asserted asynchronously drive flushes, pointer clears and step
       stops in domains that keep running. Flops can clear on different
       edges, the packer can read stale words, and a gate enable can change
       asynchronously.
     - serious
     - Such a reset reaches the running domain through that domain's reset
       synchronizer and two more plain flops, and only that level is used.
     - ``link_reset``, ``core_reset``, sign-off crossing check (structure).
       Simulation cannot show metastability.
   * - C
     - Credit restarting from full while messages sent under the old credit
       are still in flight, on the host side and on the board side.
     - serious
     - A link reset never restarts host credit, and the top returns the
       credit of every word it discards. A core reset starts the RESTART
       and MARK handshake: the top discards ``s_axis`` up to MARK, and the
       host then sets every credit to 32. Replies to ticks before a core
       reset keep their reservation in the restarted outbound credit.
     - ``credit_restart``
   * - D
     - With the longest messages the packer reads 5 words as 4 + 1 and
       reaches 170 Gb/s.
     - serious
     - A read continues into the channel's next committed message.
     - ``long_messages``
   * - E
     - The stream marks only the end of a burst, so after a core reset the
       unpacker drops the first valid host burst.
     - serious
     - ``tuser`` marks the first beat of a burst on both streams. After a
       malformed header the unpacker drops to the next beat with ``tuser``. After a
       core reset, MARK defines where valid traffic starts.
     - ``credit_restart``, ``framing_errors``
   * - F
     - A link reset that flushes a partition between two beats of one host
       message. The unpacker had allocated the message's space in the first
       beat and still wrote and committed the rest of it after the flush
       began.
     - serious
     - The unpacker marks the open message as dropped once its partition
       flushes. The rest of the message is not written, nothing of it is
       committed, and its host credit is returned.
     - ``credit_restart`` (88 link resets stepped across the allocation
       and commit of the partition's host messages, credit, ``IB_FREE_g``
       and later messages checked after each), ``framing_errors``
