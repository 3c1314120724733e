// Inbound bank write queue

module mce_unpack_queue
  import mce_pkg::*;
(
  input  logic                                        clk_core,
  input  logic                                        rst_n,

  // words of the beat that target this bank
  input  logic [AXIS_UNITS-1:0]                       hit,
  input  logic [AXIS_UNITS-1:0][WORD_BITS-1:0]        word_data,
  input  logic [AXIS_UNITS-1:0][BANK_ADDR_BITS-1:0]   word_addr,
  output logic [AXIS_UNITS-1:0]                       taken,
  output logic                                        holding,

  output logic                                        wr_en,
  output logic [BANK_ADDR_BITS-1:0]                   wr_addr,
  output logic [WORD_BITS-1:0]                        wr_data
);

  localparam int LOW_WORDS = UNPACK_LOW_WORDS;

  // first word of each half of the beat
  logic                      low_valid;
  logic [1:0]                low_index;
  logic                      high_valid;
  logic [2:0]                high_index;
  logic [WORD_BITS-1:0]      low_data;
  logic [BANK_ADDR_BITS-1:0] low_addr;
  logic [WORD_BITS-1:0]      high_data;
  logic [BANK_ADDR_BITS-1:0] high_addr;

  // word held for the next cycle
  logic                      hold_valid;
  logic [WORD_BITS-1:0]      hold_data;
  logic [BANK_ADDR_BITS-1:0] hold_addr;
  logic                      take_low;
  logic                      take_high;

  // pick the first word in each half
  always_comb begin
    low_valid = 1'b0;
    low_index = '0;
    for (int unit = LOW_WORDS - 1; unit >= 0; unit--) begin
      if (hit[unit]) begin
        low_valid = 1'b1;
        low_index = 2'(unit);
      end
    end
    high_valid = 1'b0;
    high_index = '0;
    for (int unit = AXIS_UNITS - 1; unit >= LOW_WORDS; unit--) begin
      if (hit[unit]) begin
        high_valid = 1'b1;
        high_index = 3'(unit - LOW_WORDS);
      end
    end
  end

  // select from the three low and five high words only
  assign low_data = low_index[1] ? word_data[2] : (low_index[0] ? word_data[1] : word_data[0]);
  assign low_addr = low_index[1] ? word_addr[2] : (low_index[0] ? word_addr[1] : word_addr[0]);
  assign high_data = high_index[2] ? word_data[7]
                     : (high_index[1] ? (high_index[0] ? word_data[6] : word_data[5])
                                      : (high_index[0] ? word_data[4] : word_data[3]));
  assign high_addr = high_index[2] ? word_addr[7]
                     : (high_index[1] ? (high_index[0] ? word_addr[6] : word_addr[5])
                                      : (high_index[0] ? word_addr[4] : word_addr[3]));

  // A held word goes first, so one new word fits behind it. Otherwise two fit.
  assign take_low = low_valid;
  assign take_high = high_valid && (!hold_valid || !low_valid);

  always_comb begin
    taken = '0;
    if (take_low) begin
      taken[{1'b0, low_index}] = 1'b1;
    end
    if (take_high) begin
      taken[LOW_WORDS + int'(high_index)] = 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      wr_en <= 1'b0;
    end else begin
      hold_valid <= hold_valid ? (take_low || take_high) : (take_low && take_high);
      wr_en <= hold_valid || take_low || take_high;
    end
  end

  assign holding = hold_valid;

  // write the oldest word, hold the other
  always_ff @(posedge clk_core) begin
    if (hold_valid) begin
      wr_addr <= hold_addr;
      wr_data <= hold_data;
    end else if (take_low) begin
      wr_addr <= low_addr;
      wr_data <= low_data;
    end else begin
      wr_addr <= high_addr;
      wr_data <= high_data;
    end
  end

  always_ff @(posedge clk_core) begin
    if (hold_valid && take_low) begin
      hold_addr <= low_addr;
      hold_data <= low_data;
    end else begin
      hold_addr <= high_addr;
      hold_data <= high_data;
    end
  end

endmodule
