// Channel region

module mce_channel_region
  import mce_pkg::*;
(
  input  logic                                lclk,
  input  logic                                channel_clock,
  input  logic                                link_reset,
  input  logic                                tick,

  // outbound port register
  input  logic [MAX_WORDS-1:0]                op_write,
  input  logic [WORD_BITS-1:0]                op_data,
  input  logic                                op_done,
  input  logic [WORD_COUNT_BITS-1:0]          op_done_words,
  input  logic                                reply_done,
  input  logic                                drain_channel,
  input  logic [MAX_WORDS-1:0]                drain_word,
  input  logic                                drain_go,
  input  logic                                drain_done,
  output logic [WORD_BITS-1:0]                drain_data,
  output logic                                op_full,
  output logic [WORD_COUNT_BITS-1:0]          op_words,
  output logic                                reserve_toggle,
  output logic                                reply_toggle,
  output logic                                reply_pending,

  // outbound credit
  input  logic [OB_CREDIT_BITS-1:0]           credit_gray,
  input  logic                                credit_live,
  input  logic                                channel_enable,
  output logic                                step_allow,

  // inbound slots
  input  logic [IB_SLOTS-1:0][MAX_WORDS-1:0]  fill_write,
  input  logic [WORD_BITS-1:0]                fill_data,
  input  logic [IB_SLOTS-1:0]                 fill_done,
  input  logic [WORD_COUNT_BITS-1:0]          fill_words,
  input  logic                                fill_pad,
  output logic                                fill_pointer,
  output logic [IB_SLOTS-1:0]                 slot_full,
  output logic [IB_SLOTS-1:0]                 slot_sent,
  output logic                                read_pointer,
  input  logic                                slot_count_clear,
  output logic [SLOT_COUNT_BITS-1:0]          slot_gray,
  output logic [1:0]                          free_slots,

  // transmit
  input  logic                                send_channel,
  input  logic                                send_entry,
  input  logic [MAX_WORDS-1:0]                send_word,
  input  logic                                sent_set,
  input  logic                                sent_entry,
  output logic [WORD_BITS-1:0]                send_data,
  output logic                                head_request,
  output logic [WORD_COUNT_BITS-1:0]          head_words,
  output logic                                head_pad
);

  // The upper unit of the last word is always a pad (1 + 8 units is odd), so only
  // its lower unit is stored.
  localparam int BODY_WORDS = MAX_WORDS - 1;
  localparam logic [OB_CREDIT_BITS-1:0] HELD_LIMIT = OB_CREDIT_BITS'(FIFO_WORDS - STEP_CREDIT_WORDS);

  logic [BODY_WORDS-1:0][WORD_BITS-1:0]               op_body;
  logic [UNIT_BITS-1:0]                               op_tail;
  logic [IB_SLOTS-1:0][BODY_WORDS-1:0][WORD_BITS-1:0] slot_body;
  logic [IB_SLOTS-1:0][UNIT_BITS-1:0]                 slot_tail;
  logic [IB_SLOTS-1:0][WORD_COUNT_BITS-1:0]           slot_words;
  logic [IB_SLOTS-1:0]                                slot_pad;
  logic [IB_SLOTS-1:0]                                release_entry;
  logic [IB_SLOTS-1:0]                                sent_select;
  logic [IB_SLOTS-1:0]                                send_select;
  logic [IB_SLOTS-1:0][WORD_BITS-1:0]                 entry_data;
  logic [SLOT_COUNT_BITS-1:0]                         slot_count;
  logic [SLOT_COUNT_BITS-1:0]                         slot_count_next;
  logic [OB_CREDIT_BITS-1:0]                          credit_gray_seen;
  logic [OB_CREDIT_BITS-1:0]                          returned;
  logic [OB_CREDIT_BITS-1:0]                          drained;
  logic [OB_CREDIT_BITS-1:0]                          in_flight;
  logic [WORD_COUNT_BITS-1:0]                         held;

  function automatic logic [OB_CREDIT_BITS-1:0] gray_to_binary(input logic [OB_CREDIT_BITS-1:0] gray);
    logic [OB_CREDIT_BITS-1:0] binary;
    binary[OB_CREDIT_BITS-1] = gray[OB_CREDIT_BITS-1];
    for (int i = OB_CREDIT_BITS - 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  // store the outbound message
  always_ff @(posedge lclk) begin
    for (int w = 0; w < BODY_WORDS; w++) begin
      if (op_write[w]) begin
        op_body[w] <= op_data;
      end
    end
    if (op_write[BODY_WORDS]) begin
      op_tail <= op_data[UNIT_BITS-1:0];
    end
  end

  // mark the outbound message complete
  always_ff @(posedge lclk) begin
    if (link_reset) begin
      op_full <= 1'b0;
    end else if (op_done) begin
      op_full <= 1'b1;
    end else if (drain_done) begin
      op_full <= 1'b0;
    end
  end

  always_ff @(posedge lclk) begin
    if (op_done) begin
      op_words <= op_done_words;
    end
  end

  // select the drained word
  always_comb begin
    drain_data = '0;
    for (int w = 0; w < BODY_WORDS; w++) begin
      drain_data = drain_data | ({WORD_BITS{drain_channel & drain_word[w]}} & op_body[w]);
    end
    drain_data[UNIT_BITS-1:0] = drain_data[UNIT_BITS-1:0] | ({UNIT_BITS{drain_channel & drain_word[BODY_WORDS]}} & op_tail);
  end

  // flip the reservation at every tick
  always_ff @(posedge channel_clock) begin
    if (link_reset) begin
      reserve_toggle <= 1'b0;
    end else begin
      reserve_toggle <= ~reserve_toggle;
    end
  end

  // flip the reply flag at every reply
  always_ff @(posedge lclk) begin
    if (link_reset) begin
      reply_toggle <= 1'b0;
    end else if (reply_done) begin
      reply_toggle <= ~reply_toggle;
    end
  end

  assign reply_pending = reserve_toggle ^ reply_toggle;

  // bring the returned credit into lclk
  mce_sync #(.WIDTH(OB_CREDIT_BITS)) u_credit_sync (
    .clk (lclk),
    .d   (credit_gray),
    .q   (credit_gray_seen)
  );

  always_ff @(posedge lclk) begin
    returned <= gray_to_binary(credit_gray_seen);
  end

  // count the words still held in the channel
  always_ff @(posedge lclk) begin
    if (reply_pending) begin
      held <= WORD_COUNT_BITS'(STEP_CREDIT_WORDS);
    end else if (op_full) begin
      held <= op_words;
    end else begin
      held <= '0;
    end
  end

  // count the words sent to the top
  always_ff @(posedge lclk) begin
    if (link_reset | ~credit_live) begin
      drained <= '0;
    end else if (drain_go & drain_channel) begin
      drained <= drained + OB_CREDIT_BITS'(1);
    end
  end

  always_ff @(posedge lclk) begin
    if (credit_live) begin
      in_flight <= drained - returned;
    end else begin
      in_flight <= '0;
    end
  end

  // A tick reserves its credit through reply_pending, which reaches step_allow two
  // edges after the tick. The earliest reply (a board that answers in the cycle it
  // sees the step) clears reply_pending at that same edge, so the step rule never
  // sees the credit without the reservation.

  // allow a step with a full reservation free
  always_ff @(posedge lclk) begin
    if (link_reset) begin
      step_allow <= 1'b0;
    end else begin
      step_allow <= channel_enable & ((OB_CREDIT_BITS'(held) + in_flight) <= HELD_LIMIT);
    end
  end

  // advance the head slot at every tick
  always_ff @(posedge channel_clock) begin
    if (link_reset) begin
      read_pointer <= 1'b0;
    end else begin
      read_pointer <= ~read_pointer;
    end
  end

  // Free the head slot by the step itself, at the edge where the read pointer
  // flips, because a release one edge later stretches the refill of the two
  // slots past two ticks of 1-word messages. These flops take the step at the
  // rising edge, after the gate latch, so they load the stall loop but add no
  // logic to it.

  // decode the entry events
  assign release_entry = {IB_SLOTS{tick}} & {read_pointer, ~read_pointer};
  assign sent_select = {IB_SLOTS{sent_set}} & {sent_entry, ~sent_entry};
  assign send_select = {IB_SLOTS{send_channel}} & {send_entry, ~send_entry};

  for (genvar e = 0; e < IB_SLOTS; e++) begin : g_entry

    // store the inbound message
    always_ff @(posedge lclk) begin
      for (int w = 0; w < BODY_WORDS; w++) begin
        if (fill_write[e][w]) begin
          slot_body[e][w] <= fill_data;
        end
      end
      if (fill_write[e][BODY_WORDS]) begin
        slot_tail[e] <= fill_data[UNIT_BITS-1:0];
      end
      if (fill_done[e]) begin
        slot_words[e] <= fill_words;
        slot_pad[e] <= fill_pad;
      end
    end

    // track the slot flags
    always_ff @(posedge lclk) begin
      if (link_reset | release_entry[e]) begin
        slot_full[e] <= 1'b0;
        slot_sent[e] <= 1'b0;
      end else begin
        if (fill_done[e]) begin
          slot_full[e] <= 1'b1;
        end
        if (sent_select[e]) begin
          slot_sent[e] <= 1'b1;
        end
      end
    end

    // select the sent word
    always_comb begin
      entry_data[e] = '0;
      for (int w = 0; w < BODY_WORDS; w++) begin
        entry_data[e] = entry_data[e] | ({WORD_BITS{send_select[e] & send_word[w]}} & slot_body[e][w]);
      end
      entry_data[e][UNIT_BITS-1:0] = entry_data[e][UNIT_BITS-1:0]
                                   | ({UNIT_BITS{send_select[e] & send_word[BODY_WORDS]}} & slot_tail[e]);
    end

  end

  // advance the fill pointer
  always_ff @(posedge lclk) begin
    if (link_reset) begin
      fill_pointer <= 1'b0;
    end else if (|fill_done) begin
      fill_pointer <= ~fill_pointer;
    end
  end

  // count the freed slots in Gray code
  assign slot_count_next = slot_count + SLOT_COUNT_BITS'(1);

  always_ff @(posedge lclk) begin
    if (slot_count_clear) begin
      slot_count <= '0;
      slot_gray <= '0;
    end else if (tick) begin
      slot_count <= slot_count_next;
      slot_gray <= slot_count_next ^ (slot_count_next >> 1);
    end
  end

  // report the free slots
  always_ff @(posedge lclk) begin
    free_slots <= {~slot_full[0] & ~slot_full[1], slot_full[0] ^ slot_full[1]};
  end

  // offer the head message
  assign head_request = slot_full[read_pointer] & ~slot_sent[read_pointer];
  assign head_words = slot_words[read_pointer];
  assign head_pad = slot_pad[read_pointer];

  // merge the sent word
  assign send_data = entry_data[0] | entry_data[1];

endmodule
