// Outbound port register drain

module mce_ob_drain
  import mce_pkg::*;
(
  input  logic                                     lclk,
  input  logic                                     link_reset,
  input  logic                                     link_cross_reset,
  input  logic                                     credit_live,

  // completed port registers
  input  logic                                     done_valid,
  input  logic [CHANNEL_BITS-1:0]                  done_channel,
  input  logic [CHANNELS-1:0][WORD_COUNT_BITS-1:0] op_words,
  input  logic [CHANNELS-1:0][WORD_BITS-1:0]       drain_data,
  output logic [CHANNELS-1:0]                      drain_channel,
  output logic [MAX_WORDS-1:0]                     drain_word,
  output logic                                     drain_go,
  output logic [CHANNELS-1:0]                      drain_done,

  // outbound crossing buffer
  input  logic [$clog2(XBUF_DEPTH):0]              write_free,
  output logic                                     write_enable,
  output logic [CHANNEL_BITS+WORD_BITS:0]          write_data
);

  localparam int QUEUE_BITS = $clog2(CHANNELS);
  localparam int QUEUE_DEPTH = 1 << QUEUE_BITS;

  logic [QUEUE_DEPTH-1:0][CHANNEL_BITS-1:0] queue;
  logic [QUEUE_BITS:0]                      queue_head;
  logic [QUEUE_BITS:0]                      queue_tail;
  logic                                     queue_empty;
  logic [CHANNEL_BITS-1:0]                  next_channel;
  logic [WORD_COUNT_BITS-1:0]               next_last;
  logic                                     active;
  logic [CHANNEL_BITS-1:0]                  channel;
  logic [WORD_COUNT_BITS-1:0]               word_index;
  logic [WORD_COUNT_BITS-1:0]               last_index;
  logic                                     space;
  logic                                     drain_final;
  logic                                     load;
  logic [WORD_BITS-1:0]                     word;

  // queue the channels in completion order
  always_ff @(posedge lclk) begin
    if (done_valid) begin
      queue[queue_tail[QUEUE_BITS-1:0]] <= done_channel;
    end
  end

  always_ff @(posedge lclk) begin
    if (link_reset) begin
      queue_head <= '0;
      queue_tail <= '0;
    end else begin
      if (done_valid) begin
        queue_tail <= queue_tail + (QUEUE_BITS+1)'(1);
      end
      if (load) begin
        queue_head <= queue_head + (QUEUE_BITS+1)'(1);
      end
    end
  end

  assign queue_empty = (queue_head == queue_tail);
  assign next_channel = queue[queue_head[QUEUE_BITS-1:0]];

  always_comb begin
    next_last = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (next_channel == CHANNEL_BITS'(c)) begin
        next_last = op_words[c] - WORD_COUNT_BITS'(1);
      end
    end
  end

  // check the buffer space one cycle ahead
  always_ff @(posedge lclk) begin
    space <= (write_free >= ($clog2(XBUF_DEPTH)+1)'(2));
  end

  // write one word per cycle
  assign drain_go = active & space & credit_live & ~link_cross_reset;
  assign drain_final = drain_go & (word_index == last_index);
  assign load = (~active | drain_final) & ~queue_empty;

  always_ff @(posedge lclk) begin
    if (link_reset) begin
      active <= 1'b0;
      drain_channel <= '0;
    end else if (load) begin
      active <= 1'b1;
      for (int c = 0; c < CHANNELS; c++) begin
        drain_channel[c] <= (next_channel == CHANNEL_BITS'(c));
      end
    end else if (drain_final) begin
      active <= 1'b0;
      drain_channel <= '0;
    end
  end

  always_ff @(posedge lclk) begin
    if (load) begin
      channel <= next_channel;
      last_index <= next_last;
    end
  end

  // A core reset loses the words already in the crossing buffer, so the message
  // being drained starts again from its first word once the credits are back.

  // step through the words
  always_ff @(posedge lclk) begin
    if (load | ~credit_live | link_cross_reset) begin
      word_index <= '0;
      drain_word <= MAX_WORDS'(1);
    end else if (drain_go) begin
      word_index <= word_index + WORD_COUNT_BITS'(1);
      drain_word <= drain_word << 1;
    end
  end

  assign drain_done = drain_final ? drain_channel : '0;

  // merge the channel words
  always_comb begin
    word = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      word = word | drain_data[c];
    end
  end

  assign write_enable = drain_go;
  assign write_data = {word_index == '0, channel, word};

endmodule
