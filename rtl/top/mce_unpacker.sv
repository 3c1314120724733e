// Inbound unpacker

module mce_unpacker
  import mce_pkg::*;
(
  input  logic                                          clk_core,
  input  logic                                          rst_n,

  // host stream from the server
  input  logic [AXIS_BITS-1:0]                          s_axis_tdata,
  input  logic [AXIS_BITS/8-1:0]                        s_axis_tkeep,
  input  logic                                          s_axis_tlast,
  input  logic                                          s_axis_tuser,
  input  logic                                          s_axis_tvalid,
  output logic                                          s_axis_tready,

  // inbound bank writes
  output logic [BANKS-1:0]                              ib_wr_en,
  output logic [BANKS*BANK_ADDR_BITS-1:0]               ib_wr_addr,
  output logic [BANKS*WORD_BITS-1:0]                    ib_wr_data,

  // inbound FIFO pointers
  output logic [GLOBAL_CHANNELS*FIFO_POINTER_BITS-1:0]  ib_commit_ptr,
  input  logic [GLOBAL_CHANNELS*FIFO_POINTER_BITS-1:0]  ib_read_ptr,
  output logic [GLOBAL_CHANNELS*FIFO_POINTER_BITS-1:0]  ib_free_words,
  input  logic [PARTITIONS-1:0]                         part_flush,

  // host credit of dropped messages, to the packer
  output logic [AXIS_UNITS/2-1:0]                       discard_valid,
  output logic [AXIS_UNITS/2*$clog2(GLOBAL_CHANNELS)-1:0] discard_channel,
  output logic [AXIS_UNITS/2*WORD_COUNT_BITS-1:0]       discard_words,

  // error counters
  output logic [ERROR_COUNT_BITS-1:0]                   host_drops,
  output logic [ERROR_COUNT_BITS-1:0]                   host_overruns,

  input  logic                                          core_restart
);

  localparam int CHANNEL_INDEX_BITS = $clog2(GLOBAL_CHANNELS);
  localparam int PARTITION_BITS = $clog2(PARTITIONS);
  localparam int BANK_BITS = $clog2(BANKS);
  localparam int MESSAGES = AXIS_UNITS / 2;
  localparam int FRAGMENTS = MESSAGES + 1;
  localparam int INPUT_DEPTH = 4;
  localparam int COMMIT_DELAY = BANK_QUEUE_DEPTH + 2;

  typedef logic [FIFO_POINTER_BITS-1:0] pointer_t;
  typedef logic [CHANNEL_INDEX_BITS-1:0] channel_t;
  typedef logic [AXIS_UNITS-1:0][UNIT_BITS-1:0] beat_t;

  // input registers and queue
  logic [AXIS_BITS-1:0]                 input_data;
  logic [AXIS_BITS/8-1:0]               input_keep;
  logic                                 input_last;
  logic                                 input_user;
  logic                                 input_valid;
  logic                                 ready_seen;
  logic                                 input_accept;
  beat_t [INPUT_DEPTH-1:0]              queue_data;
  logic [INPUT_DEPTH-1:0][3:0]          queue_units;
  logic [INPUT_DEPTH-1:0]               queue_last;
  logic [INPUT_DEPTH-1:0]               queue_user;
  logic [1:0]                           queue_read;
  logic [1:0]                           queue_write;
  logic [2:0]                           queue_count;
  logic [2:0]                           queue_count_next;
  logic [3:0]                           input_units;

  // parse state
  beat_t                                beat;
  logic [3:0]                           beat_units;
  logic                                 beat_last;
  logic                                 beat_user;
  logic                                 continue_active;
  logic [3:0]                           continue_left;
  logic                                 drop_burst;
  logic                                 wait_mark;
  logic                                 parse_take;

  // parse results
  logic                                 parse_keep;
  logic                                 parse_drop_count;
  logic                                 parse_abort;
  logic                                 parse_continue;
  logic [3:0]                           parse_continue_units;
  logic                                 parse_continue_ends;
  logic [MESSAGES-1:0]                  parse_valid;
  logic [MESSAGES-1:0][2:0]             parse_start;
  logic [MESSAGES-1:0][3:0]             parse_length;
  logic [MESSAGES-1:0]                  parse_data;
  logic [MESSAGES-1:0]                  parse_ends;
  logic [MESSAGES-1:0][3:0]             parse_here;
  logic                                 continue_active_next;
  logic [3:0]                           continue_left_next;
  logic                                 drop_burst_next;
  logic                                 wait_mark_next;

  // allocation stage
  logic                                 alloc_valid;
  beat_t                                alloc_beat;
  logic                                 alloc_abort;
  logic                                 alloc_continue;
  logic [3:0]                           alloc_continue_units;
  logic                                 alloc_continue_ends;
  logic [MESSAGES-1:0]                  alloc_message;
  logic [MESSAGES-1:0][2:0]             alloc_start;
  logic [MESSAGES-1:0][3:0]             alloc_length;
  logic [MESSAGES-1:0]                  alloc_data;
  logic [MESSAGES-1:0]                  alloc_ends;
  logic [MESSAGES-1:0][3:0]             alloc_here;
  logic                                 alloc_take;
  logic                                 alloc_stall;
  logic                                 overrun_counted;
  pointer_t [GLOBAL_CHANNELS-1:0]       write_pointer;
  pointer_t [GLOBAL_CHANNELS-1:0]       write_pointer_next;
  pointer_t [GLOBAL_CHANNELS-1:0]       read_pointer;
  pointer_t [GLOBAL_CHANNELS-1:0]       commit_pointer;
  logic [GLOBAL_CHANNELS-1:0]           channel_flush;

  // message that runs into the next beat
  channel_t                             open_channel;
  pointer_t                             open_base;
  logic [3:0]                           open_done;
  logic [3:0]                           open_total;
  logic                                 open_write;
  logic                                 open_record;
  logic                                 open_drop;
  channel_t                             open_channel_next;
  pointer_t                             open_base_next;
  logic [3:0]                           open_done_next;
  logic [3:0]                           open_total_next;
  logic                                 open_write_next;
  logic                                 open_record_next;
  logic                                 open_drop_next;

  // fragments of this beat
  logic [FRAGMENTS-1:0]                 fragment_valid;
  logic [FRAGMENTS-1:0][2:0]            fragment_start;
  logic [FRAGMENTS-1:0][3:0]            fragment_here;
  logic [FRAGMENTS-1:0][3:0]            fragment_done;
  logic [FRAGMENTS-1:0][3:0]            fragment_total;
  channel_t [FRAGMENTS-1:0]             fragment_channel;
  pointer_t [FRAGMENTS-1:0]             fragment_base;
  logic [FRAGMENTS-1:0]                 fragment_write;
  logic [MESSAGES-1:0]                  record_valid;
  logic [MESSAGES-1:0]                  record_keep;
  channel_t [MESSAGES-1:0]              record_channel;
  pointer_t [MESSAGES-1:0]              record_end;
  logic [MESSAGES-1:0][2:0]             record_words;

  // word stage
  logic                                 word_valid;
  beat_t                                word_beat;
  logic [FRAGMENTS-1:0]                 word_fragment_valid;
  logic [FRAGMENTS-1:0][2:0]            word_fragment_start;
  logic [FRAGMENTS-1:0][3:0]            word_fragment_here;
  logic [FRAGMENTS-1:0][3:0]            word_fragment_done;
  logic [FRAGMENTS-1:0][3:0]            word_fragment_total;
  channel_t [FRAGMENTS-1:0]             word_fragment_channel;
  pointer_t [FRAGMENTS-1:0]             word_fragment_base;
  logic [FRAGMENTS-1:0]                 word_fragment_write;
  logic [MESSAGES-1:0]                  word_record_valid;
  logic [MESSAGES-1:0]                  word_record_keep;
  channel_t [MESSAGES-1:0]              word_record_channel;
  pointer_t [MESSAGES-1:0]              word_record_end;
  logic [MESSAGES-1:0][2:0]             word_record_words;
  logic                                 word_take;
  logic [UNIT_BITS-1:0]                 carry_unit;
  logic [UNIT_BITS-1:0]                 carry_unit_next;
  logic [AXIS_UNITS-1:0]                slot_valid;
  logic [AXIS_UNITS-1:0][BANK_BITS-1:0] slot_bank;
  logic [AXIS_UNITS-1:0][BANK_ADDR_BITS-1:0] slot_addr;
  logic [AXIS_UNITS-1:0][WORD_BITS-1:0] slot_data;

  // bank push stage
  logic                                 push_valid;
  logic [AXIS_UNITS-1:0]                push_pending;
  logic [AXIS_UNITS-1:0][BANK_BITS-1:0] push_bank;
  logic [AXIS_UNITS-1:0][BANK_ADDR_BITS-1:0] push_addr;
  logic [AXIS_UNITS-1:0][WORD_BITS-1:0] push_data;
  logic [MESSAGES-1:0]                  push_record_valid;
  logic [MESSAGES-1:0]                  push_record_keep;
  channel_t [MESSAGES-1:0]              push_record_channel;
  pointer_t [MESSAGES-1:0]              push_record_end;
  logic [MESSAGES-1:0][2:0]             push_record_words;
  logic [AXIS_UNITS-1:0]                push_granted;
  logic [BANKS-1:0][1:0]                bank_push;
  logic [BANKS-1:0][1:0][BANK_ADDR_BITS-1:0] bank_push_addr;
  logic [BANKS-1:0][1:0][WORD_BITS-1:0] bank_push_data;
  logic [BANKS-1:0][1:0]                bank_room;
  logic                                 push_done;

  // commit delay
  logic [COMMIT_DELAY-1:0][MESSAGES-1:0] delay_valid;
  logic [COMMIT_DELAY-1:0][MESSAGES-1:0] delay_keep;
  channel_t [COMMIT_DELAY-1:0][MESSAGES-1:0] delay_channel;
  pointer_t [COMMIT_DELAY-1:0][MESSAGES-1:0] delay_end;
  logic [COMMIT_DELAY-1:0][MESSAGES-1:0][2:0] delay_words;

  // unpack the pointer vectors
  always_comb begin
    for (int channel = 0; channel < GLOBAL_CHANNELS; channel++) begin
      read_pointer[channel] = ib_read_ptr[channel*FIFO_POINTER_BITS +: FIFO_POINTER_BITS];
      channel_flush[channel] = part_flush[channel / CHANNELS];
      ib_commit_ptr[channel*FIFO_POINTER_BITS +: FIFO_POINTER_BITS] = commit_pointer[channel];
    end
  end

  // register the stream at the pins
  always_ff @(posedge clk_core) begin
    input_data <= s_axis_tdata;
    input_keep <= s_axis_tkeep;
    input_last <= s_axis_tlast;
    input_user <= s_axis_tuser;
    input_valid <= s_axis_tvalid;
  end

  // A beat was taken when tvalid met the tready that the pin showed in the same cycle.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      ready_seen <= 1'b0;
    end else begin
      ready_seen <= s_axis_tready;
    end
  end

  assign input_accept = input_valid && ready_seen;

  always_comb begin
    input_units = '0;
    for (int unit = 0; unit < AXIS_UNITS; unit++) begin
      if (input_keep[4*unit]) begin
        input_units = 4'(unit + 1);
      end
    end
  end

  // queue the accepted beats
  always_ff @(posedge clk_core) begin
    if (input_accept) begin
      queue_data[queue_write] <= input_data;
      queue_units[queue_write] <= input_units;
      queue_last[queue_write] <= input_last;
      queue_user[queue_write] <= input_user;
    end
  end

  assign queue_count_next = queue_count + 3'(input_accept) - 3'(parse_take);

  // Two beats can still arrive after tready falls: the one in the pin register and the one on the pins.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      queue_read <= '0;
      queue_write <= '0;
      queue_count <= '0;
      s_axis_tready <= 1'b0;
    end else begin
      if (input_accept) begin
        queue_write <= queue_write + 2'd1;
      end
      if (parse_take) begin
        queue_read <= queue_read + 2'd1;
      end
      queue_count <= queue_count_next;
      s_axis_tready <= queue_count_next + 3'(s_axis_tready) <= 3'(INPUT_DEPTH - 1);
    end
  end

  assign beat = queue_data[queue_read];
  assign beat_units = queue_units[queue_read];
  assign beat_last = queue_last[queue_read];
  assign beat_user = queue_user[queue_read];

  // find the message headers of the beat
  always_comb begin
    logic [3:0]  position;
    logic        stop;
    logic [31:0] header;
    logic [3:0]  length;
    logic [4:0]  message_end;
    logic        malformed;
    parse_keep = 1'b0;
    parse_drop_count = 1'b0;
    parse_abort = 1'b0;
    parse_continue = 1'b0;
    parse_continue_units = '0;
    parse_continue_ends = 1'b0;
    parse_valid = '0;
    parse_start = '0;
    parse_length = '0;
    parse_data = '0;
    parse_ends = '0;
    parse_here = '0;
    continue_active_next = continue_active;
    continue_left_next = continue_left;
    drop_burst_next = drop_burst && !beat_user;
    wait_mark_next = wait_mark;
    position = '0;
    stop = 1'b0;
    header = beat[0];

    // wait for the mark, or for a new burst after an error
    if (wait_mark) begin
      if (beat_user && header[HDR_TYPE_LSB +: HDR_TYPE_BITS] == TYPE_MARK) begin
        wait_mark_next = 1'b0;
        parse_keep = 1'b1;
      end
    end else if (drop_burst && !beat_user) begin
      parse_drop_count = 1'b1;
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
      parse_continue = 1'b1;
      if (continue_left <= beat_units) begin
        parse_continue_units = continue_left;
        parse_continue_ends = 1'b1;
        position = continue_left;
        continue_active_next = 1'b0;
      end else begin
        parse_continue_units = beat_units;
        continue_left_next = continue_left - beat_units;
        position = 4'd8;
        if (beat_last) begin
          parse_abort = 1'b1;
          parse_continue = 1'b0;
          parse_drop_count = 1'b1;
          continue_active_next = 1'b0;
        end
      end
    end

    // walk the headers
    for (int message = 0; message < MESSAGES; message++) begin
      header = beat[position[2:0]];
      length = header[HDR_LENGTH_LSB +: HDR_LENGTH_BITS];
      message_end = 5'(position) + 5'd1 + 5'(length);
      malformed = header[HDR_CHANNEL_LSB + HDR_CHANNEL_BITS - 1]
                  || header[HDR_EMPTY_BIT] || header[HDR_EMPTY_BIT + 1]
                  || length == '0 || length > 4'(MAX_PAYLOAD_UNITS)
                  || (header[HDR_TYPE_LSB +: HDR_TYPE_BITS] != TYPE_DATA
                      && header[HDR_TYPE_LSB +: HDR_TYPE_BITS] != TYPE_MARK);
      if (parse_keep && !stop && position < beat_units) begin
        if (malformed) begin
          stop = 1'b1;
          drop_burst_next = 1'b1;
          parse_drop_count = 1'b1;
          continue_active_next = 1'b0;
        end else if (message_end > 5'(beat_units) && beat_last) begin
          stop = 1'b1;
          parse_drop_count = 1'b1;
          continue_active_next = 1'b0;
        end else begin
          parse_valid[message] = 1'b1;
          parse_start[message] = position[2:0];
          parse_length[message] = length;
          parse_data[message] = header[HDR_TYPE_LSB +: HDR_TYPE_BITS] == TYPE_DATA;
          if (message_end <= 5'(beat_units)) begin
            parse_ends[message] = 1'b1;
            parse_here[message] = 4'd1 + length;
            position = message_end[3:0];
          end else begin
            parse_here[message] = beat_units - position;
            continue_active_next = 1'b1;
            continue_left_next = 4'(message_end - 5'(beat_units));
            stop = 1'b1;
          end
        end
      end
    end
  end

  assign parse_take = queue_count != '0 && (!alloc_valid || alloc_take);

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      continue_active <= 1'b0;
      continue_left <= '0;
      drop_burst <= 1'b0;
      wait_mark <= 1'b1;
      host_drops <= '0;
      alloc_valid <= 1'b0;
    end else begin
      if (core_restart) begin
        wait_mark <= 1'b1;
        continue_active <= 1'b0;
        drop_burst <= 1'b0;
      end else if (parse_take) begin
        continue_active <= continue_active_next;
        continue_left <= continue_left_next;
        drop_burst <= drop_burst_next;
        wait_mark <= wait_mark_next;
      end
      if (parse_take && parse_drop_count) begin
        host_drops <= host_drops + 1'b1;
      end
      if (parse_take) begin
        alloc_valid <= 1'b1;
      end else if (alloc_take) begin
        alloc_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (parse_take) begin
      alloc_beat <= beat;
      alloc_abort <= parse_abort;
      alloc_continue <= parse_continue;
      alloc_continue_units <= parse_continue_units;
      alloc_continue_ends <= parse_continue_ends;
      alloc_message <= parse_valid;
      alloc_start <= parse_start;
      alloc_length <= parse_length;
      alloc_data <= parse_data;
      alloc_ends <= parse_ends;
      alloc_here <= parse_here;
    end
  end

  // allocate FIFO space for each message and check the host credit
  always_comb begin
    pointer_t   used;
    logic [2:0] words;
    logic       flush;
    alloc_stall = 1'b0;
    write_pointer_next = write_pointer;
    open_channel_next = open_channel;
    open_base_next = open_base;
    open_done_next = open_done;
    open_total_next = open_total;
    open_write_next = open_write;
    open_record_next = open_record;
    open_drop_next = open_drop;
    fragment_valid = '0;
    fragment_start = '0;
    fragment_here = '0;
    fragment_done = '0;
    fragment_total = '0;
    fragment_channel = '0;
    fragment_base = '0;
    fragment_write = '0;
    record_valid = '0;
    record_keep = '0;
    record_channel = '0;
    record_end = '0;
    record_words = '0;

    // give back the space of a message cut off by a new burst
    if (alloc_abort && open_write) begin
      write_pointer_next[open_channel] = open_base;
    end

    // rest of the message from the last beat
    if (alloc_continue) begin
      flush = open_drop || channel_flush[open_channel];
      fragment_valid[0] = 1'b1;
      fragment_here[0] = alloc_continue_units;
      fragment_done[0] = open_done;
      fragment_total[0] = open_total;
      fragment_channel[0] = open_channel;
      fragment_base[0] = open_base;
      fragment_write[0] = open_write && !flush;
      open_done_next = open_done + alloc_continue_units;
      open_drop_next = flush;
      if (alloc_continue_ends && open_record) begin
        record_valid[0] = 1'b1;
        record_keep[0] = !flush;
        record_channel[0] = open_channel;
        record_words[0] = 3'((open_total + 4'd1) >> 1);
        record_end[0] = open_base + pointer_t'(record_words[0]);
      end
    end

    // Records of new messages stay in stream order. The last new message never ends in a beat that finishes an older one, so the shift fits.
    for (int message = 0; message < MESSAGES; message++) begin
      channel_t   channel;
      logic [1:0] lane;
      channel = alloc_beat[alloc_start[message]][CHANNEL_INDEX_BITS-1:0];
      lane = 2'(message) + 2'(alloc_continue && alloc_continue_ends);
      words = 3'((alloc_length[message] + 4'd2) >> 1);
      flush = channel_flush[channel];
      used = write_pointer_next[channel] - read_pointer[channel];
      fragment_valid[message+1] = alloc_message[message];
      fragment_start[message+1] = alloc_start[message];
      fragment_here[message+1] = alloc_here[message];
      fragment_total[message+1] = 4'd1 + alloc_length[message];
      fragment_channel[message+1] = channel;
      fragment_base[message+1] = write_pointer_next[channel];
      fragment_write[message+1] = alloc_message[message] && alloc_data[message] && !flush;
      if (alloc_message[message] && alloc_data[message]) begin
        if (!flush) begin
          if (7'(used) + 7'(words) > 7'(FIFO_WORDS)) begin
            alloc_stall = 1'b1;
          end
          write_pointer_next[channel] = write_pointer_next[channel] + pointer_t'(words);
        end
        if (alloc_ends[message]) begin
          record_valid[lane] = 1'b1;
          record_keep[lane] = !flush;
          record_channel[lane] = channel;
          record_words[lane] = words;
          record_end[lane] = fragment_base[message+1] + pointer_t'(words);
        end
      end
      if (alloc_message[message] && !alloc_ends[message]) begin
        open_channel_next = channel;
        open_base_next = fragment_base[message+1];
        open_done_next = alloc_here[message];
        open_total_next = 4'd1 + alloc_length[message];
        open_write_next = alloc_data[message] && !flush;
        open_record_next = alloc_data[message];
        open_drop_next = flush;
      end
    end
  end

  assign alloc_take = alloc_valid && !alloc_stall && (!word_valid || word_take);

  // roll back the write pointers of a flushed partition
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      write_pointer <= '0;
      overrun_counted <= 1'b0;
      host_overruns <= '0;
    end else begin
      for (int channel = 0; channel < GLOBAL_CHANNELS; channel++) begin
        if (channel_flush[channel]) begin
          write_pointer[channel] <= commit_pointer[channel];
        end else if (alloc_take) begin
          write_pointer[channel] <= write_pointer_next[channel];
        end
      end
      if (alloc_valid && alloc_stall && !overrun_counted) begin
        host_overruns <= host_overruns + 1'b1;
      end
      overrun_counted <= alloc_valid && alloc_stall;
    end
  end

  always_ff @(posedge clk_core) begin
    if (alloc_take) begin
      open_channel <= open_channel_next;
      open_base <= open_base_next;
      open_done <= open_done_next;
      open_total <= open_total_next;
      open_write <= open_write_next;
      open_record <= open_record_next;
      open_drop <= open_drop_next;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else if (alloc_take) begin
      word_valid <= 1'b1;
    end else if (word_take) begin
      word_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (alloc_take) begin
      word_beat <= alloc_beat;
      word_fragment_valid <= fragment_valid;
      word_fragment_start <= fragment_start;
      word_fragment_here <= fragment_here;
      word_fragment_done <= fragment_done;
      word_fragment_total <= fragment_total;
      word_fragment_channel <= fragment_channel;
      word_fragment_base <= fragment_base;
      word_fragment_write <= fragment_write;
      word_record_valid <= record_valid;
      word_record_keep <= record_keep;
      word_record_channel <= record_channel;
      word_record_end <= record_end;
      word_record_words <= record_words;
    end
  end

  // realign the units into words and place them in their banks
  always_comb begin
    carry_unit_next = carry_unit;
    slot_valid = '0;
    slot_bank = '0;
    slot_addr = '0;
    slot_data = '0;
    for (int unit = 0; unit < AXIS_UNITS; unit++) begin
      logic       owned;
      logic [3:0] index;
      logic [3:0] fragment_end;
      logic       write;
      channel_t   channel;
      logic [4:0] base;
      logic [3:0] total;
      logic [4:0] word;
      owned = 1'b0;
      index = '0;
      fragment_end = '0;
      write = 1'b0;
      channel = '0;
      base = '0;
      total = '0;
      for (int fragment = 0; fragment < FRAGMENTS; fragment++) begin
        if (word_fragment_valid[fragment]
            && 4'(unit) >= 4'(word_fragment_start[fragment])
            && 4'(unit) < 4'(word_fragment_start[fragment]) + word_fragment_here[fragment]) begin
          owned = 1'b1;
          index = word_fragment_done[fragment] + 4'(unit) - 4'(word_fragment_start[fragment]);
          fragment_end = 4'(word_fragment_start[fragment]) + word_fragment_here[fragment];
          write = word_fragment_write[fragment];
          channel = word_fragment_channel[fragment];
          base = word_fragment_base[fragment][4:0];
          total = word_fragment_total[fragment];
        end
      end
      word = base + 5'(index[3:1]);
      if (owned && write) begin
        if (!index[0]) begin
          if (4'(unit) + 4'd1 < fragment_end) begin
            slot_valid[unit] = 1'b1;
            slot_data[unit] = {word_beat[(unit + 1) % AXIS_UNITS], word_beat[unit]};
          end else if (index + 4'd1 == total) begin
            slot_valid[unit] = 1'b1;
            slot_data[unit] = {{UNIT_BITS{1'b0}}, word_beat[unit]};
          end else begin
            carry_unit_next = word_beat[unit];
          end
        end else if (unit == 0) begin
          // the word split across the beats
          slot_valid[unit] = 1'b1;
          slot_data[unit] = {word_beat[0], carry_unit};
        end
      end
      slot_bank[unit] = BANK_BITS'(word) + BANK_BITS'(channel);
      slot_addr[unit] = {channel, word[4:3]};
    end
  end

  assign word_take = word_valid && (!push_valid || push_done);

  always_ff @(posedge clk_core) begin
    if (word_take) begin
      carry_unit <= carry_unit_next;
      push_bank <= slot_bank;
      push_addr <= slot_addr;
      push_data <= slot_data;
      push_record_valid <= word_record_valid;
      push_record_keep <= word_record_keep;
      push_record_channel <= word_record_channel;
      push_record_end <= word_record_end;
      push_record_words <= word_record_words;
    end
  end

  // push up to two words a cycle into each bank queue, the lowest slots first
  always_comb begin
    push_granted = '0;
    bank_push = '0;
    bank_push_addr = '0;
    bank_push_data = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int unit = 0; unit < AXIS_UNITS; unit++) begin
        if (push_valid && push_pending[unit] && push_bank[unit] == BANK_BITS'(bank)) begin
          if (!bank_push[bank][0] && bank_room[bank][0]) begin
            bank_push[bank][0] = 1'b1;
            bank_push_addr[bank][0] = push_addr[unit];
            bank_push_data[bank][0] = push_data[unit];
            push_granted[unit] = 1'b1;
          end else if (bank_push[bank][0] && !bank_push[bank][1] && bank_room[bank][1]) begin
            bank_push[bank][1] = 1'b1;
            bank_push_addr[bank][1] = push_addr[unit];
            bank_push_data[bank][1] = push_data[unit];
            push_granted[unit] = 1'b1;
          end
        end
      end
    end
  end

  assign push_done = (push_pending & ~push_granted) == '0;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      push_valid <= 1'b0;
      push_pending <= '0;
    end else if (word_take) begin
      push_valid <= 1'b1;
      push_pending <= slot_valid;
    end else begin
      if (push_done) begin
        push_valid <= 1'b0;
      end
      push_pending <= push_pending & ~push_granted;
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_queue
    mce_unpack_queue u_queue (
      .clk_core  (clk_core),
      .rst_n     (rst_n),
      .push      (bank_push[bank]),
      .push_addr (bank_push_addr[bank]),
      .push_data (bank_push_data[bank]),
      .room      (bank_room[bank]),
      .wr_en     (ib_wr_en[bank]),
      .wr_addr   (ib_wr_addr[bank*BANK_ADDR_BITS +: BANK_ADDR_BITS]),
      .wr_data   (ib_wr_data[bank*WORD_BITS +: WORD_BITS])
    );
  end

  // Delay each commit past the deepest queue, so every word of the message is in its bank first.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      delay_valid <= '0;
    end else begin
      delay_valid <= {delay_valid[COMMIT_DELAY-2:0], (push_valid && push_done) ? push_record_valid : '0};
    end
  end

  always_ff @(posedge clk_core) begin
    delay_keep <= {delay_keep[COMMIT_DELAY-2:0], push_record_keep};
    delay_channel <= {delay_channel[COMMIT_DELAY-2:0], push_record_channel};
    delay_end <= {delay_end[COMMIT_DELAY-2:0], push_record_end};
    delay_words <= {delay_words[COMMIT_DELAY-2:0], push_record_words};
  end

  // commit whole messages, or hand a dropped one back as host credit
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      commit_pointer <= '0;
      discard_valid <= '0;
    end else begin
      for (int message = 0; message < MESSAGES; message++) begin
        logic keep;
        keep = delay_keep[COMMIT_DELAY-1][message] && !channel_flush[delay_channel[COMMIT_DELAY-1][message]];
        if (delay_valid[COMMIT_DELAY-1][message] && keep) begin
          commit_pointer[delay_channel[COMMIT_DELAY-1][message]] <= delay_end[COMMIT_DELAY-1][message];
        end
        discard_valid[message] <= delay_valid[COMMIT_DELAY-1][message] && !keep;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    for (int message = 0; message < MESSAGES; message++) begin
      discard_channel[message*CHANNEL_INDEX_BITS +: CHANNEL_INDEX_BITS] <= delay_channel[COMMIT_DELAY-1][message];
      discard_words[message*WORD_COUNT_BITS +: WORD_COUNT_BITS] <= delay_words[COMMIT_DELAY-1][message];
    end
  end

  // report the free words per channel
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      ib_free_words <= {GLOBAL_CHANNELS{FIFO_POINTER_BITS'(FIFO_WORDS)}};
    end else begin
      for (int channel = 0; channel < GLOBAL_CHANNELS; channel++) begin
        ib_free_words[channel*FIFO_POINTER_BITS +: FIFO_POINTER_BITS]
          <= pointer_t'(FIFO_WORDS) - (write_pointer[channel] - read_pointer[channel]);
      end
    end
  end

endmodule
