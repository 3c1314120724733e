// Host beat parser

module mce_unpack_parse
  import mce_pkg::*;
(
  input  logic                                  clk_core,
  input  logic                                  rst_n,
  input  logic                                  core_restart,

  // beat from the pin register
  input  logic                                  beat_valid,
  input  logic [AXIS_UNITS-1:0][UNIT_BITS-1:0]  beat_data,
  input  logic [3:0]                            beat_units,
  input  logic                                  beat_last,
  input  logic                                  beat_user,

  // beat summary
  output logic                                  parse_store,
  output logic                                  parse_drop,
  output logic                                  parse_abort,
  output logic                                  continue_valid,
  output logic                                  continue_ends,
  output logic [AXIS_UNITS/2-1:0]               message_valid,
  output logic [AXIS_UNITS/2-1:0]               message_data,
  output logic [AXIS_UNITS/2-1:0]               message_ends,
  output logic [AXIS_UNITS/2-1:0][4:0]          message_channel,
  output logic [AXIS_UNITS/2-1:0][2:0]          message_words,

  // words that start in each unit
  output logic [AXIS_UNITS-1:0]                 word_valid,
  output logic [AXIS_UNITS-1:0]                 word_pad,
  output logic                                  word_split,
  output logic [AXIS_UNITS-1:0][2:0]            word_fragment,
  output logic [AXIS_UNITS-1:0][2:0]            word_index
);

  localparam int MESSAGES = AXIS_UNITS / 2;

  // header decode of every unit
  logic [AXIS_UNITS-1:0][3:0] unit_length;
  logic [AXIS_UNITS-1:0][4:0] unit_end;
  logic [AXIS_UNITS-1:0]      unit_bad;
  logic [AXIS_UNITS-1:0]      unit_data;
  logic [AXIS_UNITS-1:0]      unit_mark;

  // parse state
  logic                       continue_active;
  logic [3:0]                 continue_left;
  logic [3:0]                 continue_total;
  logic                       drop_burst;
  logic                       wait_mark;
  logic                       continue_active_next;
  logic [3:0]                 continue_left_next;
  logic [3:0]                 continue_total_next;
  logic                       drop_burst_next;
  logic                       wait_mark_next;

  // message extents in this beat
  logic                       parse_keep;
  logic [3:0]                 continue_here;
  logic [MESSAGES-1:0][2:0]   message_start;
  logic [MESSAGES-1:0][3:0]   message_end;
  logic [MESSAGES-1:0][3:0]   message_total;

  // decode a header in every unit
  always_comb begin
    for (int unit = 0; unit < AXIS_UNITS; unit++) begin
      logic [31:0] header;
      logic [3:0]  kind;
      header = beat_data[unit];
      kind = header[HDR_TYPE_LSB +: HDR_TYPE_BITS];
      unit_length[unit] = header[HDR_LENGTH_LSB +: HDR_LENGTH_BITS];
      unit_end[unit] = 5'(unit) + 5'd1 + 5'(unit_length[unit]);
      unit_data[unit] = kind == TYPE_DATA;
      unit_mark[unit] = kind == TYPE_MARK;
      unit_bad[unit] = header[HDR_CHANNEL_LSB + HDR_CHANNEL_BITS - 1]
                       || header[HDR_EMPTY_BIT]
                       || header[HDR_EMPTY_BIT + 1]
                       || unit_length[unit] == '0
                       || unit_length[unit] > 4'(MAX_PAYLOAD_UNITS)
                       || !(unit_data[unit] || unit_mark[unit]);
    end
  end

  // walk the headers of the beat
  always_comb begin
    logic [3:0] position;
    logic       stop;
    parse_keep = 1'b0;
    parse_drop = 1'b0;
    parse_abort = 1'b0;
    continue_valid = 1'b0;
    continue_ends = 1'b0;
    continue_here = '0;
    message_valid = '0;
    message_data = '0;
    message_ends = '0;
    message_channel = '0;
    message_words = '0;
    message_start = '0;
    message_end = '0;
    message_total = '0;
    continue_active_next = continue_active;
    continue_left_next = continue_left;
    continue_total_next = continue_total;
    drop_burst_next = drop_burst && !beat_user;
    wait_mark_next = wait_mark;
    position = '0;
    stop = 1'b0;

    // wait for the mark, or for a new burst after an error
    if (wait_mark) begin
      if (beat_user && unit_mark[0]) begin
        wait_mark_next = 1'b0;
        parse_keep = 1'b1;
      end
    end else if (drop_burst && !beat_user) begin
      parse_drop = 1'b1;
    end else begin
      parse_keep = 1'b1;
    end

    // A new burst in the middle of a message cuts it off.
    if (beat_user && continue_active) begin
      parse_abort = 1'b1;
      continue_active_next = 1'b0;
    end

    // finish the message from the last beat
    if (parse_keep && continue_active && !beat_user) begin
      continue_valid = 1'b1;
      if (continue_left <= beat_units) begin
        continue_ends = 1'b1;
        continue_here = continue_left;
        position = continue_left;
        continue_active_next = 1'b0;
      end else begin
        continue_here = beat_units;
        continue_left_next = continue_left - beat_units;
        position = 4'd8;
        if (beat_last) begin
          parse_abort = 1'b1;
          continue_valid = 1'b0;
          parse_drop = 1'b1;
          continue_active_next = 1'b0;
        end
      end
    end

    // follow the lengths from header to header
    for (int message = 0; message < MESSAGES; message++) begin
      logic [2:0] unit;
      unit = position[2:0];
      if (parse_keep && !stop && position < beat_units) begin
        if (unit_bad[unit]) begin
          stop = 1'b1;
          drop_burst_next = 1'b1;
          parse_drop = 1'b1;
          continue_active_next = 1'b0;
        end else if (unit_end[unit] > 5'(beat_units) && beat_last) begin
          stop = 1'b1;
          parse_drop = 1'b1;
          continue_active_next = 1'b0;
        end else begin
          message_valid[message] = 1'b1;
          message_data[message] = unit_data[unit];
          message_channel[message] = beat_data[unit][4:0];
          message_words[message] = 3'((unit_length[unit] + 4'd2) >> 1);
          message_start[message] = unit;
          message_total[message] = 4'd1 + unit_length[unit];
          if (unit_end[unit] <= 5'(beat_units)) begin
            message_ends[message] = 1'b1;
            message_end[message] = unit_end[unit][3:0];
            position = unit_end[unit][3:0];
          end else begin
            message_end[message] = beat_units;
            continue_active_next = 1'b1;
            continue_left_next = 4'(unit_end[unit] - 5'(beat_units));
            continue_total_next = 4'd1 + unit_length[unit];
            stop = 1'b1;
          end
        end
      end
    end
  end

  assign parse_store = beat_valid && (parse_keep || parse_abort);

  // place the words that start in each unit
  always_comb begin
    for (int unit = 0; unit < AXIS_UNITS; unit++) begin
      logic       owned;
      logic [3:0] offset;
      logic [3:0] total;
      logic [3:0] fragment_end;
      owned = 1'b0;
      offset = '0;
      total = '0;
      fragment_end = '0;
      word_fragment[unit] = '0;

      // unit inside the message from the last beat
      if (continue_valid && 4'(unit) < continue_here) begin
        owned = 1'b1;
        offset = continue_total - continue_left + 4'(unit);
        total = continue_total;
        fragment_end = continue_here;
      end

      // unit inside a message that starts here
      for (int message = 0; message < MESSAGES; message++) begin
        if (message_valid[message]
            && 3'(unit) >= message_start[message]
            && 4'(unit) < message_end[message]) begin
          owned = 1'b1;
          offset = 4'(unit) - 4'(message_start[message]);
          total = message_total[message];
          fragment_end = message_end[message];
          word_fragment[unit] = 3'(message + 1);
        end
      end

      // An even offset opens a word. It closes in this beat, or with a pad at the message end.
      word_valid[unit] = owned && !offset[0] && (4'(unit) + 4'd1 < fragment_end || offset + 4'd1 == total);
      word_pad[unit] = owned && !offset[0] && offset + 4'd1 == total;
      word_index[unit] = offset[3:1];

      // An odd offset in unit 0 closes the word that the last beat opened.
      if (unit == 0 && owned && offset[0]) begin
        word_valid[unit] = 1'b1;
      end
    end
    word_split = continue_valid && (continue_total[0] ^ continue_left[0]);
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      continue_active <= 1'b0;
      continue_left <= '0;
      continue_total <= '0;
      drop_burst <= 1'b0;
      wait_mark <= 1'b1;
    end else if (core_restart) begin
      wait_mark <= 1'b1;
      continue_active <= 1'b0;
      drop_burst <= 1'b0;
    end else if (beat_valid) begin
      continue_active <= continue_active_next;
      continue_left <= continue_left_next;
      continue_total <= continue_total_next;
      drop_burst <= drop_burst_next;
      wait_mark <= wait_mark_next;
    end
  end

endmodule
