// Link receive framer

module mce_framer_rx
  import mce_pkg::*;
(
  input  logic                               lclk,
  input  logic                               link_reset,
  input  logic                               drops_clear,

  // link words
  input  logic [WORD_BITS-1:0]               rx_word,
  input  logic                               rx_valid,
  input  logic                               rx_start,

  // outbound port registers
  input  logic [CHANNELS-1:0]                reply_pending,
  input  logic [CHANNELS-1:0]                op_full,
  output logic [CHANNELS-1:0][MAX_WORDS-1:0] op_write,
  output logic [CHANNELS-1:0]                op_done,
  output logic [CHANNELS-1:0]                reply_done,

  // completion order
  output logic                               done_valid,
  output logic [CHANNEL_BITS-1:0]            done_channel,
  output logic [WORD_COUNT_BITS-1:0]         done_words,

  output logic [ERROR_COUNT_BITS-1:0]        rx_drops
);

  logic [HDR_CHANNEL_BITS-1:0] header_channel;
  logic                        header_empty;
  logic                        header_reserved;
  logic [HDR_LENGTH_BITS-1:0]  header_length;
  logic [HDR_TYPE_BITS-1:0]    header_type;
  logic [CHANNEL_BITS-1:0]     channel;
  logic [WORD_COUNT_BITS-1:0]  header_words;
  logic                        malformed;
  logic                        expected;
  logic                        start;
  logic                        follow;
  logic                        accept;
  logic                        accept_data;
  logic                        accept_single;
  logic                        follow_last;
  logic                        in_message;
  logic [CHANNEL_BITS-1:0]     message_channel;
  logic [WORD_COUNT_BITS-1:0]  word_index;
  logic [WORD_COUNT_BITS-1:0]  last_index;
  logic                        drop_word;
  logic [WORD_COUNT_BITS-1:0]  drop_count;
  logic [WORD_COUNT_BITS-1:0]  drop_step;

  // split the header
  assign header_channel = rx_word[HDR_CHANNEL_LSB +: HDR_CHANNEL_BITS];
  assign header_empty = rx_word[HDR_EMPTY_BIT];
  assign header_reserved = rx_word[HDR_EMPTY_BIT+1];
  assign header_length = rx_word[HDR_LENGTH_LSB +: HDR_LENGTH_BITS];
  assign header_type = rx_word[HDR_TYPE_LSB +: HDR_TYPE_BITS];
  assign channel = header_channel[CHANNEL_BITS-1:0];
  assign header_words = WORD_COUNT_BITS'((header_length + HDR_LENGTH_BITS'(2)) >> 1);

  // check the header
  assign malformed = (header_channel >= HDR_CHANNEL_BITS'(CHANNELS))
                   | (header_length == '0)
                   | (header_length > HDR_LENGTH_BITS'(MAX_PAYLOAD_UNITS))
                   | (header_type != TYPE_DATA)
                   | header_reserved
                   | (header_empty & (header_length != HDR_LENGTH_BITS'(1)));

  // match the reply against a pending tick
  always_comb begin
    expected = 1'b0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (channel == CHANNEL_BITS'(c)) begin
        expected = reply_pending[c] & (header_empty | ~op_full[c]);
      end
    end
  end

  // classify the word
  assign start = rx_valid & rx_start & ~link_reset;
  assign follow = rx_valid & ~rx_start & in_message & ~link_reset;
  assign accept = start & ~malformed & expected;
  assign accept_data = accept & ~header_empty;
  assign accept_single = accept & (header_empty | (header_words == WORD_COUNT_BITS'(1)));
  assign follow_last = follow & (word_index == last_index);

  // write the port registers
  for (genvar c = 0; c < CHANNELS; c++) begin : g_write
    for (genvar w = 0; w < MAX_WORDS; w++) begin : g_word
      assign op_write[c][w] = (accept_data & (channel == CHANNEL_BITS'(c)) & (w == 0))
                            | (follow & (message_channel == CHANNEL_BITS'(c)) & (word_index == WORD_COUNT_BITS'(w)));
    end
  end

  // complete the replies
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      op_done[c] = (accept_data & accept_single & (channel == CHANNEL_BITS'(c)))
                 | (follow_last & (message_channel == CHANNEL_BITS'(c)));
      reply_done[c] = (accept_single & (channel == CHANNEL_BITS'(c)))
                    | (follow_last & (message_channel == CHANNEL_BITS'(c)));
    end
  end

  assign done_valid = (accept_data & accept_single) | follow_last;
  assign done_channel = follow ? message_channel : channel;
  assign done_words = follow ? last_index + WORD_COUNT_BITS'(1) : WORD_COUNT_BITS'(1);

  // track the message in progress
  always_ff @(posedge lclk) begin
    if (link_reset) begin
      in_message <= 1'b0;
    end else if (start) begin
      in_message <= accept_data & ~accept_single;
    end else if (follow_last) begin
      in_message <= 1'b0;
    end
  end

  always_ff @(posedge lclk) begin
    if (start) begin
      message_channel <= channel;
      word_index <= WORD_COUNT_BITS'(1);
      last_index <= header_words - WORD_COUNT_BITS'(1);
    end else if (follow) begin
      word_index <= word_index + WORD_COUNT_BITS'(1);
    end
  end

  // A start word inside a message cuts that message short, so the words already
  // stored for it are counted as dropped along with any word that is refused. Words
  // offered during a link reset are dropped without a count.
  assign drop_word = rx_valid & ~link_reset & ((rx_start & ~accept) | (~rx_start & ~in_message));
  assign drop_count = (start & in_message ? word_index : '0) + WORD_COUNT_BITS'(drop_word);

  // count the dropped words
  always_ff @(posedge lclk) begin
    if (drops_clear) begin
      drop_step <= '0;
      rx_drops <= '0;
    end else begin
      drop_step <= drop_count;
      rx_drops <= rx_drops + ERROR_COUNT_BITS'(drop_step);
    end
  end

endmodule
