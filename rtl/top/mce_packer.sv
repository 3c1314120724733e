// Outbound packer

module mce_packer
  import mce_pkg::*;
(
  input  logic                                          clk_core,
  input  logic                                          rst_n,

  // host stream to the server
  output logic [AXIS_BITS-1:0]                          m_axis_tdata,
  output logic [AXIS_BITS/8-1:0]                        m_axis_tkeep,
  output logic                                          m_axis_tlast,
  output logic                                          m_axis_tuser,
  output logic                                          m_axis_tvalid,
  input  logic                                          m_axis_tready,

  // outbound bank reads
  output logic [BANKS-1:0]                              ob_rd_en,
  output logic [BANKS*BANK_ADDR_BITS-1:0]               ob_rd_addr,
  input  logic [BANKS*WORD_BITS-1:0]                    ob_rd_data,

  // outbound FIFO pointers
  input  logic [GLOBAL_CHANNELS*FIFO_POINTER_BITS-1:0]  ob_commit_ptr,
  output logic [GLOBAL_CHANNELS*FIFO_POINTER_BITS-1:0]  ob_read_ptr,
  output logic [GLOBAL_CHANNELS*FIFO_POINTER_BITS-1:0]  ob_flush_ptr,
  input  logic [GLOBAL_CHANNELS*$clog2(BANKS)-1:0]      ob_bank_rotation,
  input  logic [PARTITIONS-1:0]                         part_flush,
  output logic [GLOBAL_CHANNELS*OB_CREDIT_BITS-1:0]     ob_credit_gray,

  // host credit from the inbound fetch
  input  logic [PARTITIONS-1:0]                         ib_credit_valid,
  input  logic [PARTITIONS*$clog2(GLOBAL_CHANNELS)-1:0] ib_credit_channel,
  input  logic [PARTITIONS*FIFO_POINTER_BITS-1:0]       ib_credit_words,

  // host credit of messages dropped by the unpacker
  input  logic [AXIS_UNITS/2-1:0]                       discard_valid,
  input  logic [AXIS_UNITS/2*$clog2(GLOBAL_CHANNELS)-1:0] discard_channel,
  input  logic [AXIS_UNITS/2*WORD_COUNT_BITS-1:0]       discard_words,

  input  logic                                          core_restart
);

  localparam int CHANNEL_INDEX_BITS = $clog2(GLOBAL_CHANNELS);
  localparam int PARTITION_BITS = $clog2(PARTITIONS);
  localparam int BANK_BITS = $clog2(BANKS);
  localparam int STAGE_UNITS = 48;
  localparam int FREE_BITS = $clog2(2 * STAGE_UNITS);
  localparam int TAG_DELAY = 3;

  typedef logic [FIFO_POINTER_BITS-1:0] pointer_t;
  typedef logic [CHANNEL_INDEX_BITS-1:0] channel_t;

  // outbound pointers and credit counters
  pointer_t [GLOBAL_CHANNELS-1:0]       read_pointer;
  pointer_t [GLOBAL_CHANNELS-1:0]       commit_pointer;
  logic [GLOBAL_CHANNELS-1:0][OB_CREDIT_BITS-1:0] freed_gray;
  logic [GLOBAL_CHANNELS-1:0][OB_CREDIT_BITS-1:0] freed_count;
  pointer_t [GLOBAL_CHANNELS-1:0]       freed_backlog;
  logic [GLOBAL_CHANNELS-1:0]           freed_hit;
  logic [2:0]                           freed_words;
  logic [PARTITIONS-1:0]                flush_grant;
  logic [PARTITIONS-1:0]                flush_credit;
  logic [GLOBAL_CHANNELS-1:0]           channel_flush;
  logic [GLOBAL_CHANNELS-1:0]           available;

  // grants
  logic                                 current_valid;
  channel_t                             current_channel;
  pointer_t                             current_read;
  pointer_t                             current_end;
  logic                                 next_valid;
  channel_t                             next_channel;
  pointer_t                             next_read;
  pointer_t                             next_end;
  logic                                 pick_found;
  channel_t                             pick_channel;
  logic                                 pick_load;
  pointer_t                             pick_read;
  pointer_t                             pick_end;

  // issue decision
  logic                                 select_valid;
  channel_t                             select_channel;
  pointer_t                             select_read;
  logic [BANK_BITS-1:0]                 select_rotation;
  logic [BANK_BITS-1:0]                 pick_rotation;
  logic [BANK_BITS-1:0]                 current_rotation;
  logic [BANK_BITS-1:0]                 next_rotation;
  logic [GLOBAL_CHANNELS-1:0][BANK_BITS-1:0] rotation_local;
  pointer_t                             select_end;
  pointer_t                             select_left;
  logic                                 select_flush;
  logic                                 next_flush;
  logic                                 started;
  logic                                 restart_pending;
  logic [FREE_BITS-1:0]                 free_units;
  logic                                 room_one;
  logic                                 room_four;
  logic                                 issue_restart;
  logic                                 issue_cut;
  logic                                 issue_data;
  logic                                 issue_inject;
  logic                                 inject_front;
  logic [2:0]                           issue_count;
  pointer_t                             issue_end_read;
  logic                                 grant_done;
  logic                                 next_used;

  // host credit offers
  logic                                 offer_valid;
  logic                                 offer_urgent;
  channel_t                             offer_channel;
  pointer_t                             offer_words;
  logic                                 data_waiting;

  // read tags on their way to the data
  logic [TAG_DELAY-1:0][2:0]            tag_count;
  logic [TAG_DELAY-1:0][BANK_BITS-1:0]  tag_bank;
  channel_t [TAG_DELAY-1:0]             tag_channel;
  logic [TAG_DELAY-1:0]                 tag_inject;
  logic [TAG_DELAY-2:0][1:0]            tag_inject_lane;
  logic [TAG_DELAY-1:0]                 tag_restart;
  channel_t [TAG_DELAY-1:0]             tag_credit_channel;
  pointer_t [TAG_DELAY-1:0]             tag_credit_words;
  logic [TAG_DELAY-1:0]                 tag_cut;

  // packed units
  logic [7:0][UNIT_BITS:0]              unit_data;
  logic [2:0]                           first_lane;
  logic [3:0]                           unit_count;
  logic [3:0]                           complete_count;
  logic                                 unit_end;
  logic                                 unit_cut;
  logic [2:0]                           unit_words;
  logic [FREE_BITS-1:0]                 cut_units;
  logic [3:0]                           load_units;
  logic                                 beat_load;
  logic [FREE_BITS-1:0]                 free_kept;

  // pick one pointer by channel
  function automatic pointer_t pick_pointer(
    input pointer_t [GLOBAL_CHANNELS-1:0] values,
    input channel_t                       channel
  );
    pointer_t [GLOBAL_CHANNELS-1:0] level;
    level = values;
    for (int step = 0; step < CHANNEL_INDEX_BITS; step++) begin
      for (int index = 0; index < (GLOBAL_CHANNELS >> (step + 1)); index++) begin
        level[index] = channel[step] ? level[2*index+1] : level[2*index];
      end
    end
    return level[0];
  endfunction

  // find the first set bit after a position, wrapping
  function automatic logic [CHANNEL_INDEX_BITS:0] first_after(
    input logic [GLOBAL_CHANNELS-1:0]    request,
    input logic [CHANNEL_INDEX_BITS-1:0] last
  );
    logic [GLOBAL_CHANNELS-1:0]    rotated;
    logic [CHANNEL_INDEX_BITS-1:0] offset;
    rotated = GLOBAL_CHANNELS'({request, request} >> (last + CHANNEL_INDEX_BITS'(1)));
    offset = '0;
    for (int bit_index = GLOBAL_CHANNELS - 1; bit_index >= 0; bit_index--) begin
      if (rotated[bit_index]) begin
        offset = CHANNEL_INDEX_BITS'(bit_index);
      end
    end
    return {request != '0, last + CHANNEL_INDEX_BITS'(1) + offset};
  endfunction

  // Register the flush beside the packer, once for the grants and once for the credit counters.
  // The keep attribute stops synthesis from merging the copies with each other or with those of
  // the writer, which would bring back one flop driving all of them across the die.
  (* keep *)
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      flush_grant <= '1;
    end else begin
      flush_grant <= part_flush;
    end
  end

  (* keep *)
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      flush_credit <= '1;
    end else begin
      flush_credit <= part_flush;
    end
  end

  // unpack the pointer vectors
  always_comb begin
    for (int channel = 0; channel < GLOBAL_CHANNELS; channel++) begin
      commit_pointer[channel] = ob_commit_ptr[channel*FIFO_POINTER_BITS +: FIFO_POINTER_BITS];
      channel_flush[channel] = flush_grant[channel / CHANNELS];
      ob_read_ptr[channel*FIFO_POINTER_BITS +: FIFO_POINTER_BITS] = read_pointer[channel];
      ob_credit_gray[channel*OB_CREDIT_BITS +: OB_CREDIT_BITS] = freed_gray[channel];
    end
  end

  // A flush stops the read at once and the staging drops a cut message, so the read pointer is where the writer resumes.
  assign ob_flush_ptr = ob_read_ptr;

  // Copy the bank rotations beside the packer. A channel is turned only while its FIFO is empty,
  // and its first word is committed several edges later, so a grant always reads the current one.
  always_ff @(posedge clk_core) begin
    rotation_local <= ob_bank_rotation;
  end

  // flag channels with committed words
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      available <= '0;
    end else begin
      for (int channel = 0; channel < GLOBAL_CHANNELS; channel++) begin
        available[channel] <= commit_pointer[channel] != read_pointer[channel] && !channel_flush[channel];
      end
    end
  end

  // pick the next grant round robin
  always_comb begin
    logic [GLOBAL_CHANNELS-1:0] request;
    request = available & ~channel_flush;
    if (current_valid) begin
      request[current_channel] = 1'b0;
    end
    if (next_valid) begin
      request[next_channel] = 1'b0;
    end
    {pick_found, pick_channel} = first_after(request, next_channel);
  end

  // choose the grant to read this cycle
  assign select_valid = current_valid || next_valid;
  assign select_channel = current_valid ? current_channel : next_channel;
  assign select_rotation = current_valid ? current_rotation : next_rotation;
  assign select_read = current_valid ? current_read : next_read;
  assign select_end = current_valid ? current_end : next_end;
  assign select_left = select_end - select_read;
  assign select_flush = flush_grant[select_channel[CHANNEL_INDEX_BITS-1 -: PARTITION_BITS]];
  assign next_flush = flush_grant[next_channel[CHANNEL_INDEX_BITS-1 -: PARTITION_BITS]];

  // check staging room for one and for four words
  assign room_one = free_units >= FREE_BITS'(2);
  assign room_four = free_units >= FREE_BITS'(8);

  // Credit and restart words go in only at a message boundary: before a new grant or after the end of one.
  always_comb begin
    issue_restart = 1'b0;
    issue_cut = 1'b0;
    issue_data = 1'b0;
    issue_inject = 1'b0;
    inject_front = 1'b0;
    issue_count = '0;
    if (!started) begin
      issue_restart = restart_pending && room_one;
      issue_inject = issue_restart;
    end else if (select_valid && select_flush) begin
      issue_cut = current_valid;
    end else if (!select_valid) begin
      issue_inject = offer_valid && room_one;
    end else if (select_left <= pointer_t'(3)) begin
      if (free_units >= FREE_BITS'({3'(select_left[1:0]) + 3'(offer_valid), 1'b0})) begin
        issue_data = 1'b1;
        issue_count = select_left[2:0];
        issue_inject = offer_valid;
      end
    end else if (room_four) begin
      issue_data = 1'b1;
      issue_count = 3'd4;
      if (!current_valid && offer_valid && offer_urgent) begin
        issue_count = 3'd3;
        issue_inject = 1'b1;
        inject_front = 1'b1;
      end
    end
  end

  assign pick_read = pick_pointer(read_pointer, pick_channel);
  assign pick_end = pick_pointer(commit_pointer, pick_channel);
  assign pick_rotation = rotation_local[pick_channel];
  assign issue_end_read = select_read + pointer_t'(issue_count);
  assign grant_done = issue_end_read == select_end;

  // A waiting grant is dropped when its partition flushes, because the flush takes back its end pointer.
  assign next_used = next_valid && (next_flush || (!current_valid && issue_data));

  assign pick_load = !next_valid || next_used;
  assign data_waiting = select_valid || available != '0;

  // update the grants
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      if (issue_cut) begin
        current_valid <= 1'b0;
      end else if (issue_data) begin
        current_valid <= !grant_done;
      end
      if (pick_load) begin
        next_valid <= pick_found;
      end
    end
  end

  // Reset the granted channel and pointers too. The RESTART word after a reset
  // reads its tag through them, and an unknown channel there makes the first
  // host beat unknown in simulation.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      current_channel <= '0;
      current_read <= '0;
      current_end <= '0;
      current_rotation <= '0;
      next_channel <= '0;
      next_read <= '0;
      next_end <= '0;
      next_rotation <= '0;
    end else begin
      if (issue_data) begin
        current_channel <= select_channel;
        current_read <= issue_end_read;
        current_end <= select_end;
        current_rotation <= select_rotation;
      end
      if (pick_load && pick_found) begin
        next_channel <= pick_channel;
        next_read <= pick_read;
        next_end <= pick_end;
        next_rotation <= pick_rotation;
      end
    end
  end

  // advance the read pointers
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      read_pointer <= '0;
    end else begin
      for (int channel = 0; channel < GLOBAL_CHANNELS; channel++) begin
        if (issue_data && select_channel == channel_t'(channel)) begin
          read_pointer[channel] <= issue_end_read;
        end
      end
    end
  end

  // Count the freed words of each channel in binary, two cycles after the read, and drive the Gray
  // count from flops. A per-channel adder keeps the read tag off a shared select.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      freed_hit <= '0;
    end else begin
      for (int channel = 0; channel < GLOBAL_CHANNELS; channel++) begin
        freed_hit[channel] <= tag_count[0] != '0 && tag_channel[0] == channel_t'(channel);
      end
    end
  end

  always_ff @(posedge clk_core) begin
    freed_words <= tag_count[0];
  end

  // The partition samples the Gray count in lclk, so the count steps by at most one word a
  // cycle and the rest of a read waits in the backlog. A backlog holds at most one FIFO.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      freed_backlog <= '0;
      freed_count <= '0;
      freed_gray <= '0;
    end else begin
      for (int channel = 0; channel < GLOBAL_CHANNELS; channel++) begin
        pointer_t                  waiting;
        logic                      step;
        logic [OB_CREDIT_BITS-1:0] count;
        waiting = freed_backlog[channel] + (freed_hit[channel] ? pointer_t'(freed_words) : '0);
        step = waiting != '0;
        count = freed_count[channel] + OB_CREDIT_BITS'(step);
        if (flush_credit[channel / CHANNELS]) begin
          freed_backlog[channel] <= '0;
          freed_count[channel] <= '0;
          freed_gray[channel] <= '0;
        end else begin
          freed_backlog[channel] <= waiting - pointer_t'(step);
          freed_count[channel] <= count;
          freed_gray[channel] <= count ^ (count >> 1);
        end
      end
    end
  end

  // send one restart word after the core restart
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      started <= 1'b0;
      restart_pending <= 1'b0;
    end else begin
      if (core_restart) begin
        restart_pending <= 1'b1;
      end else if (issue_restart) begin
        restart_pending <= 1'b0;
      end
      if (issue_restart) begin
        started <= 1'b1;
      end
    end
  end

  // Reserve two units for every word read, so that a stalled host never overflows the staging.
  // Pads, cut units and sent units are given back. The count is formed with and without the sent
  // beat, so that m_axis_tready only selects between the two.
  assign free_kept = free_units - FREE_BITS'({issue_count + 3'(issue_inject), 1'b0})
                   + FREE_BITS'({unit_words, 1'b0})
                   - FREE_BITS'(unit_count) + cut_units;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      free_units <= FREE_BITS'(STAGE_UNITS);
    end else if (beat_load) begin
      free_units <= free_kept + FREE_BITS'(load_units);
    end else begin
      free_units <= free_kept;
    end
  end


  // drive the bank reads
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      ob_rd_en <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        logic [BANK_BITS-1:0] offset;
        offset = BANK_BITS'(bank) - select_read[BANK_BITS-1:0] - select_rotation;
        ob_rd_en[bank] <= issue_data && 3'(offset) < issue_count;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      logic [BANK_BITS-1:0] offset;
      logic [1:0]           row;
      offset = BANK_BITS'(bank) - select_read[BANK_BITS-1:0] - select_rotation;
      row = 2'((select_read[4:0] + 5'(offset)) >> 3);
      ob_rd_addr[bank*BANK_ADDR_BITS +: BANK_ADDR_BITS] <= {select_channel, row};
    end
  end

  // carry the read tags until the data returns
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      tag_count <= '0;
      tag_inject <= '0;
      tag_cut <= '0;
    end else begin
      tag_count <= {tag_count[TAG_DELAY-2:0], issue_count};
      tag_inject <= {tag_inject[TAG_DELAY-2:0], issue_inject};
      tag_cut <= {tag_cut[TAG_DELAY-2:0], issue_cut};
    end
  end

  always_ff @(posedge clk_core) begin
    tag_bank <= {tag_bank[TAG_DELAY-2:0], select_read[BANK_BITS-1:0] + select_rotation - BANK_BITS'(inject_front)};
    tag_channel <= {tag_channel[TAG_DELAY-2:0], select_channel};
    tag_inject_lane <= {tag_inject_lane[TAG_DELAY-3:0], inject_front ? 2'd0 : issue_count[1:0]};
    tag_restart <= {tag_restart[TAG_DELAY-2:0], !started};
    tag_credit_channel <= {tag_credit_channel[TAG_DELAY-2:0], offer_channel};
    tag_credit_words <= {tag_credit_words[TAG_DELAY-2:0], offer_words};
  end

  // host credit accounting
  mce_pack_credit #(
    .LANES (AXIS_UNITS / 2)
  ) u_credit (
    .clk_core          (clk_core),
    .rst_n             (rst_n),
    .ib_credit_valid   (ib_credit_valid),
    .ib_credit_channel (ib_credit_channel),
    .ib_credit_words   (ib_credit_words),
    .discard_valid     (discard_valid),
    .discard_channel   (discard_channel),
    .discard_words     (discard_words),
    .data_waiting      (data_waiting),
    .offer_taken       (issue_inject && started),
    .offer_valid       (offer_valid),
    .offer_urgent      (offer_urgent),
    .offer_channel     (offer_channel),
    .offer_words       (offer_words)
  );

  // word parse and pad removal
  mce_pack_align u_align (
    .clk_core           (clk_core),
    .rst_n              (rst_n),
    .tag_count          (tag_count[TAG_DELAY-1]),
    .tag_bank           (tag_bank[TAG_DELAY-1]),
    .tag_channel        (tag_channel[TAG_DELAY-1]),
    .tag_inject         (tag_inject[TAG_DELAY-1]),
    .tag_restart        (tag_restart[TAG_DELAY-1]),
    .tag_credit_channel (tag_credit_channel[TAG_DELAY-1]),
    .tag_credit_words   (tag_credit_words[TAG_DELAY-1]),
    .tag_cut            (tag_cut[TAG_DELAY-1]),
    .ob_rd_data         (ob_rd_data),
    .early_bank         (tag_bank[TAG_DELAY-2]),
    .early_inject       (tag_inject[TAG_DELAY-2]),
    .early_inject_lane  (tag_inject_lane[TAG_DELAY-2]),
    .unit_data          (unit_data),
    .first_lane         (first_lane),
    .unit_count         (unit_count),
    .complete_count     (complete_count),
    .unit_end           (unit_end),
    .cut                (unit_cut),
    .word_count         (unit_words)
  );

  // staging and beats
  mce_pack_beat #(
    .STAGE_UNITS (STAGE_UNITS)
  ) u_beat (
    .clk_core       (clk_core),
    .rst_n          (rst_n),
    .unit_data      (unit_data),
    .first_lane     (first_lane),
    .unit_count     (unit_count),
    .complete_count (complete_count),
    .unit_end       (unit_end),
    .cut            (unit_cut),
    .cut_units      (cut_units),
    .load_units     (load_units),
    .load           (beat_load),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tkeep   (m_axis_tkeep),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready)
  );

endmodule
