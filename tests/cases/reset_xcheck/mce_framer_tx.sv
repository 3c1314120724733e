// Link transmit framer

module mce_framer_tx
  import mce_pkg::*;
(
  input  logic                                     lclk,
  input  logic                                     link_reset,

  // head messages
  input  logic [CHANNELS-1:0]                      head_request,
  input  logic [CHANNELS-1:0]                      head_entry,
  input  logic [CHANNELS-1:0][WORD_COUNT_BITS-1:0] head_words,
  input  logic [CHANNELS-1:0]                      head_pad,
  input  logic [CHANNELS-1:0][WORD_BITS-1:0]       send_data,
  output logic [CHANNELS-1:0]                      send_channel,
  output logic                                     send_entry,
  output logic [MAX_WORDS-1:0]                     send_word,
  output logic [CHANNELS-1:0]                      sent_set,
  output logic                                     sent_entry,

  // link words
  output logic [WORD_BITS-1:0]                     tx_word,
  output logic                                     tx_valid,
  output logic                                     tx_start
);

  logic [CHANNELS-1:0]        candidates;
  logic [CHANNELS-1:0]        above_last;
  logic [CHANNELS-1:0]        masked;
  logic [CHANNELS-1:0]        grant;
  logic                       grant_entry;
  logic [WORD_COUNT_BITS-1:0] grant_words;
  logic                       grant_pad;
  logic                       take;
  logic                       send_valid;
  logic [WORD_COUNT_BITS-1:0] send_index;
  logic [WORD_COUNT_BITS-1:0] send_last;
  logic                       send_pad;
  logic                       send_final;
  logic [WORD_BITS-1:0]       word;

  function automatic logic [CHANNELS-1:0] any_below(input logic [CHANNELS-1:0] bits);
    logic [CHANNELS-1:0] below;
    below[0] = 1'b0;
    for (int i = 1; i < CHANNELS; i++) begin
      below[i] = below[i-1] | bits[i-1];
    end
    return below;
  endfunction

  // pick round-robin among unsent heads
  assign candidates = head_request & ~send_channel;
  assign masked = candidates & above_last;
  assign grant = (|masked) ? masked & ~any_below(masked) : candidates & ~any_below(candidates);

  always_comb begin
    grant_entry = 1'b0;
    grant_words = '0;
    grant_pad = 1'b0;
    for (int c = 0; c < CHANNELS; c++) begin
      grant_entry = grant_entry | (grant[c] & head_entry[c]);
      grant_words = grant_words | ({WORD_COUNT_BITS{grant[c]}} & head_words[c]);
      grant_pad = grant_pad | (grant[c] & head_pad[c]);
    end
  end

  // The grant loads the send stage with no register between, so a 1-word head
  // filled at one edge is in the pin register two edges later.

  // start the next message after the last word
  assign send_final = send_valid & (send_index == send_last);
  assign take = (~send_valid | send_final) & (|candidates);

  always_ff @(posedge lclk) begin
    if (link_reset) begin
      above_last <= '0;
    end else if (take) begin
      above_last <= any_below(grant);
    end
  end

  // serialize the message
  always_ff @(posedge lclk) begin
    if (link_reset) begin
      send_channel <= '0;
    end else if (take) begin
      send_valid <= 1'b1;
      send_channel <= grant;
    end else if (send_final) begin
      send_valid <= 1'b0;
      send_channel <= '0;
    end
  end

  always_ff @(posedge lclk) begin
    if (take) begin
      send_entry <= grant_entry;
      send_index <= '0;
      send_word <= MAX_WORDS'(1);
      send_last <= grant_words - WORD_COUNT_BITS'(1);
      send_pad <= grant_pad;
    end else if (send_valid) begin
      send_index <= send_index + WORD_COUNT_BITS'(1);
      send_word <= send_word << 1;
    end
  end

  // merge the channel words and clear the pad
  always_comb begin
    word = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      word = word | send_data[c];
    end
  end

  assign tx_word = {word[WORD_BITS-1:UNIT_BITS] & {UNIT_BITS{~(send_final & send_pad)}}, word[UNIT_BITS-1:0]};
  assign tx_valid = send_valid & ~link_reset;
  assign tx_start = send_valid & send_word[0];

  // Mark the head sent at the edge that loads its last word into the pin
  // register, so the earliest step for it goes out with the following word.

  // report the sent head
  assign sent_set = send_final ? send_channel : '0;
  assign sent_entry = send_entry;

endmodule
