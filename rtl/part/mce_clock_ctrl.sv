// Channel clock control

module mce_clock_ctrl
  import mce_pkg::*;
(
  input  logic                              lclk,
  input  logic                              link_reset,
  input  logic                              scan_en,
  input  logic                              hold,
  input  logic [CHANNELS-1:0]               step_allow,
  input  logic [CHANNELS-1:0]               op_full,
  input  logic [CHANNELS-1:0]               reserve_toggle,
  input  logic [CHANNELS-1:0]               reply_toggle,
  input  logic [CHANNELS-1:0]               read_pointer,
  input  logic [CHANNELS-1:0][IB_SLOTS-1:0] slot_sent,
  output logic [CHANNELS-1:0]               tx_step,
  output logic [CHANNELS-1:0]               channel_clock
);

  logic [CHANNELS-1:0] head_sent;
  logic [CHANNELS-1:0] step;
  logic [CHANNELS-1:0] gate_enable;

  // decide the steps from flops only
  for (genvar c = 0; c < CHANNELS; c++) begin : g_head
    assign head_sent[c] = read_pointer[c] ? slot_sent[c][1] : slot_sent[c][0];
  end

  assign step = step_allow & ~op_full & ~(reserve_toggle ^ reply_toggle) & head_sent & {CHANNELS{~hold}};

  // keep every gate open in reset
  assign gate_enable = step | {CHANNELS{link_reset}};

  // gate one clock per channel
  for (genvar c = 0; c < CHANNELS; c++) begin : g_gate
    mce_clock_gate u_gate (
      .clk         (lclk),
      .enable      (gate_enable[c]),
      .test_enable (scan_en),
      .gclk        (channel_clock[c])
    );
  end

  // send the steps with the link word
  assign tx_step = step & {CHANNELS{~link_reset}};

endmodule
