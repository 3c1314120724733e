// Asynchronous FIFO with Gray pointers

module mce_async_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 16
) (
  input  logic                   wr_clk,
  input  logic                   wr_rst_n,
  input  logic                   wr_en,
  input  logic [WIDTH-1:0]       wr_data,
  output logic [$clog2(DEPTH):0] wr_free,

  input  logic                   rd_clk,
  input  logic                   rd_rst_n,
  input  logic                   rd_en,
  output logic [WIDTH-1:0]       rd_data,
  output logic                   rd_valid
);

  localparam int ADDR_BITS = $clog2(DEPTH);
  localparam int PTR_BITS = ADDR_BITS + 1;

  logic [WIDTH-1:0]    storage [DEPTH];
  logic [PTR_BITS-1:0] wr_bin;
  logic [PTR_BITS-1:0] wr_gray;
  logic [PTR_BITS-1:0] rd_bin;
  logic [PTR_BITS-1:0] rd_gray;
  logic [PTR_BITS-1:0] rd_gray_seen;
  logic [PTR_BITS-1:0] wr_gray_seen;
  logic [PTR_BITS-1:0] rd_bin_seen;
  logic [PTR_BITS-1:0] wr_bin_seen;
  logic [PTR_BITS-1:0] wr_bin_next;
  logic [PTR_BITS-1:0] rd_bin_next;

  function automatic logic [PTR_BITS-1:0] gray_to_bin(input logic [PTR_BITS-1:0] gray);
    logic [PTR_BITS-1:0] bin;
    bin[PTR_BITS-1] = gray[PTR_BITS-1];
    for (int i = PTR_BITS - 2; i >= 0; i--) begin
      bin[i] = bin[i+1] ^ gray[i];
    end
    return bin;
  endfunction

  // write side
  assign wr_bin_next = wr_bin + PTR_BITS'(1);

  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      wr_bin <= '0;
      wr_gray <= '0;
    end else if (wr_en) begin
      wr_bin <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_en) begin
      storage[wr_bin[ADDR_BITS-1:0]] <= wr_data;
    end
  end

  mce_sync #(.WIDTH(PTR_BITS)) u_rd_ptr_sync (
    .clk (wr_clk),
    .d   (rd_gray),
    .q   (rd_gray_seen)
  );

  assign rd_bin_seen = gray_to_bin(rd_gray_seen);
  assign wr_free = (ADDR_BITS+1)'(DEPTH) - (wr_bin - rd_bin_seen);

  // read side
  assign rd_bin_next = rd_bin + PTR_BITS'(1);

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      rd_bin <= '0;
      rd_gray <= '0;
    end else if (rd_en && rd_valid) begin
      rd_bin <= rd_bin_next;
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

  mce_sync #(.WIDTH(PTR_BITS)) u_wr_ptr_sync (
    .clk (rd_clk),
    .d   (wr_gray),
    .q   (wr_gray_seen)
  );

  assign wr_bin_seen = gray_to_bin(wr_gray_seen);
  assign rd_valid = (wr_bin_seen != rd_bin);
  assign rd_data = storage[rd_bin[ADDR_BITS-1:0]];

endmodule
