// Two-port 128 x 64 SRAM

module mce_sram_2p
  import mce_pkg::*;
(
  input  logic                      clk,
  input  logic                      wr_en,
  input  logic [BANK_ADDR_BITS-1:0] wr_addr,
  input  logic [WORD_BITS-1:0]      wr_data,
  input  logic                      rd_en,
  input  logic [BANK_ADDR_BITS-1:0] rd_addr,
  output logic [WORD_BITS-1:0]      rd_data
);

  logic [WORD_BITS-1:0] macro_rdata;

  fakeregfile_128x64 u_macro (
    .wclk      (clk),
    .rclk      (clk),
    .wen_in    (wr_en),
    .ren_in    (rd_en),
    .waddr_in  (wr_addr),
    .raddr_in  (rd_addr),
    .wdata_in  (wr_data),
    .wmask_in  ({WORD_BITS{1'b1}}),
    .rdata_out (macro_rdata)
  );

  // register read data beside the macro
  always_ff @(posedge clk) begin
    rd_data <= macro_rdata;
  end

endmodule
