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

endmodule
