// Outbound bank write arbiter

module mce_ob_writer
  import mce_pkg::*;
(
  input  logic                                                clk,
  input  logic                                                rst_n,
  input  logic [PARTITIONS-1:0]                               part_flush,

  // outbound words of the partitions
  input  logic [PARTITIONS-1:0]                               part_valid,
  input  logic [PARTITIONS-1:0]                               part_sop,
  input  logic [PARTITIONS-1:0][CHANNEL_BITS-1:0]             part_channel,
  input  logic [PARTITIONS-1:0][WORD_BITS-1:0]                part_data,
  output logic [PARTITIONS-1:0]                               part_ready,

  // channel pointers
  input  logic [GLOBAL_CHANNELS-1:0][FIFO_POINTER_BITS-1:0]   ob_flush_ptr,
  output logic [GLOBAL_CHANNELS-1:0][FIFO_POINTER_BITS-1:0]   ob_commit_ptr,
  output logic [GLOBAL_CHANNELS-1:0][$clog2(BANKS)-1:0]       ob_bank_rotation,

  // bank write ports
  output logic [BANKS-1:0]                                    bank_wr_en,
  output logic [BANKS-1:0][BANK_ADDR_BITS-1:0]                bank_wr_addr,
  output logic [BANKS-1:0][WORD_BITS-1:0]                     bank_wr_data
);

  localparam int BANK_BITS = $clog2(BANKS);

  logic [PARTITIONS-1:0]                            head_valid;
  logic [PARTITIONS-1:0][BANK_BITS-1:0]             head_bank;
  logic [PARTITIONS-1:0][BANK_ADDR_BITS-1:0]        head_addr;
  logic [PARTITIONS-1:0][WORD_BITS-1:0]             head_data;
  logic [PARTITIONS-1:0]                            head_taken;
  logic [BANKS-1:0][PARTITIONS-1:0]                 bank_taken;

  // queue the words of each partition
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_input
    mce_ob_input #(
      .PARTITION (p)
    ) u_input (
      .clk          (clk),
      .rst_n        (rst_n),
      .flush        (part_flush[p]),
      .part_valid   (part_valid[p]),
      .part_sop     (part_sop[p]),
      .part_channel (part_channel[p]),
      .part_data    (part_data[p]),
      .part_ready   (part_ready[p]),
      .head_valid   (head_valid[p]),
      .head_bank    (head_bank[p]),
      .head_addr    (head_addr[p]),
      .head_data    (head_data[p]),
      .head_taken   (head_taken[p]),
      .flush_ptr    (ob_flush_ptr[p*CHANNELS +: CHANNELS]),
      .commit_ptr   (ob_commit_ptr[p*CHANNELS +: CHANNELS]),
      .bank_rotation (ob_bank_rotation[p*CHANNELS +: CHANNELS])
    );
  end

  // queue the writes of each bank
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    mce_ob_bank_queue #(
      .BANK (b)
    ) u_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .head_valid (head_valid),
      .head_bank  (head_bank),
      .head_addr  (head_addr),
      .head_data  (head_data),
      .head_taken (bank_taken[b]),
      .wr_en      (bank_wr_en[b]),
      .wr_addr    (bank_wr_addr[b]),
      .wr_data    (bank_wr_data[b])
    );
  end

  always_comb begin
    head_taken = '0;
    for (int b = 0; b < BANKS; b++) begin
      head_taken = head_taken | bank_taken[b];
    end
  end

endmodule
