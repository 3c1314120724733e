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
  localparam int STAGE_UNITS = 64;
  localparam int TAG_DELAY = 3;

  typedef logic [FIFO_POINTER_BITS-1:0] pointer_t;
  typedef logic [CHANNEL_INDEX_BITS-1:0] channel_t;

  // outbound pointers and credit counters
  pointer_t [GLOBAL_CHANNELS-1:0]       read_pointer;
  pointer_t [GLOBAL_CHANNELS-1:0]       commit_pointer;
  logic [GLOBAL_CHANNELS-1:0][OB_CREDIT_BITS-1:0] freed_count;
  logic [GLOBAL_CHANNELS-1:0][OB_CREDIT_BITS-1:0] freed_gray;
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
  channel_t                             last_pick;
  logic                                 pick_found;
  channel_t                             pick_channel;
  logic                                 pick_load;

  // issue decision
  logic                                 select_valid;
  channel_t                             select_channel;
  pointer_t                             select_read;
  pointer_t                             select_end;
  pointer_t                             select_left;
  logic                                 select_flush;
  logic                                 started;
  logic                                 restart_pending;
  logic                                 space_ok;
  logic [6:0]                           inflight_words;
  logic [6:0]                           inflight_next;
  logic [6:0]                           staged_units;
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
  logic [TAG_DELAY-1:0][1:0]            tag_inject_lane;
  logic [TAG_DELAY-1:0][WORD_BITS-1:0]  tag_inject_word;
  logic [TAG_DELAY-1:0]                 tag_cut;
  logic [WORD_BITS-1:0]                 inject_word;

  // parsed words
  logic [3:0][WORD_BITS-1:0]            word_data;
  logic [7:0]                           unit_valid;
  logic [7:0]                           unit_start;
  logic [7:0]                           unit_long;
  logic [7:0]                           unit_end;
  logic                                 drop_partial;
  logic [2:0]                           word_count;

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

  // unpack the pointer vectors
  always_comb begin
    for (int channel = 0; channel < GLOBAL_CHANNELS; channel++) begin
      commit_pointer[channel] = ob_commit_ptr[channel*FIFO_POINTER_BITS +: FIFO_POINTER_BITS];
      channel_flush[channel] = part_flush[channel / CHANNELS];
      ob_read_ptr[channel*FIFO_POINTER_BITS +: FIFO_POINTER_BITS] = read_pointer[channel];
      ob_credit_gray[channel*OB_CREDIT_BITS +: OB_CREDIT_BITS] = freed_gray[channel];
    end
  end

  // A flush stops the read at once and the parser drops a cut message, so the read pointer is where the writer resumes.
  assign ob_flush_ptr = ob_read_ptr;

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
    request = available;
    if (current_valid) begin
      request[current_channel] = 1'b0;
    end
    if (next_valid) begin
      request[next_channel] = 1'b0;
    end
    {pick_found, pick_channel} = first_after(request, last_pick);
  end

  // choose the grant to read this cycle
  assign select_valid = current_valid || next_valid;
  assign select_channel = current_valid ? current_channel : next_channel;
  assign select_read = current_valid ? current_read : next_read;
  assign select_end = current_valid ? current_end : next_end;
  assign select_left = select_end - select_read;
  assign select_flush = part_flush[select_channel[CHANNEL_INDEX_BITS-1 -: PARTITION_BITS]];

  // Credit and restart words go in only at a message boundary: before a new grant or after the end of one.
  always_comb begin
    issue_restart = 1'b0;
    issue_cut = 1'b0;
    issue_data = 1'b0;
    issue_inject = 1'b0;
    inject_front = 1'b0;
    issue_count = '0;
    if (!started) begin
      issue_restart = restart_pending && space_ok;
      issue_inject = issue_restart;
    end else if (select_valid && select_flush) begin
      issue_cut = current_valid;
    end else if (space_ok) begin
      if (!select_valid) begin
        issue_inject = offer_valid;
      end else if (select_left <= pointer_t'(3)) begin
        issue_data = 1'b1;
        issue_count = select_left[2:0];
        issue_inject = offer_valid;
      end else if (!current_valid && offer_valid && offer_urgent) begin
        issue_data = 1'b1;
        issue_count = 3'd3;
        issue_inject = 1'b1;
        inject_front = 1'b1;
      end else begin
        issue_data = 1'b1;
        issue_count = 3'd4;
      end
    end
  end

  assign issue_end_read = select_read + pointer_t'(issue_count);
  assign grant_done = issue_end_read == select_end;
  assign next_used = !current_valid && next_valid && (issue_data || select_flush);
  assign pick_load = !next_valid || next_used;
  assign data_waiting = select_valid || available != '0;

  // build the credit or restart word
  always_comb begin
    inject_word = '0;
    inject_word[HDR_LENGTH_LSB +: HDR_LENGTH_BITS] = 4'd1;
    if (!started) begin
      inject_word[HDR_TYPE_LSB +: HDR_TYPE_BITS] = TYPE_RESTART;
    end else begin
      inject_word[HDR_TYPE_LSB +: HDR_TYPE_BITS] = TYPE_CREDIT;
      inject_word[HDR_CHANNEL_LSB +: HDR_CHANNEL_BITS] = HDR_CHANNEL_BITS'(offer_channel);
      inject_word[UNIT_BITS +: FIFO_POINTER_BITS] = offer_words;
    end
  end

  // update the grants
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      next_valid <= 1'b0;
      last_pick <= '0;
    end else begin
      if (issue_cut) begin
        current_valid <= 1'b0;
      end else if (issue_data) begin
        current_valid <= !grant_done;
      end
      if (pick_load) begin
        next_valid <= pick_found && commit_pointer[pick_channel] != read_pointer[pick_channel];
      end
      if (pick_load && pick_found) begin
        last_pick <= pick_channel;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (issue_data) begin
      current_channel <= select_channel;
      current_read <= issue_end_read;
      current_end <= select_end;
    end
    if (pick_load) begin
      next_channel <= pick_channel;
      next_read <= read_pointer[pick_channel];
      next_end <= commit_pointer[pick_channel];
    end
  end

  // advance the read pointers and the freed-word counters
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      read_pointer <= '0;
      freed_count <= '0;
      freed_gray <= '0;
    end else begin
      for (int channel = 0; channel < GLOBAL_CHANNELS; channel++) begin
        logic read_here;
        read_here = issue_data && select_channel == channel_t'(channel);
        if (read_here) begin
          read_pointer[channel] <= issue_end_read;
        end
        if (channel_flush[channel]) begin
          freed_count[channel] <= '0;
          freed_gray[channel] <= '0;
        end else begin
          if (read_here) begin
            freed_count[channel] <= freed_count[channel] + OB_CREDIT_BITS'(issue_count);
          end
          freed_gray[channel] <= freed_count[channel] ^ (freed_count[channel] >> 1);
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

  // Leave room for every word in flight at two units each, so a stalled host never overflows the staging.
  assign inflight_next = inflight_words + 7'(issue_count) + 7'(issue_inject) - 7'(word_count);

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      inflight_words <= '0;
      space_ok <= 1'b0;
    end else begin
      inflight_words <= inflight_next;
      space_ok <= 8'(staged_units) + 8'({inflight_words + 7'(issue_count) + 7'(issue_inject), 1'b0}) <= 8'(STAGE_UNITS - 2 * 4);
    end
  end

  // drive the bank reads
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      ob_rd_en <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        logic [BANK_BITS-1:0] offset;
        offset = BANK_BITS'(bank) - select_read[BANK_BITS-1:0] - select_channel[BANK_BITS-1:0];
        ob_rd_en[bank] <= issue_data && 3'(offset) < issue_count;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      logic [BANK_BITS-1:0] offset;
      logic [1:0]           row;
      offset = BANK_BITS'(bank) - select_read[BANK_BITS-1:0] - select_channel[BANK_BITS-1:0];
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
    tag_bank <= {tag_bank[TAG_DELAY-2:0], select_read[BANK_BITS-1:0] + select_channel[BANK_BITS-1:0] - BANK_BITS'(inject_front)};
    tag_channel <= {tag_channel[TAG_DELAY-2:0], select_channel};
    tag_inject_lane <= {tag_inject_lane[TAG_DELAY-2:0], inject_front ? 2'd0 : issue_count[1:0]};
    tag_inject_word <= {tag_inject_word[TAG_DELAY-2:0], inject_word};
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

  // word select and parse
  mce_pack_align u_align (
    .clk_core        (clk_core),
    .rst_n           (rst_n),
    .tag_count       (tag_count[TAG_DELAY-1]),
    .tag_bank        (tag_bank[TAG_DELAY-1]),
    .tag_channel     (tag_channel[TAG_DELAY-1]),
    .tag_inject      (tag_inject[TAG_DELAY-1]),
    .tag_inject_lane (tag_inject_lane[TAG_DELAY-1]),
    .tag_inject_word (tag_inject_word[TAG_DELAY-1]),
    .tag_cut         (tag_cut[TAG_DELAY-1]),
    .ob_rd_data      (ob_rd_data),
    .word_data       (word_data),
    .unit_valid      (unit_valid),
    .unit_start      (unit_start),
    .unit_long       (unit_long),
    .unit_end        (unit_end),
    .drop_partial    (drop_partial),
    .word_count      (word_count)
  );

  // staging and beats
  mce_pack_beat u_beat (
    .clk_core      (clk_core),
    .rst_n         (rst_n),
    .word_data     (word_data),
    .unit_valid    (unit_valid),
    .unit_start    (unit_start),
    .unit_long     (unit_long),
    .unit_end      (unit_end),
    .drop_partial  (drop_partial),
    .staged_units  (staged_units),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready)
  );

endmodule
