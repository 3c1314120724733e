-- Link message and credit protocol

const
  CHANNELS: 2;
  MAX_WORDS: 2;          -- step reservation, words of the longest message
  OB_FIFO_WORDS: 2;      -- top outbound FIFO of a channel
  IB_FIFO_WORDS: 2;      -- top inbound FIFO of a channel
  IB_FIFO_MESSAGES: 1;
  SLOTS: 2;              -- inbound port register and staging slot
  XBUF_DEPTH: 2;
  TAGS: 5;
  LINK_RESET: true;
  CORE_RESET: true;

  -- Set to false to let a message that was partly drained when the core
  -- side reset go on from its next word. The model then fails.
  DRAIN_REWIND: true;

type
  channel_t: 0..CHANNELS-1;
  length_t: 1..MAX_WORDS;
  index_t: 0..MAX_WORDS-1;
  count_t: 0..MAX_WORDS;
  tag_t: 0..TAGS-1;
  epoch_t: 0..1;
  ob_words_t: 0..OB_FIFO_WORDS;
  slot_count_t: 0..SLOTS;

  word_t: record
    channel: channel_t;
    tag: tag_t;
    length: length_t;
    index: index_t;
    epoch: epoch_t;
  end;

  message_t: record
    tag: tag_t;
    length: length_t;
    epoch: epoch_t;
    words: count_t;      -- words received so far
  end;

  xbuf_t: record
    count: 0..XBUF_DEPTH;
    entry: array[0..XBUF_DEPTH-1] of word_t;
  end;

  ib_fifo_t: record
    count: 0..IB_FIFO_WORDS;
    entry: array[0..IB_FIFO_WORDS-1] of message_t;
  end;

  ob_fifo_t: record
    count: 0..OB_FIFO_WORDS;
    entry: array[0..OB_FIFO_WORDS-1] of message_t;
  end;

  slots_t: record
    count: slot_count_t;
    entry: array[0..SLOTS-1] of message_t;
  end;

  port_t: record
    valid: boolean;
    message: message_t;
    drained: count_t;
  end;

  board_reply_t: record
    active: boolean;
    channel: channel_t;
    empty: boolean;
    message: message_t;  -- words counts words sent
  end;

var
  -- host
  host_next_tag: array[channel_t] of tag_t;
  host_expect: array[channel_t] of tag_t;

  -- top
  ib_fifo: array[channel_t] of ib_fifo_t;
  ob_fifo: array[channel_t] of ob_fifo_t;
  fetch_active: boolean;
  fetch_channel: channel_t;
  fetch_index: index_t;
  slots_used: array[channel_t] of slot_count_t;
  core_drop: boolean;

  -- crossing buffers
  ib_xbuf: xbuf_t;
  ob_xbuf: xbuf_t;

  -- partition link side
  slots: array[channel_t] of slots_t;
  head_sent: array[channel_t] of boolean;
  tx_active: boolean;
  tx_channel: channel_t;
  tx_index: index_t;
  reply_pending: array[channel_t] of boolean;
  op: array[channel_t] of port_t;
  ob_credit: array[channel_t] of ob_words_t;
  drain_active: boolean;
  drain_channel: channel_t;

  -- board
  board_held: array[channel_t] of port_t;
  board_expect: array[channel_t] of tag_t;
  board_tick: array[channel_t] of boolean;
  board_next_tag: array[channel_t] of tag_t;
  board_reply: board_reply_t;
  board_stalled: boolean;

  -- resets
  epoch: epoch_t;
  link_in_reset: boolean;
  core_in_reset: boolean;
  flush: boolean;
  top_saw_flush: boolean;

-- Shared procedures

function running(): boolean;
begin
  return !link_in_reset & !core_in_reset & !flush;
end;

function ib_fifo_words(c: channel_t): 0..2*IB_FIFO_WORDS;
var n: 0..2*IB_FIFO_WORDS;
begin
  n := 0;
  for i: 0..IB_FIFO_WORDS-1 do
    if i < ib_fifo[c].count then
      n := n + ib_fifo[c].entry[i].length;
    end;
  end;
  return n;
end;

