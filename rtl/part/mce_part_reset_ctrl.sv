// Partition reset control

module mce_part_reset_ctrl (
  input  logic lclk,
  input  logic clk_core,
  input  logic rst_link_n,
  input  logic rst_core_n,
  input  logic scan_mode,
  output logic link_reset,
  output logic link_cross_reset,
  output logic link_cross_clear,
  output logic link_drops_clear,
  output logic core_reset,
  output logic core_cross_reset,
  output logic core_cross_clear
);

  typedef enum logic [2:0] {
    CORE_IDLE,
    CORE_HOLD,
    CORE_CLEAR,
    CORE_CLEARED,
    CORE_RELEASE
  } core_state_t;

  typedef enum logic [1:0] {
    LINK_IDLE,
    LINK_HOLD,
    LINK_CLEAR,
    LINK_CLEARED
  } link_state_t;

  logic        link_sync_n;
  logic        core_sync_n;
  logic        link_on_core_sync_n;
  logic        link_asks;
  core_state_t core_state;
  core_state_t core_state_next;
  link_state_t link_state;
  link_state_t link_state_next;
  logic        core_hold_request;
  logic        core_clear_request;
  logic        core_cleared;
  logic        core_release;
  logic        link_holding;
  logic        link_waiting;
  logic        link_clearing;
  logic        hold_request_seen;
  logic        clear_request_seen;
  logic        link_holding_seen;
  logic        link_waiting_seen;
  logic        link_clearing_seen;

  // synchronize each reset into its own clock
  mce_reset_sync u_link_sync (
    .clk       (lclk),
    .rst_in_n  (rst_link_n),
    .scan_mode (scan_mode),
    .rst_out_n (link_sync_n)
  );

  mce_reset_sync u_core_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_sync_n)
  );

  // Bring the link reset into clk_core too, so that the core side holds and flushes even
  // while lclk stands still under the link reset.
  mce_reset_sync u_link_on_core_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_link_n),
    .scan_mode (scan_mode),
    .rst_out_n (link_on_core_sync_n)
  );

  assign link_reset = ~link_sync_n;
  assign core_reset = ~core_sync_n;

  // The drop count restarts with every link reset and counts nothing during it.
  assign link_drops_clear = link_reset;

  // Either reset restarts both sides of every crossing. A side holds (no read, no write)
  // before the other side may clear its pointers, and is released only after both sides
  // have cleared, so no side that is free to move ever sees the other side's pointer jump.
  // The core side leads the sequence and the link side follows it, so overlapping resets
  // only repeat steps.

  // bring the link side's state into clk_core
  mce_sync #(.WIDTH(3)) u_link_state_sync (
    .clk (clk_core),
    .d   ({link_holding, link_waiting, link_clearing}),
    .q   ({link_holding_seen, link_waiting_seen, link_clearing_seen})
  );

  // Keep each state as flags, so that the levels that cross are flops of their own.
  always_comb begin
    if (core_release) begin
      core_state = CORE_RELEASE;
    end else if (core_clear_request) begin
      core_state = CORE_CLEAR;
    end else if (core_cleared) begin
      core_state = CORE_CLEARED;
    end else if (core_hold_request) begin
      core_state = CORE_HOLD;
    end else begin
      core_state = CORE_IDLE;
    end
  end

  // The link side holds at once under its own reset and waits for a clear at its next edge.
  assign link_asks = link_waiting_seen | ~link_on_core_sync_n;

  // step the core side
  always_comb begin
    core_state_next = core_state;
    case (core_state)
      CORE_IDLE: begin
        if (link_asks) begin
          core_state_next = CORE_HOLD;
        end
      end
      CORE_HOLD: begin
        if (link_holding_seen) begin
          core_state_next = CORE_CLEAR;
        end
      end
      CORE_CLEAR: begin
        if (link_clearing_seen) begin
          core_state_next = CORE_CLEARED;
        end
      end
      CORE_CLEARED: begin
        if (link_asks) begin
          core_state_next = CORE_CLEAR;
        end else if (!link_clearing_seen) begin
          core_state_next = CORE_RELEASE;
        end
      end
      CORE_RELEASE: begin
        if (link_asks) begin
          core_state_next = CORE_HOLD;
        end else if (!link_holding_seen && core_reset) begin
          core_state_next = CORE_HOLD;
        end else if (!link_holding_seen) begin
          core_state_next = CORE_IDLE;
        end
      end
      default: begin
        core_state_next = CORE_HOLD;
      end
    endcase

    // A core reset during the release waits until the link side is idle or asks for a
    // clear, because the link side may still hold only on the request just dropped.
    if (core_reset && core_state != CORE_RELEASE) begin
      core_state_next = CORE_HOLD;
    end
  end

  always_ff @(posedge clk_core) begin
    core_hold_request <= core_state_next == CORE_HOLD || core_state_next == CORE_CLEAR || core_state_next == CORE_CLEARED;
    core_clear_request <= core_state_next == CORE_CLEAR;
    core_cleared <= core_state_next == CORE_CLEARED;
    core_release <= core_state_next == CORE_RELEASE;
  end

  // Hold the core side from a flop of its own. A core reset during the release holds it one
  // edge later, and the reset port never reaches the crossing logic through gates, which in
  // scan mode would put the port straight onto the buffer's write enable.
  always_ff @(posedge clk_core) begin
    core_cross_reset <= core_state_next == CORE_HOLD || core_state_next == CORE_CLEAR
                        || core_state_next == CORE_CLEARED || core_reset;
  end

  assign core_cross_clear = core_clear_request;

  // bring the core side's requests into lclk
  mce_sync #(.WIDTH(2)) u_request_sync (
    .clk (lclk),
    .d   ({core_hold_request, core_clear_request}),
    .q   ({hold_request_seen, clear_request_seen})
  );

  always_comb begin
    if (!link_holding) begin
      link_state = LINK_IDLE;
    end else if (link_waiting) begin
      link_state = LINK_HOLD;
    end else if (link_clearing) begin
      link_state = LINK_CLEAR;
    end else begin
      link_state = LINK_CLEARED;
    end
  end

  // step the link side
  always_comb begin
    link_state_next = link_state;
    case (link_state)
      LINK_IDLE: begin
        if (hold_request_seen) begin
          link_state_next = LINK_HOLD;
        end
      end
      LINK_HOLD: begin
        if (clear_request_seen) begin
          link_state_next = LINK_CLEAR;
        end
      end
      LINK_CLEAR: begin
        if (!clear_request_seen) begin
          link_state_next = LINK_CLEARED;
        end
      end
      LINK_CLEARED: begin
        if (clear_request_seen) begin
          link_state_next = LINK_CLEAR;
        end else if (!hold_request_seen) begin
          link_state_next = LINK_IDLE;
        end
      end
      default: begin
        link_state_next = LINK_HOLD;
      end
    endcase
    if (link_reset) begin
      link_state_next = LINK_HOLD;
    end
  end

  always_ff @(posedge lclk) begin
    link_holding <= link_state_next != LINK_IDLE;
    link_waiting <= link_state_next == LINK_HOLD;
    link_clearing <= link_state_next == LINK_CLEAR;
  end

  // The link reset always steps the link side to its hold, so the holding flop covers it.
  assign link_cross_reset = link_holding;
  assign link_cross_clear = link_clearing;

endmodule
