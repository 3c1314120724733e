// Inbound bank write queue

module mce_unpack_queue
  import mce_pkg::*;
(
  input  logic                      clk_core,
  input  logic                      rst_n,

  input  logic [1:0]                push,
  input  logic [1:0][BANK_ADDR_BITS-1:0] push_addr,
  input  logic [1:0][WORD_BITS-1:0] push_data,
  output logic [1:0]                room,

  output logic                      wr_en,
  output logic [BANK_ADDR_BITS-1:0] wr_addr,
  output logic [WORD_BITS-1:0]      wr_data
);

  logic [BANK_QUEUE_DEPTH-1:0][BANK_ADDR_BITS-1:0] entry_addr;
  logic [BANK_QUEUE_DEPTH-1:0][WORD_BITS-1:0]      entry_data;
  logic [1:0]                                      read_index;
  logic [1:0]                                      write_index;
  logic [2:0]                                      count;
  logic                                            pop;

  // room[1] allows a second word in the same cycle
  assign room[0] = count < 3'(BANK_QUEUE_DEPTH);
  assign room[1] = count < 3'(BANK_QUEUE_DEPTH - 1);
  assign pop = count != '0;

  // store the pushed words, the second behind the first
  always_ff @(posedge clk_core) begin
    if (push[0]) begin
      entry_addr[write_index] <= push_addr[0];
      entry_data[write_index] <= push_data[0];
    end
    if (push[1]) begin
      entry_addr[write_index + 2'd1] <= push_addr[1];
      entry_data[write_index + 2'd1] <= push_data[1];
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      read_index <= '0;
      write_index <= '0;
      count <= '0;
      wr_en <= 1'b0;
    end else begin
      write_index <= write_index + 2'(push[0]) + 2'(push[1]);
      if (pop) begin
        read_index <= read_index + 2'd1;
      end
      count <= count + 3'(push[0]) + 3'(push[1]) - 3'(pop);
      wr_en <= pop;
    end
  end

  // write one word a cycle into the bank
  always_ff @(posedge clk_core) begin
    wr_addr <= entry_addr[read_index];
    wr_data <= entry_data[read_index];
  end

endmodule
