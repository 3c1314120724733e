// Link partition

module mce_part
  import mce_pkg::*;
(
  input  logic                                clk_core,
  input  logic                                lclk,
  input  logic                                rst_core_n,
  input  logic                                rst_link_n,

  // board link, north
  input  logic [WORD_BITS-1:0]                link_rx_data,
  input  logic                                link_rx_valid,
  input  logic                                link_rx_sop,
  input  logic                                link_hold,
  output logic [WORD_BITS-1:0]                link_tx_data,
  output logic                                link_tx_valid,
  output logic                                link_tx_sop,
  output logic [CHANNELS-1:0]                 link_tx_step,

  // outbound words to the top
  output logic                                ob_valid,
  output logic                                ob_sop,
  output logic [CHANNEL_BITS-1:0]             ob_channel,
  output logic [WORD_BITS-1:0]                ob_data,
  input  logic                                ob_ready,
  input  logic [CHANNELS*OB_CREDIT_BITS-1:0]  ob_credit_gray,

  // inbound words from the top
  input  logic                                ib_valid,
  input  logic                                ib_sop,
  input  logic [CHANNEL_BITS-1:0]             ib_channel,
  input  logic [WORD_BITS-1:0]                ib_data,
  output logic                                ib_ready,
  output logic [CHANNELS*SLOT_COUNT_BITS-1:0] ib_slot_gray,

  // configuration and status
  input  logic [CHANNELS-1:0]                 cfg_enable,
  input  logic                                cfg_valid,
  output logic                                sts_flush,
  output logic                                sts_link_up,
  output logic [CHANNELS*2-1:0]               sts_ib_free,
  output logic [ERROR_COUNT_BITS-1:0]         sts_rx_drops,

  // scan
  input  logic                                scan_en,
  input  logic                                scan_mode,
  input  logic [PART_SCAN_CHAINS-1:0]         scan_in,
  output logic [PART_SCAN_CHAINS-1:0]         scan_out
);

  localparam int XBUF_BITS = 1 + CHANNEL_BITS + WORD_BITS;
  localparam int FREE_BITS = $clog2(XBUF_DEPTH) + 1;
  localparam int STATUS_BITS = ERROR_COUNT_BITS + 1 + CHANNELS * 2;

  // resets
  logic                                             link_reset;
  logic                                             link_cross_reset;
  logic                                             link_cross_clear;
  logic                                             link_drops_clear;
  logic                                             core_reset;
  logic                                             core_cross_reset;
  logic                                             core_cross_clear;

  // link words
  logic [WORD_BITS-1:0]                             rx_word;
  logic                                             rx_valid;
  logic                                             rx_start;
  logic                                             hold;
  logic [WORD_BITS-1:0]                             tx_word;
  logic                                             tx_valid;
  logic                                             tx_start;
  logic [CHANNELS-1:0]                              tx_step;

  // outbound port registers
  logic [CHANNELS-1:0][MAX_WORDS-1:0]               op_write;
  logic [CHANNELS-1:0]                              op_done;
  logic [CHANNELS-1:0]                              reply_done;
  logic [CHANNELS-1:0]                              reply_pending;
  logic [CHANNELS-1:0]                              reserve_toggle;
  logic [CHANNELS-1:0]                              reply_toggle;
  logic [CHANNELS-1:0]                              op_full;
  logic [CHANNELS-1:0][WORD_COUNT_BITS-1:0]         op_words;
  logic                                             done_valid;
  logic [CHANNEL_BITS-1:0]                          done_channel;
  logic [WORD_COUNT_BITS-1:0]                       done_words;
  logic [ERROR_COUNT_BITS-1:0]                      rx_drops;
  logic [CHANNELS-1:0]                              drain_channel;
  logic [MAX_WORDS-1:0]                             drain_word;
  logic                                             drain_go;
  logic [CHANNELS-1:0]                              drain_done;
  logic [CHANNELS-1:0][WORD_BITS-1:0]               drain_data;

  // inbound slots
  logic [CHANNELS-1:0][IB_SLOTS-1:0][MAX_WORDS-1:0] fill_write;
  logic [WORD_BITS-1:0]                             fill_data;
  logic [CHANNELS-1:0][IB_SLOTS-1:0]                fill_done;
  logic [WORD_COUNT_BITS-1:0]                       fill_words;
  logic                                             fill_pad;
  logic [CHANNELS-1:0]                              fill_pointer;
  logic [CHANNELS-1:0][IB_SLOTS-1:0]                slot_full;
  logic [CHANNELS-1:0][IB_SLOTS-1:0]                slot_sent;
  logic [CHANNELS-1:0]                              read_pointer;
  logic [CHANNELS-1:0][SLOT_COUNT_BITS-1:0]         slot_gray;
  logic [CHANNELS-1:0][1:0]                         free_slots;
  logic [CHANNELS-1:0]                              head_request;
  logic [CHANNELS-1:0][WORD_COUNT_BITS-1:0]         head_words;
  logic [CHANNELS-1:0]                              head_pad;
  logic [CHANNELS-1:0]                              send_channel;
  logic                                             send_entry;
  logic [MAX_WORDS-1:0]                             send_word;
  logic [CHANNELS-1:0][WORD_BITS-1:0]               send_data;
  logic [CHANNELS-1:0]                              sent_set;
  logic                                             sent_entry;

  // steps and credits
  logic [CHANNELS-1:0]                              channel_clock;
  logic [CHANNELS-1:0]                              step_allow;
  logic [CHANNELS-1:0]                              channel_enable;
  logic                                             credit_live;
  logic                                             link_running;
  logic [CHANNELS-1:0][OB_CREDIT_BITS-1:0]          credit_gray;

  // crossings
  logic                                             ob_write_enable;
  logic [XBUF_BITS-1:0]                             ob_write_data;
  logic [FREE_BITS-1:0]                             ob_write_free;
  logic                                             ob_read_enable;
  logic [XBUF_BITS-1:0]                             ob_read_data;
  logic                                             ob_read_valid;
  logic                                             ib_write_enable;
  logic [XBUF_BITS-1:0]                             ib_write_data;
  logic [FREE_BITS-1:0]                             ib_write_free;
  logic                                             ib_read_enable;
  logic [XBUF_BITS-1:0]                             ib_read_data;
  logic                                             ib_read_valid;
  logic [CHANNELS:0]                                cfg_core;
  logic [CHANNELS:0]                                cfg_link;
  logic                                             cfg_loaded;
  logic [STATUS_BITS-1:0]                           status_link;
  logic [STATUS_BITS-1:0]                           status_core;
  logic                                             status_loaded;

  // reset control
  mce_part_reset_ctrl u_reset_ctrl (
    .lclk             (lclk),
    .clk_core         (clk_core),
    .rst_link_n       (rst_link_n),
    .rst_core_n       (rst_core_n),
    .scan_mode        (scan_mode),
    .link_reset       (link_reset),
    .link_cross_reset (link_cross_reset),
    .link_cross_clear (link_cross_clear),
    .link_drops_clear (link_drops_clear),
    .core_reset       (core_reset),
    .core_cross_reset (core_cross_reset),
    .core_cross_clear (core_cross_clear)
  );

  // link pins
  mce_link_io u_link_io (
    .lclk          (lclk),
    .link_rx_data  (link_rx_data),
    .link_rx_valid (link_rx_valid),
    .link_rx_sop   (link_rx_sop),
    .link_hold     (link_hold),
    .link_tx_data  (link_tx_data),
    .link_tx_valid (link_tx_valid),
    .link_tx_sop   (link_tx_sop),
    .link_tx_step  (link_tx_step),
    .rx_word       (rx_word),
    .rx_valid      (rx_valid),
    .rx_start      (rx_start),
    .hold          (hold),
    .tx_word       (tx_word),
    .tx_valid      (tx_valid),
    .tx_start      (tx_start),
    .tx_step       (tx_step)
  );

  // receive framer
  mce_framer_rx u_framer_rx (
    .lclk          (lclk),
    .link_reset    (link_reset),
    .drops_clear   (link_drops_clear),
    .rx_word       (rx_word),
    .rx_valid      (rx_valid),
    .rx_start      (rx_start),
    .reply_pending (reply_pending),
    .op_full       (op_full),
    .op_write      (op_write),
    .op_done       (op_done),
    .reply_done    (reply_done),
    .done_valid    (done_valid),
    .done_channel  (done_channel),
    .done_words    (done_words),
    .rx_drops      (rx_drops)
  );

  // outbound drain
  mce_ob_drain u_ob_drain (
    .lclk             (lclk),
    .link_reset       (link_reset),
    .link_cross_reset (link_cross_reset),
    .credit_live      (credit_live),
    .done_valid       (done_valid),
    .done_channel     (done_channel),
    .op_words         (op_words),
    .drain_data       (drain_data),
    .drain_channel    (drain_channel),
    .drain_word       (drain_word),
    .drain_go         (drain_go),
    .drain_done       (drain_done),
    .write_free       (ob_write_free),
    .write_enable     (ob_write_enable),
    .write_data       (ob_write_data)
  );

  // inbound fill
  mce_ib_fill u_ib_fill (
    .lclk             (lclk),
    .link_cross_reset (link_cross_reset),
    .read_valid       (ib_read_valid),
    .read_data        (ib_read_data),
    .read_enable      (ib_read_enable),
    .fill_pointer     (fill_pointer),
    .slot_full        (slot_full),
    .fill_write       (fill_write),
    .fill_data        (fill_data),
    .fill_done        (fill_done),
    .fill_words       (fill_words),
    .fill_pad         (fill_pad)
  );

  // transmit framer
  mce_framer_tx u_framer_tx (
    .lclk         (lclk),
    .link_reset   (link_reset),
    .head_request (head_request),
    .head_entry   (read_pointer),
    .head_words   (head_words),
    .head_pad     (head_pad),
    .send_data    (send_data),
    .send_channel (send_channel),
    .send_entry   (send_entry),
    .send_word    (send_word),
    .sent_set     (sent_set),
    .sent_entry   (sent_entry),
    .tx_word      (tx_word),
    .tx_valid     (tx_valid),
    .tx_start     (tx_start)
  );

  // channel regions
  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    mce_channel_region u_region (
      .lclk             (lclk),
      .channel_clock    (channel_clock[c]),
      .link_reset       (link_reset),
      .tick             (tx_step[c]),
      .op_write         (op_write[c]),
      .op_data          (rx_word),
      .op_done          (op_done[c]),
      .op_done_words    (done_words),
      .reply_done       (reply_done[c]),
      .drain_channel    (drain_channel[c]),
      .drain_word       (drain_word),
      .drain_go         (drain_go),
      .drain_done       (drain_done[c]),
      .drain_data       (drain_data[c]),
      .op_full          (op_full[c]),
      .op_words         (op_words[c]),
      .reserve_toggle   (reserve_toggle[c]),
      .reply_toggle     (reply_toggle[c]),
      .reply_pending    (reply_pending[c]),
      .credit_gray      (credit_gray[c]),
      .credit_live      (credit_live),
      .channel_enable   (channel_enable[c]),
      .step_allow       (step_allow[c]),
      .fill_write       (fill_write[c]),
      .fill_data        (fill_data),
      .fill_done        (fill_done[c]),
      .fill_words       (fill_words),
      .fill_pad         (fill_pad),
      .fill_pointer     (fill_pointer[c]),
      .slot_full        (slot_full[c]),
      .slot_sent        (slot_sent[c]),
      .read_pointer     (read_pointer[c]),
      .slot_count_clear (~credit_live),
      .slot_gray        (slot_gray[c]),
      .free_slots       (free_slots[c]),
      .send_channel     (send_channel[c]),
      .send_entry       (send_entry),
      .send_word        (send_word),
      .sent_set         (sent_set[c]),
      .sent_entry       (sent_entry),
      .send_data        (send_data[c]),
      .head_request     (head_request[c]),
      .head_words       (head_words[c]),
      .head_pad         (head_pad[c])
    );
  end

  // step decision and regional gates
  mce_clock_ctrl u_clock_ctrl (
    .lclk           (lclk),
    .link_reset     (link_reset),
    .scan_en        (scan_en),
    .hold           (hold),
    .step_allow     (step_allow),
    .op_full        (op_full),
    .reserve_toggle (reserve_toggle),
    .reply_toggle   (reply_toggle),
    .read_pointer   (read_pointer),
    .slot_sent      (slot_sent),
    .tx_step        (tx_step),
    .channel_clock  (channel_clock)
  );

  // link run state
  mce_link_state u_link_state (
    .lclk             (lclk),
    .link_cross_reset (link_cross_reset),
    .core_flush       (sts_flush),
    .cfg_loaded       (cfg_loaded),
    .cfg_data         (cfg_link),
    .credit_live      (credit_live),
    .link_running     (link_running),
    .channel_enable   (channel_enable)
  );

  // outbound crossing buffer
  mce_async_fifo #(
    .WIDTH (XBUF_BITS),
    .DEPTH (XBUF_DEPTH)
  ) u_ob_xbuf (
    .wr_clk   (lclk),
    .wr_rst_n (~link_cross_clear),
    .wr_en    (ob_write_enable),
    .wr_data  (ob_write_data),
    .wr_free  (ob_write_free),
    .rd_clk   (clk_core),
    .rd_rst_n (~core_cross_clear),
    .rd_en    (ob_read_enable),
    .rd_data  (ob_read_data),
    .rd_valid (ob_read_valid)
  );

  // inbound crossing buffer
  mce_async_fifo #(
    .WIDTH (XBUF_BITS),
    .DEPTH (XBUF_DEPTH)
  ) u_ib_xbuf (
    .wr_clk   (clk_core),
    .wr_rst_n (~core_cross_clear),
    .wr_en    (ib_write_enable),
    .wr_data  (ib_write_data),
    .wr_free  (ib_write_free),
    .rd_clk   (lclk),
    .rd_rst_n (~link_cross_clear),
    .rd_en    (ib_read_enable),
    .rd_data  (ib_read_data),
    .rd_valid (ib_read_valid)
  );

  // configuration copy
  mce_cdc_handshake #(
    .WIDTH (CHANNELS + 1)
  ) u_cfg_cross (
    .src_clk    (clk_core),
    .src_rst_n  (~core_cross_reset),
    .src_data   (cfg_core),
    .dst_clk    (lclk),
    .dst_rst_n  (~link_cross_reset),
    .dst_data   (cfg_link),
    .dst_loaded (cfg_loaded)
  );

  // status copy
  assign status_link = {rx_drops, link_running, free_slots};

  mce_cdc_handshake #(
    .WIDTH (STATUS_BITS)
  ) u_status_cross (
    .src_clk    (lclk),
    .src_rst_n  (~link_cross_reset),
    .src_data   (status_link),
    .dst_clk    (clk_core),
    .dst_rst_n  (~core_cross_reset),
    .dst_data   (status_core),
    .dst_loaded (status_loaded)
  );

  // core side
  mce_part_core_side u_core_side (
    .clk_core         (clk_core),
    .core_reset       (core_reset),
    .core_cross_reset (core_cross_reset),
    .ob_valid         (ob_valid),
    .ob_sop           (ob_sop),
    .ob_channel       (ob_channel),
    .ob_data          (ob_data),
    .ob_ready         (ob_ready),
    .ob_credit_gray   (ob_credit_gray),
    .ib_valid         (ib_valid),
    .ib_sop           (ib_sop),
    .ib_channel       (ib_channel),
    .ib_data          (ib_data),
    .ib_ready         (ib_ready),
    .ib_slot_gray     (ib_slot_gray),
    .cfg_enable       (cfg_enable),
    .cfg_valid        (cfg_valid),
    .sts_flush        (sts_flush),
    .sts_link_up      (sts_link_up),
    .sts_ib_free      (sts_ib_free),
    .sts_rx_drops     (sts_rx_drops),
    .ob_read_valid    (ob_read_valid),
    .ob_read_data     (ob_read_data),
    .ob_read_enable   (ob_read_enable),
    .ib_write_free    (ib_write_free),
    .ib_write_enable  (ib_write_enable),
    .ib_write_data    (ib_write_data),
    .credit_gray      (credit_gray),
    .cfg_data         (cfg_core),
    .slot_gray        (slot_gray),
    .status_loaded    (status_loaded),
    .status_data      (status_core)
  );

  // scan chains are stitched in the flow
  assign scan_out = '0;

endmodule