function ob_fifo_words(c: channel_t): 0..2*OB_FIFO_WORDS;
var n: 0..2*OB_FIFO_WORDS;
begin
  n := 0;
  for i: 0..OB_FIFO_WORDS-1 do
    if i < ob_fifo[c].count then
      n := n + ob_fifo[c].entry[i].words;
    end;
  end;
  return n;
end;

function next_tag(t: tag_t): tag_t;
begin
  return (t + 1) % TAGS;
end;

procedure xbuf_push(var b: xbuf_t; w: word_t);
begin
  assert b.count < XBUF_DEPTH "write into a full crossing buffer";
  b.entry[b.count] := w;
  b.count := b.count + 1;
end;

procedure xbuf_pop(var b: xbuf_t);
begin
  for i: 0..XBUF_DEPTH-2 do
    b.entry[i] := b.entry[i+1];
  end;
  undefine b.entry[XBUF_DEPTH-1];
  b.count := b.count - 1;
end;

procedure xbuf_clear(var b: xbuf_t);
begin
  undefine b;
  b.count := 0;
end;

procedure port_clear(var p: port_t);
begin
  undefine p;
  p.valid := false;
end;

procedure ib_fifo_clear(c: channel_t);
begin
  undefine ib_fifo[c];
  ib_fifo[c].count := 0;
end;

procedure ob_fifo_clear(c: channel_t);
begin
  undefine ob_fifo[c];
  ob_fifo[c].count := 0;
end;

procedure slots_pop(c: channel_t);
begin
  for i: 0..SLOTS-2 do
    slots[c].entry[i] := slots[c].entry[i+1];
  end;
  undefine slots[c].entry[SLOTS-1];
  slots[c].count := slots[c].count - 1;
end;

procedure fetch_stop();
begin
  fetch_active := false;
  undefine fetch_channel;
  undefine fetch_index;
end;

procedure tx_stop();
begin
  tx_active := false;
  undefine tx_channel;
  undefine tx_index;
end;

procedure drain_stop();
begin
  drain_active := false;
  undefine drain_channel;
end;

procedure board_reply_stop();
begin
  undefine board_reply;
  board_reply.active := false;
end;

-- Words held for a channel in OP, not yet in the crossing buffer. A reply
-- still arriving counts at its full length from the header.
function op_held(c: channel_t): count_t;
begin
  if op[c].valid then
    return op[c].message.length - op[c].drained;
  end;
  return 0;
end;

-- Rotate the tags of each channel and direction so that the next tag the
-- receiver expects is 0. Only tag differences matter, and the state space
-- shrinks by TAGS for each channel and direction.
function shifted(t: tag_t; d: tag_t): tag_t;
begin
  return (t + TAGS - d) % TAGS;
end;

procedure normalize();
var d: tag_t;
begin
  for c: channel_t do
    d := board_expect[c];
    for i: 0..SLOTS-1 do
      if i < slots[c].count then
        slots[c].entry[i].tag := shifted(slots[c].entry[i].tag, d);
      end;
    end;
    for i: 0..XBUF_DEPTH-1 do
      if i < ib_xbuf.count then
        if ib_xbuf.entry[i].channel = c then
          ib_xbuf.entry[i].tag := shifted(ib_xbuf.entry[i].tag, d);
        end;
      end;
    end;
    for i: 0..IB_FIFO_WORDS-1 do
      if i < ib_fifo[c].count then
        ib_fifo[c].entry[i].tag := shifted(ib_fifo[c].entry[i].tag, d);
      end;
    end;
    if board_held[c].valid then
      board_held[c].message.tag := shifted(board_held[c].message.tag, d);
    end;
    host_next_tag[c] := shifted(host_next_tag[c], d);
    board_expect[c] := 0;

    d := host_expect[c];
    for i: 0..OB_FIFO_WORDS-1 do
      if i < ob_fifo[c].count then
        ob_fifo[c].entry[i].tag := shifted(ob_fifo[c].entry[i].tag, d);
      end;
    end;
    for i: 0..XBUF_DEPTH-1 do
      if i < ob_xbuf.count then
        if ob_xbuf.entry[i].channel = c then
          ob_xbuf.entry[i].tag := shifted(ob_xbuf.entry[i].tag, d);
        end;
      end;
    end;
    if op[c].valid then
      op[c].message.tag := shifted(op[c].message.tag, d);
    end;
    if board_reply.active & board_reply.channel = c & !board_reply.empty then
      board_reply.message.tag := shifted(board_reply.message.tag, d);
    end;
    board_next_tag[c] := shifted(board_next_tag[c], d);
    host_expect[c] := 0;
  end;
