// Inbound slot fill

module mce_ib_fill
  import mce_pkg::*;
(
  input  logic                                             lclk,
  input  logic                                             link_cross_reset,

  // inbound crossing buffer
  input  logic                                             read_valid,
  input  logic [CHANNEL_BITS+WORD_BITS:0]                  read_data,
  output logic                                             read_enable,

  // channel slots
  input  logic [CHANNELS-1:0]                              fill_pointer,
  input  logic [CHANNELS-1:0][IB_SLOTS-1:0]                slot_full,
  output logic [CHANNELS-1:0][IB_SLOTS-1:0][MAX_WORDS-1:0] fill_write,
  output logic [WORD_BITS-1:0]                             fill_data,
  output logic [CHANNELS-1:0][IB_SLOTS-1:0]                fill_done,
  output logic [WORD_COUNT_BITS-1:0]                       fill_words,
  output logic                                             fill_pad
);

  logic                        word_valid;
  logic                        word_start;
  logic [CHANNEL_BITS-1:0]     word_channel;
  logic [HDR_LENGTH_BITS-1:0]  length;
  logic [WORD_COUNT_BITS-1:0]  header_words;
  logic                        header_pad;
  logic                        entry;
  logic                        entry_free;
  logic [CHANNELS-1:0]         channel_free;
  logic [IB_SLOTS-1:0]         entry_select;
  logic [IB_SLOTS-1:0]         target_select;
  logic                        start;
  logic                        follow;
  logic                        accept;
  logic                        accept_single;
  logic                        follow_last;
  logic                        stray;
  logic                        active;
  logic [CHANNEL_BITS-1:0]     target_channel;
  logic                        target_entry;
  logic [WORD_COUNT_BITS-1:0]  word_index;
  logic [WORD_COUNT_BITS-1:0]  last_index;
  logic                        target_pad;

  // take every word, because each one has a reserved slot
  assign read_enable = read_valid & ~link_cross_reset;

  always_ff @(posedge lclk) begin
    if (link_cross_reset) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= read_valid;
    end
  end

  always_ff @(posedge lclk) begin
    if (read_valid) begin
      {word_start, word_channel, fill_data} <= read_data;
    end
  end

  // read the header
  assign length = fill_data[HDR_LENGTH_LSB +: HDR_LENGTH_BITS];
  assign header_words = WORD_COUNT_BITS'((length + HDR_LENGTH_BITS'(2)) >> 1);
  assign header_pad = ~length[0];

  for (genvar c = 0; c < CHANNELS; c++) begin : g_free
    assign channel_free[c] = ~slot_full[c][fill_pointer[c]];
  end

  always_comb begin
    entry = 1'b0;
    entry_free = 1'b0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (word_channel == CHANNEL_BITS'(c)) begin
        entry = fill_pointer[c];
        entry_free = channel_free[c];
      end
    end
  end

  // classify the word
  assign start = word_valid & word_start;
  assign accept = start & entry_free & (length != '0) & (length <= HDR_LENGTH_BITS'(MAX_PAYLOAD_UNITS));
  assign accept_single = accept & (header_words == WORD_COUNT_BITS'(1));
  assign follow = word_valid & ~word_start & active & (word_channel == target_channel);
  assign follow_last = follow & (word_index == last_index);
  assign stray = word_valid & ~word_start & active & (word_channel != target_channel);

  // write the slot words
  assign entry_select = {entry, ~entry};
  assign target_select = {target_entry, ~target_entry};

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    for (genvar e = 0; e < IB_SLOTS; e++) begin : g_entry
      for (genvar w = 0; w < MAX_WORDS; w++) begin : g_word
        assign fill_write[c][e][w] = (accept & (word_channel == CHANNEL_BITS'(c)) & entry_select[e] & (w == 0))
                                   | (follow & (target_channel == CHANNEL_BITS'(c)) & target_select[e]
                                      & (word_index == WORD_COUNT_BITS'(w)));
      end
      assign fill_done[c][e] = (accept_single & (word_channel == CHANNEL_BITS'(c)) & entry_select[e])
                             | (follow_last & (target_channel == CHANNEL_BITS'(c)) & target_select[e]);
    end
  end

  assign fill_words = follow ? last_index + WORD_COUNT_BITS'(1) : WORD_COUNT_BITS'(1);
  assign fill_pad = follow ? target_pad : header_pad;

  // A word of another channel in the middle of a message, or a start word, drops
  // the partial message. Words outside a message are discarded.

  // track the message in progress
  always_ff @(posedge lclk) begin
    if (link_cross_reset) begin
      active <= 1'b0;
    end else if (start) begin
      active <= accept & ~accept_single;
    end else if (follow_last | stray) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge lclk) begin
    if (start) begin
      target_channel <= word_channel;
      target_entry <= entry;
      word_index <= WORD_COUNT_BITS'(1);
      last_index <= header_words - WORD_COUNT_BITS'(1);
      target_pad <= header_pad;
    end else if (follow) begin
      word_index <= word_index + WORD_COUNT_BITS'(1);
    end
  end

endmodule
