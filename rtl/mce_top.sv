// Message channel engine

module mce_top
  import mce_pkg::*;
(
  input  logic                        clk_core,
  input  logic                        lclk0,
  input  logic                        lclk1,
  input  logic                        lclk2,
  input  logic                        lclk3,
  input  logic                        pclk,
  input  logic                        rst_core_n,
  input  logic                        rst_link0_n,
  input  logic                        rst_link1_n,
  input  logic                        rst_link2_n,
  input  logic                        rst_link3_n,
  input  logic                        presetn,

  // board link 0, north
  input  logic [WORD_BITS-1:0]        link0_rx_data,
  input  logic                        link0_rx_valid,
  input  logic                        link0_rx_sop,
  input  logic                        link0_hold,
  output logic [WORD_BITS-1:0]        link0_tx_data,
  output logic                        link0_tx_valid,
  output logic                        link0_tx_sop,
  output logic [CHANNELS-1:0]         link0_tx_step,

  // board link 1, north
  input  logic [WORD_BITS-1:0]        link1_rx_data,
  input  logic                        link1_rx_valid,
  input  logic                        link1_rx_sop,
  input  logic                        link1_hold,
  output logic [WORD_BITS-1:0]        link1_tx_data,
  output logic                        link1_tx_valid,
  output logic                        link1_tx_sop,
  output logic [CHANNELS-1:0]         link1_tx_step,

  // board link 2, north
  input  logic [WORD_BITS-1:0]        link2_rx_data,
  input  logic                        link2_rx_valid,
  input  logic                        link2_rx_sop,
  input  logic                        link2_hold,
  output logic [WORD_BITS-1:0]        link2_tx_data,
  output logic                        link2_tx_valid,
  output logic                        link2_tx_sop,
  output logic [CHANNELS-1:0]         link2_tx_step,

  // board link 3, north
  input  logic [WORD_BITS-1:0]        link3_rx_data,
  input  logic                        link3_rx_valid,
  input  logic                        link3_rx_sop,
  input  logic                        link3_hold,
  output logic [WORD_BITS-1:0]        link3_tx_data,
  output logic                        link3_tx_valid,
  output logic                        link3_tx_sop,
  output logic [CHANNELS-1:0]         link3_tx_step,

  // host stream to the server, south
  output logic [AXIS_BITS-1:0]        m_axis_tdata,
  output logic [AXIS_BITS/8-1:0]      m_axis_tkeep,
  output logic                        m_axis_tlast,
  output logic                        m_axis_tuser,
  output logic                        m_axis_tvalid,
  input  logic                        m_axis_tready,

  // host stream from the server, south
  input  logic [AXIS_BITS-1:0]        s_axis_tdata,
  input  logic [AXIS_BITS/8-1:0]      s_axis_tkeep,
  input  logic                        s_axis_tlast,
  input  logic                        s_axis_tuser,
  input  logic                        s_axis_tvalid,
  output logic                        s_axis_tready,

  // trace bus, west to east
  input  logic [TRACE_BITS-1:0]       trace_in,
  output logic [TRACE_BITS-1:0]       trace_out,

  // setup port, west
  input  logic [11:0]                 apb_paddr,
  input  logic                        apb_psel,
  input  logic                        apb_penable,
  input  logic                        apb_pwrite,
  input  logic [31:0]                 apb_pwdata,
  input  logic [3:0]                  apb_pstrb,
  input  logic [2:0]                  apb_pprot,
  output logic [31:0]                 apb_prdata,
  output logic                        apb_pready,
  output logic                        apb_pslverr,

  // scan
  input  logic                        scan_en,
  input  logic                        scan_mode,
  input  logic [SCAN_CHAINS-1:0]      scan_in,
  output logic [SCAN_CHAINS-1:0]      scan_out
);

  localparam int LANES = AXIS_UNITS / 2;
  localparam int GLOBAL_INDEX_BITS = $clog2(GLOBAL_CHANNELS);

  logic                                              core_rst_n;
  logic                                              apb_rst_n;
  logic                                              core_restart;

  logic [PARTITIONS-1:0]                             sts_flush;
  logic [PARTITIONS-1:0]                             sts_link_up;
  logic [PARTITIONS-1:0][CHANNELS*2-1:0]             sts_ib_free;
  logic [PARTITIONS-1:0][ERROR_COUNT_BITS-1:0]       sts_rx_drops;
  logic [PARTITIONS-1:0]                             part_flush;
  logic [PARTITIONS-1:0]                             part_link_up;
  logic [PARTITIONS-1:0][CHANNELS*2-1:0]             part_ib_free;
  logic [PARTITIONS-1:0][ERROR_COUNT_BITS-1:0]       part_rx_drops;

  logic [PARTITIONS-1:0]                             ob_valid;
  logic [PARTITIONS-1:0]                             ob_sop;
  logic [PARTITIONS-1:0][CHANNEL_BITS-1:0]           ob_channel;
  logic [PARTITIONS-1:0][WORD_BITS-1:0]              ob_data;
  logic [PARTITIONS-1:0]                             ob_ready;
  logic [PARTITIONS-1:0][CHANNELS*OB_CREDIT_BITS-1:0] ob_credit_gray;

  logic [PARTITIONS-1:0]                             ib_valid;
  logic [PARTITIONS-1:0]                             ib_sop;
  logic [PARTITIONS-1:0][CHANNEL_BITS-1:0]           ib_channel;
  logic [PARTITIONS-1:0][WORD_BITS-1:0]              ib_data;
  logic [PARTITIONS-1:0]                             ib_ready;
  logic [PARTITIONS-1:0][CHANNELS*SLOT_COUNT_BITS-1:0] ib_slot_gray;

  logic [PARTITIONS-1:0][CHANNELS-1:0]               cfg_enable;
  logic                                              cfg_valid;

  logic [GLOBAL_CHANNELS-1:0][FIFO_POINTER_BITS-1:0] ob_commit_ptr;
  logic [GLOBAL_CHANNELS-1:0][FIFO_POINTER_BITS-1:0] ob_flush_ptr;
  logic [GLOBAL_CHANNELS-1:0][FIFO_POINTER_BITS-1:0] ib_commit_ptr;
  logic [GLOBAL_CHANNELS-1:0][FIFO_POINTER_BITS-1:0] ib_read_ptr;
  logic [GLOBAL_CHANNELS-1:0][FIFO_POINTER_BITS-1:0] ib_free_words;
  logic [GLOBAL_CHANNELS-1:0][$clog2(BANKS)-1:0]     ib_bank_rotation;
  logic [GLOBAL_CHANNELS-1:0][$clog2(BANKS)-1:0]     ob_bank_rotation;

  logic [PARTITIONS-1:0]                             ib_credit_valid;
  logic [PARTITIONS-1:0][GLOBAL_INDEX_BITS-1:0]      ib_credit_channel;
  logic [PARTITIONS-1:0][FIFO_POINTER_BITS-1:0]      ib_credit_words;
  logic [LANES-1:0]                                  discard_valid;
  logic [LANES-1:0][GLOBAL_INDEX_BITS-1:0]           discard_channel;
  logic [LANES-1:0][WORD_COUNT_BITS-1:0]             discard_words;
  logic [ERROR_COUNT_BITS-1:0]                       host_drops;
  logic [ERROR_COUNT_BITS-1:0]                       host_overruns;

  logic [BANKS-1:0]                                  ob_wr_en;
  logic [BANKS-1:0][BANK_ADDR_BITS-1:0]              ob_wr_addr;
  logic [BANKS-1:0][WORD_BITS-1:0]                   ob_wr_data;
  logic [BANKS-1:0]                                  ob_rd_en;
  logic [BANKS-1:0][BANK_ADDR_BITS-1:0]              ob_rd_addr;
  logic [BANKS-1:0][WORD_BITS-1:0]                   ob_rd_data;
  logic [BANKS-1:0]                                  ib_wr_en;
  logic [BANKS-1:0][BANK_ADDR_BITS-1:0]              ib_wr_addr;
  logic [BANKS-1:0][WORD_BITS-1:0]                   ib_wr_data;
  logic [BANKS-1:0]                                  ib_rd_en;
  logic [BANKS-1:0][BANK_ADDR_BITS-1:0]              ib_rd_addr;
  logic [BANKS-1:0][WORD_BITS-1:0]                   ib_rd_data;

  logic [PARTITIONS-1:0][CHANNELS-1:0]               apb_channel_enable;
  logic                                              apb_status_loaded;
  logic                                              apb_config_loaded;
  logic [PARTITIONS-1:0]                             apb_link_up;
  logic [PARTITIONS-1:0]                             apb_link_flush;
  logic [PARTITIONS-1:0][ERROR_COUNT_BITS-1:0]       apb_link_errors;
  logic [ERROR_COUNT_BITS-1:0]                       apb_host_drops;
  logic [ERROR_COUNT_BITS-1:0]                       apb_host_overruns;
  logic [GLOBAL_CHANNELS-1:0][FIFO_POINTER_BITS-1:0] apb_ib_free_words;

  // synchronize the resets
  mce_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_n)
  );

  mce_reset_sync u_apb_reset_sync (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .scan_mode (scan_mode),
    .rst_out_n (apb_rst_n)
  );

  // terminate link 0
  mce_part u_part0 (
    .clk_core       (clk_core),
    .lclk           (lclk0),
    .rst_core_n     (rst_core_n),
    .rst_link_n     (rst_link0_n),
    .link_rx_data   (link0_rx_data),
    .link_rx_valid  (link0_rx_valid),
    .link_rx_sop    (link0_rx_sop),
    .link_hold      (link0_hold),
    .link_tx_data   (link0_tx_data),
    .link_tx_valid  (link0_tx_valid),
    .link_tx_sop    (link0_tx_sop),
    .link_tx_step   (link0_tx_step),
    .ob_valid       (ob_valid[0]),
    .ob_sop         (ob_sop[0]),
    .ob_channel     (ob_channel[0]),
    .ob_data        (ob_data[0]),
    .ob_ready       (ob_ready[0]),
    .ob_credit_gray (ob_credit_gray[0]),
    .ib_valid       (ib_valid[0]),
    .ib_sop         (ib_sop[0]),
    .ib_channel     (ib_channel[0]),
    .ib_data        (ib_data[0]),
    .ib_ready       (ib_ready[0]),
    .ib_slot_gray   (ib_slot_gray[0]),
    .cfg_enable     (cfg_enable[0]),
    .cfg_valid      (cfg_valid),
    .sts_flush      (sts_flush[0]),
    .sts_link_up    (sts_link_up[0]),
    .sts_ib_free    (sts_ib_free[0]),
    .sts_rx_drops   (sts_rx_drops[0]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[0*PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .scan_out       (scan_out[0*PART_SCAN_CHAINS +: PART_SCAN_CHAINS])
  );

  // terminate link 1
  mce_part u_part1 (
    .clk_core       (clk_core),
    .lclk           (lclk1),
    .rst_core_n     (rst_core_n),
    .rst_link_n     (rst_link1_n),
    .link_rx_data   (link1_rx_data),
    .link_rx_valid  (link1_rx_valid),
    .link_rx_sop    (link1_rx_sop),
    .link_hold      (link1_hold),
    .link_tx_data   (link1_tx_data),
    .link_tx_valid  (link1_tx_valid),
    .link_tx_sop    (link1_tx_sop),
    .link_tx_step   (link1_tx_step),
    .ob_valid       (ob_valid[1]),
    .ob_sop         (ob_sop[1]),
    .ob_channel     (ob_channel[1]),
    .ob_data        (ob_data[1]),
    .ob_ready       (ob_ready[1]),
    .ob_credit_gray (ob_credit_gray[1]),
    .ib_valid       (ib_valid[1]),
    .ib_sop         (ib_sop[1]),
    .ib_channel     (ib_channel[1]),
    .ib_data        (ib_data[1]),
    .ib_ready       (ib_ready[1]),
    .ib_slot_gray   (ib_slot_gray[1]),
    .cfg_enable     (cfg_enable[1]),
    .cfg_valid      (cfg_valid),
    .sts_flush      (sts_flush[1]),
    .sts_link_up    (sts_link_up[1]),
    .sts_ib_free    (sts_ib_free[1]),
    .sts_rx_drops   (sts_rx_drops[1]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[1*PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .scan_out       (scan_out[1*PART_SCAN_CHAINS +: PART_SCAN_CHAINS])
  );

  // terminate link 2
  mce_part u_part2 (
    .clk_core       (clk_core),
    .lclk           (lclk2),
    .rst_core_n     (rst_core_n),
    .rst_link_n     (rst_link2_n),
    .link_rx_data   (link2_rx_data),
    .link_rx_valid  (link2_rx_valid),
    .link_rx_sop    (link2_rx_sop),
    .link_hold      (link2_hold),
    .link_tx_data   (link2_tx_data),
    .link_tx_valid  (link2_tx_valid),
    .link_tx_sop    (link2_tx_sop),
    .link_tx_step   (link2_tx_step),
    .ob_valid       (ob_valid[2]),
    .ob_sop         (ob_sop[2]),
    .ob_channel     (ob_channel[2]),
    .ob_data        (ob_data[2]),
    .ob_ready       (ob_ready[2]),
    .ob_credit_gray (ob_credit_gray[2]),
    .ib_valid       (ib_valid[2]),
    .ib_sop         (ib_sop[2]),
    .ib_channel     (ib_channel[2]),
    .ib_data        (ib_data[2]),
    .ib_ready       (ib_ready[2]),
    .ib_slot_gray   (ib_slot_gray[2]),
    .cfg_enable     (cfg_enable[2]),
    .cfg_valid      (cfg_valid),
    .sts_flush      (sts_flush[2]),
    .sts_link_up    (sts_link_up[2]),
    .sts_ib_free    (sts_ib_free[2]),
    .sts_rx_drops   (sts_rx_drops[2]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[2*PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .scan_out       (scan_out[2*PART_SCAN_CHAINS +: PART_SCAN_CHAINS])
  );

  // terminate link 3
  mce_part u_part3 (
    .clk_core       (clk_core),
    .lclk           (lclk3),
    .rst_core_n     (rst_core_n),
    .rst_link_n     (rst_link3_n),
    .link_rx_data   (link3_rx_data),
    .link_rx_valid  (link3_rx_valid),
    .link_rx_sop    (link3_rx_sop),
    .link_hold      (link3_hold),
    .link_tx_data   (link3_tx_data),
    .link_tx_valid  (link3_tx_valid),
    .link_tx_sop    (link3_tx_sop),
    .link_tx_step   (link3_tx_step),
    .ob_valid       (ob_valid[3]),
    .ob_sop         (ob_sop[3]),
    .ob_channel     (ob_channel[3]),
    .ob_data        (ob_data[3]),
    .ob_ready       (ob_ready[3]),
    .ob_credit_gray (ob_credit_gray[3]),
    .ib_valid       (ib_valid[3]),
    .ib_sop         (ib_sop[3]),
    .ib_channel     (ib_channel[3]),
    .ib_data        (ib_data[3]),
    .ib_ready       (ib_ready[3]),
    .ib_slot_gray   (ib_slot_gray[3]),
    .cfg_enable     (cfg_enable[3]),
    .cfg_valid      (cfg_valid),
    .sts_flush      (sts_flush[3]),
    .sts_link_up    (sts_link_up[3]),
    .sts_ib_free    (sts_ib_free[3]),
    .sts_rx_drops   (sts_rx_drops[3]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[3*PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .scan_out       (scan_out[3*PART_SCAN_CHAINS +: PART_SCAN_CHAINS])
  );

  // tie off the top's own chains, which the flow stitches
  assign scan_out[SCAN_CHAINS-1:PARTITIONS*PART_SCAN_CHAINS] = '0;

  // register the partition status
  mce_top_status u_status (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .sts_flush     (sts_flush),
    .sts_link_up   (sts_link_up),
    .sts_ib_free   (sts_ib_free),
    .sts_rx_drops  (sts_rx_drops),
    .part_flush    (part_flush),
    .part_link_up  (part_link_up),
    .part_ib_free  (part_ib_free),
    .part_rx_drops (part_rx_drops),
    .core_restart  (core_restart)
  );

  // write outbound words to the banks
  mce_ob_writer u_ob_writer (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .part_flush    (part_flush),
    .part_valid    (ob_valid),
    .part_sop      (ob_sop),
    .part_channel  (ob_channel),
    .part_data     (ob_data),
    .part_ready    (ob_ready),
    .ob_flush_ptr  (ob_flush_ptr),
    .ob_commit_ptr (ob_commit_ptr),
    .ob_bank_rotation (ob_bank_rotation),
    .bank_wr_en    (ob_wr_en),
    .bank_wr_addr  (ob_wr_addr),
    .bank_wr_data  (ob_wr_data)
  );

  // store outbound words
  mce_sram_2p u_ob_bank0 (
    .clk     (clk_core),
    .wr_en   (ob_wr_en[0]),
    .wr_addr (ob_wr_addr[0]),
    .wr_data (ob_wr_data[0]),
    .rd_en   (ob_rd_en[0]),
    .rd_addr (ob_rd_addr[0]),
    .rd_data (ob_rd_data[0])
  );

  mce_sram_2p u_ob_bank1 (
    .clk     (clk_core),
    .wr_en   (ob_wr_en[1]),
    .wr_addr (ob_wr_addr[1]),
    .wr_data (ob_wr_data[1]),
    .rd_en   (ob_rd_en[1]),
    .rd_addr (ob_rd_addr[1]),
    .rd_data (ob_rd_data[1])
  );

  mce_sram_2p u_ob_bank2 (
    .clk     (clk_core),
    .wr_en   (ob_wr_en[2]),
    .wr_addr (ob_wr_addr[2]),
    .wr_data (ob_wr_data[2]),
    .rd_en   (ob_rd_en[2]),
    .rd_addr (ob_rd_addr[2]),
    .rd_data (ob_rd_data[2])
  );

  mce_sram_2p u_ob_bank3 (
    .clk     (clk_core),
    .wr_en   (ob_wr_en[3]),
    .wr_addr (ob_wr_addr[3]),
    .wr_data (ob_wr_data[3]),
    .rd_en   (ob_rd_en[3]),
    .rd_addr (ob_rd_addr[3]),
    .rd_data (ob_rd_data[3])
  );

  mce_sram_2p u_ob_bank4 (
    .clk     (clk_core),
    .wr_en   (ob_wr_en[4]),
    .wr_addr (ob_wr_addr[4]),
    .wr_data (ob_wr_data[4]),
    .rd_en   (ob_rd_en[4]),
    .rd_addr (ob_rd_addr[4]),
    .rd_data (ob_rd_data[4])
  );

  mce_sram_2p u_ob_bank5 (
    .clk     (clk_core),
    .wr_en   (ob_wr_en[5]),
    .wr_addr (ob_wr_addr[5]),
    .wr_data (ob_wr_data[5]),
    .rd_en   (ob_rd_en[5]),
    .rd_addr (ob_rd_addr[5]),
    .rd_data (ob_rd_data[5])
  );

  mce_sram_2p u_ob_bank6 (
    .clk     (clk_core),
    .wr_en   (ob_wr_en[6]),
    .wr_addr (ob_wr_addr[6]),
    .wr_data (ob_wr_data[6]),
    .rd_en   (ob_rd_en[6]),
    .rd_addr (ob_rd_addr[6]),
    .rd_data (ob_rd_data[6])
  );

  mce_sram_2p u_ob_bank7 (
    .clk     (clk_core),
    .wr_en   (ob_wr_en[7]),
    .wr_addr (ob_wr_addr[7]),
    .wr_data (ob_wr_data[7]),
    .rd_en   (ob_rd_en[7]),
    .rd_addr (ob_rd_addr[7]),
    .rd_data (ob_rd_data[7])
  );

  // pack outbound messages for the host
  mce_packer u_packer (
    .clk_core          (clk_core),
    .rst_n             (core_rst_n),
    .m_axis_tdata      (m_axis_tdata),
    .m_axis_tkeep      (m_axis_tkeep),
    .m_axis_tlast      (m_axis_tlast),
    .m_axis_tuser      (m_axis_tuser),
    .m_axis_tvalid     (m_axis_tvalid),
    .m_axis_tready     (m_axis_tready),
    .ob_rd_en          (ob_rd_en),
    .ob_rd_addr        (ob_rd_addr),
    .ob_rd_data        (ob_rd_data),
    .ob_commit_ptr     (ob_commit_ptr),
    .ob_read_ptr       (),
    .ob_flush_ptr      (ob_flush_ptr),
    .ob_bank_rotation  (ob_bank_rotation),
    .part_flush        (part_flush),
    .ob_credit_gray    (ob_credit_gray),
    .ib_credit_valid   (ib_credit_valid),
    .ib_credit_channel (ib_credit_channel),
    .ib_credit_words   (ib_credit_words),
    .discard_valid     (discard_valid),
    .discard_channel   (discard_channel),
    .discard_words     (discard_words),
    .core_restart      (core_restart)
  );

  // unpack the host stream
  mce_unpacker u_unpacker (
    .clk_core        (clk_core),
    .rst_n           (core_rst_n),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tkeep    (s_axis_tkeep),
    .s_axis_tlast    (s_axis_tlast),
    .s_axis_tuser    (s_axis_tuser),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tready   (s_axis_tready),
    .ib_wr_en        (ib_wr_en),
    .ib_wr_addr      (ib_wr_addr),
    .ib_wr_data      (ib_wr_data),
    .ib_commit_ptr   (ib_commit_ptr),
    .ib_read_ptr     (ib_read_ptr),
    .ib_free_words   (ib_free_words),
    .ib_bank_rotation (ib_bank_rotation),
    .part_flush      (part_flush),
    .discard_valid   (discard_valid),
    .discard_channel (discard_channel),
    .discard_words   (discard_words),
    .host_drops      (host_drops),
    .host_overruns   (host_overruns),
    .core_restart    (core_restart)
  );

  // store inbound words
  mce_sram_2p u_ib_bank0 (
    .clk     (clk_core),
    .wr_en   (ib_wr_en[0]),
    .wr_addr (ib_wr_addr[0]),
    .wr_data (ib_wr_data[0]),
    .rd_en   (ib_rd_en[0]),
    .rd_addr (ib_rd_addr[0]),
    .rd_data (ib_rd_data[0])
  );

  mce_sram_2p u_ib_bank1 (
    .clk     (clk_core),
    .wr_en   (ib_wr_en[1]),
    .wr_addr (ib_wr_addr[1]),
    .wr_data (ib_wr_data[1]),
    .rd_en   (ib_rd_en[1]),
    .rd_addr (ib_rd_addr[1]),
    .rd_data (ib_rd_data[1])
  );

  mce_sram_2p u_ib_bank2 (
    .clk     (clk_core),
    .wr_en   (ib_wr_en[2]),
    .wr_addr (ib_wr_addr[2]),
    .wr_data (ib_wr_data[2]),
    .rd_en   (ib_rd_en[2]),
    .rd_addr (ib_rd_addr[2]),
    .rd_data (ib_rd_data[2])
  );

  mce_sram_2p u_ib_bank3 (
    .clk     (clk_core),
    .wr_en   (ib_wr_en[3]),
    .wr_addr (ib_wr_addr[3]),
    .wr_data (ib_wr_data[3]),
    .rd_en   (ib_rd_en[3]),
    .rd_addr (ib_rd_addr[3]),
    .rd_data (ib_rd_data[3])
  );

  mce_sram_2p u_ib_bank4 (
    .clk     (clk_core),
    .wr_en   (ib_wr_en[4]),
    .wr_addr (ib_wr_addr[4]),
    .wr_data (ib_wr_data[4]),
    .rd_en   (ib_rd_en[4]),
    .rd_addr (ib_rd_addr[4]),
    .rd_data (ib_rd_data[4])
  );

  mce_sram_2p u_ib_bank5 (
    .clk     (clk_core),
    .wr_en   (ib_wr_en[5]),
    .wr_addr (ib_wr_addr[5]),
    .wr_data (ib_wr_data[5]),
    .rd_en   (ib_rd_en[5]),
    .rd_addr (ib_rd_addr[5]),
    .rd_data (ib_rd_data[5])
  );

  mce_sram_2p u_ib_bank6 (
    .clk     (clk_core),
    .wr_en   (ib_wr_en[6]),
    .wr_addr (ib_wr_addr[6]),
    .wr_data (ib_wr_data[6]),
    .rd_en   (ib_rd_en[6]),
    .rd_addr (ib_rd_addr[6]),
    .rd_data (ib_rd_data[6])
  );

  mce_sram_2p u_ib_bank7 (
    .clk     (clk_core),
    .wr_en   (ib_wr_en[7]),
    .wr_addr (ib_wr_addr[7]),
    .wr_data (ib_wr_data[7]),
    .rd_en   (ib_rd_en[7]),
    .rd_addr (ib_rd_addr[7]),
    .rd_data (ib_rd_data[7])
  );

  // fetch inbound messages for the partitions
  mce_ib_fetch u_ib_fetch (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .part_flush        (part_flush),
    .part_valid        (ib_valid),
    .part_sop          (ib_sop),
    .part_channel      (ib_channel),
    .part_data         (ib_data),
    .part_ready        (ib_ready),
    .part_slot_gray    (ib_slot_gray),
    .part_ib_free      (part_ib_free),
    .ib_commit_ptr     (ib_commit_ptr),
    .ib_read_ptr       (ib_read_ptr),
    .ib_bank_rotation  (ib_bank_rotation),
    .ib_credit_valid   (ib_credit_valid),
    .ib_credit_channel (ib_credit_channel),
    .ib_credit_words   (ib_credit_words),
    .bank_rd_en        (ib_rd_en),
    .bank_rd_addr      (ib_rd_addr),
    .bank_rd_data      (ib_rd_data)
  );

  // pass the trace bus
  mce_trace_pipe u_trace (
    .clk       (clk_core),
    .trace_in  (trace_in),
    .trace_out (trace_out)
  );

  // serve the setup registers
  mce_apb_regs u_apb (
    .pclk           (pclk),
    .rst_n          (apb_rst_n),
    .paddr          (apb_paddr[11:2]),
    .psel           (apb_psel),
    .penable        (apb_penable),
    .pwrite         (apb_pwrite),
    .pwdata         (apb_pwdata[CHANNELS-1:0]),
    .pstrb          (apb_pstrb[(CHANNELS+7)/8-1:0]),
    .prdata         (apb_prdata),
    .pready         (apb_pready),
    .pslverr        (apb_pslverr),
    .channel_enable (apb_channel_enable),
    .status_loaded  (apb_status_loaded),
    .config_loaded  (apb_config_loaded),
    .link_up        (apb_link_up),
    .link_flush     (apb_link_flush),
    .link_errors    (apb_link_errors),
    .host_drops     (apb_host_drops),
    .host_overruns  (apb_host_overruns),
    .ib_free_words  (apb_ib_free_words)
  );

  // cross configuration and status
  mce_cfg_cross u_cfg (
    .clk_core           (clk_core),
    .pclk               (pclk),
    .rst_core_n         (rst_core_n),
    .presetn            (presetn),
    .scan_mode          (scan_mode),
    .core_rst_n         (core_rst_n),
    .apb_rst_n          (apb_rst_n),
    .apb_channel_enable (apb_channel_enable),
    .apb_status_loaded  (apb_status_loaded),
    .apb_config_loaded  (apb_config_loaded),
    .apb_link_up        (apb_link_up),
    .apb_link_flush     (apb_link_flush),
    .apb_link_errors    (apb_link_errors),
    .apb_host_drops     (apb_host_drops),
    .apb_host_overruns  (apb_host_overruns),
    .apb_ib_free_words  (apb_ib_free_words),
    .cfg_enable         (cfg_enable),
    .cfg_valid          (cfg_valid),
    .link_up            (part_link_up),
    .link_flush         (part_flush),
    .link_errors        (part_rx_drops),
    .host_drops         (host_drops),
    .host_overruns      (host_overruns),
    .ib_free_words      (ib_free_words)
  );

endmodule
