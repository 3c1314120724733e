// Gray count step check at the partition pins

module mce_gray_check
  import mce_pkg::*;
  import mce_tb_pkg::*;
(
  input logic                                clk_core,
  input logic                                rst_core_n,
  input logic                                rst_link_n,
  input logic                                sts_flush,
  input logic [CHANNELS*OB_CREDIT_BITS-1:0]  ob_credit_gray,
  input logic [CHANNELS*SLOT_COUNT_BITS-1:0] ib_slot_gray
);

  // clk_core cycles skipped after a reset edge, until sts_flush covers the restart
  localparam int RESET_SKIP = 16;

  logic [CHANNELS*OB_CREDIT_BITS-1:0]  credit_before;
  logic [CHANNELS*SLOT_COUNT_BITS-1:0] slot_before;
  bit primed;
  bit reset_edge;
  int skip;
  string where;

  initial begin
    where = $sformatf("%m");
    primed = 0;
    reset_edge = 0;
    skip = RESET_SKIP;
  end

  function automatic int gray_to_count(logic [OB_CREDIT_BITS-1:0] gray);
    logic [OB_CREDIT_BITS-1:0] count;
    count[OB_CREDIT_BITS-1] = gray[OB_CREDIT_BITS-1];
    for (int i = OB_CREDIT_BITS - 2; i >= 0; i--) begin
      count[i] = count[i+1] ^ gray[i];
    end
    return int'(count);
  endfunction

  // A pulse of half a cycle can fall between two samples, so each reset edge is noted here.
  always @(negedge rst_core_n or negedge rst_link_n) begin
    reset_edge = 1;
  end

  // The top clears the credit count in a reset or flush, and the partition ignores it until the
  // flush ends, so only the steps outside those windows must be single.
  always @(posedge clk_core) begin
    logic [OB_CREDIT_BITS-1:0] credit_old;
    logic [OB_CREDIT_BITS-1:0] credit_new;
    logic [SLOT_COUNT_BITS-1:0] slot_old;
    logic [SLOT_COUNT_BITS-1:0] slot_new;
    int step;
    if (!rst_core_n || !rst_link_n || reset_edge) begin
      skip = RESET_SKIP;
      reset_edge = 0;
    end
    if (skip > 0 || sts_flush) begin
      if (skip > 0) begin
        skip--;
      end
      primed = 0;
    end else begin
      if (primed) begin
        for (int c = 0; c < CHANNELS; c++) begin
          credit_old = credit_before[c*OB_CREDIT_BITS +: OB_CREDIT_BITS];
          credit_new = ob_credit_gray[c*OB_CREDIT_BITS +: OB_CREDIT_BITS];
          if (credit_new != credit_old) begin
            gray_credit_changes++;
            step = (gray_to_count(credit_new) - gray_to_count(credit_old)) & ((1 << OB_CREDIT_BITS) - 1);
            if (step > gray_credit_largest) begin
              gray_credit_largest = step;
            end
            if ($countones(credit_new ^ credit_old) > 1) begin
              gray_faults++;
              if (gray_faults <= GRAY_REPORTS) begin
                fail($sformatf("%s: ob_credit_gray of channel %0d went from %06b to %06b in one clk_core cycle (%0d words), more than one bit",
                               where, c, credit_old, credit_new, step));
              end
            end
          end
          slot_old = slot_before[c*SLOT_COUNT_BITS +: SLOT_COUNT_BITS];
          slot_new = ib_slot_gray[c*SLOT_COUNT_BITS +: SLOT_COUNT_BITS];
          if (slot_new != slot_old) begin
            gray_slot_changes++;
            if ($countones(slot_new ^ slot_old) > 1) begin
              gray_faults++;
              if (gray_faults <= GRAY_REPORTS) begin
                fail($sformatf("%s: ib_slot_gray of channel %0d went from %03b to %03b in one clk_core cycle, more than one bit",
                               where, c, slot_old, slot_new));
              end
            end
          end
        end
      end
      credit_before = ob_credit_gray;
      slot_before = ib_slot_gray;
      primed = 1;
      gray_samples++;
    end
  end

endmodule

bind mce_part mce_gray_check u_gray_check (
  .clk_core       (clk_core),
  .rst_core_n     (rst_core_n),
  .rst_link_n     (rst_link_n),
  .sts_flush      (sts_flush),
  .ob_credit_gray (ob_credit_gray),
  .ib_slot_gray   (ib_slot_gray)
);
