// Outbound bank write queue

module mce_ob_bank_queue
  import mce_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic                                      clk,
  input  logic                                      rst_n,

  // head words of the partitions
  input  logic [PARTITIONS-1:0]                     head_valid,
  input  logic [PARTITIONS-1:0][$clog2(BANKS)-1:0]  head_bank,
  input  logic [PARTITIONS-1:0][BANK_ADDR_BITS-1:0] head_addr,
  input  logic [PARTITIONS-1:0][WORD_BITS-1:0]      head_data,
  output logic [PARTITIONS-1:0]                     head_taken,

  // bank write port
  output logic                                      wr_en,
  output logic [BANK_ADDR_BITS-1:0]                 wr_addr,
  output logic [WORD_BITS-1:0]                      wr_data
);

  localparam int PART_BITS = $clog2(PARTITIONS);

  logic [PARTITIONS-1:0]                     slot_valid;
  logic [PARTITIONS-1:0][BANK_ADDR_BITS-1:0] slot_addr;
  logic [PARTITIONS-1:0][WORD_BITS-1:0]      slot_data;
  logic [PART_BITS-1:0]                      last_served;
  logic                                      serve_found;
  logic [PART_BITS-1:0]                      serve;
  logic [PARTITIONS-1:0]                     served;

  // write the first waiting slot after the one written last
  always_comb begin
    serve_found = 1'b0;
    serve = '0;
    for (int step = PARTITIONS; step >= 1; step--) begin
      logic [PART_BITS-1:0] p;
      p = last_served + PART_BITS'(step);
      if (slot_valid[p]) begin
        serve_found = 1'b1;
        serve = p;
      end
    end
  end

  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      served[p] = serve_found && serve == PART_BITS'(p);
      head_taken[p] = head_valid[p] && head_bank[p] == $clog2(BANKS)'(BANK) && (!slot_valid[p] || served[p]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_served <= '0;
    end else if (serve_found) begin
      last_served <= serve;
    end
  end

  // hold one word per partition
  always_ff @(posedge clk) begin
    for (int p = 0; p < PARTITIONS; p++) begin
      if (!rst_n) begin
        slot_valid[p] <= 1'b0;
      end else if (head_taken[p]) begin
        slot_valid[p] <= 1'b1;
      end else if (served[p]) begin
        slot_valid[p] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PARTITIONS; p++) begin
      if (head_taken[p]) begin
        slot_addr[p] <= head_addr[p];
        slot_data[p] <= head_data[p];
      end
    end
  end

  assign wr_en = serve_found;
  assign wr_addr = slot_addr[serve];
  assign wr_data = slot_data[serve];

endmodule
