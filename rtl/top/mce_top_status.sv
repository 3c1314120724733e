// Partition status registers and core restart

module mce_top_status
  import mce_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst_n,

  // partition status pins
  input  logic [PARTITIONS-1:0]                       sts_flush,
  input  logic [PARTITIONS-1:0]                       sts_link_up,
  input  logic [PARTITIONS-1:0][CHANNELS*2-1:0]       sts_ib_free,
  input  logic [PARTITIONS-1:0][ERROR_COUNT_BITS-1:0] sts_rx_drops,

  // registered copies
  output logic [PARTITIONS-1:0]                       part_flush,
  output logic [PARTITIONS-1:0]                       part_link_up,
  output logic [PARTITIONS-1:0][CHANNELS*2-1:0]       part_ib_free,
  output logic [PARTITIONS-1:0][ERROR_COUNT_BITS-1:0] part_rx_drops,

  output logic                                        core_restart
);

  logic core_running;
  logic flush_done;

  // hold every partition flushed while the top is in reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_flush <= '1;
    end else begin
      part_flush <= sts_flush;
    end
  end

  // register the status pins
  always_ff @(posedge clk) begin
    part_link_up <= sts_link_up;
    part_ib_free <= sts_ib_free;
    part_rx_drops <= sts_rx_drops;
  end

  // pulse once as the core starts running
  // Hold RESTART until every partition has ended its flush, because the host answers it with a MARK
  // and a burst that a flushing partition would drop. A link held in reset therefore delays RESTART.
  assign flush_done = part_flush == '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_running <= 1'b0;
      core_restart <= 1'b0;
    end else begin
      core_running <= core_running || flush_done;
      core_restart <= !core_running && flush_done;
    end
  end

endmodule
