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
  output logic [GLOBAL_CHANNELS*$clog2(BANKS)-1:0]      ib_bank_rotation,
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
  localparam int INPUT_DEPTH = 3;
  localparam int STORE_DEPTH = INPUT_DEPTH + 1;
  localparam int COMMIT_DELAY = 1;

  // Free words are kept up to 15, above the 9 words that one beat can ask of a channel.
  localparam int FREE_BITS = 4;

  typedef logic [FIFO_POINTER_BITS-1:0] pointer_t;
  typedef logic [CHANNEL_INDEX_BITS-1:0] channel_t;
  typedef logic [FREE_BITS-1:0] free_t;
  typedef logic [AXIS_UNITS-1:0][UNIT_BITS-1:0] beat_t;

  // parsed beat waiting for its FIFO space
  typedef struct packed {
    logic                                 cut;
    logic                                 continue_valid;
    logic                                 continue_ends;
    logic [MESSAGES-1:0]                  message_valid;
    logic [MESSAGES-1:0]                  message_data;
    logic [MESSAGES-1:0]                  message_ends;
    channel_t [MESSAGES-1:0]              message_channel;
    logic [MESSAGES-1:0][2:0]             message_words;
    logic [AXIS_UNITS-1:0]                word_valid;
    logic [AXIS_UNITS-1:0]                word_pad;
    logic                                 word_split;
    logic [AXIS_UNITS-1:0][2:0]           word_fragment;
    logic [AXIS_UNITS-1:0][2:0]           word_index;
  } entry_t;

  // commit of a whole message
  typedef struct packed {
    logic                                 valid;
    logic                                 keep;
    channel_t                             channel;
    pointer_t                             end_pointer;
    logic [WORD_COUNT_BITS-1:0]           words;
  } record_t;

  // input registers and queue
  logic [AXIS_BITS-1:0]                 input_data;
  logic [AXIS_BITS/8-1:0]               input_keep;
  logic                                 input_last;
  logic                                 input_user;
  logic                                 input_valid;
  logic                                 ready_seen;
  logic                                 input_accept;
  logic [3:0]                           input_units;
  beat_t                                parse_data;
  entry_t                               parsed;
  logic                                 parse_store;
  logic                                 parse_drop;
  logic                                 drop_event;
  entry_t [INPUT_DEPTH-1:0]             queue_entry;
  logic [1:0]                           queue_read;
  logic [1:0]                           queue_write;
  logic [2:0]                           queue_count;
  logic [2:0]                           queue_count_next;
  entry_t                               queue_head;
  beat_t [STORE_DEPTH-1:0]              store_data;
  logic [1:0]                           store_write;
  logic [1:0]                           store_read;
  beat_t                                head_data;
  entry_t                               head_source;
  logic                                 head_free;
  logic                                 head_load;
  logic                                 head_bypass;
  logic                                 queue_store;
  logic                                 queue_take;

  // messages of a flushed partition that wait ahead of the allocation
  logic [MESSAGES-1:0]                  parsed_drop;
  logic [INPUT_DEPTH-1:0][MESSAGES-1:0] queue_drop;
  logic [INPUT_DEPTH-1:0][MESSAGES-1:0] queue_drop_now;
  logic [MESSAGES-1:0]                  source_drop;
  logic [MESSAGES-1:0]                  head_drop;

  // beat at the queue head, with its channels decoded
  entry_t                               head;
  logic                                 head_valid;
  logic                                 head_valid_next;
  logic [MESSAGES-1:0][GLOBAL_CHANNELS-1:0] head_channel_hot;
  logic [MESSAGES-1:0][MESSAGES-1:0]    head_shared;
  logic [MESSAGES-1:0][3:0]             head_offset;
  logic [MESSAGES-1:0]                  head_alone;
  logic [MESSAGES-1:0]                  head_empty;
  logic [MESSAGES-1:0][BANK_BITS-1:0]   head_start_bank;
  logic [BANK_BITS-1:0]                 load_count;
  logic [MESSAGES-1:0]                  source_alone;
  logic [MESSAGES-1:0]                  source_empty;
  logic [MESSAGES-1:0][BANK_BITS-1:0]   source_first_unit;
  logic [MESSAGES-1:0][3:0]             head_need;
  logic                                 open_next_valid;
  channel_t                             open_next_channel;
  logic                                 open_move;
  logic [MESSAGES-1:0]                  open_match;
  logic [MESSAGES-1:0][GLOBAL_CHANNELS-1:0] source_channel_hot;
  logic [MESSAGES-1:0]                  source_open;
  logic [MESSAGES-1:0][MESSAGES-1:0]    source_same;
  free_t [MESSAGES-1:0]                 source_keep;
  free_t [MESSAGES-1:0]                 source_taken;
  free_t [MESSAGES-1:0]                 held_keep;
  free_t [MESSAGES-1:0]                 head_free_words;

  // FIFO space of the head beat
  pointer_t [GLOBAL_CHANNELS-1:0]       write_pointer;
  pointer_t [GLOBAL_CHANNELS-1:0]       read_pointer;
  pointer_t [GLOBAL_CHANNELS-1:0]       read_pointer_copy;
  pointer_t [GLOBAL_CHANNELS-1:0]       channel_used;
  free_t [GLOBAL_CHANNELS-1:0]          free_keep;
  pointer_t [GLOBAL_CHANNELS-1:0]       commit_pointer;
  logic [GLOBAL_CHANNELS-1:0][BANK_BITS-1:0] bank_rotation;
  logic [GLOBAL_CHANNELS-1:0]           channel_empty;
  logic [GLOBAL_CHANNELS-1:0]           channel_written;
  logic [MESSAGES-1:0]                  message_rotate;
  logic [MESSAGES-1:0][BANK_BITS-1:0]   message_rotation;
  logic [BANK_BITS-1:0]                 open_rotation;
  logic [PARTITIONS-1:0]                flush_alloc;
  logic [PARTITIONS-1:0]                flush_pointer;
  logic [PARTITIONS-1:0]                flush_commit;
  logic [PARTITIONS-1:0]                flush_hold;
  logic [PARTITIONS-1:0]                flush_recent;
  logic [GLOBAL_CHANNELS-1:0]           channel_flush;
  logic                                 continue_flush;
  logic                                 continue_write;
  logic                                 abort_rollback;
  logic [MESSAGES-1:0]                  message_write;
  pointer_t [MESSAGES-1:0]              message_used;
  pointer_t [MESSAGES-1:0]              message_offset;
  pointer_t [MESSAGES-1:0]              message_need;
  pointer_t [MESSAGES-1:0]              message_base;
  pointer_t [MESSAGES-1:0]              message_end;
  logic [MESSAGES-1:0]                  message_last;
  free_t [MESSAGES-1:0]                 message_free_after;
  free_t                                open_free;
  pointer_t                             open_used_next;
  logic                                 alloc_stall;
  logic                                 alloc_take;
  logic                                 overrun_counted;
  logic                                 overrun_event;
  record_t [MESSAGES-1:0]               record;
  logic [AXIS_UNITS-1:0]                word_write;
  logic [AXIS_UNITS-1:0][BANK_BITS-1:0] word_bank;
  logic [AXIS_UNITS-1:0][BANK_ADDR_BITS-1:0] word_addr;

  // message that runs into the next beat
  channel_t                             open_channel;
  logic [GLOBAL_CHANNELS-1:0]           open_channel_hot;
  pointer_t                             open_used;
  pointer_t                             open_base;
  logic [WORD_COUNT_BITS-1:0]           open_words;
  logic                                 open_write;
  logic                                 open_record;
  logic                                 open_drop;

  // beat being written into the banks
  beat_t                                beat;
  logic                                 beat_load;
  logic [UNIT_BITS-1:0]                 last_unit;
  logic [UNIT_BITS-1:0]                 carry_unit;
  logic                                 beat_split;
  logic [AXIS_UNITS-1:0]                beat_pad;
  logic [AXIS_UNITS-1:0]                beat_pending;
  logic [AXIS_UNITS-1:0][BANK_BITS-1:0] beat_bank;
  logic [AXIS_UNITS-1:0][BANK_ADDR_BITS-1:0] beat_addr;
  record_t [MESSAGES-1:0]               beat_record;
  logic [AXIS_UNITS-1:0][WORD_BITS-1:0] beat_word;
  logic [BANKS-1:0][AXIS_UNITS-1:0]     bank_hit;
  logic [BANKS-1:0][AXIS_UNITS-1:0]     bank_taken;
  logic [AXIS_UNITS-1:0]                taken;
  logic                                 beat_done;
  logic [BANKS-1:0][1:0]                pending_low;
  logic [BANKS-1:0][2:0]                pending_high;
  logic [BANKS-1:0][1:0]                load_low;
  logic [BANKS-1:0][2:0]                load_high;
  logic [BANKS-1:0]                     bank_holding;
  logic [BANKS-1:0]                     bank_clears;

  // commit delay
  record_t [COMMIT_DELAY-1:0][MESSAGES-1:0] delay_record;

  // cap the free words of a channel
  function automatic free_t free_of(input logic [6:0] used);
    logic [6:0] free;
    free = 7'(FIFO_WORDS) - used;
    if (used >= 7'(FIFO_WORDS)) begin
      free = '0;
    end else if (free > 7'((1 << FREE_BITS) - 1)) begin
      free = 7'((1 << FREE_BITS) - 1);
    end
    return free_t'(free);
  endfunction

  // Register the flush beside the unpacker, once each for the allocation, the channel pointers and
  // the commit. The keep attribute stops synthesis from merging the copies with each other or with
  // those of the fetch, which would bring back one flop driving all of them across the die.
  (* keep *)
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      flush_alloc <= '1;
    end else begin
      flush_alloc <= part_flush;
    end
  end

  (* keep *)
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      flush_pointer <= '1;
    end else begin
      flush_pointer <= part_flush;
    end
  end

  (* keep *)
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      flush_commit <= '1;
    end else begin
      flush_commit <= part_flush;
    end
  end

  // A fourth copy marks the beats that wait ahead of the allocation. The recent form adds the
  // cycle before, so a beat counts as flushed from the pin register on.
  (* keep *)
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      flush_hold <= '1;
      flush_recent <= '1;
    end else begin
      flush_hold <= part_flush;
      flush_recent <= part_flush | flush_hold;
    end
  end

  // unpack the pointer vectors
  always_comb begin
    for (int channel = 0; channel < GLOBAL_CHANNELS; channel++) begin
      read_pointer[channel] = ib_read_ptr[channel*FIFO_POINTER_BITS +: FIFO_POINTER_BITS];
      channel_flush[channel] = flush_alloc[channel / CHANNELS];
      ib_commit_ptr[channel*FIFO_POINTER_BITS +: FIFO_POINTER_BITS] = commit_pointer[channel];
      ib_bank_rotation[channel*BANK_BITS +: BANK_BITS] = bank_rotation[channel];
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

  // count the used units
  always_comb begin
    input_units = '0;
    for (int unit = 0; unit < AXIS_UNITS; unit++) begin
      if (input_keep[4*unit]) begin
        input_units = 4'(unit + 1);
      end
    end
  end

  // parse each beat as it arrives
  mce_unpack_parse u_parse (
    .clk_core        (clk_core),
    .rst_n           (rst_n),
    .core_restart    (core_restart),
    .beat_valid      (input_accept),
    .beat_data       (input_data),
    .beat_units      (input_units),
    .beat_last       (input_last),
    .beat_user       (input_user),
    .parse_store     (parse_store),
    .parse_drop      (parse_drop),
    .parse_abort     (parsed.cut),
    .continue_valid  (parsed.continue_valid),
    .continue_ends   (parsed.continue_ends),
    .message_valid   (parsed.message_valid),
    .message_data    (parsed.message_data),
    .message_ends    (parsed.message_ends),
    .message_channel (parsed.message_channel),
    .message_words   (parsed.message_words),
    .word_valid      (parsed.word_valid),
    .word_pad        (parsed.word_pad),
    .word_split      (parsed.word_split),
    .word_fragment   (parsed.word_fragment),
    .word_index      (parsed.word_index)
  );

  // follow the parser's decode stage
  always_ff @(posedge clk_core) begin
    parse_data <= input_data;
  end

  // count the dropped beats a cycle late
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      drop_event <= 1'b0;
      host_drops <= '0;
    end else begin
      drop_event <= parse_drop;
      if (drop_event) begin
        host_drops <= host_drops + 1'b1;
      end
    end
  end

  // queue the kept beats that cannot go straight to the head
  assign head_free = !head_valid || alloc_take;
  assign head_bypass = parse_store && queue_count == '0 && head_free;
  assign queue_store = parse_store && !head_bypass;
  assign queue_take = queue_count != '0 && head_free;
  assign head_load = queue_take || head_bypass;

  // The free entry at the write index takes every kept beat, so the late take stays off its enable.
  always_ff @(posedge clk_core) begin
    if (parse_store) begin
      queue_entry[queue_write] <= parsed;
    end
  end

  assign queue_count_next = queue_count + 3'(queue_store) - 3'(queue_take);

  // Keep the beat data in a store of its own, written in stream order and read at the head. A
  // taken beat then moves one read index instead of loading 256 head flops from the late take.
  always_ff @(posedge clk_core) begin
    if (parse_store) begin
      store_data[store_write] <= parse_data;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      store_write <= '0;
      store_read <= '0;
    end else begin
      if (parse_store) begin
        store_write <= store_write + 2'd1;
      end
      if (alloc_take) begin
        store_read <= store_read + 2'd1;
      end
    end
  end

  assign head_data = store_data[store_read];

  // Three beats can still arrive after tready falls: the ones on the pins, in the pin register and
  // in the parser's decode stage. The head register holds one more beat than the queue.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      queue_read <= '0;
      queue_write <= '0;
      queue_count <= '0;
      s_axis_tready <= 1'b0;
    end else begin
      if (queue_store) begin
        queue_write <= (queue_write == 2'(INPUT_DEPTH - 1)) ? '0 : queue_write + 2'd1;
      end
      if (queue_take) begin
        queue_read <= (queue_read == 2'(INPUT_DEPTH - 1)) ? '0 : queue_read + 2'd1;
      end
      queue_count <= queue_count_next;
      s_axis_tready <= queue_count_next + 3'(head_valid_next) + 3'(input_accept) + 3'(s_axis_tready) <= 3'(INPUT_DEPTH);
    end
  end

  // Mark the messages of a partition that flushes while they wait ahead of the allocation. A beat
  // held behind another partition's overrun can outlast the flush, and its messages must still go.
  always_comb begin
    for (int message = 0; message < MESSAGES; message++) begin
      parsed_drop[message] = flush_recent[parsed.message_channel[message][CHANNEL_INDEX_BITS-1 -: PARTITION_BITS]];
      for (int entry = 0; entry < INPUT_DEPTH; entry++) begin
        queue_drop_now[entry][message] = queue_drop[entry][message]
                                         || flush_hold[queue_entry[entry].message_channel[message][CHANNEL_INDEX_BITS-1 -: PARTITION_BITS]];
      end
      source_drop[message] = (queue_count != '0) ? queue_drop_now[queue_read][message] : parsed_drop[message];
    end
  end

  always_ff @(posedge clk_core) begin
    for (int entry = 0; entry < INPUT_DEPTH; entry++) begin
      if (parse_store && queue_write == 2'(entry)) begin
        queue_drop[entry] <= parsed_drop;
      end else begin
        queue_drop[entry] <= queue_drop_now[entry];
      end
    end
  end

  always_ff @(posedge clk_core) begin
    for (int message = 0; message < MESSAGES; message++) begin
      if (head_load) begin
        head_drop[message] <= source_drop[message];
      end else begin
        head_drop[message] <= head_drop[message] || flush_hold[head.message_channel[message][CHANNEL_INDEX_BITS-1 -: PARTITION_BITS]];
      end
    end
  end

  // move the oldest beat into the head register, or the parsed one when the queue is empty
  assign queue_head = queue_entry[queue_read];
  assign head_source = (queue_count != '0) ? queue_head : parsed;

  assign head_valid_next = head_free ? head_load : head_valid;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
    end
  end

  // compare the incoming beat's channels with the open message and the head beat
  always_comb begin
    for (int message = 0; message < MESSAGES; message++) begin
      source_channel_hot[message] = GLOBAL_CHANNELS'(1) << head_source.message_channel[message];
      source_open[message] = head_source.message_channel[message] == open_channel;
      for (int other = 0; other < MESSAGES; other++) begin
        source_same[message][other] = head_source.message_channel[message] == head.message_channel[other];
      end
    end
  end

  // Find the incoming messages that may start their channel on a bank of their own. The channel
  // must be empty, and must not be written by the head beat, whose take can come in this cycle.
  always_comb begin
    for (int message = 0; message < MESSAGES; message++) begin
      logic touched;
      touched = source_open[message];
      source_alone[message] = 1'b1;
      for (int other = 0; other < MESSAGES; other++) begin
        if (source_same[message][other] && head.message_valid[other] && head.message_data[other]) begin
          touched = 1'b1;
        end
        if (other != message && head_source.message_valid[other] && head_source.message_data[other]
            && head_source.message_channel[other] == head_source.message_channel[message]) begin
          source_alone[message] = 1'b0;
        end
      end
      source_empty[message] = |(source_channel_hot[message] & channel_empty) && !touched;

      // first unit of the message
      source_first_unit[message] = '0;
      for (int unit = AXIS_UNITS - 1; unit >= 0; unit--) begin
        if (head_source.word_fragment[unit] == 3'(message + 1)) begin
          source_first_unit[message] = BANK_BITS'(unit);
        end
      end
    end
  end

  // Start such a message on the bank of its first unit, turned by the count of loaded beats. Two
  // messages of one beat then never share a bank, and the banks move on from beat to beat.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      load_count <= '0;
    end else if (head_load) begin
      load_count <= load_count + 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    for (int message = 0; message < MESSAGES; message++) begin
      if (head_load) begin
        head_alone[message] <= source_alone[message];
        head_empty[message] <= source_empty[message];
        head_start_bank[message] <= source_first_unit[message] + load_count;
      end else begin
        head_empty[message] <= |(head_channel_hot[message] & channel_empty);
      end
    end
  end

  // Decode each channel, mark the earlier data messages of the same channel in the beat and add
  // up their words. A flush covers a whole channel, so it cannot split such a group. At most 4
  // earlier words and 9 in all fall on one channel in a beat.
  always_ff @(posedge clk_core) begin
    if (head_load) begin
      head <= head_source;
      for (int message = 0; message < MESSAGES; message++) begin
        logic [3:0] offset;
        offset = '0;
        head_channel_hot[message] <= source_channel_hot[message];
        for (int earlier = 0; earlier < MESSAGES; earlier++) begin
          logic shared;
          shared = earlier < message
                   && head_source.message_valid[earlier]
                   && head_source.message_data[earlier]
                   && head_source.message_channel[earlier] == head_source.message_channel[message];
          head_shared[message][earlier] <= shared;
          if (shared) begin
            offset = offset + 4'(head_source.message_words[earlier]);
          end
        end
        head_offset[message] <= offset;
        head_need[message] <= offset + 4'(head_source.message_words[message]);
      end
    end
  end

  // find the message that runs on from the head beat
  always_comb begin
    open_next_valid = 1'b0;
    open_next_channel = open_channel;
    for (int message = 0; message < MESSAGES; message++) begin
      if (head.message_valid[message] && !head.message_ends[message]) begin
        open_next_valid = 1'b1;
        open_next_channel = head.message_channel[message];
      end
    end
  end

  assign open_move = alloc_take && open_next_valid;

  // Compare the head's channels with the open channel a cycle ahead, for both outcomes of the
  // take, so the rollback check starts from flops.
  always_ff @(posedge clk_core) begin
    for (int message = 0; message < MESSAGES; message++) begin
      logic source_next;
      logic head_next;
      source_next = head_source.message_channel[message] == open_next_channel;
      head_next = head.message_channel[message] == open_next_channel;
      if (head_load) begin
        open_match[message] <= open_move ? source_next : source_open[message];
      end else if (open_move) begin
        open_match[message] <= head_next;
      end
    end
  end

  // copy the read pointers, which only lag and so only make the check stricter
  always_ff @(posedge clk_core) begin
    read_pointer_copy <= read_pointer;
  end

  // measure the used and free words of every channel in parallel
  always_comb begin
    for (int channel = 0; channel < GLOBAL_CHANNELS; channel++) begin
      channel_used[channel] = write_pointer[channel] - read_pointer_copy[channel];
      free_keep[channel] = free_of(7'(channel_used[channel]));
    end
  end

  // widen the word counts of each message's channel
  always_comb begin
    for (int message = 0; message < MESSAGES; message++) begin
      message_offset[message] = pointer_t'(head_offset[message]);
      message_need[message] = pointer_t'(head_need[message]);
    end
  end

  // allocate FIFO space for the messages of the head beat and check the host credit
  always_comb begin
    continue_flush = open_drop || channel_flush[open_channel];
    continue_write = open_write && !continue_flush;
    abort_rollback = head.cut && open_write && !open_drop;
    alloc_stall = 1'b0;
    for (int message = 0; message < MESSAGES; message++) begin
      channel_t channel;
      pointer_t start;
      pointer_t used;
      free_t    free;
      channel = head.message_channel[message];
      message_write[message] = head.message_valid[message] && head.message_data[message] && !channel_flush[channel] && !head_drop[message];
      message_rotate[message] = message_write[message] && head_empty[message] && head_alone[message];

      // select the channel's pointer and fill by its one-hot code
      start = '0;
      used = '0;
      free = head_free_words[message];
      for (int select = 0; select < GLOBAL_CHANNELS; select++) begin
        if (head_channel_hot[message][select]) begin
          start = start | write_pointer[select];
          used = used | channel_used[select];
        end
      end

      // A new burst gives back the space of the message that it cut off.
      if (abort_rollback && open_match[message]) begin
        start = open_base;
        used = open_used;
        free = open_free;
      end

      // place the message behind earlier ones of its channel in this beat
      message_used[message] = used;
      message_base[message] = start + message_offset[message];
      message_end[message] = start + message_need[message];
      message_free_after[message] = free_of(7'(used) + 7'(message_need[message]));

      // check the credit against the registered free words
      if (message_write[message] && message_need[message] > pointer_t'(free)) begin
        alloc_stall = 1'b1;
      end
    end
  end

  // select the bank rotation of each message's channel and of the open message
  always_comb begin
    open_rotation = '0;
    for (int channel = 0; channel < GLOBAL_CHANNELS; channel++) begin
      if (open_channel_hot[channel]) begin
        open_rotation = open_rotation | bank_rotation[channel];
      end
    end
    for (int message = 0; message < MESSAGES; message++) begin
      message_rotation[message] = '0;
      for (int channel = 0; channel < GLOBAL_CHANNELS; channel++) begin
        if (head_channel_hot[message][channel]) begin
          message_rotation[message] = message_rotation[message] | bank_rotation[channel];
        end
      end
    end
  end

  // find the last message of each channel in the beat
  always_comb begin
    for (int message = 0; message < MESSAGES; message++) begin
      message_last[message] = 1'b1;
      for (int later = message + 1; later < MESSAGES; later++) begin
        if (head_shared[later][message] && head.message_valid[later] && head.message_data[later]) begin
          message_last[message] = 1'b0;
        end
      end
    end
  end

  // Keep the free words of each head message's channel in a flop, so that the credit check needs
  // neither a subtraction behind the pointers nor a channel select. The value is formed for a new
  // beat after a take, for a new beat without one and for a held beat, and the take and the load
  // only select between them. It lags the read pointers by two cycles, which only makes the check
  // stricter.
  always_comb begin
    for (int message = 0; message < MESSAGES; message++) begin
      source_keep[message] = '0;
      held_keep[message] = '0;
      for (int channel = 0; channel < GLOBAL_CHANNELS; channel++) begin
        if (source_channel_hot[message][channel]) begin
          source_keep[message] = source_keep[message] | free_keep[channel];
        end
        if (head_channel_hot[message][channel]) begin
          held_keep[message] = held_keep[message] | free_keep[channel];
        end
      end

      // apply the take of the current beat to the incoming one
      source_taken[message] = source_keep[message];
      if (!flush_pointer[head_source.message_channel[message][CHANNEL_INDEX_BITS-1 -: PARTITION_BITS]]) begin
        if (abort_rollback && source_open[message]) begin
          source_taken[message] = open_free;
        end
        for (int other = 0; other < MESSAGES; other++) begin
          if (message_write[other] && message_last[other] && source_same[message][other]) begin
            source_taken[message] = message_free_after[other];
          end
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    for (int message = 0; message < MESSAGES; message++) begin
      if (head_load) begin
        head_free_words[message] <= alloc_take ? source_taken[message] : source_keep[message];
      end else begin
        head_free_words[message] <= held_keep[message];
      end
    end
  end

  // place every word in its bank and row
  always_comb begin
    for (int unit = 0; unit < AXIS_UNITS; unit++) begin
      channel_t               channel;
      logic [4:0]             base;
      logic                   write;
      logic                   rotate;
      logic [BANK_BITS-1:0]   rotation;
      logic [BANK_BITS-1:0]   start_bank;
      logic [4:0]             index;
      channel = open_channel;
      base = open_base[4:0];
      write = continue_write;
      rotate = 1'b0;
      rotation = open_rotation;
      start_bank = '0;
      for (int message = 0; message < MESSAGES; message++) begin
        if (head.word_fragment[unit] == 3'(message + 1)) begin
          channel = head.message_channel[message];
          base = message_base[message][4:0];
          write = message_write[message];
          rotate = message_rotate[message];
          rotation = message_rotation[message];
          start_bank = head_start_bank[message];
        end
      end
      index = base + 5'(head.word_index[unit]);
      word_write[unit] = head.word_valid[unit] && write;
      word_bank[unit] = rotate ? start_bank + BANK_BITS'(head.word_index[unit]) : index[BANK_BITS-1:0] + rotation;
      word_addr[unit] = {channel, index[4:3]};
    end
  end

  // record the messages that end in the beat, in stream order
  always_comb begin
    logic [1:0] lane;
    record = '0;
    if (head.continue_valid && head.continue_ends && open_record) begin
      record[0].valid = 1'b1;
      record[0].keep = !continue_flush;
      record[0].channel = open_channel;
      record[0].end_pointer = open_base + pointer_t'(open_words);
      record[0].words = open_words;
    end
    for (int message = 0; message < MESSAGES; message++) begin
      lane = 2'(message) + 2'(head.continue_valid && head.continue_ends);
      if (head.message_valid[message] && head.message_ends[message] && head.message_data[message]) begin
        record[lane].valid = 1'b1;
        record[lane].keep = message_write[message];
        record[lane].channel = head.message_channel[message];
        record[lane].end_pointer = message_end[message];
        record[lane].words = head.message_words[message];
      end
    end
  end

  assign alloc_take = head_valid && !alloc_stall && beat_done;

  // move the write pointers, and roll back those of a flushed partition
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else begin
      for (int channel = 0; channel < GLOBAL_CHANNELS; channel++) begin
        if (flush_pointer[channel / CHANNELS]) begin
          write_pointer[channel] <= commit_pointer[channel];
        end else if (alloc_take) begin
          if (abort_rollback && open_channel_hot[channel]) begin
            write_pointer[channel] <= open_base;
          end
          for (int message = 0; message < MESSAGES; message++) begin
            if (message_write[message] && head_channel_hot[message][channel]) begin
              write_pointer[channel] <= message_end[message];
            end
          end
        end
      end
    end
  end

  // Turn a channel that starts on a bank of its own. Its FIFO is empty, so no word that the fetch
  // has still to read was placed by the old rotation.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      for (int channel = 0; channel < GLOBAL_CHANNELS; channel++) begin
        bank_rotation[channel] <= BANK_BITS'(channel);
      end
    end else if (alloc_take) begin
      for (int channel = 0; channel < GLOBAL_CHANNELS; channel++) begin
        for (int message = 0; message < MESSAGES; message++) begin
          if (message_rotate[message] && head_channel_hot[message][channel]) begin
            bank_rotation[channel] <= head_start_bank[message] - message_base[message][BANK_BITS-1:0];
          end
        end
      end
    end
  end

  // Mark the empty channels. The copied read pointer lags, so a channel is marked empty late,
  // and a write clears the mark at once.
  always_comb begin
    for (int channel = 0; channel < GLOBAL_CHANNELS; channel++) begin
      channel_written[channel] = alloc_take && continue_write && open_channel_hot[channel];
      for (int message = 0; message < MESSAGES; message++) begin
        if (alloc_take && message_write[message] && head_channel_hot[message][channel]) begin
          channel_written[channel] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      channel_empty <= '1;
    end else begin
      for (int channel = 0; channel < GLOBAL_CHANNELS; channel++) begin
        channel_empty[channel] <= !channel_written[channel] && write_pointer[channel] == read_pointer_copy[channel];
      end
    end
  end

  // count each overrun once, a cycle late
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      overrun_counted <= 1'b0;
      overrun_event <= 1'b0;
      host_overruns <= '0;
    end else begin
      overrun_event <= head_valid && alloc_stall && !overrun_counted;
      overrun_counted <= head_valid && alloc_stall;
      if (overrun_event) begin
        host_overruns <= host_overruns + 1'b1;
      end
    end
  end

  // keep the message that runs on
  always_ff @(posedge clk_core) begin
    if (alloc_take) begin
      for (int message = 0; message < MESSAGES; message++) begin
        if (head.message_valid[message] && !head.message_ends[message]) begin
          open_channel <= head.message_channel[message];
          open_channel_hot <= head_channel_hot[message];
          open_base <= message_base[message];
          open_words <= head.message_words[message];
          open_write <= message_write[message];
          open_record <= head.message_data[message];
        end
      end
    end
  end

  // Keep the used words below the open message in a flop. It is loaded with the message and then
  // follows the copied read pointer a cycle late, which only makes the check stricter. Its free
  // words are registered beside it for the rollback.
  always_comb begin
    logic     taken_open;
    pointer_t open_read;
    taken_open = 1'b0;
    open_read = '0;
    open_used_next = '0;
    for (int message = 0; message < MESSAGES; message++) begin
      if (alloc_take && head.message_valid[message] && !head.message_ends[message]) begin
        taken_open = 1'b1;
        open_used_next = message_used[message] + message_offset[message];
      end
    end
    if (!taken_open) begin
      for (int channel = 0; channel < GLOBAL_CHANNELS; channel++) begin
        if (open_channel_hot[channel]) begin
          open_read = open_read | read_pointer_copy[channel];
        end
      end
      open_used_next = open_base - open_read;
    end
  end

  always_ff @(posedge clk_core) begin
    open_used <= open_used_next;
    open_free <= free_of(7'(open_used_next));
  end

  // A flush at any time while the message is open rolls back its space, so the rest of it is dropped.
  always_ff @(posedge clk_core) begin
    if (alloc_take && |(head.message_valid & ~head.message_ends)) begin
      open_drop <= |(head.message_valid & ~head.message_ends & ~message_write & head.message_data);
    end else if (channel_flush[open_channel]) begin
      open_drop <= 1'b1;
    end
  end

  // Count the words of the beat that each bank still has to take, by half of the beat. A bank's
  // queue takes one word a cycle from the three low units, and one from the five high units
  // unless it holds a word and takes a low one as well. So the bank takes all it has left this
  // cycle when at most one word waits in each half, and not one in each while it holds a word.
  // The beat is done when every bank does. These counts give that in a few gates, where the
  // queues' own take vectors come through their priority logic.
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      load_low[bank] = '0;
      load_high[bank] = '0;
      for (int unit = 0; unit < AXIS_UNITS; unit++) begin
        if (word_write[unit] && word_bank[unit] == BANK_BITS'(bank)) begin
          if (unit < UNPACK_LOW_WORDS) begin
            load_low[bank] = load_low[bank] + 2'd1;
          end else begin
            load_high[bank] = load_high[bank] + 3'd1;
          end
        end
      end
      bank_clears[bank] = pending_low[bank] <= 2'd1
                          && pending_high[bank] <= 3'd1
                          && !(pending_low[bank] == 2'd1 && pending_high[bank] == 3'd1 && bank_holding[bank]);
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      pending_low <= '0;
      pending_high <= '0;
    end else if (alloc_take) begin
      pending_low <= load_low;
      pending_high <= load_high;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        if (pending_low[bank] != '0) begin
          pending_low[bank] <= pending_low[bank] - 2'd1;
        end
        if (pending_high[bank] != '0 && (!bank_holding[bank] || pending_low[bank] == '0)) begin
          pending_high[bank] <= pending_high[bank] - 3'd1;
        end
      end
    end
  end

  // load the next beat once every word of this one is taken
  assign beat_done = &bank_clears;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      beat_pending <= '0;
    end else if (alloc_take) begin
      beat_pending <= word_write;
    end else begin
      beat_pending <= beat_pending & ~taken;
    end
  end

  // Reload the beat whenever the last one is done, taken or not, which keeps the late take off
  // these enables. Nothing is written from a beat that was not taken, because none of it is pending.
  assign beat_load = head_valid && beat_done;

  always_ff @(posedge clk_core) begin
    if (alloc_take) begin
      last_unit <= head_data[AXIS_UNITS-1];
      carry_unit <= last_unit;
    end
  end

  always_ff @(posedge clk_core) begin
    if (beat_load) begin
      beat <= head_data;
      beat_split <= head.word_split;
      beat_pad <= head.word_pad;
      beat_bank <= word_bank;
      beat_addr <= word_addr;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      beat_record <= '0;
    end else if (alloc_take) begin
      beat_record <= record;
    end else if (beat_done) begin
      beat_record <= '0;
    end
  end

  // form the word that starts in each unit
  always_comb begin
    for (int unit = 0; unit < AXIS_UNITS; unit++) begin
      logic [UNIT_BITS-1:0] low;
      logic [UNIT_BITS-1:0] high;
      low = beat[unit];
      high = (unit < AXIS_UNITS - 1) ? beat[(unit + 1) % AXIS_UNITS] : '0;
      if (unit == 0 && beat_split) begin
        low = carry_unit;
        high = beat[0];
      end
      if (beat_pad[unit]) begin
        high = '0;
      end
      beat_word[unit] = {high, low};
    end
  end

  // offer each bank its words
  always_comb begin
    taken = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int unit = 0; unit < AXIS_UNITS; unit++) begin
        bank_hit[bank][unit] = beat_pending[unit] && beat_bank[unit] == BANK_BITS'(bank);
      end
      taken = taken | bank_taken[bank];
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_queue
    mce_unpack_queue u_queue (
      .clk_core  (clk_core),
      .rst_n     (rst_n),
      .hit       (bank_hit[bank]),
      .word_data (beat_word),
      .word_addr (beat_addr),
      .taken     (bank_taken[bank]),
      .holding   (bank_holding[bank]),
      .wr_en     (ib_wr_en[bank]),
      .wr_addr   (ib_wr_addr[bank*BANK_ADDR_BITS +: BANK_ADDR_BITS]),
      .wr_data   (ib_wr_data[bank*WORD_BITS +: WORD_BITS])
    );
  end

  // A held word reaches its bank two edges after the beat is done, one edge after the commit. That
  // is safe because the inbound fetch reads a newly committed word three edges after it at the earliest.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      delay_record <= '0;
    end else begin
      delay_record[0] <= beat_done ? beat_record : '0;
      for (int stage = 1; stage < COMMIT_DELAY; stage++) begin
        delay_record[stage] <= delay_record[stage-1];
      end
    end
  end

  // commit whole messages, or hand a dropped one back as host credit
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      commit_pointer <= '0;
      discard_valid <= '0;
    end else begin
      for (int message = 0; message < MESSAGES; message++) begin
        channel_t channel;
        logic     keep;
        channel = delay_record[COMMIT_DELAY-1][message].channel;
        keep = delay_record[COMMIT_DELAY-1][message].keep
               && !flush_commit[channel[CHANNEL_INDEX_BITS-1 -: PARTITION_BITS]];
        if (delay_record[COMMIT_DELAY-1][message].valid && keep) begin
          commit_pointer[channel] <= delay_record[COMMIT_DELAY-1][message].end_pointer;
        end
        discard_valid[message] <= delay_record[COMMIT_DELAY-1][message].valid && !keep;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    for (int message = 0; message < MESSAGES; message++) begin
      discard_channel[message*CHANNEL_INDEX_BITS +: CHANNEL_INDEX_BITS] <= delay_record[COMMIT_DELAY-1][message].channel;
      discard_words[message*WORD_COUNT_BITS +: WORD_COUNT_BITS] <= delay_record[COMMIT_DELAY-1][message].words;
    end
  end

  // report the free words per channel
  always_comb begin
    for (int channel = 0; channel < GLOBAL_CHANNELS; channel++) begin
      ib_free_words[channel*FIFO_POINTER_BITS +: FIFO_POINTER_BITS]
        = pointer_t'(FIFO_WORDS) - (write_pointer[channel] - read_pointer[channel]);
    end
  end

endmodule
