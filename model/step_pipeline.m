-- Clock controller step pipeline

const
  CHANNELS: 2;
  MAX_WORDS: 2;          -- step reservation, words of the longest message
  OB_FIFO_WORDS: 2;
  SLOTS: 2;
  MAX_DELAY: 1;          -- board reply delay, link cycles after it sees the step

  -- Set to false to close the gates during reset. The channel-clock flops
  -- then never leave X and the model fails.
  GATES_OPEN_IN_RESET: true;

type
  channel_t: 0..CHANNELS-1;
  length_t: 1..MAX_WORDS;
  count_t: 0..MAX_WORDS;
  credit_t: 0..OB_FIFO_WORDS;
  slot_count_t: 0..SLOTS;
  reply_t: 0..MAX_WORDS;   -- 0 is an empty reply
  delay_t: 0..MAX_DELAY;

  channel_state_t: record
    -- inbound slots, head first
    slot_count: slot_count_t;
    slot_length: array[0..SLOTS-1] of length_t;
    head_sent: boolean;

    -- channel-clock flop
    tick_toggle: boolean;

    -- lclk flops
    reply_toggle: boolean;
    reserve_seen: boolean;
    credit: credit_t;
    credit_ok: boolean;
    op_length: length_t;     -- undefined while OP is empty
    op_words: count_t;
    op_drained: count_t;
    unreturned: credit_t;    -- words past OP that the top has not freed
    slots_freed: slot_count_t;
    top_slots_used: slot_count_t;

    -- cycles a complete head message has waited for the TX serializer
    tx_wait: 0..CHANNELS*MAX_WORDS;
  end;

  board_channel_t: record
    words: count_t;
    length: length_t;
    complete: boolean;
    pending: boolean;
    delay: delay_t;
    reply: reply_t;
  end;

var
  powered: boolean;
  in_reset: boolean;
  hold_q: boolean;
  channel: array[channel_t] of channel_state_t;

  -- TX serializer and output register
  tx_busy: boolean;
  tx_channel: channel_t;
  tx_left: count_t;
  tx_next: channel_t;
  txq_valid: boolean;
  txq_channel: channel_t;
  txq_last: boolean;
  txq_step: array[channel_t] of boolean;

  -- RX pin register
  rxq_valid: boolean;
  rxq_channel: channel_t;
  rxq_first: boolean;
  rxq_reply: reply_t;

  -- board
  board: array[channel_t] of board_channel_t;
  board_busy: boolean;
  board_channel: channel_t;
  board_left: count_t;
  board_first: boolean;
  board_stalled: boolean;

-- Shared procedures

function reply_pending(c: channel_t): boolean;
begin
  return channel[c].tick_toggle != channel[c].reply_toggle;
end;

function op_empty(c: channel_t): boolean;
begin
  return isundefined(channel[c].op_length);
end;

function step(c: channel_t): boolean;
begin
  alias s: channel[c] do
    return !in_reset & s.slot_count > 0 & s.head_sent & s.credit_ok
           & !reply_pending(c) & op_empty(c) & !hold_q;
  end;
end;

procedure clear_tx();
begin
  tx_busy := false;
  undefine tx_channel;
  undefine tx_left;
end;

procedure clear_board_tx();
begin
  board_busy := false;
  undefine board_channel;
  undefine board_left;
  undefine board_first;
end;

procedure clear_rxq();
begin
  rxq_valid := false;
  undefine rxq_channel;
  undefine rxq_first;
  undefine rxq_reply;
end;

procedure clear_txq();
begin
  txq_valid := false;
  undefine txq_channel;
  undefine txq_last;
end;

procedure clear_board(c: channel_t);
begin
  undefine board[c];
  board[c].words := 0;
  board[c].complete := false;
  board[c].pending := false;
end;

-- Reset all lclk flops of the link side. Channel-clock flops are reset only
-- if their gate is open.
procedure reset_link();
begin
  for c: channel_t do
    alias s: channel[c] do
      undefine s.slot_length;
      s.slot_count := 0;
      s.head_sent := false;
      if GATES_OPEN_IN_RESET then
        s.tick_toggle := false;
      end;
      s.reply_toggle := false;
      s.reserve_seen := false;
      s.credit := OB_FIFO_WORDS;
      s.credit_ok := false;
      undefine s.op_length;
      s.op_words := 0;
      s.op_drained := 0;
      s.unreturned := 0;
      s.slots_freed := 0;
      s.top_slots_used := 0;
      s.tx_wait := 0;
    end;
    txq_step[c] := false;
    clear_board(c);
  end;
  clear_tx();
  tx_next := 0;
  clear_txq();
  clear_rxq();
  clear_board_tx();
