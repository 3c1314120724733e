// Partition core side

module mce_part_core_side
  import mce_pkg::*;
(
  input  logic                                      clk_core,
  input  logic                                      core_reset,
  input  logic                                      core_cross_reset,

  // outbound pins
  output logic                                      ob_valid,
  output logic                                      ob_sop,
  output logic [CHANNEL_BITS-1:0]                   ob_channel,
  output logic [WORD_BITS-1:0]                      ob_data,
  input  logic                                      ob_ready,
  input  logic [CHANNELS*OB_CREDIT_BITS-1:0]        ob_credit_gray,

  // inbound pins
  input  logic                                      ib_valid,
  input  logic                                      ib_sop,
  input  logic [CHANNEL_BITS-1:0]                   ib_channel,
  input  logic [WORD_BITS-1:0]                      ib_data,
  output logic                                      ib_ready,
  output logic [CHANNELS*SLOT_COUNT_BITS-1:0]       ib_slot_gray,

  // configuration and status pins
  input  logic [CHANNELS-1:0]                       cfg_enable,
  input  logic                                      cfg_valid,
  output logic                                      sts_flush,
  output logic                                      sts_link_up,
  output logic [CHANNELS*2-1:0]                     sts_ib_free,
  output logic [ERROR_COUNT_BITS-1:0]               sts_rx_drops,

  // crossing buffers
  input  logic                                      ob_read_valid,
  input  logic [CHANNEL_BITS+WORD_BITS:0]           ob_read_data,
  output logic                                      ob_read_enable,
  input  logic [$clog2(XBUF_DEPTH):0]               ib_write_free,
  output logic                                      ib_write_enable,
  output logic [CHANNEL_BITS+WORD_BITS:0]           ib_write_data,

  // link side
  output logic [CHANNELS*OB_CREDIT_BITS-1:0]        credit_gray,
  output logic [CHANNELS:0]                         cfg_data,
  input  logic [CHANNELS*SLOT_COUNT_BITS-1:0]       slot_gray,
  input  logic                                      status_loaded,
  input  logic [ERROR_COUNT_BITS+CHANNELS*2:0]      status_data
);

  logic                          ob_ready_q;
  logic                          ib_valid_q;
  logic                          ib_sop_q;
  logic [CHANNEL_BITS-1:0]       ib_channel_q;
  logic [WORD_BITS-1:0]          ib_data_q;
  logic [CHANNELS*SLOT_COUNT_BITS-1:0] slot_gray_seen;
  logic                          status_taken;
  logic [ERROR_COUNT_BITS-1:0]   status_drops;
  logic                          status_running;
  logic [CHANNELS*2-1:0]         status_free;

  // register the input pins
  always_ff @(posedge clk_core) begin
    ob_ready_q <= ob_ready;
    credit_gray <= ob_credit_gray;
    ib_valid_q <= ib_valid;
    ib_sop_q <= ib_sop;
    ib_channel_q <= ib_channel;
    ib_data_q <= ib_data;
    cfg_data <= {cfg_valid, cfg_enable};
  end

  // forward the outbound words
  assign ob_read_enable = ob_read_valid & ob_ready_q & ~sts_flush & ~core_cross_reset;

  always_ff @(posedge clk_core) begin
    if (core_cross_reset) begin
      ob_valid <= 1'b0;
      ob_sop <= 1'b0;
      ob_channel <= '0;
    end else begin
      ob_valid <= ob_read_enable;
      if (ob_read_enable) begin
        ob_sop <= ob_read_data[CHANNEL_BITS+WORD_BITS];
        ob_channel <= ob_read_data[WORD_BITS +: CHANNEL_BITS];
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (ob_read_enable) begin
      ob_data <= ob_read_data[WORD_BITS-1:0];
    end
  end

  // accept the inbound words
  assign ib_write_enable = ib_valid_q & ~core_cross_reset;
  assign ib_write_data = {ib_sop_q, ib_channel_q, ib_data_q};

  always_ff @(posedge clk_core) begin
    if (core_cross_reset) begin
      ib_ready <= 1'b0;
    end else begin
      ib_ready <= (ib_write_free >= ($clog2(XBUF_DEPTH)+1)'(XBUF_READY_MARGIN));
    end
  end

  // return the freed slots
  mce_sync #(.WIDTH(CHANNELS*SLOT_COUNT_BITS)) u_slot_sync (
    .clk (clk_core),
    .d   (slot_gray),
    .q   (slot_gray_seen)
  );

  always_ff @(posedge clk_core) begin
    ib_slot_gray <= slot_gray_seen;
  end

  // split the link status
  assign {status_drops, status_running, status_free} = status_data;

  // The free slots are taken from the first status transfer after the reset and
  // held for one cycle before the flush ends, so the top loads a settled value.

  // end the flush after the first status transfer
  always_ff @(posedge clk_core) begin
    if (core_cross_reset) begin
      status_taken <= 1'b0;
    end else if (status_loaded) begin
      status_taken <= 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_cross_reset) begin
      sts_flush <= 1'b1;
    end else if (status_taken) begin
      sts_flush <= 1'b0;
    end
  end

  // report the free slots
  always_ff @(posedge clk_core) begin
    if (core_cross_reset) begin
      sts_ib_free <= {CHANNELS{2'd2}};
    end else if (status_loaded & (~status_taken | ~sts_flush)) begin
      sts_ib_free <= status_free;
    end
  end

  // report the link state
  always_ff @(posedge clk_core) begin
    if (core_cross_reset) begin
      sts_link_up <= 1'b0;
    end else begin
      sts_link_up <= ~sts_flush & status_loaded & status_running;
    end
  end

  // report the drop count
  always_ff @(posedge clk_core) begin
    if (status_loaded) begin
      sts_rx_drops <= status_drops;
    end else if (core_reset) begin
      sts_rx_drops <= '0;
    end
  end

endmodule
