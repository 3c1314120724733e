// Inbound message sender of one partition

module mce_ib_sender
  import mce_pkg::*;
#(
  parameter int PARTITION = 0
) (
  input  logic                                       clk,
  input  logic                                       rst_n,
  input  logic                                       flush,

  // inbound words to the partition
  output logic                                       ib_valid,
  output logic                                       ib_sop,
  output logic [CHANNEL_BITS-1:0]                    ib_channel,
  output logic [WORD_BITS-1:0]                       ib_data,
  input  logic                                       ib_ready,
  input  logic [CHANNELS-1:0][SLOT_COUNT_BITS-1:0]   slot_gray,
  input  logic [CHANNELS-1:0][1:0]                   ib_free,

  // channel pointers
  input  logic [CHANNELS-1:0][FIFO_POINTER_BITS-1:0] commit_ptr,
  output logic [CHANNELS-1:0][FIFO_POINTER_BITS-1:0] read_ptr,
  input  logic [CHANNELS-1:0][$clog2(BANKS)-1:0]     bank_rotation,

  // bank read request
  output logic                                       req_valid,
  output logic [$clog2(BANKS)-1:0]                   req_bank,
  output logic [BANK_ADDR_BITS-1:0]                  req_addr,
  output logic                                       req_engine,
  output logic [$clog2(BANKS)-1:0]                   req_engine_bank,
  output logic [$clog2(BANKS)-1:0]                   req_candidate_bank,
  input  logic                                       req_granted,
  input  logic [BANKS-1:0][WORD_BITS-1:0]            bank_rd_data,

  // host credit for freed words
  output logic                                       credit_valid,
  output logic [$clog2(GLOBAL_CHANNELS)-1:0]         credit_channel,
  output logic [FIFO_POINTER_BITS-1:0]               credit_words
);

  localparam int BANK_BITS = $clog2(BANKS);
  localparam int INDEX_BITS = $clog2(CHANNELS);
  localparam int FIRST_CHANNEL = PARTITION * CHANNELS;
  localparam int GLOBAL_INDEX_BITS = $clog2(GLOBAL_CHANNELS);
  localparam int STAGES = 3;

  logic                                        flush_local;
  logic [CHANNELS-1:0][BANK_BITS-1:0]          rotation_local;
  logic                                        flush_request;
  logic [CHANNELS-1:0][1:0]                    ib_free_local;
  logic                                        ready_q;
  logic [CHANNELS-1:0][SLOT_COUNT_BITS-1:0]    slot_gray_q;
  logic [CHANNELS-1:0][SLOT_COUNT_BITS-1:0]    slot_freed;
  logic [CHANNELS-1:0][SLOT_COUNT_BITS-1:0]    sent;
  logic [CHANNELS-1:0]                         slot_open;
  logic [CHANNELS-1:0]                         header_valid;
  logic [CHANNELS-1:0][WORD_BITS-1:HDR_CHANNEL_BITS] header_word;
  logic [CHANNELS-1:0]                         prefetch_pending;
  logic [CHANNELS-1:0][FIFO_POINTER_BITS-1:0]  owed;
  logic [CHANNELS-1:0][FIFO_POINTER_BITS-1:0]  owed_next;
  logic [CHANNELS-1:0]                         channel_read;

  logic [CHANNELS-1:0]                         eligible;
  logic                                        pick_found;
  logic [INDEX_BITS-1:0]                       pick_channel;
  logic [INDEX_BITS-1:0]                       pick_last;
  logic                                        pick;
  logic [CHANNELS-1:0][HDR_LENGTH_BITS-1:0]    header_length;
  logic [HDR_LENGTH_BITS-1:0]                  pick_length;
  logic [WORD_COUNT_BITS-1:0]                  pick_words;

  logic                                        active;
  logic [INDEX_BITS-1:0]                       engine_channel;
  logic [FIFO_POINTER_BITS-1:0]                engine_ptr;
  logic [FIFO_POINTER_BITS-2:BANK_BITS]        engine_row_next;
  logic [WORD_COUNT_BITS-1:0]                  engine_left;
  logic                                        engine_request;
  logic                                        data_request;
  logic                                        data_granted;
  logic [BANK_BITS-1:0]                        engine_bank;
  logic [BANK_ADDR_BITS-1:0]                   engine_addr;

  logic [CHANNELS-1:0]                         need;
  logic                                        candidate_valid;
  logic [INDEX_BITS-1:0]                       candidate_channel;
  logic [BANK_BITS-1:0]                        candidate_bank;
  logic [BANK_ADDR_BITS-1:0]                   candidate_addr;
  logic [FIFO_POINTER_BITS-2:0]                candidate_ptr;
  logic [INDEX_BITS-1:0]                       candidate_last;
  logic                                        candidate_found;
  logic [INDEX_BITS-1:0]                       candidate_next;
  logic                                        prefetch_granted;
  logic                                        prefetch_refused;
  logic                                        candidate_switch;
  logic                                        candidate_load;
  logic                                        candidate_passed;
  logic [CHANNELS-1:0]                         passed;

  logic [STAGES-1:0]                           out_valid;
  logic [STAGES-1:0]                           out_header;
  logic [STAGES-1:0][INDEX_BITS-1:0]           out_channel;
  logic [STAGES-1:0]                           prefetch_valid;
  logic [STAGES-1:0][INDEX_BITS-1:0]           prefetch_channel;
  logic [STAGES-1:0][BANK_BITS-1:0]            read_bank;
  logic [WORD_BITS-1:0]                        read_data;
  logic [INDEX_BITS-1:0]                       send_channel;
  logic [WORD_BITS-1:HDR_CHANNEL_BITS]         send_header;

  logic [CHANNELS-1:0]                         owed_nonzero;
  logic                                        credit_found;
  logic [INDEX_BITS-1:0]                       credit_next;
  logic [INDEX_BITS-1:0]                       credit_last;

  function automatic logic [SLOT_COUNT_BITS-1:0] gray_to_binary(input logic [SLOT_COUNT_BITS-1:0] gray);
    logic [SLOT_COUNT_BITS-1:0] binary;
    binary = gray;
    for (int shift = 1; shift < SLOT_COUNT_BITS; shift++) begin
      binary = binary ^ (gray >> shift);
    end
    return binary;
  endfunction

  // find the first request after the last grant
  function automatic logic [INDEX_BITS:0] first_after(
    input logic [CHANNELS-1:0]   request,
    input logic [INDEX_BITS-1:0] last
  );
    logic [INDEX_BITS:0] result;
    result = '0;
    for (int step = CHANNELS; step >= 1; step--) begin
      logic [INDEX_BITS-1:0] index;
      index = INDEX_BITS'((int'(last) + step) % CHANNELS);
      if (request[index]) begin
        result = {1'b1, index};
      end
    end
    return result;
  endfunction

  // locate a channel's word by the unpacker's bank rotation
  function automatic logic [BANK_BITS-1:0] bank_of(
    input logic [INDEX_BITS-1:0] channel,
    input logic [BANK_BITS-1:0]  word
  );
    return word + rotation_local[channel];
  endfunction

  function automatic logic [BANK_ADDR_BITS-1:0] row_of(
    input logic [INDEX_BITS-1:0]                channel,
    input logic [FIFO_POINTER_BITS-2:BANK_BITS] lap_row
  );
    return BANK_ADDR_BITS'((FIRST_CHANNEL + int'(channel)) * ROWS_PER_CHANNEL + int'(lap_row));
  endfunction

  // Register the flush beside the sender, with the free slots that it loads, so that the pair
  // keeps its alignment. The keep attribute stops synthesis from merging this copy with the
  // writer's, which would bring back one flop driving both units across the die.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_local <= 1'b1;
    end else begin
      flush_local <= flush;
    end
  end

  always_ff @(posedge clk) begin
    ib_free_local <= ib_free;
  end

  // Copy the bank rotations beside the sender. The unpacker turns a channel only while its FIFO
  // is empty, and commits the first word two edges later at the earliest, so the copy is current
  // before any read of that word.
  always_ff @(posedge clk) begin
    rotation_local <= bank_rotation;
  end

  // Give the bank requests a copy of their own. They reach the arbiter that all four senders share,
  // and the pointer clears would otherwise load the same flop.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_request <= 1'b1;
    end else begin
      flush_request <= flush;
    end
  end

  // register the partition's ready and slot counters
  always_ff @(posedge clk) begin
    ready_q <= ib_ready;
    slot_gray_q <= slot_gray;
  end

  // check the slot credit
  // slot_open lags the sent count by one cycle. That is safe because a picked channel has no
  // header again until its next prefetch returns, six edges after the pick at the earliest.
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      slot_freed[c] = gray_to_binary(slot_gray_q[c]);
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (!rst_n || flush_local) begin
        slot_open[c] <= 1'b0;
      end else begin
        slot_open[c] <= sent[c] - slot_freed[c] < SLOT_COUNT_BITS'(IB_SLOTS);
      end
    end
  end

  // pick the next message to send
  assign eligible = header_valid & slot_open;
  assign {pick_found, pick_channel} = first_after(eligible, pick_last);
  assign pick = pick_found && !active && ready_q && !flush_request;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_length
    assign header_length[c] = header_word[c][HDR_LENGTH_LSB +: HDR_LENGTH_BITS];
  end

  assign pick_length = header_length[pick_channel];
  assign pick_words = WORD_COUNT_BITS'((pick_length + 5'd2) >> 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_last <= INDEX_BITS'(CHANNELS - 1);
    end else if (pick) begin
      pick_last <= pick_channel;
    end
  end

  // Read the rest of the picked message. The unpacker commits whole messages, so every word of a
  // message whose header was fetched is already committed and the engine need not check it.
  assign engine_request = active && ready_q;
  assign data_request = engine_request && !flush_request;
  assign data_granted = data_request && req_granted;

  always_ff @(posedge clk) begin
    if (!rst_n || flush_local) begin
      active <= 1'b0;
    end else if (pick) begin
      active <= pick_words > WORD_COUNT_BITS'(1);
    end else if (data_granted && engine_left == WORD_COUNT_BITS'(1)) begin
      active <= 1'b0;
    end
  end

  // keep the bank and row of the next word in flops, off the grant path
  always_ff @(posedge clk) begin
    if (pick) begin
      engine_channel <= pick_channel;
      engine_ptr <= read_ptr[pick_channel];
      engine_left <= pick_words - WORD_COUNT_BITS'(1);
      engine_bank <= bank_of(pick_channel, read_ptr[pick_channel][BANK_BITS-1:0]);
      engine_addr <= row_of(pick_channel, read_ptr[pick_channel][FIFO_POINTER_BITS-2:BANK_BITS]);
    end else if (data_granted) begin
      engine_ptr <= engine_ptr + FIFO_POINTER_BITS'(1);
      engine_left <= engine_left - WORD_COUNT_BITS'(1);
      engine_bank <= engine_bank + BANK_BITS'(1);
      engine_addr <= row_of(engine_channel, engine_row_next);
    end
  end

  assign engine_row_next = engine_ptr[FIFO_POINTER_BITS-2:BANK_BITS] + (FIFO_POINTER_BITS-1-BANK_BITS)'(&engine_ptr[BANK_BITS-1:0]);

  // choose the next header to fetch ahead
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      need[c] = !header_valid[c] && !prefetch_pending[c] && commit_ptr[c] != read_ptr[c]
                && !(active && engine_channel == INDEX_BITS'(c))
                && !(candidate_valid && candidate_channel == INDEX_BITS'(c));
    end
  end

  assign {candidate_found, candidate_next} = first_after(need, candidate_last);
  assign candidate_ptr = (FIFO_POINTER_BITS-1)'(read_ptr[candidate_next]);
  assign prefetch_granted = candidate_valid && !data_request && req_granted && !flush_request;
  assign prefetch_refused = candidate_valid && !data_request && !req_granted && !flush_request;

  // Pass over a refused header for the next channel with a word waiting. Asking again for the same
  // bank can lock the four fetches into conflicts that repeat every round while the FIFOs stay
  // full. A channel passed over once is asked for until it is granted, which bounds its wait.
  assign candidate_switch = prefetch_refused && !candidate_passed && candidate_found;
  assign candidate_load = !candidate_valid || prefetch_granted || candidate_switch;

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (!rst_n || flush_local) begin
        passed[c] <= 1'b0;
      end else if (candidate_switch && candidate_channel == INDEX_BITS'(c)) begin
        passed[c] <= 1'b1;
      end else if (prefetch_granted && candidate_channel == INDEX_BITS'(c)) begin
        passed[c] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush_local) begin
      candidate_valid <= 1'b0;
    end else if (candidate_load) begin
      candidate_valid <= candidate_found;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_last <= INDEX_BITS'((2 * PARTITION + CHANNELS - 1) % CHANNELS);
    end else if (candidate_load && candidate_found) begin
      candidate_last <= candidate_next;
    end
  end

  always_ff @(posedge clk) begin
    if (candidate_load) begin
      candidate_passed <= passed[candidate_next];
      candidate_channel <= candidate_next;
      candidate_bank <= bank_of(candidate_next, candidate_ptr[BANK_BITS-1:0]);
      candidate_addr <= row_of(candidate_next, candidate_ptr[FIFO_POINTER_BITS-2:BANK_BITS]);
    end
  end

  // Request one bank read a cycle. The bank and row are chosen without the flush, because a
  // flushing sender makes no request and nobody compares against them then.
  assign req_valid = data_request || (candidate_valid && !flush_request);
  assign req_bank = engine_request ? engine_bank : candidate_bank;
  assign req_addr = engine_request ? engine_addr : candidate_addr;

  // both sources of the bank, for the arbiter's compares ahead of the select
  assign req_engine = engine_request;
  assign req_engine_bank = engine_bank;
  assign req_candidate_bank = candidate_bank;

  // update the channel state
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      channel_read[c] = (data_granted && engine_channel == INDEX_BITS'(c))
                        || (prefetch_granted && candidate_channel == INDEX_BITS'(c));
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (!rst_n) begin
        read_ptr[c] <= '0;
      end else if (flush_local) begin
        read_ptr[c] <= commit_ptr[c];
      end else if (channel_read[c]) begin
        read_ptr[c] <= read_ptr[c] + FIFO_POINTER_BITS'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (!rst_n || flush_local) begin
        header_valid[c] <= 1'b0;
        prefetch_pending[c] <= 1'b0;
      end else begin
        if (pick && pick_channel == INDEX_BITS'(c)) begin
          header_valid[c] <= 1'b0;
        end else if (prefetch_valid[STAGES-1] && prefetch_channel[STAGES-1] == INDEX_BITS'(c)) begin
          header_valid[c] <= 1'b1;
        end
        if (prefetch_granted && candidate_channel == INDEX_BITS'(c)) begin
          prefetch_pending[c] <= 1'b1;
        end else if (prefetch_valid[STAGES-1] && prefetch_channel[STAGES-1] == INDEX_BITS'(c)) begin
          prefetch_pending[c] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (prefetch_valid[STAGES-1] && prefetch_channel[STAGES-1] == INDEX_BITS'(c)) begin
        header_word[c] <= read_data[WORD_BITS-1:HDR_CHANNEL_BITS];
      end
    end
  end

  // count messages against the free slots
  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (!rst_n) begin
        sent[c] <= '0;
      end else if (flush_local) begin
        sent[c] <= SLOT_COUNT_BITS'(IB_SLOTS) - SLOT_COUNT_BITS'(ib_free_local[c]);
      end else if (pick && pick_channel == INDEX_BITS'(c)) begin
        sent[c] <= sent[c] + SLOT_COUNT_BITS'(1);
      end
    end
  end

  // track each read until its data returns
  always_ff @(posedge clk) begin
    if (!rst_n || flush_local) begin
      out_valid <= '0;
      prefetch_valid <= '0;
    end else begin
      out_valid <= {out_valid[STAGES-2:0], pick || data_granted};
      prefetch_valid <= {prefetch_valid[STAGES-2:0], prefetch_granted};
    end
  end

  always_ff @(posedge clk) begin
    out_header <= {out_header[STAGES-2:0], pick};
    out_channel <= {out_channel[STAGES-2:0], pick ? pick_channel : engine_channel};
    prefetch_channel <= {prefetch_channel[STAGES-2:0], candidate_channel};
    read_bank <= {read_bank[STAGES-2:0], data_request ? engine_bank : candidate_bank};
  end

  // send the word with the local channel number in its header
  // A header leaves its register at the fourth edge after the pick. The next prefetch of that
  // channel overwrites it at the sixth edge at the earliest.
  assign read_data = bank_rd_data[read_bank[STAGES-1]];

  assign send_channel = out_channel[STAGES-1];
  assign send_header = header_word[send_channel];

  always_ff @(posedge clk) begin
    if (!rst_n || flush_local) begin
      ib_valid <= 1'b0;
    end else begin
      ib_valid <= out_valid[STAGES-1];
    end
  end

  always_ff @(posedge clk) begin
    ib_sop <= out_header[STAGES-1];
    ib_channel <= CHANNEL_BITS'(send_channel);
    if (out_header[STAGES-1]) begin
      ib_data <= {send_header, HDR_CHANNEL_BITS'(send_channel)};
    end else begin
      ib_data <= read_data;
    end
  end

  // return host credit, one channel a cycle
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      owed_nonzero[c] = owed[c] != '0;
    end
  end

  assign {credit_found, credit_next} = first_after(owed_nonzero, credit_last);

  // form both counts ahead, so a late grant only selects
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      logic [FIFO_POINTER_BITS-1:0] kept;
      logic [FIFO_POINTER_BITS-1:0] kept_read;
      kept = credit_found && credit_next == INDEX_BITS'(c) ? '0 : owed[c];
      kept_read = kept + FIFO_POINTER_BITS'(1);
      if (flush_local) begin
        owed_next[c] = kept + commit_ptr[c] - read_ptr[c];
      end else if (channel_read[c]) begin
        owed_next[c] = kept_read;
      end else begin
        owed_next[c] = kept;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed <= '0;
    end else begin
      owed <= owed_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_last <= '0;
      credit_valid <= 1'b0;
    end else begin
      credit_valid <= credit_found;
      if (credit_found) begin
        credit_last <= credit_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (credit_found) begin
      credit_channel <= GLOBAL_INDEX_BITS'(FIRST_CHANNEL) + GLOBAL_INDEX_BITS'(credit_next);
      credit_words <= owed[credit_next];
    end
  end

endmodule
