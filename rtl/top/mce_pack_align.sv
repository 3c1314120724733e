// Packer word parse and pad removal

module mce_pack_align
  import mce_pkg::*;
(
  input  logic                                clk_core,
  input  logic                                rst_n,

  // read tag, aligned with the bank read data
  input  logic [2:0]                          tag_count,
  input  logic [$clog2(BANKS)-1:0]            tag_bank,
  input  logic [$clog2(GLOBAL_CHANNELS)-1:0]  tag_channel,
  input  logic                                tag_inject,
  input  logic                                tag_restart,
  input  logic [$clog2(GLOBAL_CHANNELS)-1:0]  tag_credit_channel,
  input  logic [FIFO_POINTER_BITS-1:0]        tag_credit_words,
  input  logic                                tag_cut,
  input  logic [BANKS*WORD_BITS-1:0]          ob_rd_data,

  // read tag one cycle ahead of the data
  input  logic [$clog2(BANKS)-1:0]            early_bank,
  input  logic                                early_inject,
  input  logic [1:0]                          early_inject_lane,

  // packed units, starting at unit lane first_lane
  output logic [7:0][UNIT_BITS:0]             unit_data,
  output logic [2:0]                          first_lane,
  output logic [3:0]                          unit_count,
  output logic [3:0]                          complete_count,
  output logic                                unit_end,
  output logic                                cut,
  output logic [2:0]                          word_count
);

  localparam int ENTRY_BITS = UNIT_BITS + 1;

  typedef logic [ENTRY_BITS-1:0] entry_t;

  logic [2:0]                     word_total;
  logic [3:0][3:0]                word_length;
  logic [3:0]                     word_header;
  logic [3:0]                     word_pad;
  logic [3:0][1:0]                word_shift;
  logic [2:0]                     remaining;
  logic                           pad_last;
  logic [2:0]                     remaining_next;
  logic                           pad_last_next;
  logic [3:0][WORD_BITS-1:0]      fold_data;
  logic [3:0][1:0]                fold_word;
  logic [3:0]                     fold_high;
  logic [3:0]                     fold_inject;
  logic [3:0][BANKS-1:0]          word_bank_hot;
  logic [3:0]                     word_inject;
  entry_t [7:0]                   lane_entry;
  logic [7:0]                     lane_valid;
  logic [7:0][1:0]                lane_shift;
  entry_t [7:0]                   half_entry;
  logic [7:0]                     half_valid;
  logic [7:0][1:0]                half_shift;
  logic [WORD_BITS-1:0]           inject_word;
  entry_t [7:0]                   packed_entry;
  logic [3:0]                     packed_count;
  logic [3:0]                     packed_complete;
  logic                           packed_end;

  assign word_total = tag_count + 3'(tag_inject);

  // build the credit or restart word
  always_comb begin
    inject_word = '0;
    inject_word[HDR_LENGTH_LSB +: HDR_LENGTH_BITS] = 4'd1;
    if (tag_restart) begin
      inject_word[HDR_TYPE_LSB +: HDR_TYPE_BITS] = TYPE_RESTART;
    end else begin
      inject_word[HDR_TYPE_LSB +: HDR_TYPE_BITS] = TYPE_CREDIT;
      inject_word[HDR_CHANNEL_LSB +: HDR_CHANNEL_BITS] = HDR_CHANNEL_BITS'(tag_credit_channel);
      inject_word[UNIT_BITS +: FIFO_POINTER_BITS] = tag_credit_words;
    end
  end

  // Word j of the read sits in bank tag_bank + j, and only four banks are read, so bank b and
  // b + 4 share fold position b mod 4. Decode the rotation from the tag a cycle early, so the read
  // data meets registered selects only.
  always_ff @(posedge clk_core) begin
    for (int position = 0; position < 4; position++) begin
      logic [1:0] word;
      logic [2:0] bank;
      word = 2'(position) - early_bank[1:0];
      bank = early_bank + 3'(word);
      fold_word[position] <= word;
      fold_high[position] <= bank >= 3'd4;
    end
    for (int word = 0; word < 4; word++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        word_bank_hot[word][bank] <= early_bank + 3'(word) == 3'(bank);
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      fold_inject <= '0;
      word_inject <= '0;
    end else begin
      for (int position = 0; position < 4; position++) begin
        fold_inject[position] <= early_inject && early_inject_lane == 2'(position) - early_bank[1:0];
      end
      for (int word = 0; word < 4; word++) begin
        word_inject[word] <= early_inject && early_inject_lane == 2'(word);
      end
    end
  end

  // fold the eight banks onto four positions
  always_comb begin
    for (int position = 0; position < 4; position++) begin
      fold_data[position] = ob_rd_data[position*WORD_BITS +: WORD_BITS];
      if (fold_high[position]) begin
        fold_data[position] = ob_rd_data[(position+4)*WORD_BITS +: WORD_BITS];
      end
      if (fold_inject[position]) begin
        fold_data[position] = inject_word;
      end
    end
  end

  // take each word's length straight from its bank
  always_comb begin
    for (int word = 0; word < 4; word++) begin
      word_length[word] = '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        if (word_bank_hot[word][bank]) begin
          word_length[word] = word_length[word] | ob_rd_data[bank*WORD_BITS + HDR_LENGTH_LSB +: HDR_LENGTH_BITS];
        end
      end
      if (word_inject[word]) begin
        word_length[word] = 4'd1;
      end
    end
  end

  // find headers, pads and message ends in read order
  always_comb begin
    logic [2:0] left;
    logic       pad;
    logic       last;
    logic [1:0] pads;
    logic [3:0] units;
    left = remaining;
    pad = pad_last;
    pads = '0;
    units = '0;
    packed_complete = '0;
    packed_end = 1'b0;
    word_header = '0;
    word_pad = '0;
    for (int word = 0; word < 4; word++) begin
      word_shift[word] = pads;
      last = 1'b0;
      if (3'(word) < word_total) begin
        if (left == '0) begin
          word_header[word] = 1'b1;
          left = 3'((word_length[word] + 4'd2) >> 1);
          pad = ~word_length[word][0];
        end
        last = left == 3'd1;
        left = left - 3'd1;
        word_pad[word] = last && pad;
        units = units + (last && pad ? 4'd1 : 4'd2);
        if (last) begin
          packed_complete = units;
          packed_end = 1'b1;
        end
        if (last && pad) begin
          pads = pads + 2'd1;
        end
      end
    end
    packed_count = units;
    remaining_next = tag_cut ? 3'd0 : left;
    pad_last_next = pad;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      remaining <= '0;
      pad_last <= 1'b0;
    end else begin
      remaining <= remaining_next;
      pad_last <= pad_last_next;
    end
  end

  // split the words into units and write the global channel
  always_comb begin
    for (int position = 0; position < 4; position++) begin
      logic [1:0]           word;
      logic [UNIT_BITS-1:0] low;
      logic [UNIT_BITS-1:0] high;
      word = fold_word[position];
      low = fold_data[position][UNIT_BITS-1:0];
      high = fold_data[position][WORD_BITS-1:UNIT_BITS];
      if (word_header[word] && !word_inject[word]) begin
        low[HDR_CHANNEL_LSB +: HDR_CHANNEL_BITS] = HDR_CHANNEL_BITS'(tag_channel);
      end
      lane_entry[2*position] = {word_header[word], low};
      lane_entry[2*position+1] = {1'b0, high};
      lane_valid[2*position] = 3'(word) < word_total;
      lane_valid[2*position+1] = 3'(word) < word_total && !word_pad[word];
      lane_shift[2*position] = word_shift[word];
      lane_shift[2*position+1] = word_shift[word];
    end
  end

  // Remove the pads by moving each unit down by the pads before it, one step then two.
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      int above;
      above = (lane + 1) % 8;
      half_entry[lane] = lane_entry[lane];
      half_valid[lane] = lane_valid[lane] && !lane_shift[lane][0];
      half_shift[lane] = lane_shift[lane];
      if (lane_valid[above] && lane_shift[above][0]) begin
        half_entry[lane] = lane_entry[above];
        half_valid[lane] = 1'b1;
        half_shift[lane] = lane_shift[above];
      end
    end
    for (int lane = 0; lane < 8; lane++) begin
      int above;
      above = (lane + 2) % 8;
      packed_entry[lane] = half_entry[lane];
      if (half_valid[above] && half_shift[above][1]) begin
        packed_entry[lane] = half_entry[above];
      end
    end
  end

  // register the packed units
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      unit_count <= '0;
      unit_end <= 1'b0;
      cut <= 1'b0;
      word_count <= '0;
    end else begin
      unit_count <= packed_count;
      unit_end <= packed_end;
      cut <= tag_cut;
      word_count <= word_total;
    end
  end

  always_ff @(posedge clk_core) begin
    unit_data <= packed_entry;
    first_lane <= {tag_bank[1:0], 1'b0};
    complete_count <= packed_complete;
  end

endmodule