end;

-- Every message from before a link reset is gone once flush falls. Mark
-- what is left as epoch 0 again, so that states after a reset fold into
-- the states before it.
procedure renumber_epoch();
begin
  for c: channel_t do
    for i: 0..SLOTS-1 do
      if i < slots[c].count then slots[c].entry[i].epoch := 0; end;
    end;
    for i: 0..IB_FIFO_WORDS-1 do
      if i < ib_fifo[c].count then ib_fifo[c].entry[i].epoch := 0; end;
    end;
    for i: 0..OB_FIFO_WORDS-1 do
      if i < ob_fifo[c].count then ob_fifo[c].entry[i].epoch := 0; end;
    end;
    if op[c].valid then op[c].message.epoch := 0; end;
    if board_held[c].valid then board_held[c].message.epoch := 0; end;
  end;
  for i: 0..XBUF_DEPTH-1 do
    if i < ib_xbuf.count then ib_xbuf.entry[i].epoch := 0; end;
    if i < ob_xbuf.count then ob_xbuf.entry[i].epoch := 0; end;
  end;
  if board_reply.active then board_reply.message.epoch := 0; end;
  epoch := 0;
end;

-- Host

ruleset c: channel_t; n: length_t do
  rule "host sends a message"
    ib_fifo[c].count < IB_FIFO_MESSAGES & ib_fifo_words(c) + n <= IB_FIFO_WORDS
  ==>
  begin
    -- drop it while the top flushes the partition, returning its credit
    if !top_saw_flush & !core_in_reset then
      ib_fifo[c].entry[ib_fifo[c].count].tag := host_next_tag[c];
      ib_fifo[c].entry[ib_fifo[c].count].length := n;
      ib_fifo[c].entry[ib_fifo[c].count].epoch := epoch;
      ib_fifo[c].entry[ib_fifo[c].count].words := n;
      ib_fifo[c].count := ib_fifo[c].count + 1;
    end;
    host_next_tag[c] := next_tag(host_next_tag[c]);
  end;
end;

-- Top inbound fetch

procedure fetch_word();
var w: word_t;
begin
  alias m: ib_fifo[fetch_channel].entry[0] do
    w.channel := fetch_channel;
    w.tag := m.tag;
    w.length := m.length;
    w.index := fetch_index;
    w.epoch := m.epoch;

    -- Drop the word while flush is high. Words already in the ib pin
    -- registers when a reset starts must not reach the slots.
    if !flush then
      xbuf_push(ib_xbuf, w);
    end;

    if fetch_index = m.length - 1 then
      for i: 0..IB_FIFO_WORDS-2 do
        ib_fifo[fetch_channel].entry[i] := ib_fifo[fetch_channel].entry[i+1];
      end;
      undefine ib_fifo[fetch_channel].entry[IB_FIFO_WORDS-1];
      ib_fifo[fetch_channel].count := ib_fifo[fetch_channel].count - 1;
      fetch_stop();
    else
      fetch_index := fetch_index + 1;
    end;
  end;
end;

ruleset c: channel_t do
  rule "fetch starts a message"
    !fetch_active & ib_fifo[c].count > 0 & slots_used[c] < SLOTS
    & !top_saw_flush & !core_in_reset & ib_xbuf.count < XBUF_DEPTH
  ==>
  begin
    fetch_active := true;
    fetch_channel := c;
    fetch_index := 0;
    slots_used[c] := slots_used[c] + 1;
    fetch_word();
  end;
end;

rule "fetch sends a word"
  fetch_active & ib_xbuf.count < XBUF_DEPTH
==>
begin
  fetch_word();
end;

-- Inbound crossing buffer into the channel slots

rule "slot takes an inbound word"
  ib_xbuf.count > 0 & !link_in_reset