end;

-- Reset cycle

rule "link reset cycle"
  true
==>
begin
  reset_link();
  in_reset := true;
  powered := true;
  hold_q := false;
end;

-- Normal cycle. Every register takes its next value at the edge that ends
-- the cycle, from the values it and the others hold during the cycle.

ruleset hold: boolean; arrive: 0..CHANNELS; arrive_length: length_t;
        returned: 0..CHANNELS; reply: reply_t; delay: delay_t do
  rule "link cycle"
    powered
    -- fold choices that make no difference
    & (arrive > 0 | arrive_length = 1)
    & ((exists c: channel_t do txq_step[c] end) | (reply = 0 & delay = 0))
    & ((exists c: channel_t do channel[c].unreturned > 0 end) | returned = 0)
  ==>
  var steps: array[channel_t] of boolean;
  var release: array[channel_t] of count_t;
  var drained: boolean;
  var picked: boolean;
  var candidate: channel_t;
  var next_valid: boolean;
  var next_channel: channel_t;
  var next_last: boolean;
  begin
    for c: channel_t do
      assert !isundefined(channel[c].tick_toggle) "channel-clock flop still unknown after reset";
      steps[c] := step(c);
      release[c] := 0;
    end;

    -- check each step against the true state
    for c: channel_t do
      if steps[c] then
        assert OB_FIFO_WORDS - channel[c].unreturned >= MAX_WORDS "step without outbound space";
        assert channel[c].slot_count > 0 "step with no inbound message";
      end;
    end;

    -- board takes the TX output register
    for c: channel_t do
      alias b: board[c] do
        if txq_step[c] then
          assert b.complete "board steps before the message is complete";
          assert !b.pending "step while the board owes a reply";
          b.complete := false;
          b.words := 0;
          undefine b.length;
          b.pending := true;
          b.delay := delay;
          b.reply := reply;
        elsif b.pending & b.delay > 0 then
          b.delay := b.delay - 1;
        end;
      end;
    end;
    if txq_valid then
      alias b: board[txq_channel] do
        assert !b.complete "board receives a message before consuming the last";
        b.words := b.words + 1;
        if txq_last then
          b.complete := true;
        end;
      end;
    end;

    -- partition takes the RX pin register
    if rxq_valid then
      alias s: channel[rxq_channel] do
        if rxq_first then
          assert reply_pending(rxq_channel) "reply with no tick outstanding";
          s.reply_toggle := !s.reply_toggle;
          if rxq_reply = 0 then
            release[rxq_channel] := MAX_WORDS;
          else
            assert op_empty(rxq_channel) "reply into a full outbound port register";
            release[rxq_channel] := MAX_WORDS - rxq_reply;
            s.op_length := rxq_reply;
            s.op_words := 1;
            s.op_drained := 0;
          end;
        else
          assert !op_empty(rxq_channel) & s.op_words < s.op_length "stray reply word";
          s.op_words := s.op_words + 1;
        end;
      end;
    end;

    -- board drives the next RX word
    clear_rxq();
    if !board_busy then
      for c: channel_t do
        if !board_busy & board[c].pending & board[c].delay = 0
           & !(board_stalled & c = 1) then
          board_busy := true;
          board_channel := c;
          board_left := board[c].reply = 0 ? 1 : board[c].reply;
          board_first := true;
        end;
      end;
    end;
    if board_busy then
      rxq_valid := true;
      rxq_channel := board_channel;
      rxq_first := board_first;
      rxq_reply := board[board_channel].reply;
      board_first := false;
      board_left := board_left - 1;
      if board_left = 0 then
        board[board_channel].pending := false;
        undefine board[board_channel].delay;
        undefine board[board_channel].reply;
        clear_board_tx();
      end;
    end;

    -- drain one word of a complete port register
    drained := false;
    for c: channel_t do
      alias s: channel[c] do
        if !drained & !op_empty(c) then
          if s.op_words = s.op_length & s.op_drained < s.op_length then
            drained := true;
            s.op_drained := s.op_drained + 1;
            s.unreturned := s.unreturned + 1;
            if s.op_drained = s.op_length then
              undefine s.op_length;
              s.op_words := 0;
              s.op_drained := 0;
            end;
          end;
        end;
      end;
    end;

    -- update the credit counters; a reservation reaches the counter one
    -- cycle after its tick
    for c: channel_t do
      alias s: channel[c] do
        s.credit_ok := s.credit >= MAX_WORDS;
        if s.tick_toggle != s.reserve_seen then
          assert s.credit + release[c] >= MAX_WORDS "outbound credit below zero";
          s.credit := s.credit + release[c] - MAX_WORDS;
          s.reserve_seen := s.tick_toggle;
        else
          s.credit := s.credit + release[c];
        end;
        if returned = c + 1 & s.unreturned > 0 then
          s.unreturned := s.unreturned - 1;
          s.credit := s.credit + 1;
        end;
      end;
    end;

    -- TX serializer loads the output register
    next_valid := false;
    if !tx_busy then
      picked := false;
      for k: 0..CHANNELS-1 do
        candidate := (tx_next + k) % CHANNELS;
        if !picked & channel[candidate].slot_count > 0 & !channel[candidate].head_sent then
          picked := true;
          tx_busy := true;
          tx_channel := candidate;
          tx_left := channel[candidate].slot_length[0];
        end;
      end;
    end;
    if tx_busy then
      next_valid := true;
      next_channel := tx_channel;
      tx_left := tx_left - 1;
      next_last := tx_left = 0;
      if tx_left = 0 then
        channel[tx_channel].head_sent := true;
        tx_next := (tx_channel + 1) % CHANNELS;
        clear_tx();
      end;
    end;
    -- A waiting head message must go out behind at most one message of
    -- every other channel.
    for c: channel_t do
      alias s: channel[c] do
        if s.slot_count > 0 & !s.head_sent & !(tx_busy & tx_channel = c)
           & !(next_valid & next_channel = c) then
          assert s.tx_wait < (CHANNELS - 1) * MAX_WORDS "head message waits beyond the link bandwidth";
          s.tx_wait := s.tx_wait + 1;
        else
          s.tx_wait := 0;
        end;
      end;
    end;

    clear_txq();
    if next_valid then
      txq_valid := true;
      txq_channel := next_channel;
      txq_last := next_last;
    end;

    -- ticks: the gate opens at this edge, and the TX register takes the same vector
    for c: channel_t do
      alias s: channel[c] do
        txq_step[c] := steps[c];
        if steps[c] then
          s.tick_toggle := !s.tick_toggle;
          for i: 0..SLOTS-2 do
            if i + 1 < s.slot_count then
              s.slot_length[i] := s.slot_length[i+1];
            else
              undefine s.slot_length[i];
            end;
          end;
          undefine s.slot_length[SLOTS-1];
          s.slot_count := s.slot_count - 1;
          s.head_sent := false;
          s.slots_freed := s.slots_freed + 1;
        end;
      end;
    end;

    -- top sees freed slots and sends a message against its slot credit
    for c: channel_t do
      alias s: channel[c] do
        s.top_slots_used := s.top_slots_used - s.slots_freed;
        s.slots_freed := 0;
        if arrive = c + 1 & s.top_slots_used < SLOTS then
          assert s.slot_count < SLOTS "inbound message with no reserved slot";
          s.slot_length[s.slot_count] := arrive_length;
          s.slot_count := s.slot_count + 1;
          s.top_slots_used := s.top_slots_used + 1;
        end;
      end;
    end;

    hold_q := hold;
    in_reset := false;
  end;
end;

rule "board stalls channel 1"
  !board_stalled
==>
begin
  board_stalled := true;
end;

-- Start state, before the first reset cycle

startstate
begin
  powered := false;
  in_reset := true;
  hold_q := false;
  for c: channel_t do
    undefine channel[c];
  end;
  reset_link();
  for c: channel_t do
    undefine channel[c].tick_toggle;
  end;
  board_stalled := false;
end;

-- Properties

invariant "slot credit consistent"
  powered -> forall c: channel_t do
    channel[c].top_slots_used = channel[c].slot_count + channel[c].slots_freed
  end;

function op_held(c: channel_t): count_t;
begin
  if op_empty(c) then
    return 0;
  end;
  return channel[c].op_length - channel[c].op_drained;
end;

-- The counter, less a reservation that has not reached it yet, equals the
-- space that is really free.
invariant "outbound credit conserved"
  (powered & !in_reset) -> forall c: channel_t do
    channel[c].credit - (channel[c].tick_toggle != channel[c].reserve_seen ? MAX_WORDS : 0)
    = OB_FIFO_WORDS - channel[c].unreturned - op_held(c) - (reply_pending(c) ? MAX_WORDS : 0)
  end;
