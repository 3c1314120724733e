// Packer staging and beat builder

module mce_pack_beat
  import mce_pkg::*;
#(
  parameter int STAGE_UNITS = 48
) (
  input  logic                          clk_core,
  input  logic                          rst_n,

  // packed units
  input  logic [7:0][UNIT_BITS:0]       unit_data,
  input  logic [2:0]                    first_lane,
  input  logic [3:0]                    unit_count,
  input  logic [3:0]                    complete_count,
  input  logic                          unit_end,
  input  logic                          cut,
  output logic [$clog2(2*STAGE_UNITS)-1:0] cut_units,
  output logic [3:0]                    load_units,
  output logic                          load,

  // host stream
  output logic [AXIS_BITS-1:0]          m_axis_tdata,
  output logic [AXIS_BITS/8-1:0]        m_axis_tkeep,
  output logic                          m_axis_tlast,
  output logic                          m_axis_tuser,
  output logic                          m_axis_tvalid,
  input  logic                          m_axis_tready
);

  localparam int STAGE_ROWS = STAGE_UNITS / AXIS_UNITS;
  localparam int ROW_BITS = $clog2(STAGE_ROWS);
  localparam int POSITION_BITS = $clog2(2 * STAGE_UNITS);
  localparam int WRAP = 2 * STAGE_UNITS;
  localparam int ENTRY_BITS = UNIT_BITS + 1;
  localparam int START_BIT = UNIT_BITS;

  typedef logic [ENTRY_BITS-1:0] entry_t;
  typedef logic [POSITION_BITS-1:0] position_t;
  typedef logic [ROW_BITS-1:0]      row_t;

  entry_t [STAGE_ROWS-1:0][7:0]  stage;
  position_t                     tail;
  position_t                     complete_tail;
  position_t                     head;
  logic [3:0]                    beat_index;

  entry_t [7:0]                  lane_entry;
  logic [7:0]                    lane_write;
  entry_t [7:0]                  window;
  entry_t [8:0]                  beat_entry;
  position_t                     ready_units;
  logic [3:0]                    take;
  logic                          beat_last;
  logic                          beat_ready;
  logic                          beat_load;
  logic [AXIS_UNITS-1:0]         beat_keep;

  // Positions count to twice the staging size, so that a full staging differs from an empty one.
  function automatic position_t advance(input position_t position, input position_t count);
    logic [POSITION_BITS:0] sum;
    sum = {1'b0, position} + {1'b0, count};
    if (sum >= (POSITION_BITS+1)'(WRAP)) begin
      sum = sum - (POSITION_BITS+1)'(WRAP);
    end
    return position_t'(sum);
  endfunction

  function automatic position_t distance(input position_t later, input position_t earlier);
    logic [POSITION_BITS:0] difference;
    difference = {1'b0, later} - {1'b0, earlier};
    if (difference[POSITION_BITS]) begin
      difference = difference + (POSITION_BITS+1)'(WRAP);
    end
    return position_t'(difference);
  endfunction

  // find the staging row of a position, and the row after it
  function automatic row_t row_of(input logic [POSITION_BITS-4:0] row_count);
    logic [POSITION_BITS-4:0] row;
    row = row_count;
    if (row >= (POSITION_BITS-3)'(STAGE_ROWS)) begin
      row = row - (POSITION_BITS-3)'(STAGE_ROWS);
    end
    return row_t'(row);
  endfunction

  function automatic row_t row_after(input row_t row);
    return row == row_t'(STAGE_ROWS - 1) ? '0 : row + row_t'(1);
  endfunction

  // pick one lane of a staging row
  function automatic entry_t row_entry(input int lane, input row_t row);
    entry_t [(1 << ROW_BITS)-1:0] level;
    level = '0;
    for (int index = 0; index < STAGE_ROWS; index++) begin
      level[index] = stage[index][lane];
    end
    for (int step = 0; step < ROW_BITS; step++) begin
      for (int index = 0; index < ((1 << ROW_BITS) >> (step + 1)); index++) begin
        level[index] = row[step] ? level[2*index+1] : level[2*index];
      end
    end
    return level[0];
  endfunction

  // Rotate the units onto the staging lanes. The lane numbers wrap with a modulo, because a size cast
  // of an int stays signed, so Yosys reads an index such as 3'(lane - 1) with its top bit set as negative.
  always_comb begin
    logic [2:0]   turn;
    entry_t [7:0] one;
    entry_t [7:0] two;
    turn = tail[2:0] - first_lane;
    for (int lane = 0; lane < 8; lane++) begin
      one[lane] = turn[0] ? unit_data[(lane + 7) % 8] : unit_data[lane];
    end
    for (int lane = 0; lane < 8; lane++) begin
      two[lane] = turn[1] ? one[(lane + 6) % 8] : one[lane];
    end
    for (int lane = 0; lane < 8; lane++) begin
      logic [2:0] offset;
      offset = 3'(lane) - tail[2:0];
      lane_entry[lane] = turn[2] ? two[(lane + 4) % 8] : two[lane];
      lane_write[lane] = 4'(offset) < unit_count;
    end
  end

  // write the staging rows
  always_ff @(posedge clk_core) begin
    for (int lane = 0; lane < 8; lane++) begin
      row_t row;
      row = lane < int'(tail[2:0]) ? row_after(row_of(tail[POSITION_BITS-1:3])) : row_of(tail[POSITION_BITS-1:3]);
      if (lane_write[lane]) begin
        stage[row][lane] <= lane_entry[lane];
      end
    end
  end

  // A cut arrives without data and moves the tail back to the last whole message.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      tail <= '0;
      complete_tail <= '0;
    end else if (cut) begin
      tail <= complete_tail;
    end else begin
      tail <= advance(tail, position_t'(unit_count));
      if (unit_end) begin
        complete_tail <= advance(tail, position_t'(complete_count));
      end
    end
  end

  // read the window at the head
  assign ready_units = distance(complete_tail, head);

  always_comb begin
    entry_t [7:0] one;
    entry_t [7:0] two;
    for (int lane = 0; lane < 8; lane++) begin
      window[lane] = row_entry(lane, lane < int'(head[2:0]) ? row_after(row_of(head[POSITION_BITS-1:3])) : row_of(head[POSITION_BITS-1:3]));
    end
    for (int unit = 0; unit < 8; unit++) begin
      one[unit] = head[0] ? window[(unit + 1) % 8] : window[unit];
    end
    for (int unit = 0; unit < 8; unit++) begin
      two[unit] = head[1] ? one[(unit + 2) % 8] : one[unit];
    end
    for (int unit = 0; unit < 8; unit++) begin
      beat_entry[unit] = head[2] ? two[(unit + 4) % 8] : two[unit];
    end
  end

  // find the unit after the beat
  always_comb begin
    entry_t [7:0] row_next;
    for (int lane = 0; lane < 8; lane++) begin
      row_next[lane] = row_entry(lane, row_after(row_of(head[POSITION_BITS-1:3])));
    end
    beat_entry[8] = row_next[head[2:0]];
  end

  // size the beat and decide tlast
  always_comb begin
    take = 4'd8;
    beat_last = 1'b0;
    if (ready_units <= position_t'(8)) begin
      take = ready_units[3:0];
      beat_last = 1'b1;
    end else if (beat_index == 4'(AXIS_MAX_BEATS - 1)) begin
      beat_last = 1'b1;
      for (int unit = 1; unit <= 8; unit++) begin
        if (beat_entry[unit][START_BIT]) begin
          take = 4'(unit);
        end
      end
    end else if (beat_index == 4'(AXIS_MAX_BEATS - 2) && beat_entry[8][START_BIT] && beat_entry[8][HDR_LENGTH_LSB +: HDR_LENGTH_BITS] == 4'd8) begin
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

  // Return staging room to the read side as two parts, so that the read side adds both ahead and
  // tready only selects the sum.
  always_comb begin
    cut_units = '0;
    if (cut) begin
      cut_units = distance(tail, complete_tail);
    end
  end

  assign load_units = take;
  assign load = beat_load;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      head <= '0;
      beat_index <= '0;
      m_axis_tvalid <= 1'b0;
    end else if (beat_load) begin
      head <= advance(head, position_t'(take));
      beat_index <= beat_last ? 4'd0 : beat_index + 4'd1;
      m_axis_tvalid <= 1'b1;
    end else if (m_axis_tready) begin
      m_axis_tvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (beat_load) begin
      for (int unit = 0; unit < AXIS_UNITS; unit++) begin
        m_axis_tdata[unit*UNIT_BITS +: UNIT_BITS] <= beat_keep[unit] ? beat_entry[unit][UNIT_BITS-1:0] : '0;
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