==>
var w: word_t;
begin
  w := ib_xbuf.entry[0];
  xbuf_pop(ib_xbuf);
  alias s: slots[w.channel] do
    if w.index = 0 then
      assert s.count < SLOTS "inbound message with no reserved slot";
      assert s.count = 0 | s.entry[s.count-1].words = s.entry[s.count-1].length
        "inbound message starts inside another";
      s.entry[s.count].tag := w.tag;
      s.entry[s.count].length := w.length;
      s.entry[s.count].epoch := w.epoch;
      s.entry[s.count].words := 1;
      s.count := s.count + 1;
    else
      assert s.count > 0 "inbound word with no message started";
      alias m: s.entry[s.count-1] do
        assert m.tag = w.tag & m.words = w.index & m.length = w.length
          "inbound word out of order";
        m.words := m.words + 1;
      end;
    end;
  end;
end;

-- Link TX serializer

procedure tx_word();
begin
  alias m: slots[tx_channel].entry[0]; b: board_held[tx_channel] do
    if tx_index = 0 then
      assert !b.valid "board receives a message before consuming the last";
      b.valid := true;
      b.message := m;
      b.message.words := 1;
      b.drained := 0;
    else
      assert b.valid & b.message.words = tx_index "board receives a stray word";
      b.message.words := b.message.words + 1;
    end;
    if tx_index = m.length - 1 then
      head_sent[tx_channel] := true;
      tx_stop();
    else
      tx_index := tx_index + 1;
    end;
  end;
end;

ruleset c: channel_t do
  rule "tx starts the head message"
    !tx_active & !link_in_reset & slots[c].count > 0 & !head_sent[c]
    & slots[c].entry[0].words = slots[c].entry[0].length
  ==>
  begin
    tx_active := true;
    tx_channel := c;
    tx_index := 0;
    tx_word();
  end;
end;

rule "tx sends a word"
  tx_active
==>
begin
  tx_word();
end;

-- Step

ruleset c: channel_t do
  rule "channel steps"
    running() & slots[c].count > 0 & head_sent[c] & ob_credit[c] >= MAX_WORDS
    & !reply_pending[c] & !op[c].valid
  ==>
  begin
    -- board side of the tick
    alias b: board_held[c] do
      assert b.valid & b.message.words = b.message.length "tick with no whole message at the board";
      assert b.message.tag = board_expect[c] "board consumes a message out of order";
      assert b.message.epoch = epoch "board consumes a message from before the link reset";
      assert !board_tick[c] "second tick while one is outstanding";
      board_expect[c] := next_tag(board_expect[c]);
      port_clear(b);
      board_tick[c] := true;
    end;

    -- partition side of the tick
    slots_pop(c);
    head_sent[c] := false;
    slots_used[c] := slots_used[c] - 1;
    reply_pending[c] := true;
    ob_credit[c] := ob_credit[c] - MAX_WORDS;
  normalize();
  end;
end;

-- Board replies, one per tick, empty or data

rule "board stalls channel 1"
  !board_stalled
==>
begin
  board_stalled := true;
end;

-- Link RX into the outbound port register

procedure rx_word();
begin
  alias r: board_reply; c: board_reply.channel; p: op[board_reply.channel] do
    if r.message.words = 0 then
      assert reply_pending[c] "reply with no tick outstanding";
      reply_pending[c] := false;
      if r.empty then
        ob_credit[c] := ob_credit[c] + MAX_WORDS;
      else
        assert !p.valid "reply into a full outbound port register";
        ob_credit[c] := ob_credit[c] + MAX_WORDS - r.message.length;
        p.valid := true;
        p.message := r.message;
        p.message.words := 1;
        p.drained := 0;
      end;
    else
      assert p.valid & p.message.words = r.message.words "stray reply word";
      p.message.words := p.message.words + 1;
    end;
    r.message.words := r.message.words + 1;
    if r.message.words = r.message.length then
      board_reply_stop();
    end;
  end;
end;

