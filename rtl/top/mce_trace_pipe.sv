// Trace bus stages

module mce_trace_pipe
  import mce_pkg::*;
(
  input  logic                  clk,
  input  logic [TRACE_BITS-1:0] trace_in,
  output logic [TRACE_BITS-1:0] trace_out
);

  logic [TRACE_BITS-1:0] stage_west;
  logic [TRACE_BITS-1:0] stage_east;

  // delay by exactly two cycles
  always_ff @(posedge clk) begin
    stage_west <= trace_in;
    stage_east <= stage_west;
  end

  assign trace_out = stage_east;

endmodule
