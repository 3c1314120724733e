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
  localparam int EVENTS = PARTITIONS + LANES;
  localparam int ADD_BITS = FIFO_POINTER_BITS + 2;

  logic [EVENTS-1:0]                         event_valid;
  logic [EVENTS-1:0][CHANNEL_INDEX_BITS-1:0] event_channel;
  logic [EVENTS-1:0][FIFO_POINTER_BITS-1:0]  event_words;
  logic [GLOBAL_CHANNELS-1:0][ADD_BITS-1:0]  channel_add;
  logic [GLOBAL_CHANNELS-1:0][ADD_BITS-1:0]  channel_add_next;
  logic [GLOBAL_CHANNELS-1:0][FIFO_POINTER_BITS-1:0] pending;
  logic [GLOBAL_CHANNELS-1:0]                urgent_flag;
  logic [GLOBAL_CHANNELS-1:0]                pending_flag;
  logic                                      taken_last;
  logic [CHANNEL_INDEX_BITS-1:0]             last_channel;
  logic                                      pick_urgent_found;
  logic                                      pick_any_found;
  logic [CHANNEL_INDEX_BITS-1:0]             pick_urgent;
  logic [CHANNEL_INDEX_BITS-1:0]             pick_any;

  // find the first set bit after a position, wrapping
  function automatic logic [CHANNEL_INDEX_BITS:0] first_after(
    input logic [GLOBAL_CHANNELS-1:0]    request,
    input logic [CHANNEL_INDEX_BITS-1:0] last
  );
    logic [GLOBAL_CHANNELS-1:0]    rotated;
    logic [CHANNEL_INDEX_BITS-1:0] offset;
    rotated = GLOBAL_CHANNELS'({request, request} >> (last + CHANNEL_INDEX_BITS'(1)));
    offset = '0;
    for (int bit_index = GLOBAL_CHANNELS - 1; bit_index >= 0; bit_index--) begin
      if (rotated[bit_index]) begin
        offset = CHANNEL_INDEX_BITS'(bit_index);
      end
    end
    return {request != '0, last + CHANNEL_INDEX_BITS'(1) + offset};
  endfunction

  // register the credit events
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      event_valid <= '0;
    end else begin
      event_valid <= {discard_valid, ib_credit_valid};
    end
  end

  always_ff @(posedge clk_core) begin
    for (int lane = 0; lane < PARTITIONS; lane++) begin
      event_channel[lane] <= ib_credit_channel[lane*CHANNEL_INDEX_BITS +: CHANNEL_INDEX_BITS];
      event_words[lane] <= ib_credit_words[lane*FIFO_POINTER_BITS +: FIFO_POINTER_BITS];
    end
    for (int lane = 0; lane < LANES; lane++) begin
      event_channel[PARTITIONS+lane] <= discard_channel[lane*CHANNEL_INDEX_BITS +: CHANNEL_INDEX_BITS];
      event_words[PARTITIONS+lane] <= FIFO_POINTER_BITS'(discard_words[lane*WORD_COUNT_BITS +: WORD_COUNT_BITS]);
    end
  end

  // sum the events per channel
  always_comb begin
    for (int channel = 0; channel < GLOBAL_CHANNELS; channel++) begin
      channel_add_next[channel] = '0;
      for (int lane = 0; lane < EVENTS; lane++) begin
        if (event_valid[lane] && event_channel[lane] == CHANNEL_INDEX_BITS'(channel)) begin
          channel_add_next[channel] = channel_add_next[channel] + ADD_BITS'(event_words[lane]);
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      channel_add <= '0;
    end else begin
      channel_add <= channel_add_next;
    end
  end

  // update the pending words
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      pending <= '0;
      urgent_flag <= '0;
      pending_flag <= '0;
    end else begin
      for (int channel = 0; channel < GLOBAL_CHANNELS; channel++) begin
        if (offer_taken && offer_channel == CHANNEL_INDEX_BITS'(channel)) begin
          pending[channel] <= pending[channel] + FIFO_POINTER_BITS'(channel_add[channel]) - offer_words;
        end else begin
          pending[channel] <= pending[channel] + FIFO_POINTER_BITS'(channel_add[channel]);
        end
        urgent_flag[channel] <= pending[channel] >= FIFO_POINTER_BITS'(HOST_CREDIT_THRESHOLD);
        pending_flag[channel] <= pending[channel] != '0;
      end
    end
  end

  // pick the next channel to return
  assign {pick_urgent_found, pick_urgent} = first_after(urgent_flag, last_channel);
  assign {pick_any_found, pick_any} = first_after(pending_flag, last_channel);

  // Skip the cycle after a take, because the flags still show the old count then.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      offer_valid <= 1'b0;
      offer_urgent <= 1'b0;
      offer_channel <= '0;
      offer_words <= '0;
      last_channel <= '0;
      taken_last <= 1'b0;
    end else begin
      taken_last <= offer_taken;
      if (offer_taken) begin
        offer_valid <= 1'b0;
      end else if (!offer_valid && !taken_last) begin
        if (pick_urgent_found) begin
          offer_valid <= 1'b1;
          offer_urgent <= 1'b1;
          offer_channel <= pick_urgent;
          offer_words <= pending[pick_urgent];
          last_channel <= pick_urgent;
        end else if (pick_any_found && !data_waiting) begin
          offer_valid <= 1'b1;
          offer_urgent <= 1'b0;
          offer_channel <= pick_any;
          offer_words <= pending[pick_any];
          last_channel <= pick_any;
        end
      end
    end
  end

endmodule
