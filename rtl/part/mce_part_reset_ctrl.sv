// Partition reset control

module mce_part_reset_ctrl (
  input  logic lclk,
  input  logic clk_core,
  input  logic rst_link_n,
  input  logic rst_core_n,
  input  logic scan_mode,
  output logic link_reset,
  output logic link_cross_reset,
  output logic link_drops_clear,
  output logic core_reset,
  output logic core_cross_reset
);

  logic       link_sync_n;
  logic       core_on_link_sync_n;
  logic       core_sync_n;
  logic       link_on_core_sync_n;
  logic [1:0] core_seen_stages;
  logic [1:0] link_seen_stages;
  logic       core_seen;
  logic       link_seen;
  logic       link_echo;
  logic       core_echo;
  logic       link_echo_seen;
  logic       core_echo_seen;
  logic       link_cross_seen;

  // synchronize each reset into each clock
  mce_reset_sync u_link_sync (
    .clk       (lclk),
    .rst_in_n  (rst_link_n),
    .scan_mode (scan_mode),
    .rst_out_n (link_sync_n)
  );

  mce_reset_sync u_core_on_link_sync (
    .clk       (lclk),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_on_link_sync_n)
  );

  mce_reset_sync u_core_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_sync_n)
  );

  mce_reset_sync u_link_on_core_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_link_n),
    .scan_mode (scan_mode),
    .rst_out_n (link_on_core_sync_n)
  );

  assign link_reset = ~link_sync_n;
  assign core_reset = ~core_sync_n;

  // delay the other side's reset by two flops
  always_ff @(posedge lclk) begin
    core_seen_stages <= {core_seen_stages[0], ~core_on_link_sync_n};
  end

  always_ff @(posedge clk_core) begin
    link_seen_stages <= {link_seen_stages[0], ~link_on_core_sync_n};
  end

  assign core_seen = core_seen_stages[1];
  assign link_seen = link_seen_stages[1];

  // return the seen levels to their sources
  mce_sync u_link_echo_sync (
    .clk (lclk),
    .d   (link_seen),
    .q   (link_echo)
  );

  mce_sync u_core_echo_sync (
    .clk (clk_core),
    .d   (core_seen),
    .q   (core_echo)
  );

  mce_sync u_link_cross_sync (
    .clk (clk_core),
    .d   (link_cross_reset),
    .q   (link_cross_seen)
  );

  // Each side keeps its crossing logic in reset until the other side has seen the
  // reset come and go, so no side ever reads a buffer pointer from before the reset.
  // The link side only waits for the echo of its own reset, and the core side also
  // waits for the link side, so the two waits never depend on each other.

  // wait for the echo of the link reset
  always_ff @(posedge lclk) begin
    if (link_echo) begin
      link_echo_seen <= 1'b1;
    end else if (link_reset) begin
      link_echo_seen <= 1'b0;
    end
  end

  // hold the link crossing side
  always_ff @(posedge lclk) begin
    link_cross_reset <= link_reset | core_seen | link_echo | ~link_echo_seen;
  end

  // clear the drop count only while both resets are asserted
  always_ff @(posedge lclk) begin
    link_drops_clear <= link_reset & core_seen;
  end

  // wait for the echo of the core reset
  always_ff @(posedge clk_core) begin
    if (core_echo) begin
      core_echo_seen <= 1'b1;
    end else if (core_reset) begin
      core_echo_seen <= 1'b0;
    end
  end

  // hold the core side until the link side is out
  always_ff @(posedge clk_core) begin
    core_cross_reset <= core_reset | link_seen | core_echo | ~core_echo_seen | link_cross_seen;
  end

endmodule
