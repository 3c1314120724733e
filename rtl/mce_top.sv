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

endmodule
