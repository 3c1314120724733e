// Host credit accounting

module mce_pack_credit
  import mce_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                                          clk_core,
  input  logic                                          rst_n,

  input  logic [PARTITIONS-1:0]                         ib_credit_valid,
  input  logic [PARTITIONS*$clog2(GLOBAL_CHANNELS)-1:0] ib_credit_channel,
  input  logic [PARTITIONS*FIFO_POINTER_BITS-1:0]       ib_credit_words,
  input  logic [LANES-1:0]                              discard_valid,
  input  logic [LANES*$clog2(GLOBAL_CHANNELS)-1:0]      discard_channel,
  input  logic [LANES*WORD_COUNT_BITS-1:0]              discard_words,

  input  logic                                          data_waiting,
  input  logic                                          offer_taken,
  output logic                                          offer_valid,
  output logic                                          offer_urgent,
  output logic [$clog2(GLOBAL_CHANNELS)-1:0]            offer_channel,
  output logic [FIFO_POINTER_BITS-1:0]                  offer_words
);

  localparam int CHANNEL_INDEX_BITS = $clog2(GLOBAL_CHANNELS);
  localparam int LOCAL_BITS = $clog2(CHANNELS);
  localparam int PARTITION_BITS = $clog2(PARTITIONS);

  typedef logic [FIFO_POINTER_BITS-1:0] count_t;

  logic [PARTITIONS-1:0]                      fetch_valid;
  logic [PARTITIONS-1:0][LOCAL_BITS-1:0]      fetch_channel;
  count_t [PARTITIONS-1:0]                    fetch_words;
  logic [LANES-1:0]                           drop_valid;
  logic [LANES-1:0][CHANNEL_INDEX_BITS-1:0]   drop_channel;
  logic [LANES-1:0][WORD_COUNT_BITS-1:0]      drop_words;
  logic [LANES-1:0]                           drop_lead;
  logic [GLOBAL_CHANNELS-1:0]                 taken_hit;
  logic [GLOBAL_CHANNELS-1:0]                 fetch_hit;
  logic [LANES-1:0][GLOBAL_CHANNELS-1:0]      drop_hit;
  logic [LANES-1:0][WORD_COUNT_BITS+1:0]      drop_sum;
  count_t [GLOBAL_CHANNELS-1:0]               pending;
  logic [GLOBAL_CHANNELS-1:0]                 urgent_flag;
  logic [GLOBAL_CHANNELS-1:0]                 pending_flag;
  logic [GLOBAL_CHANNELS-1:0]                 request;
  logic                                       any_urgent;
  logic                                       pick_found;
  logic [CHANNEL_INDEX_BITS-1:0]              pick_channel;
  count_t                                     offer_count;

  // decode a channel number to one flag per channel
  function automatic logic [GLOBAL_CHANNELS-1:0] decode(
    input logic                          enable,
    input logic [CHANNEL_INDEX_BITS-1:0] number
  );
    logic [PARTITIONS-1:0]      upper;
    logic [CHANNELS-1:0]        lower;
    logic [GLOBAL_CHANNELS-1:0] flags;
    for (int part = 0; part < PARTITIONS; part++) begin
      upper[part] = enable && number[CHANNEL_INDEX_BITS-1:LOCAL_BITS] == PARTITION_BITS'(part);
    end
    for (int local_channel = 0; local_channel < CHANNELS; local_channel++) begin
      lower[local_channel] = number[LOCAL_BITS-1:0] == LOCAL_BITS'(local_channel);
    end
    for (int channel = 0; channel < GLOBAL_CHANNELS; channel++) begin
      flags[channel] = upper[channel / CHANNELS] && lower[channel % CHANNELS];
    end
    return flags;
  endfunction

  // pick the count of one channel
  function automatic count_t pick_count(
    input count_t [GLOBAL_CHANNELS-1:0]  values,
    input logic [CHANNEL_INDEX_BITS-1:0] channel
  );
    count_t [GLOBAL_CHANNELS-1:0] level;
    level = values;
    for (int step = 0; step < CHANNEL_INDEX_BITS; step++) begin
      for (int index = 0; index < (GLOBAL_CHANNELS >> (step + 1)); index++) begin
        level[index] = channel[step] ? level[2*index+1] : level[2*index];
      end
    end
    return level[0];
  endfunction

  // find the first set bit after a position, wrapping
  function automatic logic [CHANNEL_INDEX_BITS:0] first_after(
    input logic [GLOBAL_CHANNELS-1:0]    flags,
    input logic [CHANNEL_INDEX_BITS-1:0] last
  );
    logic [GLOBAL_CHANNELS-1:0]    above;
    logic [CHANNEL_INDEX_BITS-1:0] first;
    logic [CHANNEL_INDEX_BITS-1:0] first_above;
    above = flags & ~((GLOBAL_CHANNELS'(2) << last) - GLOBAL_CHANNELS'(1));
    first = '0;
    first_above = '0;
    for (int bit_index = GLOBAL_CHANNELS - 1; bit_index >= 0; bit_index--) begin
      if (flags[bit_index]) begin
        first = CHANNEL_INDEX_BITS'(bit_index);
      end
      if (above[bit_index]) begin
        first_above = CHANNEL_INDEX_BITS'(bit_index);
      end
    end
    return {flags != '0, above != '0 ? first_above : first};
  endfunction

  // register the credit events
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      fetch_valid <= '0;
      drop_valid <= '0;
    end else begin
      fetch_valid <= ib_credit_valid;
      drop_valid <= discard_valid;
    end
  end

  // The fetch of a partition frees words of its own channels only, so its local number is kept.
  always_ff @(posedge clk_core) begin
    for (int part = 0; part < PARTITIONS; part++) begin
      fetch_channel[part] <= ib_credit_channel[part*CHANNEL_INDEX_BITS +: LOCAL_BITS];
      fetch_words[part] <= ib_credit_words[part*FIFO_POINTER_BITS +: FIFO_POINTER_BITS];
    end
    for (int lane = 0; lane < LANES; lane++) begin
      drop_channel[lane] <= discard_channel[lane*CHANNEL_INDEX_BITS +: CHANNEL_INDEX_BITS];
      drop_words[lane] <= discard_words[lane*WORD_COUNT_BITS +: WORD_COUNT_BITS];
    end
  end

  // merge dropped messages of one channel into its first lane
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      drop_lead[lane] = drop_valid[lane];
      drop_sum[lane] = {2'b00, drop_words[lane]};
      for (int other = 0; other < LANES; other++) begin
        if (other < lane && drop_valid[other] && drop_channel[other] == drop_channel[lane]) begin
          drop_lead[lane] = 1'b0;
        end
        if (other > lane && drop_valid[other] && drop_channel[other] == drop_channel[lane]) begin
          drop_sum[lane] = drop_sum[lane] + {2'b00, drop_words[other]};
        end
      end
    end
  end

  // decode the channel of every event
  always_comb begin
    taken_hit = decode(offer_taken, offer_channel);
    fetch_hit = '0;
    for (int part = 0; part < PARTITIONS; part++) begin
      fetch_hit = fetch_hit | decode(fetch_valid[part], {PARTITION_BITS'(part), fetch_channel[part]});
    end
    for (int lane = 0; lane < LANES; lane++) begin
      drop_hit[lane] = decode(drop_lead[lane], drop_channel[lane]);
    end
  end

  // A take returns at most a full FIFO of 32 words, and the rest stays pending. The count stays
  // below 64 even with an overrun message dropped on top of a full FIFO, so the rest is its low bits.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      for (int channel = 0; channel < GLOBAL_CHANNELS; channel++) begin
        count_t base;
        count_t fetched;
        count_t dropped;
        base = pending[channel];
        if (taken_hit[channel]) begin
          base = pending[channel][FIFO_POINTER_BITS-1] ? {1'b0, pending[channel][FIFO_POINTER_BITS-2:0]} : '0;
        end
        fetched = fetch_hit[channel] ? fetch_words[channel / CHANNELS] : '0;
        dropped = '0;
        for (int lane = 0; lane < LANES; lane++) begin
          if (drop_hit[lane][channel]) begin
            dropped = dropped | count_t'(drop_sum[lane]);
          end
        end
        pending[channel] <= base + fetched + dropped;
      end
    end
  end

  // A channel taken this cycle is not flagged, because its count still holds the returned words.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      urgent_flag <= '0;
      pending_flag <= '0;
    end else begin
      for (int channel = 0; channel < GLOBAL_CHANNELS; channel++) begin
        urgent_flag[channel] <= pending[channel] >= count_t'(HOST_CREDIT_THRESHOLD) && !taken_hit[channel];
        pending_flag[channel] <= pending[channel] != '0 && !taken_hit[channel];
      end
    end
  end

  always_comb begin
    any_urgent = urgent_flag != '0;
    if (any_urgent) begin
      request = urgent_flag;
    end else if (data_waiting) begin
      request = '0;
    end else begin
      request = pending_flag;
    end
  end

  assign {pick_found, pick_channel} = first_after(request, offer_channel);

  // offer the next channel
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      offer_valid <= 1'b0;
      offer_urgent <= 1'b0;
      offer_channel <= '0;
    end else if (offer_valid) begin
      offer_valid <= !offer_taken;
    end else if (pick_found) begin
      offer_valid <= 1'b1;
      offer_urgent <= any_urgent;
      offer_channel <= pick_channel;
    end
  end

  // cap the offer at one full FIFO
  assign offer_count = pick_count(pending, offer_channel);
  assign offer_words = offer_count[FIFO_POINTER_BITS-1] ? count_t'(FIFO_WORDS) : offer_count;

endmodule
