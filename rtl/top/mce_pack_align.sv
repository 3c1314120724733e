// Packer word select and parse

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
  input  logic [1:0]                          tag_inject_lane,
  input  logic [WORD_BITS-1:0]                tag_inject_word,
  input  logic                                tag_cut,
  input  logic [BANKS*WORD_BITS-1:0]          ob_rd_data,

  // parsed words
  output logic [3:0][WORD_BITS-1:0]           word_data,
  output logic [7:0]                          unit_valid,
  output logic [7:0]                          unit_start,
  output logic [7:0]                          unit_long,
  output logic [7:0]                          unit_end,
  output logic                                drop_partial,
  output logic [2:0]                          word_count
);

  localparam int BANK_BITS = $clog2(BANKS);
  localparam int CHANNEL_INDEX_BITS = $clog2(GLOBAL_CHANNELS);

  logic [3:0][WORD_BITS-1:0]      lane_data;
  logic [3:0]                     lane_valid;
  logic [3:0]                     lane_bank;
  logic [CHANNEL_INDEX_BITS-1:0]  lane_channel;
  logic                           lane_cut;
  logic [2:0]                     lane_count;
  logic [2:0]                     remaining;
  logic                           pad_last;
  logic [2:0]                     remaining_next;
  logic                           pad_last_next;
  logic [3:0][WORD_BITS-1:0]      parse_data;
  logic [7:0]                     parse_valid;
  logic [7:0]                     parse_start;
  logic [7:0]                     parse_long;
  logic [7:0]                     parse_end;

  // select the words from their banks
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic [BANK_BITS-1:0] bank;
      bank = tag_bank + BANK_BITS'(lane);
      lane_data[lane] = ob_rd_data[bank*WORD_BITS +: WORD_BITS];
      lane_bank[lane] = 1'b1;
      if (tag_inject && tag_inject_lane == 2'(lane)) begin
        lane_data[lane] = tag_inject_word;
        lane_bank[lane] = 1'b0;
      end
      lane_valid[lane] = 3'(lane) < tag_count + 3'(tag_inject);
    end
  end

  assign lane_channel = tag_channel;
  assign lane_cut = tag_cut;
  assign lane_count = tag_count + 3'(tag_inject);

  // find headers, pads and message ends
  always_comb begin
    logic [2:0] left;
    logic       pad;
    logic [3:0] length;
    logic       last;
    left = remaining;
    pad = pad_last;
    parse_data = lane_data;
    parse_valid = '0;
    parse_start = '0;
    parse_long = '0;
    parse_end = '0;
    for (int lane = 0; lane < 4; lane++) begin
      length = lane_data[lane][HDR_LENGTH_LSB +: HDR_LENGTH_BITS];
      last = 1'b0;
      if (lane_valid[lane]) begin
        if (left == '0) begin
          parse_start[2*lane] = 1'b1;
          parse_long[2*lane] = length == 4'd8;
          left = 3'((length + 4'd2) >> 1);
          pad = ~length[0];
          if (lane_bank[lane]) begin
            parse_data[lane][HDR_CHANNEL_LSB +: HDR_CHANNEL_BITS] = HDR_CHANNEL_BITS'(lane_channel);
          end
        end
        last = left == 3'd1;
        left = left - 3'd1;
        parse_valid[2*lane] = 1'b1;
        parse_valid[2*lane+1] = !(last && pad);
        parse_end[2*lane] = last && pad;
        parse_end[2*lane+1] = last && !pad;
      end
    end
    remaining_next = lane_cut ? 3'd0 : left;
    pad_last_next = pad;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      remaining <= '0;
      pad_last <= 1'b0;
      unit_valid <= '0;
      unit_end <= '0;
      drop_partial <= 1'b0;
      word_count <= '0;
    end else begin
      remaining <= remaining_next;
      pad_last <= pad_last_next;
      unit_valid <= parse_valid;
      unit_end <= parse_end;
      drop_partial <= lane_cut && remaining != '0;
      word_count <= lane_count;
    end
  end

  always_ff @(posedge clk_core) begin
    word_data <= parse_data;
    unit_start <= parse_start;
    unit_long <= parse_long;
  end

endmodule
