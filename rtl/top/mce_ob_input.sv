// Outbound input queue of one partition

module mce_ob_input
  import mce_pkg::*;
#(
  parameter int PARTITION = 0
) (
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      flush,

  // words from the partition
  input  logic                                      part_valid,
  input  logic                                      part_sop,
  input  logic [CHANNEL_BITS-1:0]                   part_channel,
  input  logic [WORD_BITS-1:0]                      part_data,
  output logic                                      part_ready,

  // head word towards the bank queues
  output logic                                      head_valid,
  output logic [$clog2(BANKS)-1:0]                  head_bank,
  output logic [BANK_ADDR_BITS-1:0]                 head_addr,
  output logic [WORD_BITS-1:0]                      head_data,
  input  logic                                      head_taken,

  // channel pointers
  input  logic [CHANNELS-1:0][FIFO_POINTER_BITS-1:0] flush_ptr,
  output logic [CHANNELS-1:0][FIFO_POINTER_BITS-1:0] commit_ptr,
  output logic [CHANNELS-1:0][$clog2(BANKS)-1:0]     bank_rotation
);

  localparam int BANK_BITS = $clog2(BANKS);
  localparam int QUEUE_DEPTH = 8;

  // Four words can still arrive after ready falls (the pin registers at both ends), so one
  // more free entry is kept.
  localparam int READY_MARGIN = 5;
  localparam int QUEUE_BITS = $clog2(QUEUE_DEPTH);
  localparam int COMMIT_STAGES = PARTITIONS;
  localparam int FIRST_CHANNEL = PARTITION * CHANNELS;

  typedef struct packed {
    logic [CHANNEL_BITS-1:0]      channel;
    logic [FIFO_POINTER_BITS-1:0] index;
    logic                         last;
    logic [BANK_BITS-1:0]         bank;
    logic [WORD_BITS-1:0]         data;
  } entry_t;

  logic                                       flush_local;
  logic                                       capture_valid;
  logic                                       capture_sop;
  logic [CHANNEL_BITS-1:0]                    capture_channel;
  logic [WORD_BITS-1:0]                       capture_data;
  logic [CHANNELS-1:0]                        capture_select;
  logic [CHANNELS-1:0][FIFO_POINTER_BITS-1:0] write_ptr;
  logic [CHANNELS-1:0][WORD_COUNT_BITS-1:0]   words_left;
  logic [FIFO_POINTER_BITS-1:0]               word_index;
  logic [BANK_BITS-1:0]                       word_rotation;
  logic [CHANNELS-1:0]                        channel_empty;
  logic                                       word_empty;
  logic                                       word_rotate;
  logic [BANK_BITS-1:0]                       start_bank;
  logic [WORD_COUNT_BITS-1:0]                 word_left;
  logic [WORD_COUNT_BITS-1:0]                 message_words;
  logic                                       word_last;
  entry_t                                     new_entry;
  entry_t                                     storage [QUEUE_DEPTH];
  entry_t                                     head;
  logic [QUEUE_BITS:0]                        queue_write;
  logic [QUEUE_BITS:0]                        queue_read;
  logic [QUEUE_BITS:0]                        queue_used;
  logic                                       head_commit;
  logic [COMMIT_STAGES-1:0]                   delay_valid;
  logic [COMMIT_STAGES-1:0][CHANNEL_BITS-1:0] delay_channel;
  logic [COMMIT_STAGES-1:0][FIFO_POINTER_BITS-1:0] delay_end;

  // Register the flush beside the queue. The keep attribute stops synthesis from merging this copy
  // with the sender's, which would bring back one flop driving both units across the die.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_local <= 1'b1;
    end else begin
      flush_local <= flush;
    end
  end

  // capture beside the partition
  always_ff @(posedge clk) begin
    if (!rst_n || flush_local) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= part_valid;
    end
  end

  always_ff @(posedge clk) begin
    capture_sop <= part_sop;
    capture_channel <= part_channel;
    capture_data <= part_data;
  end

  // number the word within its channel
  always_comb begin
    word_index = '0;
    word_left = '0;
    word_rotation = '0;
    word_empty = 1'b0;
    for (int c = 0; c < CHANNELS; c++) begin
      capture_select[c] = capture_valid && capture_channel == CHANNEL_BITS'(c);
      if (capture_select[c]) begin
        word_index = write_ptr[c];
        word_left = words_left[c];
        word_rotation = bank_rotation[c];
        word_empty = channel_empty[c];
      end
    end
  end

  // Mark the empty channels. The packer's read pointer counts a word as read when its read is
  // issued, and the next word reaches its bank several edges after that, so the mark may come
  // with the issue. A capture clears the mark at once.
  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (!rst_n) begin
        channel_empty[c] <= 1'b1;
      end else begin
        channel_empty[c] <= !capture_select[c] && write_ptr[c] == flush_ptr[c];
      end
    end
  end

  // A message that comes into an empty channel starts on the next bank of this partition's
  // sequence, which the four partitions walk two banks apart. Partitions in step then never
  // write one bank together, and each bank gets a word of each partition every 8 messages.
  assign word_rotate = capture_sop && word_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_bank <= BANK_BITS'(2 * PARTITION);
    end else if (capture_valid && capture_sop) begin
      start_bank <= start_bank + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (!rst_n) begin
        bank_rotation[c] <= BANK_BITS'(FIRST_CHANNEL + c);
      end else if (capture_select[c] && word_rotate) begin
        bank_rotation[c] <= start_bank - BANK_BITS'(word_index);
      end
    end
  end

  assign message_words = WORD_COUNT_BITS'((capture_data[HDR_LENGTH_LSB +: HDR_LENGTH_BITS] + 5'd2) >> 1);
  assign word_last = capture_sop ? message_words == WORD_COUNT_BITS'(1) : word_left == WORD_COUNT_BITS'(1);

  // track write pointers and message ends
  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (!rst_n) begin
        write_ptr[c] <= '0;
        words_left[c] <= '0;
      end else if (flush_local) begin
        write_ptr[c] <= flush_ptr[c];
        words_left[c] <= '0;
      end else if (capture_select[c]) begin
        write_ptr[c] <= write_ptr[c] + FIFO_POINTER_BITS'(1);
        words_left[c] <= capture_sop ? message_words - WORD_COUNT_BITS'(1) : word_left - WORD_COUNT_BITS'(1);
      end
    end
  end

  // queue the word with its bank
  assign new_entry.channel = capture_channel;
  assign new_entry.index = word_index;
  assign new_entry.last = word_last;
  assign new_entry.bank = word_rotate ? start_bank : BANK_BITS'(word_index) + word_rotation;
  assign new_entry.data = capture_data;

  always_ff @(posedge clk) begin
    if (capture_valid) begin
      storage[queue_write[QUEUE_BITS-1:0]] <= new_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush_local) begin
      queue_write <= '0;
      queue_read <= '0;
    end else begin
      if (capture_valid) begin
        queue_write <= queue_write + (QUEUE_BITS+1)'(1);
      end
      if (head_taken) begin
        queue_read <= queue_read + (QUEUE_BITS+1)'(1);
      end
    end
  end

  assign queue_used = queue_write - queue_read;

  // keep room for the words in flight
  always_ff @(posedge clk) begin
    if (!rst_n || flush_local) begin
      part_ready <= 1'b0;
    end else begin
      part_ready <= (QUEUE_BITS+1)'(QUEUE_DEPTH) - queue_used - (QUEUE_BITS+1)'(capture_valid)
                    >= (QUEUE_BITS+1)'(READY_MARGIN);
    end
  end

  // present the head
  assign head = storage[queue_read[QUEUE_BITS-1:0]];
  assign head_valid = queue_used != '0 && !flush_local;
  assign head_bank = head.bank;
  assign head_addr = BANK_ADDR_BITS'((FIRST_CHANNEL + int'(head.channel)) * ROWS_PER_CHANNEL
                                     + int'(head.index[FIFO_POINTER_BITS-2:0]) / BANKS);
  assign head_data = head.data;

  // commit the message after its last word is written
  // A word waits in its bank slot behind at most one word of each other partition, so the commit
  // is delayed by PARTITIONS cycles and the packer can never read a word in the cycle it is written.
  assign head_commit = head_taken && head.last;

  always_ff @(posedge clk) begin
    if (!rst_n || flush_local) begin
      delay_valid <= '0;
    end else begin
      delay_valid <= {delay_valid[COMMIT_STAGES-2:0], head_commit};
    end
  end

  always_ff @(posedge clk) begin
    delay_channel <= {delay_channel[COMMIT_STAGES-2:0], head.channel};
    delay_end <= {delay_end[COMMIT_STAGES-2:0], head.index + FIFO_POINTER_BITS'(1)};
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (!rst_n) begin
        commit_ptr[c] <= '0;
      end else if (flush_local) begin
        commit_ptr[c] <= flush_ptr[c];
      end else if (delay_valid[COMMIT_STAGES-1] && delay_channel[COMMIT_STAGES-1] == CHANNEL_BITS'(c)) begin
        commit_ptr[c] <= delay_end[COMMIT_STAGES-1];
      end
    end
  end

endmodule
