// Packer staging and beat builder

module mce_pack_beat
  import mce_pkg::*;
(
  input  logic                          clk_core,
  input  logic                          rst_n,

  // parsed words
  input  logic [3:0][WORD_BITS-1:0]     word_data,
  input  logic [7:0]                    unit_valid,
  input  logic [7:0]                    unit_start,
  input  logic [7:0]                    unit_long,
  input  logic [7:0]                    unit_end,
  input  logic                          drop_partial,
  output logic [6:0]                    staged_units,

  // host stream
  output logic [AXIS_BITS-1:0]          m_axis_tdata,
  output logic [AXIS_BITS/8-1:0]        m_axis_tkeep,
  output logic                          m_axis_tlast,
  output logic                          m_axis_tuser,
  output logic                          m_axis_tvalid,
  input  logic                          m_axis_tready
);

  localparam int STAGE_UNITS = 64;
  localparam int STAGE_ROWS = STAGE_UNITS / AXIS_UNITS;

  logic [STAGE_ROWS-1:0][AXIS_UNITS-1:0][UNIT_BITS-1:0] stage_data;
  logic [STAGE_UNITS-1:0]               stage_start;
  logic [STAGE_UNITS-1:0]               stage_long;
  logic [6:0]                           tail;
  logic [6:0]                           complete_tail;
  logic [6:0]                           head;
  logic [3:0]                           beat_index;

  logic [7:0][UNIT_BITS-1:0]            source_unit;
  logic [7:0][2:0]                      source_position;
  logic [3:0]                           source_count;
  logic                                 source_complete;
  logic [3:0]                           complete_count;
  logic [7:0][UNIT_BITS-1:0]            lane_unit;
  logic [7:0]                           lane_start;
  logic [7:0]                           lane_long;
  logic [7:0]                           lane_write;

  logic [6:0]                           ready_units;
  logic [STAGE_UNITS-1:0]               start_window;
  logic                                 long_ahead;
  logic [7:0][UNIT_BITS-1:0]            window_lane;
  logic [AXIS_UNITS-1:0][UNIT_BITS-1:0] beat_units;
  logic [3:0]                           take;
  logic                                 beat_last;
  logic                                 beat_ready;
  logic                                 beat_load;
  logic [AXIS_UNITS-1:0]                beat_keep;

  // place the valid units back to back
  always_comb begin
    logic [3:0] count;
    count = '0;
    source_complete = 1'b0;
    complete_count = '0;
    for (int unit = 0; unit < 8; unit++) begin
      source_unit[unit] = word_data[unit/2][(unit%2)*UNIT_BITS +: UNIT_BITS];
      source_position[unit] = count[2:0];
      if (unit_valid[unit]) begin
        count = count + 4'd1;
      end
      if (unit_end[unit]) begin
        source_complete = 1'b1;
        complete_count = count;
      end
    end
    source_count = count;
  end

  // rotate them onto the staging lanes
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      lane_unit[lane] = '0;
      lane_start[lane] = 1'b0;
      lane_long[lane] = 1'b0;
      lane_write[lane] = 3'(lane - int'(tail[2:0])) < source_count[2:0] || source_count[3];
      for (int unit = 0; unit < 8; unit++) begin
        if (unit_valid[unit] && source_position[unit] + tail[2:0] == 3'(lane)) begin
          lane_unit[lane] = lane_unit[lane] | source_unit[unit];
          lane_start[lane] = lane_start[lane] | unit_start[unit];
          lane_long[lane] = lane_long[lane] | unit_long[unit];
        end
      end
    end
  end

  // write the staging rows
  always_ff @(posedge clk_core) begin
    for (int lane = 0; lane < 8; lane++) begin
      logic [2:0] row;
      row = tail[5:3] + 3'(lane < int'(tail[2:0]));
      if (lane_write[lane]) begin
        stage_data[row][lane] <= lane_unit[lane];
        stage_start[{row, 3'(lane)}] <= lane_start[lane];
        stage_long[{row, 3'(lane)}] <= lane_long[lane];
      end
    end
  end

  // The cut token arrives alone, so the tail can go back to the last whole message.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      tail <= '0;
      complete_tail <= '0;
    end else if (drop_partial) begin
      tail <= complete_tail;
    end else begin
      tail <= tail + 7'(source_count);
      if (source_complete) begin
        complete_tail <= tail + 7'(complete_count);
      end
    end
  end

  assign staged_units = tail - head;

  // read the window at the head
  assign ready_units = complete_tail - head;
  assign start_window = (stage_start >> head[5:0]) | (stage_start << (STAGE_UNITS - int'(head[5:0])));
  assign long_ahead = stage_long[head[5:0] + 6'd8];

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      logic [2:0] row;
      row = head[5:3] + 3'(lane < int'(head[2:0]));
      window_lane[lane] = stage_data[row][lane];
    end
    for (int unit = 0; unit < AXIS_UNITS; unit++) begin
      beat_units[unit] = window_lane[3'(unit + int'(head[2:0]))];
    end
  end

  // size the beat and decide tlast
  always_comb begin
    take = 4'd8;
    beat_last = 1'b0;
    if (ready_units <= 7'd8) begin
      take = ready_units[3:0];
      beat_last = 1'b1;
    end else if (beat_index == 4'(AXIS_MAX_BEATS - 1)) begin
      beat_last = 1'b1;
      for (int unit = 1; unit <= 8; unit++) begin
        if (start_window[unit]) begin
          take = 4'(unit);
        end
      end
    end else if (beat_index == 4'(AXIS_MAX_BEATS - 2) && start_window[8] && long_ahead) begin
      // a 9-unit message would not fit in the last beat of the burst
      beat_last = 1'b1;
    end
    for (int unit = 0; unit < AXIS_UNITS; unit++) begin
      beat_keep[unit] = 4'(unit) < take;
    end
  end

  assign beat_ready = ready_units != '0;

  // The pin drives the load enable, because a registered tready cannot tell in time whether the beat left.
  assign beat_load = beat_ready && (!m_axis_tvalid || m_axis_tready);

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      head <= '0;
      beat_index <= '0;
      m_axis_tvalid <= 1'b0;
    end else if (beat_load) begin
      head <= head + 7'(take);
      beat_index <= beat_last ? 4'd0 : beat_index + 4'd1;
      m_axis_tvalid <= 1'b1;
    end else if (m_axis_tready) begin
      m_axis_tvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (beat_load) begin
      for (int unit = 0; unit < AXIS_UNITS; unit++) begin
        m_axis_tdata[unit*UNIT_BITS +: UNIT_BITS] <= beat_keep[unit] ? beat_units[unit] : '0;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      m_axis_tkeep <= '0;
      m_axis_tlast <= 1'b0;
      m_axis_tuser <= 1'b0;
    end else if (beat_load) begin
      for (int unit = 0; unit < AXIS_UNITS; unit++) begin
        m_axis_tkeep[unit*4 +: 4] <= {4{beat_keep[unit]}};
      end
      m_axis_tlast <= beat_last;
      m_axis_tuser <= beat_index == '0;
    end
  end

endmodule
