// Link pin registers

module mce_link_io
  import mce_pkg::*;
(
  input  logic                 lclk,

  // pins
  input  logic [WORD_BITS-1:0] link_rx_data,
  input  logic                 link_rx_valid,
  input  logic                 link_rx_sop,
  input  logic                 link_hold,
  output logic [WORD_BITS-1:0] link_tx_data,
  output logic                 link_tx_valid,
  output logic                 link_tx_sop,
  output logic [CHANNELS-1:0]  link_tx_step,

  // framers
  output logic [WORD_BITS-1:0] rx_word,
  output logic                 rx_valid,
  output logic                 rx_start,
  output logic                 hold,
  input  logic [WORD_BITS-1:0] tx_word,
  input  logic                 tx_valid,
  input  logic                 tx_start,
  input  logic [CHANNELS-1:0]  tx_step
);

  // register the receive pins
  always_ff @(posedge lclk) begin
    rx_word <= link_rx_data;
    rx_valid <= link_rx_valid;
    rx_start <= link_rx_sop;
    hold <= link_hold;
  end

  // register the transmit pins
  always_ff @(posedge lclk) begin
    link_tx_data <= tx_word;
    link_tx_valid <= tx_valid;
    link_tx_sop <= tx_start;
    link_tx_step <= tx_step;
  end

endmodule