ruleset c: channel_t; n: 0..MAX_WORDS do
  rule "board starts a reply"
    !board_reply.active & board_tick[c] & !(board_stalled & c = 1)
  ==>
  begin
    board_tick[c] := false;
    board_reply.active := true;
    board_reply.channel := c;
    board_reply.empty := n = 0;
    board_reply.message.length := n = 0 ? 1 : n;
    board_reply.message.epoch := epoch;
    board_reply.message.words := 0;
    if n = 0 then
      undefine board_reply.message.tag;
    else
      board_reply.message.tag := board_next_tag[c];
      board_next_tag[c] := next_tag(board_next_tag[c]);
    end;
    rx_word();
  end;
end;

rule "rx takes a word"
  board_reply.active
==>
begin
  rx_word();
end;

-- Drain of complete port registers

procedure drain_word();
var w: word_t;
begin
  alias p: op[drain_channel] do
    w.channel := drain_channel;
    w.tag := p.message.tag;
    w.length := p.message.length;
    w.index := p.drained;
    w.epoch := p.message.epoch;
    xbuf_push(ob_xbuf, w);
    p.drained := p.drained + 1;
    if p.drained = p.message.length then
      port_clear(p);
      drain_stop();
    end;
  end;
end;

-- Hold the drain until the credits restart. A word drained in between is
-- neither in OP at the restart nor counted by the top.
ruleset c: channel_t do
  rule "drain starts a port register"
    !drain_active & op[c].valid & op[c].drained = 0
    & op[c].message.words = op[c].message.length
    & ob_xbuf.count < XBUF_DEPTH & !core_in_reset & !flush
  ==>
  begin
    drain_active := true;
    drain_channel := c;
    drain_word();
  end;
end;

rule "drain moves a word"
  drain_active & ob_xbuf.count < XBUF_DEPTH & !core_in_reset & !flush
==>
begin
  drain_word();
end;

-- Outbound crossing buffer into the top FIFO

rule "top takes an outbound word"
  ob_xbuf.count > 0
==>
var w: word_t;
begin
  w := ob_xbuf.entry[0];
  xbuf_pop(ob_xbuf);
  alias f: ob_fifo[w.channel] do
    if w.index = 0 then
      core_drop := false;
      assert ob_fifo_words(w.channel) < OB_FIFO_WORDS "outbound FIFO overrun";
      f.entry[f.count].tag := w.tag;
      f.entry[f.count].length := w.length;
      f.entry[f.count].epoch := w.epoch;
      f.entry[f.count].words := 1;
      f.count := f.count + 1;
    elsif !core_drop then
      assert f.count > 0 "outbound word with no message started";
      assert ob_fifo_words(w.channel) < OB_FIFO_WORDS "outbound FIFO overrun";
      alias m: f.entry[f.count-1] do
        assert m.tag = w.tag & m.words = w.index "outbound word out of order";
        m.words := m.words + 1;
      end;
    end;
  end;
end;

-- Packer delivers a committed message and returns its credit

ruleset c: channel_t do
  rule "packer sends a message to the host"
    ob_fifo[c].count > 0 & ob_fifo[c].entry[0].words = ob_fifo[c].entry[0].length
    & !core_in_reset
  ==>
  begin
    alias m: ob_fifo[c].entry[0] do
      assert m.tag = host_expect[c] "host receives a message out of order";
      assert m.epoch = epoch | link_in_reset | flush "host receives a message from before the link reset";
      host_expect[c] := next_tag(m.tag);
      if running() then
        assert ob_credit[c] + m.length <= OB_FIFO_WORDS "outbound credit above the FIFO size";
        ob_credit[c] := ob_credit[c] + m.length;
      end;
    end;
    for i: 0..OB_FIFO_WORDS-2 do
      ob_fifo[c].entry[i] := ob_fifo[c].entry[i+1];
    end;
    undefine ob_fifo[c].entry[OB_FIFO_WORDS-1];
    ob_fifo[c].count := ob_fifo[c].count - 1;
  normalize();
  end;
end;

-- Link reset

rule "link reset asserts"
  LINK_RESET & !link_in_reset & !core_in_reset & !flush
==>
begin
  link_in_reset := true;
  flush := true;
  epoch := 1;

  -- partition link side and its core side
  for c: channel_t do
    undefine slots[c];
    slots[c].count := 0;
    head_sent[c] := false;
    reply_pending[c] := false;
    port_clear(op[c]);
    ob_credit[c] := 0;
  end;
  tx_stop();
  drain_stop();
  xbuf_clear(ib_xbuf);
  xbuf_clear(ob_xbuf);

  -- board link side resets with the link
  for c: channel_t do
    port_clear(board_held[c]);
    board_tick[c] := false;
  end;
  board_reply_stop();
