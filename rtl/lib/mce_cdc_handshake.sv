// Vector crossing by request and acknowledge

module mce_cdc_handshake #(
  parameter int               WIDTH       = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic [WIDTH-1:0] src_data,
  input  logic             dst_clk,
  input  logic             dst_rst_n,
  output logic [WIDTH-1:0] dst_data,
  output logic             dst_loaded
);

  logic             dst_req;
  logic             src_req_seen;
  logic             src_ack;
  logic             dst_ack_seen;
  logic [WIDTH-1:0] src_hold;

  mce_sync u_req_sync (
    .clk (src_clk),
    .d   (dst_req),
    .q   (src_req_seen)
  );

  mce_sync u_ack_sync (
    .clk (dst_clk),
    .d   (src_ack),
    .q   (dst_ack_seen)
  );

  // acknowledge with the data held
  always_ff @(posedge src_clk) begin
    if (!src_rst_n) begin
      src_ack <= 1'b0;
    end else if (src_req_seen && !src_ack) begin
      src_ack <= 1'b1;
    end else if (!src_req_seen) begin
      src_ack <= 1'b0;
    end
  end

  // the hold register has no reset, so a source reset never changes it under an open acknowledge
  always_ff @(posedge src_clk) begin
    if (src_req_seen && !src_ack) begin
      src_hold <= src_data;
    end
  end

  // request again as soon as the previous transfer has closed
  always_ff @(posedge dst_clk) begin
    if (!dst_rst_n) begin
      dst_req <= 1'b0;
      dst_data <= RESET_VALUE;
      dst_loaded <= 1'b0;
    end else if (dst_req && dst_ack_seen) begin
      dst_req <= 1'b0;
      dst_data <= src_hold;
      dst_loaded <= 1'b1;
    end else if (!dst_req && !dst_ack_seen) begin
      dst_req <= 1'b1;
    end
  end

endmodule
