// Host model of the AXI4-Stream ports

module mce_host_model
  import mce_pkg::*;
  import mce_tb_pkg::*;
  import mce_ref_model::*;
(
  input  logic                   clk_core,
  output logic                   rst_core_n,
  input  logic [AXIS_BITS-1:0]   m_tdata,
  input  logic [AXIS_BITS/8-1:0] m_tkeep,
  input  logic                   m_tlast,
  input  logic                   m_tuser,
  input  logic                   m_tvalid,
  output logic                   m_tready,
  output logic [AXIS_BITS-1:0]   s_tdata,
  output logic [AXIS_BITS/8-1:0] s_tkeep,
  output logic                   s_tlast,
  output logic                   s_tuser,
  output logic                   s_tvalid,
  input  logic                   s_tready
);

  localparam int BURST_UNITS = AXIS_MAX_BEATS * AXIS_UNITS;
  localparam real RESET_GUARD_NS = 300.0;

  typedef struct packed {
    logic [5:0]  channel;
    logic [15:0] tag;
    logic [7:0]  first_unit;
    logic [7:0]  last_unit;
    logic        started;
    logic        accepted;
  } placed_t;

  typedef struct packed {
    logic [AXIS_BITS-1:0]   data;
    logic [AXIS_BITS/8-1:0] keep;
    logic                   last;
    logic                   user;
  } beat_t;

  // s_axis burst in flight
  logic [31:0] burst_units [$];
  placed_t burst_messages [$];
  bit burst_active;
  bit burst_without_user;
  int burst_beats;
  int beat_index;
  int round_robin;
  int strict_next;
  int probe_tag;

  // m_axis parser
  bit in_burst;
  int burst_beats_seen;
  bit resync;
  logic [31:0] message_units [MAX_PAYLOAD_UNITS+1];
  int message_count;
  int message_need;
  bit message_opens_burst;
  bit holding;
  beat_t held;

  // core reset
  bit started;
  int reset_left;
  bit half_pulse;
  bit half_ended;
  int reset_edges;
  bit forbid;
  bit expect_restart;
  bit mark_due;
  int stall_cycles;

  // statistics read by the test sequence
  int s_beats;
  int m_beats;
  int stall_max;
  int long_bursts;
  int mark_burst_messages;
  bit busy;

  initial begin
    probe_tag = 16'h7E00;
    s_beats = 0;
    m_beats = 0;
    stall_max = 0;
    long_bursts = 0;
    mark_burst_messages = 0;
    busy = 0;
    power_off();
  end

  // Hold the core in reset until startup_release, as at power-on. The reset pin is a nonblocking
  // assignment so that a call at a clock edge changes it after the flops have sampled.
  function automatic void power_off();
    rst_core_n <= 1'b0;
    m_tready = 1'b0;
    s_tdata = '0;
    s_tkeep = '0;
    s_tlast = 1'b0;
    s_tuser = 1'b0;
    s_tvalid = 1'b0;
    burst_active = 0;
    burst_without_user = 0;
    round_robin = 0;
    strict_next = 0;
    started = 0;
    reset_left = 0;
    half_pulse = 0;
    half_ended = 0;
    reset_edges = 0;
    // power-on is a core reset too, so the host waits for RESTART before anything counts
    forbid = 1;
    expect_restart = 1;
    mark_due = 0;
    stall_cycles = 0;
    clear_parser();
  endfunction

  function automatic void clear_parser();
    in_burst = 0;
    burst_beats_seen = 0;
    resync = 0;
    message_count = 0;
    message_need = 0;
    message_opens_burst = 0;
    holding = 0;
  endfunction

  // messages from the engine
  function automatic void take_message();
    message_t message;
    logic [31:0] header;
    int channel;
    int length;
    logic [3:0] kind;
    message = '0;
    header = message_units[0];
    message.header = header;
    length = header_length(header);
    for (int k = 0; k < length; k++) begin
      message.payload[k] = message_units[k + 1];
    end
    channel = header_channel(header);
    kind = header_kind(header);

    if (header[7:6] != 2'b00) begin
      fail($sformatf("m_axis: header %08h has bit 6 or 7 set", header));
    end
    if (expect_restart && kind != TYPE_RESTART) begin
      fail($sformatf("m_axis: %s arrived before RESTART after a core reset", message_format::describe(message)));
    end

    case (kind)
      TYPE_DATA: begin
        if (channel >= GLOBAL_CHANNELS) begin
          fail($sformatf("m_axis: data message for channel %0d", channel));
        end else begin
          scoreboard::check_outbound(message);
        end
      end
      TYPE_CREDIT: begin
        // A flush that drops an overrun message on top of a full FIFO has more than 32 words to
        // return, and must still split them.
        if (channel >= GLOBAL_CHANNELS || length != 1 || message.payload[0] < 1
            || message.payload[0] > 32'(HOST_CREDIT_WORDS)) begin
          fail($sformatf("m_axis: malformed CREDIT %s payload %0d", message_format::describe(message), message.payload[0]));
        end else if (mark_due) begin
          fail($sformatf("m_axis: CREDIT for channel %0d between RESTART and MARK", channel));
        end else if (!expect_restart) begin
          scoreboard::credit_return(channel, int'(message.payload[0]));
        end
      end
      TYPE_RESTART: begin
        if (!expect_restart) begin
          fail("m_axis: RESTART without a core reset");
        end
        if (channel != 0 || length != 1 || message.payload[0] != '0 || !message_opens_burst) begin
          fail($sformatf("m_axis: RESTART %s is malformed or not at the start of a burst", message_format::describe(message)));
        end
        expect_restart = 0;
        mark_due = 1;
        host_restarts_seen++;
        note("m_axis: RESTART received");
      end
      default: begin
        fail($sformatf("m_axis: message of type %0d", kind));
      end
    endcase
  endfunction

  function automatic void take_unit(logic [31:0] unit, bit opens_burst);
    int length;
    if (resync) begin
      return;
    end
    if (message_count == 0) begin
      length = header_length(unit);
      if (length < 1 || length > MAX_PAYLOAD_UNITS) begin
        fail($sformatf("m_axis: header %08h has length %0d", unit, length));
        resync = 1;
        return;
      end
      message_need = 1 + length;
      message_opens_burst = opens_burst;
    end
    message_units[message_count] = unit;
    message_count++;
    if (message_count == message_need) begin
      take_message();
      message_count = 0;
    end
  endfunction

  function automatic void take_beat();
    int units;
    m_beats++;
    host_m_beats = m_beats;
    if (!in_burst) begin
      if (!m_tuser) begin
        fail("m_axis: first beat of a burst without tuser");
      end
      in_burst = 1;
      burst_beats_seen = 0;
    end else if (m_tuser) begin
      fail("m_axis: tuser inside a burst");
    end
    burst_beats_seen++;
    if (burst_beats_seen > AXIS_MAX_BEATS) begin
      fail($sformatf("m_axis: burst longer than %0d beats", AXIS_MAX_BEATS));
    end

    // check tkeep
    units = -1;
    if (!m_tlast) begin
      if (m_tkeep != '1) begin
        fail($sformatf("m_axis: tkeep %08h inside a burst", m_tkeep));
      end
      units = AXIS_UNITS;
    end else begin
      for (int n = 1; n <= AXIS_UNITS; n++) begin
        if (m_tkeep == 32'((64'd1 << (4 * n)) - 1)) begin
          units = n;
        end
      end
      if (units < 0) begin
        fail($sformatf("m_axis: tkeep %08h on the last beat is not contiguous from unit 0", m_tkeep));
        units = AXIS_UNITS;
      end
    end

    for (int k = 0; k < units; k++) begin
      take_unit(m_tdata[32*k +: 32], burst_beats_seen == 1 && k == 0);
    end

    if (m_tlast) begin
      if (message_count != 0 && !resync) begin
        fail("m_axis: message straddles tlast");
      end
      if (burst_beats_seen >= AXIS_MAX_BEATS - 1) begin
        long_bursts++;
        host_long_bursts = long_bursts;
      end
      in_burst = 0;
      resync = 0;
      message_count = 0;
    end
  endfunction

  // bursts to the engine
  function automatic logic [1:0] delivery_of(int channel);
    if (forbid) begin
      return FORBIDDEN;
    end
    if ($realtime < link_lossy_until[channel / CHANNELS]) begin
      return LOSSY;
    end
    return FIRM;
  endfunction

  function automatic void place(message_t message, logic [1:0] delivery, bit spend);
    int channel;
    int length;
    placed_t entry;
    channel = header_channel(message.header);
    length = header_length(message.header);
    if (spend) begin
      scoreboard::credit_spend(channel, words_of(length), channel == host_overrun_channel);
    end
    scoreboard::expect_inbound(message, delivery);
    entry.first_unit = 8'(burst_units.size());
    burst_units.push_back(message.header);
    for (int k = 0; k < length; k++) begin
      burst_units.push_back(message.payload[k]);
    end
    entry.channel = 6'(channel);
    entry.tag = 16'(header_tag(message.header));
    entry.last_unit = 8'(burst_units.size() - 1);
    entry.started = 1'b0;
    entry.accepted = 1'b0;
    burst_messages.push_back(entry);
  endfunction

  function automatic int fill_burst();
    bit progress;
    int added;
    int channel;
    int length;
    added = 0;
    progress = 1;
    while (progress) begin
      progress = 0;
      for (int i = 0; i < GLOBAL_CHANNELS; i++) begin
        channel = (round_robin + i) % GLOBAL_CHANNELS;
        if (!host_channel_mask[channel] || host_pending[channel].size() == 0) begin
          continue;
        end
        length = header_length(host_pending[channel][0].header);
        if (burst_units.size() + 1 + length > BURST_UNITS
            || (words_of(length) > host_credit[channel] && channel != host_overrun_channel)) begin
          continue;
        end
        place(host_pending[channel].pop_front(), delivery_of(channel), 1);
        added++;
        progress = 1;
      end
    end
    round_robin = (round_robin + 1) % GLOBAL_CHANNELS;
    return added;
  endfunction

  // Strict order takes the channels one message each, in channel order, and waits for a channel
  // without a message or credit instead of passing over it. A burst leaves only once it is full,
  // so every beat holds the same channels at the same units.
  function automatic int fill_strict();
    int channel;
    int length;
    int units;
    int count;
    int taken [GLOBAL_CHANNELS];
    int spent [GLOBAL_CHANNELS];

    // find how many messages fill the burst, counting each channel's credit and messages once
    // for every time the burst comes round to it
    channel = strict_next;
    units = 0;
    count = 0;
    for (int g = 0; g < GLOBAL_CHANNELS; g++) begin
      taken[g] = 0;
      spent[g] = 0;
    end
    while (units < BURST_UNITS) begin
      if (!host_channel_mask[channel] || host_pending[channel].size() <= taken[channel]) begin
        return 0;
      end
      length = header_length(host_pending[channel][taken[channel]].header);
      if (units + 1 + length > BURST_UNITS) begin
        break;
      end
      if (spent[channel] + words_of(length) > host_credit[channel]) begin
        return 0;
      end
      taken[channel]++;
      spent[channel] += words_of(length);
      units += 1 + length;
      count++;
      channel = (channel + 1) % GLOBAL_CHANNELS;
    end

    // place them
    for (int n = 0; n < count; n++) begin
      place(host_pending[strict_next].pop_front(), delivery_of(strict_next), 1);
      strict_next = (strict_next + 1) % GLOBAL_CHANNELS;
    end
    return count;
  endfunction

  // A bad header ends the burst, so the units after it are filler that the engine must drop.
  function automatic void error_burst(int code);
    logic [31:0] header;
    message_t message;
    bit placed;
    placed = 0;
    if (code != 9) begin
      for (int i = 0; i < GLOBAL_CHANNELS && !placed; i++) begin
        if (host_pending[i].size() > 0 && host_channel_mask[i]
            && words_of(header_length(host_pending[i][0].header)) <= host_credit[i]
            && header_length(host_pending[i][0].header) <= 6) begin
          place(host_pending[i].pop_front(), delivery_of(i), 1);
          placed = 1;
        end
      end
    end
    case (code)
      1: header = header_make(40, 2, TYPE_DATA, 16'h7F01);
      2: header = header_make(3, 0, TYPE_DATA, 16'h7F02);
      3: header = header_make(3, 9, TYPE_DATA, 16'h7F03);
      4: header = header_make(3, 1, TYPE_CREDIT, 16'h7F04);
      5: header = header_make(3, 1, TYPE_RESTART, 16'h7F05);
      6: header = header_make(3, 2, 4'd7, 16'h7F06);
      7: header = header_make(3, 2, TYPE_DATA, 16'h7F07) | 32'h40;
      8: header = header_make(3, 2, TYPE_DATA, 16'h7F08) | 32'h80;
      default: header = '0;
    endcase
    if (code == 9) begin
      message = message_format::host_message(3, MAX_PAYLOAD_UNITS, 16'h7F09);
      place(message, FORBIDDEN, 0);
      burst_without_user = 1;
    end else begin
      burst_units.push_back(header);
    end
    while (burst_units.size() < 2 * AXIS_UNITS) begin
      burst_units.push_back(random_next(STREAM_HOST));
    end
    note($sformatf("s_axis: error burst %0d sent", code));
  endfunction

  // A scripted burst keeps the test's order, so that each message starts at a chosen unit.
  function automatic void script_burst();
    int channel;
    int length;
    int count;
    count = 0;
    while (host_script.size() > 0) begin
      length = header_length(host_script[0].header);
      if (burst_units.size() + 1 + length > BURST_UNITS) begin
        break;
      end
      channel = header_channel(host_script[0].header);
      place(host_script.pop_front(), delivery_of(channel), 1);
      count++;
    end
    note($sformatf("s_axis: scripted burst of %0d messages in %0d units", count, burst_units.size()));
  endfunction

  function automatic beat_t beat_at(int index);
    beat_t beat;
    int used;
    beat.data = '0;
    used = 0;
    for (int k = 0; k < AXIS_UNITS; k++) begin
      if (AXIS_UNITS * index + k < burst_units.size()) begin
        beat.data[32*k +: 32] = burst_units[AXIS_UNITS * index + k];
        used++;
      end
    end
    beat.last = (index == burst_beats - 1);
    beat.user = (index == 0) && !burst_without_user;
    beat.keep = beat.last ? 32'((64'd1 << (4 * used)) - 1) : '1;
    return beat;
  endfunction

  function automatic void start_burst();
    burst_units.delete();
    burst_messages.delete();
    burst_without_user = 0;

    if (mark_due) begin
      scoreboard::credit_restart();
      burst_units.push_back(header_make(0, 1, TYPE_MARK, 0));
      burst_units.push_back('0);
      forbid = 0;
      mark_due = 0;
      mark_burst_messages = fill_burst();
      note($sformatf("s_axis: MARK sent with %0d messages behind it", mark_burst_messages));
      for (int i = 0; i < burst_messages.size(); i++) begin
        note($sformatf("  channel %0d tag 0x%04h ends in unit %0d", burst_messages[i].channel, burst_messages[i].tag,
                       burst_messages[i].last_unit));
      end
    end else if (host_error_bursts.size() > 0 && !forbid) begin
      error_burst(host_error_bursts.pop_front());
    end else if (host_script.size() > 0 && !forbid) begin
      script_burst();
    end else if (host_strict_order) begin
      void'(fill_strict());
    end else begin
      void'(fill_burst());
    end

    burst_active = burst_units.size() > 0;
    burst_beats = (burst_units.size() + AXIS_UNITS - 1) / AXIS_UNITS;
    beat_index = 0;
    if (burst_active) begin
      host_bursts_sent++;
    end
  endfunction

  // The first beat after a core reset must meet a running port, so an idle host sends a message
  // of its own that the engine must discard until the MARK.
  function automatic void start_probe_burst();
    message_t message;
    start_burst();
    if (!burst_active) begin
      message = message_format::host_message(0, 1, probe_tag);
      probe_tag++;
      place(message, FORBIDDEN, 0);
      burst_active = 1;
      burst_beats = 1;
      beat_index = 0;
    end
  endfunction

  function automatic void drive_beat(bit hold_back);
    beat_t beat;
    if (burst_active && !hold_back) begin
      beat = beat_at(beat_index);
      s_tvalid <= 1'b1;
      s_tdata <= beat.data;
      s_tkeep <= beat.keep;
      s_tlast <= beat.last;
      s_tuser <= beat.user;
    end else begin
      s_tvalid <= 1'b0;
      s_tdata <= '0;
      s_tkeep <= '0;
      s_tlast <= 1'b0;
      s_tuser <= 1'b0;
    end
  endfunction

  function automatic void beat_taken();
    int boundary;
    s_beats++;
    boundary = AXIS_UNITS * (beat_index + 1);
    for (int i = 0; i < burst_messages.size(); i++) begin
      if (!burst_messages[i].started && int'(burst_messages[i].first_unit) < boundary) begin
        burst_messages[i].started = 1'b1;
        scoreboard::mark_started(int'(burst_messages[i].channel), int'(burst_messages[i].tag));
      end
      if (!burst_messages[i].accepted && int'(burst_messages[i].last_unit) < boundary) begin
        burst_messages[i].accepted = 1'b1;
        scoreboard::mark_accepted(int'(burst_messages[i].channel), int'(burst_messages[i].tag));
      end
    end
    beat_index++;
    if (beat_index == burst_beats) begin
      burst_active = 0;
    end
  endfunction

  // core reset
  function automatic void start_reset(int cycles);
    rst_core_n <= 1'b0;
    reset_left = cycles;
    host_core_reset_cycles = 0;
    host_core_in_reset = 1;
    core_reset_since = $realtime;
    core_lossy_until = 1.0e18;
    scoreboard::core_reset();
    for (int i = 0; i < burst_messages.size(); i++) begin
      if (!burst_messages[i].accepted) begin
        scoreboard::set_delivery(INBOUND, int'(burst_messages[i].channel), int'(burst_messages[i].tag), FORBIDDEN);
      end
    end
    forbid = 1;
    expect_restart = 1;
    mark_due = 0;

    // a half-cycle pulse ends at the next falling edge
    if (host_core_reset_half) begin
      reset_left = 0;
      half_pulse = 1;
      note("rst_core_n asserted for half a cycle");
    end else begin
      note($sformatf("rst_core_n asserted for %0d cycles", cycles));
    end
  endfunction

  function automatic void end_reset();
    rst_core_n <= 1'b1;
    host_core_in_reset = 0;
    core_lossy_until = $realtime + RESET_GUARD_NS;
    note("rst_core_n released");
  endfunction

  // A reset asked for in falling-edge mode starts here, half a cycle away from any rising edge.
  always @(negedge clk_core) begin
    if (half_pulse) begin
      half_pulse = 0;
      half_ended = 1;
      end_reset();
    end else if (host_core_reset_falling && started && reset_left == 0 && !half_ended
                 && host_core_reset_cycles > 0) begin
      start_reset(host_core_reset_cycles);
    end
  end

  // generate traffic
  function automatic void generate_messages();
    for (int g = 0; g < GLOBAL_CHANNELS; g++) begin
      if (host_generate && host_generate_mask[g]) begin
        while (host_pending[g].size() < 4) begin
          void'(host_push(g, (host_length == 0) ? random_range(STREAM_HOST, 1, MAX_PAYLOAD_UNITS) : host_length));
        end
      end
    end
  endfunction

  always @(posedge clk_core) begin
    bit probe;
    bit gap;
    beat_t beat;
    logic [31:0] coin;
    probe = 0;

    // observe both streams, skipping the edge that ends a half-cycle pulse
    if (!rst_core_n || half_ended) begin
      reset_edges = rst_core_n ? 0 : reset_edges + 1;
      if (started && reset_edges >= 3) begin
        if (s_tready) begin
          fail("s_axis_tready is 1 while the core is in reset");
        end
        if (m_tvalid) begin
          fail("m_axis_tvalid is 1 while the core is in reset");
        end
      end
      clear_parser();
      stall_cycles = 0;
    end else begin
      reset_edges = 0;
      beat.data = m_tdata;
      beat.keep = m_tkeep;
      beat.last = m_tlast;
      beat.user = m_tuser;
      if (holding && (!m_tvalid || beat != held)) begin
        fail("m_axis: beat changed or withdrawn before it was taken");
      end
      holding = 0;
      if (m_tvalid && m_tready) begin
        take_beat();
      end else if (m_tvalid) begin
        holding = 1;
        held = beat;
      end

      if (s_tvalid && s_tready) begin
        beat_taken();
      end
      // count stalled cycles in a rate window
      if (measure_on) begin
        host_window_cycles++;
        if (s_tvalid && !s_tready) begin
          host_window_stalls++;
        end
      end

      if (s_tvalid && !s_tready) begin
        stall_cycles++;
        if (stall_cycles > stall_max) begin
          stall_max = stall_cycles;
        end
      end else begin
        stall_cycles = 0;
      end
    end

    // core reset requests
    if (!started) begin
      if (startup_release) begin
        rst_core_n <= 1'b1;
        host_core_in_reset = 0;
        started = 1;
      end
    end else if (reset_left > 0) begin
      reset_left--;
      if (reset_left == 0) begin
        end_reset();
        probe = 1;
      end
    end else if (half_ended) begin
      half_ended = 0;
      probe = 1;
    end else if (host_core_reset_cycles > 0 && !half_pulse && !host_core_reset_falling) begin
      start_reset(host_core_reset_cycles);
    end

    // drive the next cycle
    generate_messages();
    if (!burst_active) begin
      if (probe) begin
        start_probe_burst();
      end else if (started) begin
        start_burst();
      end
    end

    // Hold back a quarter of the beats for a cycle when asked, but never withdraw a beat on offer.
    gap = 0;
    if (host_beat_gaps && burst_active && !(s_tvalid && !s_tready)) begin
      coin = random_next(STREAM_HOST);
      gap = coin[1:0] == 2'b00;
    end
    drive_beat(gap);

    case (host_ready_mode)
      READY_LOW: m_tready <= 1'b0;
      READY_RANDOM: begin
        coin = random_next(STREAM_HOST);
        m_tready <= probe || coin[0];
      end
      default: m_tready <= started;
    endcase

    // publish state
    busy = burst_active || mark_due || expect_restart || host_error_bursts.size() > 0 || host_script.size() > 0;
    for (int g = 0; g < GLOBAL_CHANNELS; g++) begin
      if (host_pending[g].size() > 0 && host_channel_mask[g]) begin
        busy = 1;
      end
    end
    host_busy = busy;
    host_stall_max = stall_max;
    host_stall_now = stall_cycles;
    host_mark_messages = mark_burst_messages;
    host_s_beats = s_beats;
  end

endmodule
