// Inbound fetch

module mce_ib_fetch
  import mce_pkg::*;
(
  input  logic                                                clk,
  input  logic                                                rst_n,
  input  logic [PARTITIONS-1:0]                               part_flush,

  // inbound words to the partitions
  output logic [PARTITIONS-1:0]                               part_valid,
  output logic [PARTITIONS-1:0]                               part_sop,
  output logic [PARTITIONS-1:0][CHANNEL_BITS-1:0]             part_channel,
  output logic [PARTITIONS-1:0][WORD_BITS-1:0]                part_data,
  input  logic [PARTITIONS-1:0]                               part_ready,
  input  logic [PARTITIONS-1:0][CHANNELS*SLOT_COUNT_BITS-1:0] part_slot_gray,
  input  logic [PARTITIONS-1:0][CHANNELS*2-1:0]               part_ib_free,

  // channel pointers
  input  logic [GLOBAL_CHANNELS-1:0][FIFO_POINTER_BITS-1:0]   ib_commit_ptr,
  output logic [GLOBAL_CHANNELS-1:0][FIFO_POINTER_BITS-1:0]   ib_read_ptr,
  input  logic [GLOBAL_CHANNELS-1:0][$clog2(BANKS)-1:0]       ib_bank_rotation,

  // host credit for freed words
  output logic [PARTITIONS-1:0]                               ib_credit_valid,
  output logic [PARTITIONS-1:0][$clog2(GLOBAL_CHANNELS)-1:0]  ib_credit_channel,
  output logic [PARTITIONS-1:0][FIFO_POINTER_BITS-1:0]        ib_credit_words,

  // bank read ports
  output logic [BANKS-1:0]                                    bank_rd_en,
  output logic [BANKS-1:0][BANK_ADDR_BITS-1:0]                bank_rd_addr,
  input  logic [BANKS-1:0][WORD_BITS-1:0]                     bank_rd_data
);

  localparam int BANK_BITS = $clog2(BANKS);
  localparam int PART_BITS = $clog2(PARTITIONS);

  logic [PARTITIONS-1:0]                      req_valid;
  logic [PARTITIONS-1:0][BANK_BITS-1:0]       req_bank;
  logic [PARTITIONS-1:0][BANK_ADDR_BITS-1:0]  req_addr;
  logic [PARTITIONS-1:0]                      req_granted;
  logic [PARTITIONS-1:0]                      req_engine;
  logic [PARTITIONS-1:0][BANK_BITS-1:0]       req_engine_bank;
  logic [PARTITIONS-1:0][BANK_BITS-1:0]       req_candidate_bank;
  logic [PARTITIONS-1:0][PARTITIONS-1:0]      same_bank;
  logic [BANKS-1:0]                           bank_request;
  logic [PARTITIONS-1:0][BANKS-1:0]           bank_hit;
  logic [PARTITIONS-1:0][BANKS-1:0]           bank_winner;
  logic [PARTITIONS-1:0][PARTITIONS-1:0]     ahead;
  logic [PART_BITS-1:0]                       priority_first;

  // send to each partition
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_sender
    mce_ib_sender #(
      .PARTITION (p)
    ) u_sender (
      .clk            (clk),
      .rst_n          (rst_n),
      .flush          (part_flush[p]),
      .ib_valid       (part_valid[p]),
      .ib_sop         (part_sop[p]),
      .ib_channel     (part_channel[p]),
      .ib_data        (part_data[p]),
      .ib_ready       (part_ready[p]),
      .slot_gray      (part_slot_gray[p]),
      .ib_free        (part_ib_free[p]),
      .commit_ptr     (ib_commit_ptr[p*CHANNELS +: CHANNELS]),
      .read_ptr       (ib_read_ptr[p*CHANNELS +: CHANNELS]),
      .bank_rotation  (ib_bank_rotation[p*CHANNELS +: CHANNELS]),
      .req_valid      (req_valid[p]),
      .req_bank       (req_bank[p]),
      .req_addr       (req_addr[p]),
      .req_engine         (req_engine[p]),
      .req_engine_bank    (req_engine_bank[p]),
      .req_candidate_bank (req_candidate_bank[p]),
      .req_granted    (req_granted[p]),
      .bank_rd_data   (bank_rd_data),
      .credit_valid   (ib_credit_valid[p]),
      .credit_channel (ib_credit_channel[p]),
      .credit_words   (ib_credit_words[p])
    );
  end

  // rotate the partition priority
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_first <= '0;
    end else begin
      priority_first <= priority_first + PART_BITS'(1);
    end
  end

  // order the partitions from the rotating first one
  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      for (int q = 0; q < PARTITIONS; q++) begin
        ahead[p][q] = PART_BITS'(q) - priority_first < PART_BITS'(p) - priority_first;
      end
    end
  end

  // Compare each pair's banks for both sources of each request, the message engine and the
  // header prefetch, whose banks both come from flops. The engine's request follows the partition's
  // registered ready, so that late select only picks one of the four results.
  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      for (int q = 0; q < PARTITIONS; q++) begin
        logic engine_engine;
        logic engine_candidate;
        logic candidate_engine;
        logic candidate_candidate;
        engine_engine = req_engine_bank[p] == req_engine_bank[q];
        engine_candidate = req_engine_bank[p] == req_candidate_bank[q];
        candidate_engine = req_candidate_bank[p] == req_engine_bank[q];
        candidate_candidate = req_candidate_bank[p] == req_candidate_bank[q];
        if (req_engine[p]) begin
          same_bank[p][q] = req_engine[q] ? engine_engine : engine_candidate;
        end else begin
          same_bank[p][q] = req_engine[q] ? candidate_engine : candidate_candidate;
        end
      end
    end
  end

  // Grant a partition unless one ahead of it asks for the same bank. Comparing the requests in
  // pairs keeps the rotation out of the grant path.
  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      req_granted[p] = req_valid[p];
      for (int q = 0; q < PARTITIONS; q++) begin
        if (ahead[p][q] && req_valid[q] && same_bank[p][q]) begin
          req_granted[p] = 1'b0;
        end
      end
    end
    for (int b = 0; b < BANKS; b++) begin
      bank_request[b] = 1'b0;
      for (int p = 0; p < PARTITIONS; p++) begin
        bank_hit[p][b] = req_valid[p] && req_bank[p] == BANK_BITS'(b);
        bank_request[b] = bank_request[b] || bank_hit[p][b];
      end
    end
  end

  // Pick each bank's winner from the decoded requests again, so the row select does not wait for
  // the pairwise bank compares of the grant.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int p = 0; p < PARTITIONS; p++) begin
        bank_winner[p][b] = bank_hit[p][b];
        for (int q = 0; q < PARTITIONS; q++) begin
          if (ahead[p][q] && bank_hit[q][b]) begin
            bank_winner[p][b] = 1'b0;
          end
        end
      end
    end
  end

  // drive the macro read pins from flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_rd_en <= '0;
    end else begin
      bank_rd_en <= bank_request;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      logic [BANK_ADDR_BITS-1:0] address;
      address = '0;
      for (int p = 0; p < PARTITIONS; p++) begin
        if (bank_winner[p][b]) begin
          address = address | req_addr[p];
        end
      end
      bank_rd_addr[b] <= address;
    end
  end

endmodule
