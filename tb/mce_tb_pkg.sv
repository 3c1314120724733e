// Testbench types and controls

package mce_tb_pkg;

  import mce_pkg::*;

  // message as units, payload unit k follows the header
  typedef struct packed {
    logic [MAX_PAYLOAD_UNITS-1:0][UNIT_BITS-1:0] payload;
    logic [UNIT_BITS-1:0]                        header;
  } message_t;

  // delivery promise of an expected message
  localparam logic [1:0] FIRM = 2'd0;
  localparam logic [1:0] LOSSY = 2'd1;
  localparam logic [1:0] FORBIDDEN = 2'd2;

  // board replies
  localparam int REPLY_ECHO = 0;
  localparam int REPLY_EMPTY = 1;
  localparam int REPLY_RANDOM = 2;

  // m_axis_tready policies
  localparam int READY_ALWAYS = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;

  // random number streams
  localparam int STREAM_HOST = 0;
  localparam int STREAM_BOARD = 1;
  localparam int STREAM_TRACE = 2;
  localparam int STREAM_TEST = 3;

  localparam int HOST_CREDIT_WORDS = 32;

  // errors and progress
  int error_count;
  int error_limit;

  function automatic void fail(string text);
    error_count++;
    if (error_count <= error_limit) begin
      $display("[%0.3f ns] ERROR %s", $realtime, text);
    end
    if (error_count == error_limit) begin
      $display("[%0.3f ns] too many errors, stopping", $realtime);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void note(string text);
    $display("[%0.3f ns] %s", $realtime, text);
  endfunction

  // header fields
  function automatic logic [31:0] header_make(int channel, int length, logic [3:0] kind, int tag);
    logic [31:0] header;
    header = '0;
    header[HDR_CHANNEL_LSB +: HDR_CHANNEL_BITS] = channel[HDR_CHANNEL_BITS-1:0];
    header[HDR_LENGTH_LSB +: HDR_LENGTH_BITS] = length[HDR_LENGTH_BITS-1:0];
    header[HDR_TYPE_LSB +: HDR_TYPE_BITS] = kind;
    header[HDR_TAG_LSB +: HDR_TAG_BITS] = tag[HDR_TAG_BITS-1:0];
    return header;
  endfunction

  function automatic int header_channel(logic [31:0] header);
    return int'(header[HDR_CHANNEL_LSB +: HDR_CHANNEL_BITS]);
  endfunction

  function automatic int header_length(logic [31:0] header);
    return int'(header[HDR_LENGTH_LSB +: HDR_LENGTH_BITS]);
  endfunction

  function automatic logic [3:0] header_kind(logic [31:0] header);
    return header[HDR_TYPE_LSB +: HDR_TYPE_BITS];
  endfunction

  function automatic int header_tag(logic [31:0] header);
    return int'(header[HDR_TAG_LSB +: HDR_TAG_BITS]);
  endfunction

  function automatic int words_of(int length);
    return (length + 2) / 2;
  endfunction

  // pseudo-random numbers, one xorshift state per stream
  logic [31:0] random_state [4];

  function automatic void random_seed(int seed);
    for (int s = 0; s < 4; s++) begin
      random_state[s] = 32'h9E37_79B9 ^ (32'(seed) * 32'h0101_0101) ^ (32'(s + 1) * 32'h85EB_CA6B);
    end
  endfunction

  function automatic logic [31:0] random_next(int stream);
    logic [31:0] x;
    x = random_state[stream];
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    random_state[stream] = x;
    return x;
  endfunction

  function automatic int random_range(int stream, int low, int high);
    return low + int'(random_next(stream) % 32'(high - low + 1));
  endfunction

  // Message builders are class methods because Verilator inlines every package function at
  // each call, and these handle 288-bit messages.
  class message_format;

    static function message_t with_channel(message_t message, int channel);
      message_t result;
      result = message;
      result.header[HDR_CHANNEL_LSB +: HDR_CHANNEL_BITS] = channel[HDR_CHANNEL_BITS-1:0];
      return result;
    endfunction

    static function string describe(message_t message);
      return $sformatf("ch %0d len %0d type %0d tag 0x%04h empty %0d", header_channel(message.header),
                       header_length(message.header), header_kind(message.header),
                       header_tag(message.header), message.header[HDR_EMPTY_BIT]);
    endfunction

    static function logic [31:0] mix(logic [31:0] value);
      logic [31:0] x;
      x = value * 32'h9E37_79B1;
      x = x ^ (x >> 15);
      x = x * 32'h85EB_CA6B;
      x = x ^ (x >> 13);
      return x;
    endfunction

    static function message_t host_message(int channel, int length, int tag);
      message_t message;
      message = '0;
      message.header = header_make(channel, length, TYPE_DATA, tag);
      for (int k = 0; k < length; k++) begin
        message.payload[k] = mix({10'd0, channel[5:0], tag[11:0], k[3:0]}) ^ {tag[15:12], 28'd0};
      end
      return message;
    endfunction

    static function logic [31:0] reply_unit(logic [31:0] unit, int k);
      return {unit[15:0], unit[31:16]} ^ 32'hA5C3_3C5A ^ 32'(k);
    endfunction

    // Echo reply of the board: same length and tag, payload derived from the consumed message.
    static function message_t echo_reply(message_t consumed, int channel);
      message_t reply;
      int length;
      length = header_length(consumed.header);
      reply = '0;
      reply.header = header_make(channel, length, TYPE_DATA, header_tag(consumed.header));
      for (int k = 0; k < length; k++) begin
        reply.payload[k] = reply_unit(consumed.payload[k], k);
      end
      return reply;
    endfunction

    static function message_t sized_reply(message_t consumed, int channel, int length);
      message_t reply;
      reply = '0;
      reply.header = header_make(channel, length, TYPE_DATA, header_tag(consumed.header));
      for (int k = 0; k < length; k++) begin
        reply.payload[k] = reply_unit(consumed.payload[k % MAX_PAYLOAD_UNITS] ^ 32'(length), k);
      end
      return reply;
    endfunction

    static function message_t empty_reply(int channel);
      message_t reply;
      reply = '0;
      reply.header = header_make(channel, 1, TYPE_DATA, 0);
      reply.header[HDR_EMPTY_BIT] = 1'b1;
      return reply;
    endfunction

    // link words of a message, pad unit zero
    static function logic [WORD_BITS-1:0] message_word(message_t message, int index);
      logic [2*MAX_WORDS-1:0][UNIT_BITS-1:0] units;
      int length;
      units = '0;
      length = header_length(message.header);
      units[0] = message.header;
      for (int k = 0; k < length && k < MAX_PAYLOAD_UNITS; k++) begin
        units[k + 1] = message.payload[k];
      end
      return {units[2*index+1], units[2*index]};
    endfunction

  endclass

  // test controls
  bit startup_release;
  real core_lossy_until;
  real link_lossy_until [PARTITIONS];
  bit measure_on;

  // host controls
  message_t host_pending [GLOBAL_CHANNELS][$];
  int host_tag_next [GLOBAL_CHANNELS];
  bit host_generate;
  bit [GLOBAL_CHANNELS-1:0] host_generate_mask;
  int host_length;
  bit [GLOBAL_CHANNELS-1:0] host_channel_mask;
  int host_ready_mode;
  bit host_beat_gaps;
  int host_core_reset_cycles;
  bit host_core_reset_half;
  bit host_core_in_reset;
  real core_reset_since;
  int host_overrun_channel;
  int host_error_bursts [$];
  message_t host_script [$];
  int host_bursts_sent;
  int host_restarts_seen;
  bit host_busy;
  int host_stall_max;
  int host_stall_now;
  int host_long_bursts;
  int host_mark_messages;
  int host_s_beats;
  int host_m_beats;
  bit host_strict_order;
  bit host_core_reset_falling;
  int host_window_cycles;
  int host_window_stalls;

  // board controls, per link
  bit board_hold [PARTITIONS];
  int board_reply [PARTITIONS][CHANNELS];
  bit board_withhold [PARTITIONS][CHANNELS];
  bit [CHANNELS-1:0] board_step_forbidden [PARTITIONS];
  int board_reset_cycles [PARTITIONS];
  int board_reset_word [PARTITIONS];
  bit board_reset_half [PARTITIONS];
  bit board_reset_probe [PARTITIONS];
  bit board_in_reset [PARTITIONS];
  bit board_reset_noise [PARTITIONS];
  bit board_reset_quiet [PARTITIONS];
  bit board_reset_falling [PARTITIONS];
  logic [WORD_BITS+1:0] board_inject [PARTITIONS][$];
  int board_probe_tag;

  // board observations
  longint board_rx_words [PARTITIONS];
  longint board_tx_words [PARTITIONS];
  int board_ticks [PARTITIONS][CHANNELS];
  real board_tick_ns [PARTITIONS][CHANNELS];
  int board_received [PARTITIONS][CHANNELS];
  int board_busy [PARTITIONS];
  int board_held_message [PARTITIONS][CHANNELS];
  int board_noise_words [PARTITIONS];

  // Gray count checks, filled only where the bench is built with mce_gray_check
  localparam int GRAY_REPORTS = 3;
  longint gray_samples;
  int gray_faults;
  int gray_credit_changes;
  int gray_credit_largest;
  int gray_slot_changes;

  // reset level checks, filled only where the bench is built with mce_reset_level_check
  localparam int LEVEL_REPORTS = 3;
  int level_changes;
  int level_faults;

  function automatic void controls_clear();
    error_count = 0;
    error_limit = 40;
    startup_release = 0;
    core_lossy_until = 0.0;
    measure_on = 0;
    host_generate = 0;
    host_generate_mask = '0;
    host_length = 0;
    host_channel_mask = '0;
    host_ready_mode = READY_ALWAYS;
    host_beat_gaps = 0;
    host_core_reset_cycles = 0;
    host_core_reset_half = 0;
    host_core_in_reset = 1;
    core_reset_since = 0.0;
    host_overrun_channel = -1;
    host_bursts_sent = 0;
    host_restarts_seen = 0;
    host_busy = 0;
    host_stall_max = 0;
    host_stall_now = 0;
    host_long_bursts = 0;
    host_mark_messages = 0;
    host_s_beats = 0;
    host_m_beats = 0;
    host_strict_order = 0;
    host_core_reset_falling = 0;
    host_window_cycles = 0;
    host_window_stalls = 0;
    board_probe_tag = 16'hF000;
    gray_samples = 0;
    gray_faults = 0;
    gray_credit_changes = 0;
    gray_credit_largest = 0;
    gray_slot_changes = 0;
    level_changes = 0;
    level_faults = 0;
    for (int g = 0; g < GLOBAL_CHANNELS; g++) begin
      host_pending[g].delete();
      host_tag_next[g] = 0;
    end
    host_error_bursts.delete();
    host_script.delete();
    for (int p = 0; p < PARTITIONS; p++) begin
      link_lossy_until[p] = 0.0;
      board_hold[p] = 0;
      board_step_forbidden[p] = '0;
      board_reset_cycles[p] = 0;
      board_reset_word[p] = -1;
      board_reset_half[p] = 0;
      board_reset_probe[p] = 0;
      board_in_reset[p] = 1;
      board_reset_noise[p] = 0;
      board_reset_quiet[p] = 0;
      board_reset_falling[p] = 0;
      board_noise_words[p] = 0;
      board_inject[p].delete();
      board_rx_words[p] = 0;
      board_tx_words[p] = 0;
      board_busy[p] = 0;
      for (int c = 0; c < CHANNELS; c++) begin
        board_reply[p][c] = REPLY_ECHO;
        board_withhold[p][c] = 0;
        board_ticks[p][c] = 0;
        board_tick_ns[p][c] = 0.0;
        board_received[p][c] = 0;
        board_held_message[p][c] = 0;
      end
    end
  endfunction

  // queue one host message and return its tag
  function automatic int host_push(int channel, int length);
    int tag;
    tag = host_tag_next[channel];
    host_tag_next[channel] = (tag + 1) % 16'h8000;
    host_pending[channel].push_back(message_format::host_message(channel, length, tag));
    return tag;
  endfunction

  // queue one host message for the next scripted burst
  function automatic void host_script_push(int channel, int length);
    int tag;
    tag = host_tag_next[channel];
    host_tag_next[channel] = (tag + 1) % 16'h8000;
    host_script.push_back(message_format::host_message(channel, length, tag));
  endfunction

endpackage
