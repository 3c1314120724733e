// Crossing reset level check at the partition

module mce_reset_level_check
  import mce_tb_pkg::*;
(
  input logic clk_core,
  input logic lclk,
  input logic core_cross_reset,
  input logic link_cross_reset
);

  localparam real SAME_EDGE_NS = 0.0005;

  real core_edge_ns;
  real link_edge_ns;
  logic core_level;
  logic link_level;
  string where;

  initial begin
    where = $sformatf("%m");
    core_edge_ns = -1.0;
    link_edge_ns = -1.0;
    core_level = 1'bx;
    link_level = 1'bx;
  end

  always @(posedge clk_core) begin
    core_edge_ns = $realtime;
  end

  always @(posedge lclk) begin
    link_edge_ns = $realtime;
  end

  function automatic void judge(string name, string clock, logic old_level, logic new_level, real edge_ns);
    if ($isunknown(old_level) || $isunknown(new_level) || edge_ns < 0.0) begin
      return;
    end
    level_changes++;
    if ($realtime - edge_ns > SAME_EDGE_NS) begin
      level_faults++;
      if (level_faults <= LEVEL_REPORTS) begin
        fail($sformatf("%s: %s went from %0d to %0d %0.3f ns after the last rising edge of %s, not on one",
                       where, name, old_level, new_level, $realtime - edge_ns, clock));
      end
    end
  endfunction

  // Each level must be a flop on its own clock, so it may change only at a rising edge of it.
  always @(core_cross_reset) begin
    judge("core_cross_reset", "clk_core", core_level, core_cross_reset, core_edge_ns);
    core_level = core_cross_reset;
  end

  always @(link_cross_reset) begin
    judge("link_cross_reset", "lclk", link_level, link_cross_reset, link_edge_ns);
    link_level = link_cross_reset;
  end

endmodule

bind mce_part mce_reset_level_check u_reset_level_check (
  .clk_core         (clk_core),
  .lclk             (lclk),
  .core_cross_reset (u_reset_ctrl.core_cross_reset),
  .link_cross_reset (u_reset_ctrl.link_cross_reset)
);
