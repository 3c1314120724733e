// Link side run state

module mce_link_state
  import mce_pkg::*;
(
  input  logic                lclk,
  input  logic                link_cross_reset,
  input  logic                core_flush,
  input  logic                cfg_loaded,
  input  logic [CHANNELS:0]   cfg_data,
  output logic                credit_live,
  output logic                link_running,
  output logic [CHANNELS-1:0] channel_enable
);

  logic                flush_seen;
  logic                flush_noted;
  logic                cfg_ready;
  logic [CHANNELS-1:0] cfg_enable;

  // bring the core flush level into lclk
  mce_sync u_flush_sync (
    .clk (lclk),
    .d   (core_flush),
    .q   (flush_seen)
  );

  // The flush level can still show the previous restart when this side leaves its
  // own reset, so the credits restart only after a flush seen since that reset.

  // note a flush since the last reset
  always_ff @(posedge lclk) begin
    if (flush_seen) begin
      flush_noted <= 1'b1;
    end else if (link_cross_reset) begin
      flush_noted <= 1'b0;
    end
  end

  // restart the credits when the flush ends
  always_ff @(posedge lclk) begin
    if (link_cross_reset | flush_seen) begin
      credit_live <= 1'b0;
    end else if (flush_noted) begin
      credit_live <= 1'b1;
    end
  end

  // enable the channels once the configuration is loaded
  assign {cfg_ready, cfg_enable} = cfg_data;

  always_ff @(posedge lclk) begin
    if (link_cross_reset) begin
      link_running <= 1'b0;
      channel_enable <= '0;
    end else begin
      link_running <= credit_live & cfg_loaded & cfg_ready;
      channel_enable <= {CHANNELS{credit_live & cfg_loaded & cfg_ready}} & cfg_enable;
    end
  end

endmodule
