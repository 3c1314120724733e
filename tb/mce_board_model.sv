// Emulator board model of one link

module mce_board_model
  import mce_pkg::*;
  import mce_tb_pkg::*;
  import mce_ref_model::*;
(
  input  int                   partition,
  input  logic                 lclk,
  output logic                 rst_link_n,
  output logic [WORD_BITS-1:0] rx_data,
  output logic                 rx_valid,
  output logic                 rx_sop,
  output logic                 hold,
  input  logic [WORD_BITS-1:0] tx_data,
  input  logic                 tx_valid,
  input  logic                 tx_sop,
  input  logic [CHANNELS-1:0]  tx_step
);

  typedef struct packed {
    logic                 reply;
    logic [3:0]           channel;
    logic [2:0]           index;
    logic                 last;
    logic                 sop;
    logic                 valid;
    logic [WORD_BITS-1:0] data;
  } outgoing_t;

  // Words leave for at least this long after a reset ends before new host messages count as firm.
  localparam real RESET_GUARD_NS = 300.0;

  // A core reset stops the steps once it has crossed into lclk and reached the output register.
  localparam real CORE_RESET_REACH_NS = 12.0;

  outgoing_t outgoing [$];
  message_t replies [$];
  message_t withheld [CHANNELS][$];

  bit have_message [CHANNELS];
  message_t current [CHANNELS];
  bit reply_owed [CHANNELS];

  bit receive_active;
  bit receive_skip;
  int receive_count;
  int receive_words;
  message_t receive_message;

  bit started;
  int reset_left;
  bit half_pulse;
  bit half_ended;
  int reset_edges;
  int hold_edges;

  initial begin
    power_off();
  end

  // Hold the link in reset until startup_release, as at power-on. The reset pin is a nonblocking
  // assignment so that a call at a clock edge changes it after the flops have sampled.
  function automatic void power_off();
    rst_link_n <= 1'b0;
    rx_data = '0;
    rx_valid = 1'b0;
    rx_sop = 1'b0;
    hold = 1'b0;
    started = 0;
    reset_left = 0;
    half_pulse = 0;
    half_ended = 0;
    reset_edges = 0;
    hold_edges = 0;
    outgoing.delete();
    clear_channels();
  endfunction

  function automatic void clear_channels();
    receive_active = 0;
    receive_skip = 0;
    receive_count = 0;
    receive_words = 0;
    replies.delete();
    for (int c = 0; c < CHANNELS; c++) begin
      have_message[c] = 0;
      reply_owed[c] = 0;
      withheld[c].delete();
    end
  endfunction

  function automatic string where();
    return $sformatf("link %0d", partition);
  endfunction

  // ticks and replies
  function automatic void take_steps();
    message_t reply;
    for (int c = 0; c < CHANNELS; c++) begin
      if (tx_step[c]) begin
        board_ticks[partition][c]++;
        board_tick_ns[partition][c] = $realtime;
        if (board_step_forbidden[partition][c]) begin
          fail($sformatf("%s: disabled channel %0d stepped", where(), c));
        end
        if (host_core_in_reset && $realtime - core_reset_since > CORE_RESET_REACH_NS) begin
          fail($sformatf("%s: channel %0d stepped during a core reset", where(), c));
        end
        if (hold_edges >= 3) begin
          fail($sformatf("%s: channel %0d stepped while link_hold was registered", where(), c));
        end
        if (!have_message[c]) begin
          fail($sformatf("%s: channel %0d ticked without a complete inbound message", where(), c));
        end else if (reply_owed[c]) begin
          fail($sformatf("%s: channel %0d ticked again before its reply was sent", where(), c));
        end

        case (board_reply[partition][c])
          REPLY_EMPTY: reply = message_format::empty_reply(c);
          REPLY_RANDOM: begin
            if (random_range(STREAM_BOARD, 0, 3) == 0) begin
              reply = message_format::empty_reply(c);
            end else begin
              reply = message_format::sized_reply(current[c], c, random_range(STREAM_BOARD, 1, MAX_PAYLOAD_UNITS));
            end
          end
          default: reply = have_message[c] ? message_format::echo_reply(current[c], c) : message_format::empty_reply(c);
        endcase
        if (!have_message[c] && board_reply[partition][c] != REPLY_EMPTY) begin
          reply = message_format::empty_reply(c);
        end

        have_message[c] = 0;
        reply_owed[c] = 1;
        if (board_withhold[partition][c]) begin
          withheld[c].push_back(reply);
        end else begin
          replies.push_back(reply);
        end
      end
    end

    // release withheld replies
    for (int c = 0; c < CHANNELS; c++) begin
      if (!board_withhold[partition][c]) begin
        while (withheld[c].size() > 0) begin
          replies.push_back(withheld[c].pop_front());
        end
      end
    end
  endfunction

  // inbound words
  function automatic void take_word();
    logic [31:0] header;
    logic [31:0] unit;
    int length;
    int channel;
    if (!tx_valid) begin
      return;
    end

    if (tx_sop) begin
      if (receive_active) begin
        fail($sformatf("%s: start bit inside a message on link TX", where()));
      end
      header = tx_data[31:0];
      length = header_length(header);
      channel = header_channel(header);
      receive_active = 0;
      receive_skip = 0;
      if (channel >= CHANNELS || length < 1 || length > MAX_PAYLOAD_UNITS || header_kind(header) != TYPE_DATA
          || header[7:6] != 2'b00) begin
        fail($sformatf("%s: malformed header %08h on link TX", where(), header));
        receive_skip = 1;
        return;
      end
      receive_active = 1;
      receive_count = 0;
      receive_words = words_of(length);
      receive_message = '0;
      receive_message.header = header;
    end else if (!receive_active) begin
      if (!receive_skip) begin
        fail($sformatf("%s: word without a start bit on link TX", where()));
      end
      return;
    end

    // store the units of this word
    length = header_length(receive_message.header);
    for (int half = 0; half < 2; half++) begin
      int position;
      position = 2 * receive_count + half;
      unit = tx_data[32*half +: 32];
      if (position >= 1 && position <= length) begin
        receive_message.payload[position - 1] = unit;
      end else if (position > length && unit != '0) begin
        fail($sformatf("%s: pad unit %08h is not zero on link TX", where(), unit));
      end
    end
    receive_count++;

    if (receive_count == receive_words) begin
      channel = header_channel(receive_message.header);
      board_received[partition][channel]++;
      if (have_message[channel]) begin
        fail($sformatf("%s: channel %0d got a second inbound message before its tick", where(), channel));
      end
      scoreboard::check_inbound(partition, receive_message);
      have_message[channel] = 1;
      current[channel] = receive_message;
      receive_active = 0;
    end
  endfunction

  // link reset
  function automatic void start_reset(int cycles);
    rst_link_n <= 1'b0;
    reset_left = cycles;
    board_reset_cycles[partition] = 0;
    board_reset_word[partition] = -1;
    board_in_reset[partition] = 1;
    link_lossy_until[partition] = 1.0e18;
    scoreboard::link_reset(partition);
    clear_channels();

    // a half-cycle pulse ends at the next falling edge
    if (board_reset_half[partition]) begin
      reset_left = 0;
      half_pulse = 1;
      note($sformatf("%s: rst_link%0d_n asserted for half a cycle", where(), partition));
    end else begin
      note($sformatf("%s: rst_link%0d_n asserted for %0d cycles", where(), partition, cycles));
    end
  endfunction

  function automatic void end_reset();
    rst_link_n <= 1'b1;
    board_in_reset[partition] = 0;
    link_lossy_until[partition] = $realtime + RESET_GUARD_NS;
    scoreboard::link_release(partition);
    note($sformatf("%s: rst_link%0d_n released", where(), partition));
    if (board_reset_probe[partition]) begin
      send_probe();
    end
  endfunction

  function automatic void load_message(message_t message, bit reply);
    outgoing_t word;
    int count;
    count = words_of(header_length(message.header));
    for (int i = 0; i < count; i++) begin
      word.reply = reply;
      word.channel = 4'(header_channel(message.header));
      word.index = 3'(i);
      word.last = (i == count - 1);
      word.sop = (i == 0);
      word.valid = 1'b1;
      word.data = message_format::message_word(message, i);
      outgoing.push_back(word);
    end
  endfunction

  // The probe is a data message with no tick outstanding, sent in the first cycle after the reset,
  // so the partition must drop it.
  function automatic void send_probe();
    message_t probe;
    probe = '0;
    probe.header = header_make(0, 1, TYPE_DATA, board_probe_tag);
    probe.payload[0] = 32'hDEAD_0000 | 32'(board_probe_tag);
    board_probe_tag++;
    scoreboard::expect_outbound(partition, probe, FORBIDDEN);
    outgoing.delete();
    load_message(probe, 0);
  endfunction

  function automatic void drive_reset();
    if (!started) begin
      if (startup_release) begin
        rst_link_n <= 1'b1;
        board_in_reset[partition] = 0;
        started = 1;
      end
      return;
    end
    if (reset_left > 0) begin
      reset_left--;
      if (reset_left == 0) begin
        end_reset();
      end
    end else if (board_reset_cycles[partition] > 0 && board_reset_word[partition] < 0 && !half_pulse
                 && !board_reset_falling[partition]) begin
      start_reset(board_reset_cycles[partition]);
    end
  endfunction

  // link RX words
  function automatic void drive_word();
    outgoing_t word;
    message_t reply;
    logic [WORD_BITS+1:0] injected;
    logic [31:0] coin;

    // Offer random words on about half the cycles of the reset, or none at all. Either way the
    // words queued before it are not sent.
    if (reset_left > 0 && (board_reset_noise[partition] || board_reset_quiet[partition])) begin
      outgoing.delete();
      coin = random_next(STREAM_BOARD);
      if (board_reset_noise[partition] && coin[0]) begin
        rx_valid <= 1'b1;
        rx_sop <= coin[1];
        rx_data <= {random_next(STREAM_BOARD), random_next(STREAM_BOARD)};
        board_noise_words[partition]++;
      end else begin
        rx_valid <= 1'b0;
        rx_sop <= 1'b0;
        rx_data <= '0;
      end
      return;
    end

    if (outgoing.size() == 0 && rst_link_n && reset_left == 0) begin
      if (board_inject[partition].size() > 0) begin
        while (board_inject[partition].size() > 0) begin
          injected = board_inject[partition].pop_front();
          word = '0;
          word.valid = injected[WORD_BITS+1];
          word.sop = injected[WORD_BITS];
          word.data = injected[WORD_BITS-1:0];
          outgoing.push_back(word);
        end
      end else if (replies.size() > 0) begin
        reply = replies.pop_front();
        if (!reply.header[HDR_EMPTY_BIT]) begin
          scoreboard::expect_outbound(partition, reply, ($realtime < core_lossy_until) ? LOSSY : FIRM);
        end
        load_message(reply, 1);
      end
    end

    if (outgoing.size() > 0) begin
      word = outgoing.pop_front();
      rx_valid <= word.valid;
      rx_sop <= word.sop;
      rx_data <= word.data;
      if (word.reply && word.last) begin
        reply_owed[word.channel] = 0;
      end
      if (word.reply && int'(word.index) == board_reset_word[partition] && board_reset_cycles[partition] > 0
          && reset_left == 0) begin
        start_reset(board_reset_cycles[partition]);
      end
    end else begin
      rx_valid <= 1'b0;
      rx_sop <= 1'b0;
      rx_data <= '0;
    end
  endfunction

  // A reset asked for in falling-edge mode starts here, half a cycle away from any rising edge.
  always @(negedge lclk) begin
    if (half_pulse) begin
      half_pulse = 0;
      half_ended = 1;
      end_reset();
    end else if (board_reset_falling[partition] && started && reset_left == 0 && !half_ended
                 && board_reset_cycles[partition] > 0 && board_reset_word[partition] < 0) begin
      start_reset(board_reset_cycles[partition]);
    end
  end

  always @(posedge lclk) begin
    int busy;

    // observe link TX, skipping the edge that ends a half-cycle pulse
    hold_edges = hold ? hold_edges + 1 : 0;
    if (!rst_link_n || half_ended) begin
      reset_edges = rst_link_n ? 0 : reset_edges + 1;
      half_ended = 0;
      if (started && reset_edges >= 4 && (tx_step != '0 || tx_valid)) begin
        fail($sformatf("%s: link_tx_step %02h, link_tx_valid %0d while the link is in reset", where(), tx_step,
                       tx_valid));
      end
      clear_channels();
    end else begin
      reset_edges = 0;
      take_steps();
      take_word();
    end

    // count link words
    if (measure_on) begin
      if (rx_valid) begin
        board_rx_words[partition]++;
      end
      if (tx_valid) begin
        board_tx_words[partition]++;
      end
    end

    // drive the next cycle
    hold <= board_hold[partition];
    drive_reset();
    drive_word();

    // publish state
    busy = outgoing.size() + replies.size();
    for (int c = 0; c < CHANNELS; c++) begin
      busy += withheld[c].size() + int'(reply_owed[c]);
      board_held_message[partition][c] = int'(have_message[c]);
    end
    board_busy[partition] = busy;
  end

endmodule