end;

rule "link reset releases"
  link_in_reset
==>
begin
  link_in_reset := false;
end;

rule "top sees flush"
  flush & !top_saw_flush
==>
begin
  top_saw_flush := true;
  for c: channel_t do
    ib_fifo_clear(c);
    ob_fifo_clear(c);
  end;
  fetch_stop();
end;

rule "flush falls"
  flush & top_saw_flush & !link_in_reset & !core_in_reset
==>
begin
  flush := false;
  top_saw_flush := false;
  for c: channel_t do
    -- restart credits from what the partition still holds
    slots_used[c] := slots[c].count;
    ob_credit[c] := OB_FIFO_WORDS - op_held(c) - (reply_pending[c] ? MAX_WORDS : 0);

    -- resynchronize the checkers to what survived the reset
    if slots[c].count = 0 then
      board_expect[c] := host_next_tag[c];
    else
      host_next_tag[c] := next_tag(slots[c].entry[slots[c].count-1].tag);
    end;
    if op[c].valid then
      host_expect[c] := op[c].message.tag;
    elsif board_reply.active & board_reply.channel = c & !board_reply.empty then
      host_expect[c] := board_reply.message.tag;
    else
      host_expect[c] := board_next_tag[c];
    end;
  end;
  normalize();
  renumber_epoch();
end;

-- Core reset

rule "core reset asserts"
  CORE_RESET & !link_in_reset & !core_in_reset & !flush
==>
begin
  core_in_reset := true;
  flush := true;
  top_saw_flush := true;

  -- top FIFOs, fetch and credit counters
  for c: channel_t do
    ib_fifo_clear(c);
    ob_fifo_clear(c);
    slots_used[c] := 0;
  end;
  fetch_stop();

  -- crossing buffers and partial inbound messages
  xbuf_clear(ib_xbuf);
  xbuf_clear(ob_xbuf);
  for c: channel_t do
    alias s: slots[c] do
      if s.count > 0 then
        if s.entry[s.count-1].words < s.entry[s.count-1].length then
          undefine s.entry[s.count-1];
          s.count := s.count - 1;
        end;
      end;
    end;
  end;

  -- partly drained port register
  if drain_active then
    if DRAIN_REWIND then
      op[drain_channel].drained := 0;
      drain_stop();
    else
      core_drop := true;
    end;
  end;
end;

rule "core reset releases"
  core_in_reset
==>
begin
  core_in_reset := false;
end;

-- Start state

startstate
begin
  for c: channel_t do
    host_next_tag[c] := 0;
    host_expect[c] := 0;
    board_expect[c] := 0;
    board_next_tag[c] := 0;
    ib_fifo_clear(c);
    ob_fifo_clear(c);
    slots_used[c] := 0;
    undefine slots[c];
    slots[c].count := 0;
    head_sent[c] := false;
    reply_pending[c] := false;
    port_clear(op[c]);
    ob_credit[c] := OB_FIFO_WORDS;
    port_clear(board_held[c]);
    board_tick[c] := false;
  end;
  core_drop := false;
  fetch_stop();
  xbuf_clear(ib_xbuf);
  xbuf_clear(ob_xbuf);
  tx_stop();
  drain_stop();
  board_reply_stop();
  board_stalled := false;
  epoch := 0;
  link_in_reset := false;
  core_in_reset := false;
  flush := false;
  top_saw_flush := false;
end;

-- Ownership and order along each path

