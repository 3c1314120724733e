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

  // beat summary, one cycle after the beat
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
  logic [AXIS_UNITS-1:0][3:0]            decode_length;
  logic [AXIS_UNITS-1:0][4:0]            decode_end;
  logic [AXIS_UNITS-1:0]                 decode_bad;
  logic [AXIS_UNITS-1:0]                 decode_data;
  logic [AXIS_UNITS-1:0]                 decode_mark;

  // decoded beat
  logic                                  stage_valid;
  logic [3:0]                            stage_units;
  logic                                  stage_last;
  logic                                  stage_user;
  logic [AXIS_UNITS-1:0]                 unit_inside;
  logic [AXIS_UNITS-1:0]                 unit_bad;
  logic [AXIS_UNITS-1:0]                 unit_cut;
  logic [AXIS_UNITS-1:0]                 unit_fits;
  logic [AXIS_UNITS-1:0]                 unit_data;
  logic                                  first_mark;
  logic [AXIS_UNITS-1:0][4:0]            unit_channel;
  logic [AXIS_UNITS-1:0][2:0]            unit_words;
  logic [AXIS_UNITS-1:0][3:0]            unit_total;
  logic [AXIS_UNITS-1:0][3:0]            unit_rest;
  logic [AXIS_UNITS-1:0][AXIS_UNITS-1:0] unit_next;

  // word layout of a message whose header sits in unit h, per unit u
  logic [AXIS_UNITS-1:0][AXIS_UNITS-1:0] layout_owned;
  logic [AXIS_UNITS-1:0][AXIS_UNITS-1:0] layout_valid;
  logic [AXIS_UNITS-1:0][AXIS_UNITS-1:0] layout_pad;

  // parse state
  logic                                  continue_active;
  logic [3:0]                            continue_left;
  logic [3:0]                            continue_total;
  logic                                  drop_burst;
  logic                                  wait_mark;
  logic                                  continue_active_next;
  logic [3:0]                            continue_left_next;
  logic [3:0]                            continue_total_next;
  logic                                  drop_burst_next;
  logic                                  wait_mark_next;

  // message extents in this beat
  logic                                  parse_keep;
  logic                                  drop_seen;
  logic [3:0]                            continue_here;
  logic [MESSAGES-1:0][AXIS_UNITS-1:0]   header_at;

  // decode a header in every unit
  always_comb begin
    for (int unit = 0; unit < AXIS_UNITS; unit++) begin
      logic [31:0] header;
      logic [3:0]  kind;
      header = beat_data[unit];
      kind = header[HDR_TYPE_LSB +: HDR_TYPE_BITS];
      decode_length[unit] = header[HDR_LENGTH_LSB +: HDR_LENGTH_BITS];
      decode_end[unit] = 5'(unit) + 5'd1 + 5'(decode_length[unit]);
      decode_data[unit] = kind == TYPE_DATA;
      decode_mark[unit] = kind == TYPE_MARK;
      decode_bad[unit] = header[HDR_CHANNEL_LSB + HDR_CHANNEL_BITS - 1]
                         || header[HDR_EMPTY_BIT]
                         || header[HDR_EMPTY_BIT + 1]
                         || decode_length[unit] == '0
                         || decode_length[unit] > 4'(MAX_PAYLOAD_UNITS)
                         || !(decode_data[unit] || decode_mark[unit]);
    end
  end

  // register the decode, with every header's extent and word layout worked out ahead
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    stage_units <= beat_units;
    stage_last <= beat_last;
    stage_user <= beat_user;
    first_mark <= decode_mark[0];
    for (int unit = 0; unit < AXIS_UNITS; unit++) begin
      logic [4:0] end_cap;
      end_cap = (decode_end[unit] > 5'(beat_units)) ? 5'(beat_units) : decode_end[unit];
      unit_inside[unit] <= 4'(unit) < beat_units;
      unit_bad[unit] <= decode_bad[unit];
      unit_fits[unit] <= decode_end[unit] <= 5'(beat_units);
      unit_cut[unit] <= decode_end[unit] > 5'(beat_units) && beat_last;
      unit_data[unit] <= decode_data[unit];
      unit_channel[unit] <= beat_data[unit][4:0];
      unit_words[unit] <= 3'((decode_length[unit] + 4'd2) >> 1);
      unit_total[unit] <= 4'd1 + decode_length[unit];
      unit_rest[unit] <= 4'(decode_end[unit] - 5'(beat_units));
      for (int target = 0; target < AXIS_UNITS; target++) begin
        unit_next[unit][target] <= !decode_bad[unit] && decode_end[unit] == 5'(target) && 4'(target) < beat_units;
      end
      for (int word = 0; word < AXIS_UNITS; word++) begin
        logic [4:0] offset;
        logic       owned;
        logic       opens;
        logic       closes;
        offset = 5'(word) - 5'(unit);
        owned = word >= unit && 5'(word) < end_cap;
        opens = owned && !offset[0];
        closes = offset + 5'd1 == 5'd1 + 5'(decode_length[unit]);
        layout_owned[unit][word] <= owned;
        layout_valid[unit][word] <= opens && (5'(word) + 5'd1 < end_cap || closes);
        layout_pad[unit][word] <= opens && closes;
      end
    end
  end

  // walk the headers of the beat
  always_comb begin
    logic [AXIS_UNITS-1:0] position;
    logic [AXIS_UNITS-1:0] runs_on;
    logic [AXIS_UNITS-1:0] stopped;
    logic [AXIS_UNITS-1:0] broken;
    parse_keep = 1'b0;
    drop_seen = 1'b0;
    parse_abort = 1'b0;
    continue_valid = 1'b0;
    continue_ends = 1'b0;
    continue_here = '0;
    message_valid = '0;
    message_data = '0;
    message_ends = '0;
    message_channel = '0;
    message_words = '0;
    header_at = '0;
    continue_active_next = continue_active;
    continue_left_next = continue_left;
    continue_total_next = continue_total;
    drop_burst_next = drop_burst && !stage_user;
    wait_mark_next = wait_mark;
    position = AXIS_UNITS'(1);
    runs_on = '0;
    stopped = '0;
    broken = '0;

    // wait for the mark, or for a new burst after an error
    if (wait_mark) begin
      if (stage_user && first_mark) begin
        wait_mark_next = 1'b0;
        parse_keep = 1'b1;
      end
    end else if (drop_burst && !stage_user) begin
      drop_seen = 1'b1;
    end else begin
      parse_keep = 1'b1;
    end

    // A new burst in the middle of a message cuts it off.
    if (stage_user && continue_active) begin
      parse_abort = 1'b1;
      continue_active_next = 1'b0;
    end

    // finish the message from the last beat
    if (parse_keep && continue_active && !stage_user) begin
      continue_valid = 1'b1;
      if (continue_left <= stage_units) begin
        continue_ends = 1'b1;
        continue_here = continue_left;
        position = '0;
        position[continue_left[2:0]] = !continue_left[3];
        continue_active_next = 1'b0;
      end else begin
        continue_here = stage_units;
        continue_left_next = continue_left - stage_units;
        position = '0;
        if (stage_last) begin
          parse_abort = 1'b1;
          continue_valid = 1'b0;
          drop_seen = 1'b1;
          continue_active_next = 1'b0;
        end
      end
    end
    if (!parse_keep) begin
      position = '0;
    end

    // Follow the lengths from header to header. The position is one-hot, and a header that is
    // bad, cut or runs on has no next position, so the walk stops there, at one unit at most.
    for (int message = 0; message < MESSAGES; message++) begin
      logic [AXIS_UNITS-1:0] here;
      logic [AXIS_UNITS-1:0] good;
      logic [AXIS_UNITS-1:0] next;
      here = position & unit_inside;
      good = here & ~unit_bad & ~unit_cut;
      next = '0;
      for (int unit = 0; unit < AXIS_UNITS; unit++) begin
        if (here[unit]) begin
          next = next | unit_next[unit];
        end
        if (good[unit]) begin
          message_channel[message] = message_channel[message] | unit_channel[unit];
          message_words[message] = message_words[message] | unit_words[unit];
        end
      end
      header_at[message] = good;
      message_valid[message] = |good;
      message_data[message] = |(good & unit_data);
      message_ends[message] = |(good & unit_fits);
      runs_on = runs_on | (good & ~unit_fits);
      stopped = stopped | (here & (unit_bad | unit_cut));
      broken = broken | (here & unit_bad);
      position = next;
    end

    // take the message that runs on, or the error that stopped the walk
    if (|runs_on) begin
      continue_left_next = '0;
      continue_total_next = '0;
      for (int unit = 0; unit < AXIS_UNITS; unit++) begin
        if (runs_on[unit]) begin
          continue_left_next = continue_left_next | unit_rest[unit];
          continue_total_next = continue_total_next | unit_total[unit];
        end
      end
      continue_active_next = 1'b1;
    end
    if (|stopped) begin
      drop_seen = 1'b1;
      continue_active_next = 1'b0;
    end
    if (|broken) begin
      drop_burst_next = 1'b1;
    end
  end

  assign parse_store = stage_valid && (parse_keep || parse_abort);
  assign parse_drop = stage_valid && drop_seen;

  // place the words that start in each unit
  always_comb begin
    logic [3:0] done;
    done = continue_total - continue_left;
    for (int unit = 0; unit < AXIS_UNITS; unit++) begin
      logic       continued;
      logic [3:0] offset;
      logic       opens;
      continued = continue_valid && 4'(unit) < continue_here;
      offset = done + 4'(unit);
      opens = continued && !offset[0];

      // unit inside the message from the last beat
      word_valid[unit] = opens && (4'(unit) + 4'd1 < continue_here || 4'(unit) + 4'd1 == continue_left);
      word_pad[unit] = opens && 4'(unit) + 4'd1 == continue_left;
      word_index[unit] = continued ? offset[3:1] : '0;
      word_fragment[unit] = '0;

      // An odd offset in unit 0 closes the word that the last beat opened.
      if (unit == 0 && continued && offset[0]) begin
        word_valid[unit] = 1'b1;
      end

      // unit inside a message that starts here
      for (int message = 0; message < MESSAGES; message++) begin
        for (int header = 0; header <= unit; header++) begin
          if (header_at[message][header] && layout_owned[header][unit]) begin
            word_valid[unit] = layout_valid[header][unit];
            word_pad[unit] = layout_pad[header][unit];
            word_index[unit] = 3'((unit - header) >> 1);
            word_fragment[unit] = 3'(message + 1);
          end
        end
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
    end else if (stage_valid) begin
      continue_active <= continue_active_next;
      continue_left <= continue_left_next;
      continue_total <= continue_total_next;
      drop_burst <= drop_burst_next;
      wait_mark <= wait_mark_next;
    end
  end

endmodule
