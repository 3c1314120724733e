// Configuration and status crossing

module mce_cfg_cross
  import mce_pkg::*;
(
  input  logic                                                clk_core,
  input  logic                                                pclk,
  input  logic                                                rst_core_n,
  input  logic                                                presetn,
  input  logic                                                scan_mode,
  input  logic                                                core_rst_n,
  input  logic                                                apb_rst_n,

  // pclk side
  input  logic [PARTITIONS-1:0][CHANNELS-1:0]                 apb_channel_enable,
  output logic                                                apb_status_loaded,
  output logic                                                apb_config_loaded,
  output logic [PARTITIONS-1:0]                               apb_link_up,
  output logic [PARTITIONS-1:0]                               apb_link_flush,
  output logic [PARTITIONS-1:0][ERROR_COUNT_BITS-1:0]         apb_link_errors,
  output logic [ERROR_COUNT_BITS-1:0]                         apb_host_drops,
  output logic [ERROR_COUNT_BITS-1:0]                         apb_host_overruns,
  output logic [GLOBAL_CHANNELS-1:0][FIFO_POINTER_BITS-1:0]   apb_ib_free_words,

  // clk_core side
  output logic [PARTITIONS-1:0][CHANNELS-1:0]                 cfg_enable,
  output logic                                                cfg_valid,
  input  logic [PARTITIONS-1:0]                               link_up,
  input  logic [PARTITIONS-1:0]                               link_flush,
  input  logic [PARTITIONS-1:0][ERROR_COUNT_BITS-1:0]         link_errors,
  input  logic [ERROR_COUNT_BITS-1:0]                         host_drops,
  input  logic [ERROR_COUNT_BITS-1:0]                         host_overruns,
  input  logic [GLOBAL_CHANNELS-1:0][FIFO_POINTER_BITS-1:0]   ib_free_words
);

  localparam int CONFIG_BITS = PARTITIONS * CHANNELS;
  localparam int STATUS_BITS = 1 + 2 * PARTITIONS + PARTITIONS * ERROR_COUNT_BITS + 2 * ERROR_COUNT_BITS
                               + GLOBAL_CHANNELS * FIFO_POINTER_BITS;

  logic                   core_reset_pclk_n;
  logic [1:0]             core_seen_pclk;
  logic                   apb_reset_core_n;
  logic [1:0]             apb_seen_core;
  logic                   config_dst_rst_n;
  logic                   status_dst_rst_n;
  logic [STATUS_BITS-1:0] status_core;
  logic [STATUS_BITS-1:0] status_pclk;
  logic [PARTITIONS-1:0]  flush_sync;
  logic [PARTITIONS-1:0]  flush_delay;
  logic [PARTITIONS-1:0]  flush_snapshot;

  // see the core reset on pclk
  mce_reset_sync u_core_reset_pclk (
    .clk       (pclk),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_reset_pclk_n)
  );

  always_ff @(posedge pclk) begin
    core_seen_pclk <= {core_seen_pclk[0], core_reset_pclk_n};
  end

  // see the APB reset on clk_core
  mce_reset_sync u_apb_reset_core (
    .clk       (clk_core),
    .rst_in_n  (presetn),
    .scan_mode (scan_mode),
    .rst_out_n (apb_reset_core_n)
  );

  always_ff @(posedge clk_core) begin
    apb_seen_core <= {apb_seen_core[0], apb_reset_core_n};
  end

  // copy the enables to clk_core
  // The copy restarts after either reset, so presetn pushes the reset values down at once.
  assign config_dst_rst_n = core_rst_n && apb_seen_core[1];

  mce_cdc_handshake #(
    .WIDTH (CONFIG_BITS)
  ) u_config (
    .src_clk    (pclk),
    .src_rst_n  (apb_rst_n),
    .src_data   (apb_channel_enable),
    .dst_clk    (clk_core),
    .dst_rst_n  (config_dst_rst_n),
    .dst_data   (cfg_enable),
    .dst_loaded (cfg_valid)
  );

  // snapshot the status on pclk
  // The pclk side restarts with the core reset, so no snapshot from before that reset is read.
  assign status_core = {cfg_valid, link_up, link_flush, link_errors, host_overruns, host_drops,
                        ib_free_words};
  assign status_dst_rst_n = apb_rst_n && core_seen_pclk[1];

  mce_cdc_handshake #(
    .WIDTH (STATUS_BITS)
  ) u_status (
    .src_clk    (clk_core),
    .src_rst_n  (core_rst_n),
    .src_data   (status_core),
    .dst_clk    (pclk),
    .dst_rst_n  (status_dst_rst_n),
    .dst_data   (status_pclk),
    .dst_loaded (apb_status_loaded)
  );

  assign {apb_config_loaded, apb_link_up, flush_snapshot, apb_link_errors, apb_host_overruns,
          apb_host_drops, apb_ib_free_words} = status_pclk;

  // see each partition flush on pclk
  // Take the flush past the snapshot as well, so it is seen through a synchronizer and two flops like
  // a reset. The snapshot copy then holds it until the snapshot's drop counts were taken after the
  // flush, because those counts can still date from before the link reset.
  mce_sync #(
    .WIDTH (PARTITIONS)
  ) u_flush_sync (
    .clk (pclk),
    .d   (link_flush),
    .q   (flush_sync)
  );

  always_ff @(posedge pclk) begin
    flush_delay <= flush_sync;
    apb_link_flush <= flush_delay | flush_snapshot;
  end

endmodule