-- Walk the inbound path of a channel from the board towards the host. Every
-- message must sit in exactly one place, with consecutive tags.
function inbound_in_order(c: channel_t): boolean;
var t: tag_t;
var n: 0..16;
begin
  t := board_expect[c];
  n := 0;
  for i: 0..SLOTS-1 do
    if i < slots[c].count then
      if slots[c].entry[i].tag != t then return false; end;
      t := next_tag(t);
      n := n + 1;
    end;
  end;
  for i: 0..XBUF_DEPTH-1 do
    if i < ib_xbuf.count then
      if ib_xbuf.entry[i].channel = c & ib_xbuf.entry[i].index = 0 then
        if ib_xbuf.entry[i].tag != t then return false; end;
        t := next_tag(t);
        n := n + 1;
      end;
    end;
  end;
  for i: 0..IB_FIFO_WORDS-1 do
    if i < ib_fifo[c].count then
      -- a message being fetched is counted where its first word went
      if !(i = 0 & fetch_active & fetch_channel = c & fetch_index > 0) then
        if ib_fifo[c].entry[i].tag != t then return false; end;
        t := next_tag(t);
        n := n + 1;
      end;
    end;
  end;
  return t = host_next_tag[c] & n < TAGS;
end;

function outbound_in_order(c: channel_t): boolean;
var t: tag_t;
var n: 0..16;
begin
  t := host_expect[c];
  n := 0;
  for i: 0..OB_FIFO_WORDS-1 do
    if i < ob_fifo[c].count then
      if ob_fifo[c].entry[i].tag != t then return false; end;
      t := next_tag(t);
      n := n + 1;
    end;
  end;
  for i: 0..XBUF_DEPTH-1 do
    if i < ob_xbuf.count then
      if ob_xbuf.entry[i].channel = c & ob_xbuf.entry[i].index = 0 then
        if ob_xbuf.entry[i].tag != t then return false; end;
        t := next_tag(t);
        n := n + 1;
      end;
    end;
  end;
  if op[c].valid & op[c].drained = 0 then
    if op[c].message.tag != t then return false; end;
    t := next_tag(t);
    n := n + 1;
  end;
  if board_reply.active & board_reply.channel = c & !board_reply.empty
     & board_reply.message.words = 0 then
    if board_reply.message.tag != t then return false; end;
    t := next_tag(t);
    n := n + 1;
  end;
  return t = board_next_tag[c] & n < TAGS;
end;

-- Credit conservation

function outbound_words_owned(c: channel_t): 0..32;
var n: 0..32;
begin
  n := ob_credit[c] + ob_fifo_words(c) + op_held(c);
  if reply_pending[c] then
    n := n + MAX_WORDS;
  end;
  for i: 0..XBUF_DEPTH-1 do
    if i < ob_xbuf.count then
      if ob_xbuf.entry[i].channel = c then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function slots_owned(c: channel_t): 0..16;
var n: 0..16;
begin
  n := slots[c].count;
  for i: 0..XBUF_DEPTH-1 do
    if i < ib_xbuf.count then
      if ib_xbuf.entry[i].channel = c & ib_xbuf.entry[i].index = 0 then
        n := n + 1;
      end;
    end;
  end;
  if fetch_active & fetch_channel = c & fetch_index = 0 then
    n := n + 1;
  end;
  return n;
end;

invariant "inbound messages in order, each in one place"
  running() -> forall c: channel_t do inbound_in_order(c) end;

invariant "outbound messages in order, each in one place"
  running() -> forall c: channel_t do outbound_in_order(c) end;

invariant "outbound credit conserved"
  running() -> forall c: channel_t do outbound_words_owned(c) = OB_FIFO_WORDS end;

invariant "slot credit conserved"
  running() -> forall c: channel_t do slots_owned(c) = slots_used[c] end;

invariant "board copy is the head message"
  forall c: channel_t do
    board_held[c].valid ->
      (slots[c].count > 0 & board_held[c].message.tag = slots[c].entry[0].tag
       & (head_sent[c] = (board_held[c].message.words = board_held[c].message.length)))
  end;

-- Progress

liveness "every channel drains"
  board_stalled | (running()
    & forall c: channel_t do
        ib_fifo[c].count = 0 & slots[c].count = 0 & !reply_pending[c]
        & !op[c].valid & ob_fifo[c].count = 0
      end
    & ib_xbuf.count = 0 & ob_xbuf.count = 0);

liveness "channel 0 drains while channel 1 is stalled"
  !board_stalled | (running()
    & ib_fifo[0].count = 0 & slots[0].count = 0 & !reply_pending[0]
    & !op[0].valid & ob_fifo[0].count = 0);
