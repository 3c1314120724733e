// Top-level testbench of the message channel engine

module mce_tb;

  import mce_pkg::*;
  import mce_tb_pkg::*;
  import mce_ref_model::*;

  localparam logic [31:0] ID_VALUE = 32'h4D43_4501;
  localparam logic [31:0] STATUS_RUNNING = 32'h0000_01F1;
  localparam real RATE_LIMIT_GBPS = 196.0;
  localparam real LINK_RATE_LIMIT_GBPS = 49.0;
  localparam int FLUSH_ROUNDS = 88;
  localparam int FLUSH_SHIFT_FIRST = -5;
  localparam int OVERRUN_ROUNDS = 8;

  // register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_CHANNEL_ENABLE = 12'h010;
  localparam logic [11:0] ADDR_LINK_ERRORS = 12'h040;
  localparam logic [11:0] ADDR_HOST_ERRORS = 12'h060;
  localparam logic [11:0] ADDR_IB_FREE = 12'h100;

  // clocks
  logic clk_core;
  logic lclk0;
  logic lclk1;
  logic lclk2;
  logic lclk3;
  logic pclk;
  real core_period_ns;

  // resets
  logic rst_core_n;
  logic rst_link0_n;
  logic rst_link1_n;
  logic rst_link2_n;
  logic rst_link3_n;
  logic presetn;

  // links
  logic [WORD_BITS-1:0] link0_rx_data;
  logic                 link0_rx_valid;
  logic                 link0_rx_sop;
  logic                 link0_hold;
  logic [WORD_BITS-1:0] link0_tx_data;
  logic                 link0_tx_valid;
  logic                 link0_tx_sop;
  logic [CHANNELS-1:0]  link0_tx_step;
  logic [WORD_BITS-1:0] link1_rx_data;
  logic                 link1_rx_valid;
  logic                 link1_rx_sop;
  logic                 link1_hold;
  logic [WORD_BITS-1:0] link1_tx_data;
  logic                 link1_tx_valid;
  logic                 link1_tx_sop;
  logic [CHANNELS-1:0]  link1_tx_step;
  logic [WORD_BITS-1:0] link2_rx_data;
  logic                 link2_rx_valid;
  logic                 link2_rx_sop;
  logic                 link2_hold;
  logic [WORD_BITS-1:0] link2_tx_data;
  logic                 link2_tx_valid;
  logic                 link2_tx_sop;
  logic [CHANNELS-1:0]  link2_tx_step;
  logic [WORD_BITS-1:0] link3_rx_data;
  logic                 link3_rx_valid;
  logic                 link3_rx_sop;
  logic                 link3_hold;
  logic [WORD_BITS-1:0] link3_tx_data;
  logic                 link3_tx_valid;
  logic                 link3_tx_sop;
  logic [CHANNELS-1:0]  link3_tx_step;

  // host streams
  logic [AXIS_BITS-1:0]   m_axis_tdata;
  logic [AXIS_BITS/8-1:0] m_axis_tkeep;
  logic                   m_axis_tlast;
  logic                   m_axis_tuser;
  logic                   m_axis_tvalid;
  logic                   m_axis_tready;
  logic [AXIS_BITS-1:0]   s_axis_tdata;
  logic [AXIS_BITS/8-1:0] s_axis_tkeep;
  logic                   s_axis_tlast;
  logic                   s_axis_tuser;
  logic                   s_axis_tvalid;
  logic                   s_axis_tready;

  // trace bus
  logic [TRACE_BITS-1:0] trace_in;
  logic [TRACE_BITS-1:0] trace_out;

  // APB
  logic [11:0] apb_paddr;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [31:0] apb_pwdata;
  logic [3:0]  apb_pstrb;
  logic [2:0]  apb_pprot;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  // scan, held off
  logic                   scan_en;
  logic                   scan_mode;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  mce_top dut (
    .clk_core       (clk_core),
    .lclk0          (lclk0),
    .lclk1          (lclk1),
    .lclk2          (lclk2),
    .lclk3          (lclk3),
    .pclk           (pclk),
    .rst_core_n     (rst_core_n),
    .rst_link0_n    (rst_link0_n),
    .rst_link1_n    (rst_link1_n),
    .rst_link2_n    (rst_link2_n),
    .rst_link3_n    (rst_link3_n),
    .presetn        (presetn),
    .link0_rx_data  (link0_rx_data),
    .link0_rx_valid (link0_rx_valid),
    .link0_rx_sop   (link0_rx_sop),
    .link0_hold     (link0_hold),
    .link0_tx_data  (link0_tx_data),
    .link0_tx_valid (link0_tx_valid),
    .link0_tx_sop   (link0_tx_sop),
    .link0_tx_step  (link0_tx_step),
    .link1_rx_data  (link1_rx_data),
    .link1_rx_valid (link1_rx_valid),
    .link1_rx_sop   (link1_rx_sop),
    .link1_hold     (link1_hold),
    .link1_tx_data  (link1_tx_data),
    .link1_tx_valid (link1_tx_valid),
    .link1_tx_sop   (link1_tx_sop),
    .link1_tx_step  (link1_tx_step),
    .link2_rx_data  (link2_rx_data),
    .link2_rx_valid (link2_rx_valid),
    .link2_rx_sop   (link2_rx_sop),
    .link2_hold     (link2_hold),
    .link2_tx_data  (link2_tx_data),
    .link2_tx_valid (link2_tx_valid),
    .link2_tx_sop   (link2_tx_sop),
    .link2_tx_step  (link2_tx_step),
    .link3_rx_data  (link3_rx_data),
    .link3_rx_valid (link3_rx_valid),
    .link3_rx_sop   (link3_rx_sop),
    .link3_hold     (link3_hold),
    .link3_tx_data  (link3_tx_data),
    .link3_tx_valid (link3_tx_valid),
    .link3_tx_sop   (link3_tx_sop),
    .link3_tx_step  (link3_tx_step),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tkeep   (m_axis_tkeep),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tkeep   (s_axis_tkeep),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .trace_in       (trace_in),
    .trace_out      (trace_out),
    .apb_paddr      (apb_paddr),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_pwdata     (apb_pwdata),
    .apb_pstrb      (apb_pstrb),
    .apb_pprot      (apb_pprot),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // boards and host
  mce_board_model u_board0 (
    .partition  (0),
    .lclk       (lclk0),
    .rst_link_n (rst_link0_n),
    .rx_data    (link0_rx_data),
    .rx_valid   (link0_rx_valid),
    .rx_sop     (link0_rx_sop),
    .hold       (link0_hold),
    .tx_data    (link0_tx_data),
    .tx_valid   (link0_tx_valid),
    .tx_sop     (link0_tx_sop),
    .tx_step    (link0_tx_step)
  );

  mce_board_model u_board1 (
    .partition  (1),
    .lclk       (lclk1),
    .rst_link_n (rst_link1_n),
    .rx_data    (link1_rx_data),
    .rx_valid   (link1_rx_valid),
    .rx_sop     (link1_rx_sop),
    .hold       (link1_hold),
    .tx_data    (link1_tx_data),
    .tx_valid   (link1_tx_valid),
    .tx_sop     (link1_tx_sop),
    .tx_step    (link1_tx_step)
  );

  mce_board_model u_board2 (
    .partition  (2),
    .lclk       (lclk2),
    .rst_link_n (rst_link2_n),
    .rx_data    (link2_rx_data),
    .rx_valid   (link2_rx_valid),
    .rx_sop     (link2_rx_sop),
    .hold       (link2_hold),
    .tx_data    (link2_tx_data),
    .tx_valid   (link2_tx_valid),
    .tx_sop     (link2_tx_sop),
    .tx_step    (link2_tx_step)
  );

  mce_board_model u_board3 (
    .partition  (3),
    .lclk       (lclk3),
    .rst_link_n (rst_link3_n),
    .rx_data    (link3_rx_data),
    .rx_valid   (link3_rx_valid),
    .rx_sop     (link3_rx_sop),
    .hold       (link3_hold),
    .tx_data    (link3_tx_data),
    .tx_valid   (link3_tx_valid),
    .tx_sop     (link3_tx_sop),
    .tx_step    (link3_tx_step)
  );

  mce_host_model u_host (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .m_tdata    (m_axis_tdata),
    .m_tkeep    (m_axis_tkeep),
    .m_tlast    (m_axis_tlast),
    .m_tuser    (m_axis_tuser),
    .m_tvalid   (m_axis_tvalid),
    .m_tready   (m_axis_tready),
    .s_tdata    (s_axis_tdata),
    .s_tkeep    (s_axis_tkeep),
    .s_tlast    (s_axis_tlast),
    .s_tuser    (s_axis_tuser),
    .s_tvalid   (s_axis_tvalid),
    .s_tready   (s_axis_tready)
  );

  // Each clock starts low and rises half a period after its offset. Every clock stops at its next
  // falling edge when clocks_stop is set, and starts again from its offset when it is cleared.
  localparam int LINK_PERIOD_PS = 1280;
  localparam real APB_HALF_NS = 5.0;

  real core_offset_ns;
  real link_offset_ns [PARTITIONS];
  int link_period_ps [PARTITIONS];
  real apb_offset_ns;
  bit clocks_stop;
  bit clocks_running;

  task automatic core_clock();
    #(core_offset_ns);
    while (!clocks_stop) begin
      #(core_period_ns / 2.0) clk_core = 1'b1;
      #(core_period_ns / 2.0) clk_core = 1'b0;
    end
  endtask

  // Split each link period into whole picoseconds, low half first. Half of an odd period would
  // otherwise round up on both halves at the 1 ps time precision.
  task automatic link_clock(input int link);
    real low_ns;
    real high_ns;
    low_ns = real'(link_period_ps[link] - link_period_ps[link] / 2) / 1000.0;
    high_ns = real'(link_period_ps[link] / 2) / 1000.0;
    #(link_offset_ns[link]);
    while (!clocks_stop) begin
      #(low_ns);
      case (link)
        0: lclk0 = 1'b1;
        1: lclk1 = 1'b1;
        2: lclk2 = 1'b1;
        default: lclk3 = 1'b1;
      endcase
      #(high_ns);
      case (link)
        0: lclk0 = 1'b0;
        1: lclk1 = 1'b0;
        2: lclk2 = 1'b0;
        default: lclk3 = 1'b0;
      endcase
    end
  endtask

  task automatic apb_clock();
    #(apb_offset_ns);
    while (!clocks_stop) begin
      #(APB_HALF_NS) pclk = 1'b1;
      #(APB_HALF_NS) pclk = 1'b0;
    end
  endtask

  // Draw n places clk_core and each lclk at an offset of its own within one period, in whole
  // picoseconds, so that +phase_draw=n gives the same phases on every build.
  function automatic void phase_draw(input int draw);
    logic [31:0] core_ps;
    core_ps = 32'($rtoi(core_period_ns * 1000.0));
    core_offset_ns = real'(message_format::mix(32'(8 * draw + 1)) % core_ps) / 1000.0;
    for (int p = 0; p < PARTITIONS; p++) begin
      link_offset_ns[p] = real'(message_format::mix(32'(8 * draw + 2 + p)) % 32'd1280) / 1000.0;
    end
  endfunction

  // generate the clocks, each link clock with its own phase
  initial begin
    int draw;
    clk_core = 1'b0;
    lclk0 = 1'b0;
    lclk1 = 1'b0;
    lclk2 = 1'b0;
    lclk3 = 1'b0;
    pclk = 1'b0;
    core_period_ns = 0.941176;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    core_offset_ns = 0.2;
    link_offset_ns = '{0.10, 0.43, 0.77, 1.05};
    link_period_ps = '{default: LINK_PERIOD_PS};
    apb_offset_ns = 0.55;
    if ($value$plusargs("phase_draw=%d", draw)) begin
      phase_draw(draw);
    end
    clocks_stop = 0;
    forever begin
      clocks_running = 1;
      fork
        core_clock();
        link_clock(0);
        link_clock(1);
        link_clock(2);
        link_clock(3);
        apb_clock();
      join
      clocks_running = 0;
      wait (!clocks_stop);
    end
  end

  // check the trace pipeline on every cycle
  logic [TRACE_BITS-1:0] trace_history [2];
  bit trace_check;
  int trace_errors;

  initial begin
    trace_in = '0;
    trace_check = 0;
    trace_errors = 0;
    trace_history[0] = '0;
    trace_history[1] = '0;
  end

  always @(posedge clk_core) begin
    logic [9*32-1:0] value;
    if (trace_check && trace_out != trace_history[1]) begin
      trace_errors++;
      if (trace_errors <= 3) begin
        fail("trace_out is not trace_in of exactly two cycles earlier");
      end
    end
    trace_history[1] = trace_history[0];
    trace_history[0] = trace_in;
    for (int k = 0; k < 9; k++) begin
      value[32*k +: 32] = random_next(STREAM_TRACE);
    end
    trace_in <= value[TRACE_BITS-1:0];
  end

  // APB master, fed from a queue so that every access shares one copy of the bus logic
  localparam int APB_ACCESS = 0;
  localparam int APB_AT_RELEASE = 1;
  localparam int APB_RESET = 2;

  typedef struct packed {
    logic [1:0]  kind;
    logic        write;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
    logic [7:0]  cycles;
  } apb_request_t;

  apb_request_t apb_requests [$];
  logic [32:0] apb_results [$];
  int apb_issued;
  int apb_completed;
  int apb_phase;
  int apb_waited;
  int presetn_left;

  initial begin
    apb_issued = 0;
    apb_completed = 0;
    apb_phase = 0;
    apb_waited = 0;
    presetn_left = 0;
  end

  always @(posedge pclk) begin
    apb_request_t request;
    bit released;

    // finish the access phase
    if (apb_phase == 2) begin
      apb_waited++;
      if (apb_pready || apb_waited >= 16) begin
        if (!apb_pready) begin
          fail($sformatf("APB access to %03h got no pready", apb_paddr));
        end
        apb_results.push_back({apb_pslverr, apb_prdata});
        apb_completed++;
        apb_psel <= 1'b0;
        apb_penable <= 1'b0;
        apb_pwrite <= 1'b0;
        apb_phase = 0;
      end
    end else if (apb_phase == 1) begin
      apb_penable <= 1'b1;
      apb_phase = 2;
      apb_waited = 0;
    end

    // count down presetn
    released = 0;
    if (presetn_left > 0) begin
      presetn_left--;
      if (presetn_left == 0) begin
        presetn <= 1'b1;
        released = 1;
        note("presetn released");
      end
    end

    // take the next request
    if (apb_phase == 0 && apb_requests.size() > 0) begin
      request = apb_requests[0];
      if (request.kind == APB_RESET) begin
        void'(apb_requests.pop_front());
        presetn <= 1'b0;
        presetn_left = int'(request.cycles);
        apb_completed++;
        note($sformatf("presetn asserted for %0d cycles", request.cycles));
      end else if (request.kind == APB_ACCESS || released) begin
        void'(apb_requests.pop_front());
        apb_psel <= 1'b1;
        apb_penable <= 1'b0;
        apb_pwrite <= request.write;
        apb_paddr <= request.address;
        apb_pwdata <= request.write ? request.data : 32'h0;
        apb_pstrb <= request.write ? request.strobe : 4'h0;
        apb_phase = 1;
      end
    end
  end

  function automatic void apb_push(input int kind, input bit write, input logic [11:0] address,
                                   input logic [31:0] data, input logic [3:0] strobe, input int cycles);
    apb_request_t request;
    request.kind = 2'(kind);
    request.write = write;
    request.address = address;
    request.data = data;
    request.strobe = strobe;
    request.cycles = 8'(cycles);
    apb_requests.push_back(request);
    apb_issued++;
  endfunction

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            input logic [3:0] strobe, output logic [31:0] read_data, output bit error);
    logic [32:0] result;
    apb_push(APB_ACCESS, write, address, data, strobe, 0);
    wait (apb_completed == apb_issued);
    result = apb_results.pop_front();
    error = result[32];
    read_data = result[31:0];
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    bit error;
    apb_access(1, address, data, 4'hF, read_data, error);
    if (error) begin
      fail($sformatf("APB write of %08h to %03h completed with pslverr", data, address));
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    apb_access(0, address, 32'h0, 4'h0, data, error);
    if (error) begin
      fail($sformatf("APB read of %03h completed with pslverr", address));
    end
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) != (value & mask)) begin
      fail($sformatf("APB read of %03h gave %08h, expected %08h", address, data & mask, value & mask));
    end
  endtask

  task automatic apb_expect_error(input bit write, input logic [11:0] address);
    logic [31:0] data;
    bit error;
    apb_access(write, address, 32'hFFFF_FFFF, 4'hF, data, error);
    if (!error) begin
      fail($sformatf("APB %s of %03h completed without pslverr", write ? "write" : "read", address));
    end
    if (!write && data != 32'h0) begin
      fail($sformatf("APB read of %03h with pslverr returned %08h, not 0", address, data));
    end
  endtask

  // channel enables
  logic [CHANNELS-1:0] enables [PARTITIONS];

  task automatic set_enable(input int partition, input logic [CHANNELS-1:0] value);
    apb_write(ADDR_CHANNEL_ENABLE + 12'(4 * partition), 32'(value));
    enables[partition] = value;
  endtask

  task automatic check_enables();
    for (int p = 0; p < PARTITIONS; p++) begin
      apb_expect(ADDR_CHANNEL_ENABLE + 12'(4 * p), 32'(enables[p]), 32'hFFFF_FFFF);
    end
  endtask

  task automatic wait_running(input real limit_ns);
    logic [31:0] status;
    real start;
    start = $realtime;
    status = '0;
    while ($realtime - start < limit_ns) begin
      apb_read(ADDR_STATUS, status);
      if ((status & STATUS_RUNNING) == STATUS_RUNNING) begin
        break;
      end
    end
    if ((status & STATUS_RUNNING) != STATUS_RUNNING) begin
      fail($sformatf("STATUS is %08h, not running after %0.0f ns", status, limit_ns));
    end
  endtask

  // Wait until LINK_ERRORS_p reads without pslverr, which it does only after the partition's flush
  // has ended. The first 60 ns are skipped because pclk may not have seen the flush yet.
  task automatic wait_flush_end(input int partition, input real limit_ns);
    logic [31:0] data;
    bit error;
    real start;
    #60.0;
    start = $realtime;
    error = 1;
    while (error && $realtime - start < limit_ns) begin
      apb_access(0, ADDR_LINK_ERRORS + 12'(4 * partition), 32'h0, 4'h0, data, error);
    end
    if (error) begin
      fail($sformatf("LINK_ERRORS_%0d still answered with pslverr %0.0f ns after its link reset", partition, limit_ns));
    end
  endtask

  // counters
  task automatic read_link_errors(input int partition, output int count);
    logic [31:0] data;
    apb_read(ADDR_LINK_ERRORS + 12'(4 * partition), data);
    count = int'(data[15:0]);
  endtask

  task automatic read_host_errors(output int drops, output int overruns);
    logic [31:0] data;
    apb_read(ADDR_HOST_ERRORS, data);
    drops = int'(data[15:0]);
    overruns = int'(data[31:16]);
  endtask

  task automatic check_counters(input bit link_zero, input bit drops_zero, input int overruns_expected);
    int count;
    int drops;
    int overruns;
    if (link_zero) begin
      for (int p = 0; p < PARTITIONS; p++) begin
        read_link_errors(p, count);
        if (count != 0) begin
          fail($sformatf("LINK_ERRORS_%0d is %0d", p, count));
        end
      end
    end
    read_host_errors(drops, overruns);
    if (overruns != overruns_expected) begin
      fail($sformatf("HOST_ERRORS shows %0d credit overruns, expected %0d", overruns, overruns_expected));
    end
    if (drops_zero && drops != 0) begin
      fail($sformatf("HOST_ERRORS shows %0d dropped beats", drops));
    end
  endtask

  // start of every run
  task automatic start_up(input logic [CHANNELS-1:0] enable_value);
    #50.0;
    startup_release = 1;
    @(posedge pclk);
    presetn <= 1'b1;
    #20.0;
    trace_check = 1;
    apb_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF);
    for (int p = 0; p < PARTITIONS; p++) begin
      set_enable(p, enable_value);
    end
    wait_running(1000.0);
    if (host_restarts_seen != 1) begin
      fail("no RESTART on m_axis after the power-on reset");
    end
    host_channel_mask = '1;
    note("engine running");
  endtask

  // wait until every firm message has arrived and every credit has come back
  task automatic drain(input real limit_ns);
    real start;
    bit idle;
    host_generate = 0;
    host_channel_mask = '1;
    host_ready_mode = READY_ALWAYS;
    for (int p = 0; p < PARTITIONS; p++) begin
      board_hold[p] = 0;
      for (int c = 0; c < CHANNELS; c++) begin
        board_withhold[p][c] = 0;
      end
    end
    start = $realtime;
    idle = 0;
    while (!idle && $realtime - start < limit_ns) begin
      #20.0;
      idle = !host_busy && scoreboard::firm_pending() == 0 && scoreboard::credit_missing() == 0;
      for (int p = 0; p < PARTITIONS; p++) begin
        if (board_busy[p] != 0) begin
          idle = 0;
        end
      end
    end
    if (!idle) begin
      fail($sformatf("traffic did not drain within %0.0f ns", limit_ns));
      scoreboard::report_pending();
    end else begin
      note($sformatf("drained after %0.0f ns", $realtime - start));
    end
  endtask

  // link rates over a window
  real ob_gbps;
  real ib_gbps;
  real link_ib_gbps [PARTITIONS];
  real stall_share;

  task automatic measure(input real window_ns);
    longint rx_total;
    longint tx_total;
    real start;
    for (int p = 0; p < PARTITIONS; p++) begin
      board_rx_words[p] = 0;
      board_tx_words[p] = 0;
    end
    host_window_cycles = 0;
    host_window_stalls = 0;
    start = $realtime;
    measure_on = 1;
    #(window_ns);
    measure_on = 0;
    stall_share = (host_window_cycles > 0) ? real'(host_window_stalls) / real'(host_window_cycles) : 0.0;
    rx_total = 0;
    tx_total = 0;
    for (int p = 0; p < PARTITIONS; p++) begin
      rx_total += board_rx_words[p];
      tx_total += board_tx_words[p];
      link_ib_gbps[p] = real'(board_tx_words[p]) * WORD_BITS / window_ns;
    end
    ob_gbps = real'(rx_total) * WORD_BITS / window_ns;
    ib_gbps = real'(tx_total) * WORD_BITS / window_ns;
    note($sformatf("rates over %0.0f ns from %0.0f ns: ob %0.1f Gb/s, ib %0.1f Gb/s, %0d words of host credit out, s_axis stalled in %0d of %0d cycles",
                   window_ns, start, ob_gbps, ib_gbps, scoreboard::credit_missing(), host_window_stalls,
                   host_window_cycles));
  endtask

  task automatic check_rates(input string label);
    if (ob_gbps < RATE_LIMIT_GBPS) begin
      fail($sformatf("%s: outbound link rate %0.1f Gb/s is below %0.0f", label, ob_gbps, RATE_LIMIT_GBPS));
    end
    if (ib_gbps < RATE_LIMIT_GBPS) begin
      fail($sformatf("%s: inbound link rate %0.1f Gb/s is below %0.0f", label, ib_gbps, RATE_LIMIT_GBPS));
    end
  endtask

  // bursts of 15 or 16 beats since a baseline
  task automatic check_long_bursts(input string label, input int baseline);
    note($sformatf("%s: %0d bursts of 15 or 16 beats", label, host_long_bursts - baseline));
    if (host_long_bursts - baseline < 40) begin
      fail($sformatf("%s: only %0d bursts ran to 15 or 16 beats", label, host_long_bursts - baseline));
    end
  endtask

  task automatic traffic(input int length);
    host_length = length;
    host_channel_mask = '1;
    host_generate_mask = '1;
    host_generate = 1;
  endtask

  // resets on request
  task automatic pulse_link_reset(input int partition, input int cycles, input bit probe);
    board_reset_probe[partition] = probe;
    board_reset_word[partition] = -1;
    board_reset_cycles[partition] = cycles;
    wait (board_in_reset[partition] == 1);
    wait (board_in_reset[partition] == 0);
  endtask

  task automatic pulse_core_reset(input int cycles);
    host_core_reset_cycles = cycles;
    wait (host_core_in_reset == 1);
    wait (host_core_in_reset == 0);
  endtask

  // presetn for some pclk cycles, a read while it is low and an access in the first cycle after it
  task automatic apb_reset(input int cycles, input bit first_write, output bit first_error);
    logic [32:0] result;
    apb_push(APB_RESET, 0, 12'h0, 32'h0, 4'h0, cycles);
    apb_push(APB_ACCESS, 0, ADDR_ID, 32'h0, 4'h0, 0);
    apb_push(APB_AT_RELEASE, first_write, first_write ? ADDR_CHANNEL_ENABLE : ADDR_ID, 32'h3C, 4'hF, 0);
    wait (apb_completed == apb_issued);
    result = apb_results.pop_front();
    if (!result[32]) begin
      fail("APB read during presetn completed without pslverr");
    end
    result = apb_results.pop_front();
    first_error = result[32];
    if (!first_write && !first_error && result[31:0] != ID_VALUE) begin
      fail($sformatf("ID read in the first cycle after presetn gave %08h", result[31:0]));
    end
    note($sformatf("first APB access after presetn: pslverr %0d", first_error));
  endtask

  // runs

  task automatic run_workload();
    int start_count [PARTITIONS][CHANNELS];
    traffic(0);
    #1000.0;
    $display("FIGURE measure_start_ns %0.0f", $realtime);
    for (int p = 0; p < PARTITIONS; p++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        start_count[p][c] = board_received[p][c];
      end
    end
    measure(2000.0);
    $display("FIGURE measure_end_ns %0.0f", $realtime);
    $display("FIGURE ob_gbps %0.1f", ob_gbps);
    $display("FIGURE ib_gbps %0.1f", ib_gbps);
    check_rates("workload");

    // Every channel has messages waiting, and the fetch and the link TX both serve channels
    // round-robin, so each channel must get close to an even share of its link's inbound messages.
    for (int p = 0; p < PARTITIONS; p++) begin
      int total;
      int least;
      total = 0;
      least = 0;
      for (int c = 0; c < CHANNELS; c++) begin
        int count;
        count = board_received[p][c] - start_count[p][c];
        total += count;
        if (c == 0 || count < least) begin
          least = count;
        end
      end
      note($sformatf("link %0d: %0d inbound messages in the window, at least %0d on each channel", p, total,
                     least));
      if (4 * CHANNELS * least < 3 * total) begin
        fail($sformatf("link %0d: a channel got %0d of %0d inbound messages, under three quarters of an even share",
                       p, least, total));
      end
    end
  endtask

  real short_ob_gbps [2];
  real short_ib_gbps [2];
  real short_stall_share [2];

  task automatic short_traffic(input string label);
    // start every channel on the same cycle
    traffic(1);
    #600.0;
    measure(1200.0);
    short_ob_gbps[0] = ob_gbps;
    short_ib_gbps[0] = ib_gbps;
    short_stall_share[0] = stall_share;
    check_rates({label, "1-unit messages"});

    // switch to 2-unit messages
    host_length = 2;
    #400.0;
    measure(1000.0);
    short_ob_gbps[1] = ob_gbps;
    short_ib_gbps[1] = ib_gbps;
    short_stall_share[1] = stall_share;
    check_rates({label, "2-unit messages"});
  endtask

  task automatic run_short_in_phase();
    short_traffic("");
  endtask

  task automatic run_long_messages();
    int baseline;
    traffic(MAX_PAYLOAD_UNITS);
    #800.0;
    measure(1500.0);
    check_rates("8-unit messages");

    // Hold m_axis_tready at random so that bursts run to 16 beats. Random replies on a quarter
    // of the channels vary the units ahead of each 8-unit message, so that one sometimes
    // starts the 16th beat, and the burst must then end one beat early.
    for (int p = 0; p < PARTITIONS; p++) begin
      for (int c = 1; c < CHANNELS; c += 4) begin
        board_reply[p][c] = REPLY_RANDOM;
      end
    end
    baseline = host_long_bursts;
    host_ready_mode = READY_RANDOM;
    #3000.0;
    check_long_bursts("8-unit messages", baseline);
  endtask

  task automatic core_reset_checked(input int cycles, input bit read_in_reset);
    logic [31:0] data;
    bit error;
    int restarts;
    restarts = host_restarts_seen;
    fork
      pulse_core_reset(cycles);
      begin
        // read clk_core registers while that logic is in reset
        if (read_in_reset) begin
          wait (host_core_in_reset == 1);
          #50.0;
          apb_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF);
          apb_expect(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF);
          apb_expect_error(0, ADDR_HOST_ERRORS);
          apb_expect_error(0, ADDR_IB_FREE);
          apb_expect_error(0, ADDR_LINK_ERRORS);
          set_enable(2, 8'h7F);
        end
      end
    join
    apb_access(0, ADDR_STATUS, 32'h0, 4'h0, data, error);
    note($sformatf("first STATUS read after rst_core_n: %08h pslverr %0d", data, error));
    wait_running(1000.0);
    check_enables();
    if (host_restarts_seen != restarts + 1) begin
      fail($sformatf("%0d RESTART messages after one core reset", host_restarts_seen - restarts));
    end
  endtask

  task automatic run_core_reset();
    board_reply[1][3] = REPLY_EMPTY;
    board_reply[2][5] = REPLY_RANDOM;
    traffic(0);
    #600.0;

    // odd number of enable writes
    set_enable(0, 8'h00);
    set_enable(0, 8'hFF);
    set_enable(0, 8'hFF);
    core_reset_checked(200, 1);
    board_step_forbidden[2] = 8'h80;
    #600.0;
    board_step_forbidden[2] = '0;
    set_enable(2, 8'hFF);

    // even number of enable writes
    set_enable(1, 8'h0F);
    set_enable(1, 8'hFF);
    core_reset_checked(24, 0);
    #500.0;

    // a pulse of half a cycle, which the reset synchronizers must stretch
    host_core_reset_half = 1;
    core_reset_checked(1, 0);
    host_core_reset_half = 0;
    #500.0;
    if (host_mark_messages == 0) begin
      fail("no message followed the MARK, the first burst after a core reset was not exercised");
    end
    drops_clean = 0;
  endtask

  // Outbound messages of the partition queued at its reset are discarded, except what the packer
  // has started. The packer may hold several of them in flight, so their number is reported and
  // the scoreboard checks that they arrive whole and in order.
  int ready_beats;

  task automatic release_ready();
    ready_beats = host_m_beats;
    host_ready_mode = READY_ALWAYS;
  endtask

  task automatic check_stale(input int partition);
    int count;
    count = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      count += stale_delivered[partition * CHANNELS + c];
      stale_delivered[partition * CHANNELS + c] = 0;
    end
    if (count > 0) begin
      note($sformatf("%0d outbound messages of link %0d queued before its reset were sent after it, the last in beat %0d after m_axis_tready rose",
                     count, partition, stale_last_beat[partition] - ready_beats));
    end
  endtask

  task automatic run_link_reset();
    int baseline;
    int watched;
    logic [31:0] data;
    bit error;

    // 9-unit messages on link 0 only, held in the packer
    host_length = MAX_PAYLOAD_UNITS;
    host_channel_mask = '1;
    host_generate_mask = 32'h0000_00FF;
    host_generate = 1;
    #400.0;
    host_ready_mode = READY_LOW;
    #300.0;
    set_enable(0, 8'h7F);
    set_enable(0, 8'hFF);
    set_enable(0, 8'hFF);
    for (int g = 0; g < CHANNELS; g++) begin
      stale_delivered[g] = 0;
    end
    pulse_link_reset(0, 12, 1);
    #150.0;
    release_ready();
    wait_running(1000.0);
    check_enables();
    #300.0;
    check_stale(0);

    // each other link alone with its port registers full
    traffic(0);
    for (int p = 1; p < PARTITIONS; p++) begin
      #300.0;
      host_ready_mode = READY_LOW;
      #250.0;
      for (int c = 0; c < CHANNELS; c++) begin
        stale_delivered[p * CHANNELS + c] = 0;
      end
      if (p == 1) begin
        set_enable(1, 8'h00);
        set_enable(1, 8'hFF);
      end
      if (p == 2) begin
        set_enable(2, 8'hFF);
      end
      if (p == 3) begin
        // a long reset, with reads and an enable write while it lasts
        fork
          pulse_link_reset(3, 120, 1);
          begin
            wait (board_in_reset[3] == 1);
            #50.0;
            apb_access(0, ADDR_LINK_ERRORS + 12'hC, 32'h0, 4'h0, data, error);
            if (!error) begin
              fail($sformatf("LINK_ERRORS_3 read during its link reset completed without pslverr, data %08h", data));
            end
            read_link_errors(0, baseline);
            set_enable(3, 8'hFE);
          end
        join
        board_step_forbidden[3] = 8'h01;
      end else begin
        pulse_link_reset(p, 6 + 6 * p, 1);
      end
      #100.0;
      release_ready();
      wait_running(1000.0);
      check_enables();
      #200.0;
      check_stale(p);
      watched = (p == 3) ? 1 : 0;
      baseline = board_ticks[p][watched];
      #300.0;
      if (board_ticks[p][watched] == baseline) begin
        fail($sformatf("channel %0d of link %0d did not step after its reset", watched, p));
      end
    end
    board_step_forbidden[3] = '0;
    set_enable(3, 8'hFF);
    link_clean = 0;
    drops_clean = 1;
  endtask

  task automatic run_apb_reset();
    bit first_error;
    traffic(0);
    #500.0;

    // odd number of enable writes, then presetn with a write in its first cycle
    set_enable(2, 8'h00);
    set_enable(2, 8'hFF);
    set_enable(2, 8'hFF);
    apb_reset(6, 1, first_error);
    enables[0] = first_error ? 8'h00 : 8'h3C;
    for (int p = 1; p < PARTITIONS; p++) begin
      enables[p] = 8'h00;
    end
    #250.0;
    for (int p = 0; p < PARTITIONS; p++) begin
      board_step_forbidden[p] = ~enables[p];
    end
    check_enables();
    #500.0;
    for (int p = 0; p < PARTITIONS; p++) begin
      board_step_forbidden[p] = '0;
      set_enable(p, 8'hFF);
    end
    wait_running(1000.0);
    #500.0;

    // even number of enable writes, then presetn with a read in its first cycle
    set_enable(3, 8'h0F);
    set_enable(3, 8'hFF);
    apb_reset(5, 0, first_error);
    for (int p = 0; p < PARTITIONS; p++) begin
      enables[p] = 8'h00;
    end
    #250.0;
    for (int p = 0; p < PARTITIONS; p++) begin
      board_step_forbidden[p] = '1;
    end
    check_enables();
    #300.0;
    for (int p = 0; p < PARTITIONS; p++) begin
      board_step_forbidden[p] = '0;
      set_enable(p, 8'hFF);
    end
    wait_running(1000.0);
  endtask

  task automatic run_link_hold();
    traffic(0);
    #500.0;
    board_hold[0] = 1;
    note("link_hold raised on link 0");
    #400.0;
    measure(1200.0);
    for (int p = 1; p < PARTITIONS; p++) begin
      note($sformatf("link %0d inbound %0.1f Gb/s while link 0 is held", p, link_ib_gbps[p]));
      if (link_ib_gbps[p] < LINK_RATE_LIMIT_GBPS) begin
        fail($sformatf("link %0d inbound rate %0.1f Gb/s fell below %0.0f while link 0 was held", p,
                       link_ib_gbps[p], LINK_RATE_LIMIT_GBPS));
      end
    end
    note($sformatf("longest s_axis stall %0d cycles", host_stall_max));
    if (host_stall_max > 32) begin
      fail($sformatf("s_axis_tready stayed low for %0d cycles", host_stall_max));
    end
    board_hold[0] = 0;
    #300.0;
  endtask

  task automatic run_tready_low();
    int baseline;
    board_reply[3][1] = REPLY_RANDOM;
    board_reply[3][6] = REPLY_EMPTY;
    traffic(0);
    #400.0;
    host_ready_mode = READY_LOW;
    note("m_axis_tready held low");
    #1000.0;
    host_ready_mode = READY_ALWAYS;
    note("m_axis_tready released");
    #200.0;
    host_ready_mode = READY_RANDOM;
    #800.0;

    // 8-unit messages with random replies on half of the channels, in bursts of 16 beats
    host_length = MAX_PAYLOAD_UNITS;
    for (int p = 0; p < PARTITIONS; p++) begin
      for (int c = 1; c < CHANNELS; c += 2) begin
        board_reply[p][c] = REPLY_RANDOM;
      end
    end
    baseline = host_long_bursts;
    #3000.0;
    check_long_bursts("8-unit messages", baseline);
  endtask

  // malformed board words, dropped and counted
  task automatic inject_bad_words(input int partition, input int idle, output int words);
    logic [WORD_BITS-1:0] word;
    message_t unexpected;

    // channel out of range, 2 words
    word = {32'h1111_1111, header_make(9, 2, TYPE_DATA, 16'h6001)};
    board_inject[partition].push_back({2'b11, word});
    board_inject[partition].push_back({2'b10, 64'h2222_2222_3333_3333});

    // length 0, 1 word
    board_inject[partition].push_back({2'b11, 32'h0, header_make(2, 0, TYPE_DATA, 16'h6002)});

    // length 9, header and 4 more words
    board_inject[partition].push_back({2'b11, 32'h4444_4444, header_make(2, 9, TYPE_DATA, 16'h6003)});
    for (int i = 0; i < 4; i++) begin
      board_inject[partition].push_back({2'b10, 64'h5555_5555_5555_5555});
    end

    // type CREDIT, 2 words
    board_inject[partition].push_back({2'b11, 32'h6666_6666, header_make(1, 2, TYPE_CREDIT, 16'h6004)});
    board_inject[partition].push_back({2'b10, 64'h0});

    // reserved bit 7, 1 word
    board_inject[partition].push_back({2'b11, 32'h7777_7777, header_make(1, 1, TYPE_DATA, 16'h6005) | 32'h80});

    // idle, then a word without a start bit
    board_inject[partition].push_back({2'b00, 64'h0});
    board_inject[partition].push_back({2'b10, 64'h8888_8888_8888_8888});

    // data and empty reply on the idle channel, which has no tick outstanding
    unexpected = message_format::host_message(idle, 3, 16'h6006 + partition);
    scoreboard::expect_outbound(partition, unexpected, FORBIDDEN);
    board_inject[partition].push_back({2'b11, message_format::message_word(unexpected, 0)});
    board_inject[partition].push_back({2'b10, message_format::message_word(unexpected, 1)});
    board_inject[partition].push_back({2'b11, message_format::message_word(message_format::empty_reply(idle), 0)});
    words = 2 + 1 + 5 + 2 + 1 + 1 + 2 + 1;
  endtask

  task automatic run_framing_errors();
    int baseline [PARTITIONS];
    int after;
    int expected_words [PARTITIONS];
    int drops_before;
    int overruns;
    int drops_after;
    int index;
    int idle [PARTITIONS];
    bit done;
    real start;

    // Even links idle their last channel and odd links their first, so the unexpected
    // replies reach both ends of the channel decode.

    // idle one channel per link
    for (int p = 0; p < PARTITIONS; p++) begin
      idle[p] = (p % 2 == 0) ? CHANNELS - 1 : 0;
      board_step_forbidden[p] = CHANNELS'(1) << idle[p];
      if (idle[p] != CHANNELS - 1) begin
        set_enable(p, ~(CHANNELS'(1) << idle[p]));
      end
    end
    host_length = 0;
    host_channel_mask = '1;
    host_generate_mask = '1;
    for (int p = 0; p < PARTITIONS; p++) begin
      host_generate_mask[p * CHANNELS + idle[p]] = 1'b0;
    end
    host_generate = 1;
    #300.0;

    // malformed and unexpected words from every board
    for (int p = 0; p < PARTITIONS; p++) begin
      read_link_errors(p, baseline[p]);
    end
    for (int p = 0; p < PARTITIONS; p++) begin
      inject_bad_words(p, idle[p], expected_words[p]);
    end
    #500.0;
    for (int p = 0; p < PARTITIONS; p++) begin
      read_link_errors(p, after);
      note($sformatf("link %0d dropped %0d words", p, (after - baseline[p]) & 16'hFFFF));
      if (((after - baseline[p]) & 16'hFFFF) != expected_words[p]) begin
        fail($sformatf("LINK_ERRORS_%0d rose by %0d, expected %0d", p, (after - baseline[p]) & 16'hFFFF,
                       expected_words[p]));
      end
    end

    // reset pulses of 1 to 6 cycles at each word of a 5-word reply
    host_length = MAX_PAYLOAD_UNITS;
    for (int round = 0; round < 14; round++) begin

      // Pulses of one cycle or half a cycle end before the partition's core side has seen
      // them. The inbound crossing buffer then holds only 1-word messages, and none of those
      // may reach the board after the reset.
      if (round == 8) begin
        host_length = 1;
        #300.0;
      end

      for (int p = 0; p < PARTITIONS; p++) begin
        index = round * PARTITIONS + p;
        board_reset_probe[p] = 0;
        board_reset_half[p] = round >= 8 && round % 2 == 0;
        board_reset_word[p] = (round < 8) ? index % MAX_WORDS : 0;
        board_reset_cycles[p] = (round < 8) ? 1 + (index / MAX_WORDS) % 6 : 1;
      end

      start = $realtime;
      done = 0;
      while (!done && $realtime - start < 1500.0) begin
        #10.0;
        done = 1;
        for (int p = 0; p < PARTITIONS; p++) begin
          if (board_reset_cycles[p] != 0 || board_in_reset[p]) begin
            done = 0;
          end
        end
      end
      if (!done) begin
        fail($sformatf("reset pulse round %0d did not happen within 1500 ns", round));
      end
      #100.0;
    end
    for (int p = 0; p < PARTITIONS; p++) begin
      board_reset_half[p] = 0;
    end
    wait_running(1000.0);

    // malformed bursts from the host
    host_length = 0;
    read_host_errors(drops_before, overruns);
    for (int code = 1; code <= 9; code++) begin
      host_error_bursts.push_back(code);
    end
    start = $realtime;
    while (host_error_bursts.size() > 0 && $realtime - start < 2000.0) begin
      #10.0;
    end
    if (host_error_bursts.size() > 0) begin
      fail("the host did not send its error bursts");
    end
    #400.0;
    read_host_errors(drops_after, overruns);
    note($sformatf("s_axis dropped %0d beats", (drops_after - drops_before) & 16'hFFFF));
    if (((drops_after - drops_before) & 16'hFFFF) < 9 || ((drops_after - drops_before) & 16'hFFFF) > 18) begin
      fail($sformatf("HOST_ERRORS dropped beats rose by %0d for 9 bad bursts of 2 beats",
                     (drops_after - drops_before) & 16'hFFFF));
    end

    // recover every channel
    for (int p = 0; p < PARTITIONS; p++) begin
      board_step_forbidden[p] = '0;
      set_enable(p, 8'hFF);
    end
    traffic(0);
    #400.0;
    link_clean = 0;
    drops_clean = 0;
  endtask

  task automatic run_round_trips();
    int channel;
    int sent [GLOBAL_CHANNELS];
    int base [GLOBAL_CHANNELS];
    real start;
    bit done;
    int ticks_before [CHANNELS];
    int withheld_ticks;
    int withheld_received;


    // one channel
    channel = 13;
    start = $realtime;
    for (int n = 0; n < 100; n++) begin
      real sent_at;
      base[channel] = delivered[OUTBOUND][channel];
      void'(host_push(channel, 1 + n % MAX_PAYLOAD_UNITS));
      sent_at = $realtime;
      while (delivered[OUTBOUND][channel] == base[channel] && $realtime - sent_at < 2000.0) begin
        #2.0;
      end
      if (delivered[OUTBOUND][channel] == base[channel]) begin
        fail($sformatf("round trip %0d on global channel %0d got no reply", n, channel));
        break;
      end
    end
    note($sformatf("100 round trips on global channel %0d, %0.1f ns each", channel, ($realtime - start) / 100.0));

    // every channel
    start = $realtime;
    for (int g = 0; g < GLOBAL_CHANNELS; g++) begin
      sent[g] = 0;
      base[g] = delivered[OUTBOUND][g];
    end
    done = 0;
    while (!done && $realtime - start < 20000.0) begin
      done = 1;
      for (int g = 0; g < GLOBAL_CHANNELS; g++) begin
        if (sent[g] < 100) begin
          done = 0;
          if (delivered[OUTBOUND][g] - base[g] == sent[g]) begin
            void'(host_push(g, random_range(STREAM_TEST, 1, MAX_PAYLOAD_UNITS)));
            sent[g]++;
          end
        end
      end
      #2.0;
    end
    if (!done) begin
      fail("round trips on every channel did not finish");
    end
    note($sformatf("100 round trips on every channel in %0.0f ns", $realtime - start));

    // a withheld reply stops one channel only
    board_withhold[0][2] = 1;
    for (int c = 0; c < CHANNELS; c++) begin
      ticks_before[c] = board_ticks[0][c];
    end
    withheld_received = board_received[0][2];
    host_channel_mask = '1;
    host_generate_mask = 32'hFFFF_FFFB;
    host_length = 0;
    host_generate = 1;
    for (int n = 0; n < 3; n++) begin
      void'(host_push(2, 1));
    end
    #800.0;
    withheld_ticks = board_ticks[0][2] - ticks_before[2];
    note($sformatf("channel 2 of link 0 ticked %0d times and received %0d messages while its reply was withheld",
                   withheld_ticks, board_received[0][2] - withheld_received));
    if (withheld_ticks != 1) begin
      fail($sformatf("channel 2 of link 0 ticked %0d times with its reply withheld", withheld_ticks));
    end
    if (board_received[0][2] - withheld_received != 2 || board_held_message[0][2] != 1) begin
      fail("channel 2 of link 0 did not hold its next message while its reply was withheld");
    end
    for (int c = 0; c < CHANNELS; c++) begin
      if (c != 2 && board_ticks[0][c] - ticks_before[c] < 10) begin
        fail($sformatf("channel %0d of link 0 ticked only %0d times beside a withheld reply", c,
                       board_ticks[0][c] - ticks_before[c]));
      end
    end
    base[2] = delivered[OUTBOUND][2];
    board_withhold[0][2] = 0;
    #400.0;
    if (board_ticks[0][2] - ticks_before[2] != 3 || delivered[OUTBOUND][2] - base[2] != 3) begin
      fail("channel 2 of link 0 did not finish its three messages after the reply was released");
    end
  endtask

  // wait until every firm message has arrived and every credit has come back
  task automatic settle(input string label, input real limit_ns);
    real start;
    bit idle;
    start = $realtime;
    idle = 0;
    while (!idle && $realtime - start < limit_ns) begin
      #5.0;
      idle = !host_busy && scoreboard::firm_pending() == 0 && scoreboard::credit_missing() == 0;
      for (int p = 0; p < PARTITIONS; p++) begin
        if (board_busy[p] != 0 || $realtime < link_lossy_until[p]) begin
          idle = 0;
        end
      end
    end
    if (!idle) begin
      fail($sformatf("%s: traffic did not settle within %0.0f ns", label, limit_ns));
      scoreboard::report_pending();
    end
  endtask

  // One link reset whose flush meets host messages of the partition inside the unpacker. The
  // first long message starts at the given unit of a beat, and the reset follows the burst's
  // first beat by the given number of core cycles. A negative shift puts that many beats of the
  // next partition's messages ahead of the partition's own instead. Messages of the next
  // partition share the beats and must arrive intact.
  task automatic flush_round(input int round, input int partition, input int start_unit, input int shift,
                             output int open_count);
    int neighbour;
    int flushed [3];
    int base;
    logic [31:0] data;

    neighbour = ((partition + 1) % PARTITIONS) * CHANNELS + round % CHANNELS;
    for (int k = 0; k < 3; k++) begin
      flushed[k] = partition * CHANNELS + (round + 3 * k) % CHANNELS;
    end

    // lay out the burst
    for (int k = 0; k < -shift; k++) begin
      host_script_push(((partition + 1) % PARTITIONS) * CHANNELS + (round + k + 1) % CHANNELS, AXIS_UNITS - 1);
    end
    if (start_unit == 1) begin
      host_script_push(neighbour, MAX_PAYLOAD_UNITS);
    end else if (start_unit > 1) begin
      host_script_push(neighbour, start_unit - 1);
    end
    host_script_push(flushed[0], MAX_PAYLOAD_UNITS);
    host_script_push(flushed[1], 1);
    host_script_push(neighbour, 2);
    host_script_push(flushed[0], 7);
    host_script_push(flushed[1], 3);
    host_script_push(neighbour, 1);
    host_script_push(flushed[2], MAX_PAYLOAD_UNITS);
    host_script_push(neighbour, 4);

    // reset the link the given number of cycles after the burst's first beat is taken
    do @(negedge clk_core); while (host_script.size() > 0);
    base = host_s_beats;
    do @(negedge clk_core); while (host_s_beats == base);
    repeat ((shift > 0) ? shift : 0) @(negedge clk_core);
    board_reset_probe[partition] = 0;
    board_reset_word[partition] = -1;
    board_reset_cycles[partition] = 2 + round % 5;
    wait (board_in_reset[partition] == 1);
    open_count = open_at_reset[partition];
    wait (board_in_reset[partition] == 0);

    // check that every discarded word came back as credit and the FIFOs are empty
    settle($sformatf("flush round %0d", round), 2000.0);
    for (int k = 0; k < 3; k++) begin
      apb_read(ADDR_IB_FREE + 12'(4 * flushed[k]), data);
      if (data[5:0] != 6'(HOST_CREDIT_WORDS)) begin
        fail($sformatf("flush round %0d: IB_FREE_%0d is %0d after the link reset", round, flushed[k], data[5:0]));
      end
    end

    // send later messages on the flushed channels, which must arrive whole
    host_script_push(flushed[0], MAX_PAYLOAD_UNITS);
    host_script_push(flushed[1], 1);
    host_script_push(flushed[2], 5);
    settle($sformatf("flush round %0d, messages after the reset", round), 2000.0);
    note($sformatf("flush round %0d: link %0d, long message at unit %0d, reset shift %0d, %0d messages taken and dropped, %0d of them open at the reset",
                   round, partition, start_unit, shift, taken_at_release[partition], open_count));
  endtask

  // One link reset while a host credit overrun holds the unpacker. The overrun channel is disabled
  // with its FIFO full, and a long message of the reset partition is open across the beat that
  // stalls, so the rest of it waits behind the overrun. When the overrun channel belongs to another
  // partition the stall outlasts the flush, and the rest must still be dropped, as must the message
  // of the reset partition that waits behind the overrun.
  task automatic overrun_round(input int round, input int partition, input int stalled_partition,
                               input int start_unit, output int stall_cycles, output int held_count);
    int stalled;
    int opened;
    int held;
    int held_before;
    int neighbour;
    int waited;
    logic [31:0] data;

    stalled = stalled_partition * CHANNELS + (round + 5) % CHANNELS;
    opened = partition * CHANNELS + round % CHANNELS;
    if (opened == stalled) begin
      opened = partition * CHANNELS + (round + 1) % CHANNELS;
    end
    held = partition * CHANNELS + (round + 3) % CHANNELS;
    neighbour = ((partition + 2) % PARTITIONS) * CHANNELS;

    // disable the overrun channel and fill its FIFO with 1-word messages
    set_enable(stalled_partition, ~(CHANNELS'(1) << (stalled % CHANNELS)));
    #250.0;
    for (int n = 0; n < 2 * HOST_CREDIT_WORDS; n++) begin
      void'(host_push(stalled, 1));
    end
    #600.0;
    host_pending[stalled].delete();
    if (host_credit[stalled] != 0) begin
      fail($sformatf("overrun round %0d: global channel %0d kept %0d words of host credit with its FIFO full",
                     round, stalled, host_credit[stalled]));
    end

    // lay out the burst: the open message, the overrun, a message of the reset partition behind it
    // and enough others that s_axis_tready must fall
    host_overrun_channel = stalled;
    host_script_push(neighbour + round % CHANNELS, start_unit - 1);
    host_script_push(opened, MAX_PAYLOAD_UNITS);
    host_script_push(stalled, MAX_PAYLOAD_UNITS);
    held_before = delivered[INBOUND][held];
    host_script_push(held, 2);
    for (int k = 0; k < 10; k++) begin
      host_script_push(neighbour + k % CHANNELS, MAX_PAYLOAD_UNITS);
    end

    // reset the link once s_axis has stalled
    waited = 0;
    while (host_stall_now < 30 && waited < 400) begin
      @(negedge clk_core);
      waited++;
    end
    if (host_stall_now < 30) begin
      fail($sformatf("overrun round %0d: s_axis did not stall on the overrun of global channel %0d", round, stalled));
    end
    board_reset_probe[partition] = 0;
    board_reset_word[partition] = -1;
    board_reset_cycles[partition] = 2 + round % 5;
    wait (board_in_reset[partition] == 1);
    wait (board_in_reset[partition] == 0);

    wait_flush_end(partition, 1000.0);
    stall_cycles = host_stall_now;

    // The flush drops the overrun message of its own partition, so s_axis resumes. Another
    // partition's overrun still holds it.
    if (stalled_partition == partition && stall_cycles > 0) begin
      fail($sformatf("overrun round %0d: s_axis still stalled %0d cycles after the flush dropped the overrun message",
                     round, stall_cycles));
    end
    if (stalled_partition != partition && stall_cycles == 0) begin
      fail($sformatf("overrun round %0d: s_axis resumed while global channel %0d was still full", round, stalled));
    end

    // enable the channel, then check that every credit came back and the FIFOs are empty
    set_enable(stalled_partition, '1);
    wait (host_script.size() == 0);
    host_overrun_channel = -1;
    settle($sformatf("overrun round %0d", round), 3000.0);
    held_count = delivered[INBOUND][held] - held_before;
    for (int k = 0; k < 3; k++) begin
      int channel;
      channel = (k == 0) ? opened : (k == 1) ? stalled : held;
      apb_read(ADDR_IB_FREE + 12'(4 * channel), data);
      if (data[5:0] != 6'(HOST_CREDIT_WORDS)) begin
        fail($sformatf("overrun round %0d: IB_FREE_%0d is %0d after the link reset", round, channel, data[5:0]));
      end
    end

    // send later messages on the three channels, which must arrive whole
    host_script_push(opened, MAX_PAYLOAD_UNITS);
    host_script_push(stalled, MAX_PAYLOAD_UNITS);
    host_script_push(held, 1);
    settle($sformatf("overrun round %0d, messages after the reset", round), 2000.0);
    note($sformatf("overrun round %0d: link %0d reset, overrun on global channel %0d of link %0d, open message at unit %0d, s_axis still stalled %0d cycles after the flush, %0d held message delivered",
                   round, partition, stalled, stalled_partition, start_unit, stall_cycles, held_count));
  endtask

  task automatic run_credit_restart();
    logic [31:0] data;
    real start;
    int drops_before;
    int overruns_before;
    int drops_after;
    int overruns_after;
    int open_count;
    int opened;
    int stall_cycles;
    int held_count;
    int held_total;
    board_reply[0][4] = REPLY_RANDOM;
    traffic(0);
    #400.0;

    // Fill the inbound FIFOs of each link in turn, then reset it while the others run. The host
    // leaves gaps inside its bursts, so words of a message that runs on also reach an idle unpacker.
    host_beat_gaps = 1;
    for (int p = 0; p < PARTITIONS; p++) begin
      board_hold[p] = 1;
      #400.0;
      host_channel_mask = ~(32'hFF << (CHANNELS * p));
      #100.0;
      pulse_link_reset(p, 16, 1);
      board_hold[p] = 0;
      #500.0;
      for (int g = p * CHANNELS; g < (p + 1) * CHANNELS; g++) begin
        if (host_credit[g] != HOST_CREDIT_WORDS) begin
          fail($sformatf("global channel %0d has %0d words of host credit after the link reset", g, host_credit[g]));
        end
        apb_read(ADDR_IB_FREE + 12'(4 * g), data);
        if (data[5:0] != 6'(HOST_CREDIT_WORDS)) begin
          fail($sformatf("IB_FREE_%0d is %0d after the link reset", g, data[5:0]));
        end
      end
      host_channel_mask = '1;
      #400.0;
    end
    host_beat_gaps = 0;

    // reset links while host messages sit between allocation and commit
    host_generate = 0;
    settle("before the flush rounds", 3000.0);
    read_host_errors(drops_before, overruns_before);
    opened = 0;
    for (int round = 0; round < FLUSH_ROUNDS; round++) begin
      flush_round(round, (round + round / 8) % PARTITIONS, round % 8, FLUSH_SHIFT_FIRST + round / 8, open_count);
      if (open_count > 0) begin
        opened++;
      end
    end
    read_host_errors(drops_after, overruns_after);
    note($sformatf("%0d of %0d link resets met a host message open across beats", opened, FLUSH_ROUNDS));
    if (opened < FLUSH_ROUNDS / 4) begin
      fail($sformatf("only %0d of %0d link resets met a host message open across beats", opened, FLUSH_ROUNDS));
    end
    if (drops_after != drops_before || overruns_after != overruns_before) begin
      fail($sformatf("HOST_ERRORS moved from %0d drops and %0d overruns to %0d and %0d over the flush rounds",
                     drops_before, overruns_before, drops_after, overruns_after));
    end

    // reset links while a host credit overrun holds the unpacker, on the reset link and on the next
    held_total = 0;
    for (int round = 0; round < OVERRUN_ROUNDS; round++) begin
      overrun_round(round, round % PARTITIONS, (round + round / PARTITIONS) % PARTITIONS, 2 + round % 5, stall_cycles,
                    held_count);
      if (round >= PARTITIONS) begin
        held_total += held_count;
      end
    end
    note($sformatf("%0d of %0d messages taken before their link reset and held behind another link's overrun reached the board",
                   held_total, OVERRUN_ROUNDS - PARTITIONS));
    read_host_errors(drops_after, overruns_after);
    if (drops_after != drops_before || overruns_after != overruns_before + OVERRUN_ROUNDS) begin
      fail($sformatf("HOST_ERRORS moved from %0d drops and %0d overruns to %0d and %0d over %0d overrun rounds",
                     drops_before, overruns_before, drops_after, overruns_after, OVERRUN_ROUNDS));
    end
    traffic(0);
    #400.0;

    // core reset, RESTART, MARK and the first burst behind it
    pulse_core_reset(30);
    start = $realtime;
    while (host_restarts_seen == 0 && $realtime - start < 1000.0) begin
      #10.0;
    end
    if (host_restarts_seen == 0) begin
      fail("no RESTART after the core reset");
    end
    #500.0;
    if (host_mark_messages == 0) begin
      fail("no message followed the MARK, the first burst after a core reset was not exercised");
    end
    link_clean = 0;
    drops_clean = 0;
  endtask

  task automatic run_trace_config();
    logic [31:0] data;
    bit error;
    int baseline [PARTITIONS][CHANNELS];
    logic [CHANNELS-1:0] previous [PARTITIONS];
    logic [CHANNELS-1:0] pattern [PARTITIONS];

    pattern[0] = 8'h55;
    pattern[1] = 8'hAA;
    pattern[2] = 8'h0F;
    pattern[3] = 8'hF0;
    for (int p = 0; p < PARTITIONS; p++) begin
      board_step_forbidden[p] = '1;
    end

    // register map
    apb_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF);
    apb_expect(ADDR_STATUS, STATUS_RUNNING, 32'hFFFF_FFFF);
    for (int p = 0; p < PARTITIONS; p++) begin
      set_enable(p, pattern[p]);
      board_step_forbidden[p] = ~pattern[p];
    end
    check_enables();
    apb_expect_error(0, 12'h008);
    apb_expect_error(0, 12'h020);
    apb_expect_error(0, 12'h050);
    apb_expect_error(0, 12'h064);
    apb_expect_error(0, 12'h180);
    apb_expect_error(0, 12'hFFC);
    apb_expect_error(1, 12'h024);
    apb_expect_error(1, ADDR_ID);
    apb_expect_error(1, ADDR_STATUS);
    apb_expect_error(1, ADDR_LINK_ERRORS);
    apb_expect_error(1, ADDR_HOST_ERRORS);
    apb_expect_error(1, ADDR_IB_FREE + 12'h7C);
    apb_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF);
    apb_expect(ADDR_ID + 12'h3, ID_VALUE, 32'hFFFF_FFFF);

    // byte strobes, unused bits and pprot
    apb_access(1, ADDR_CHANNEL_ENABLE + 12'hC, 32'hFFFF_FF00, 4'b1110, data, error);
    if (error) begin
      fail("CHANNEL_ENABLE_3 write with pstrb 1110 completed with pslverr");
    end
    apb_expect(ADDR_CHANNEL_ENABLE + 12'hC, 32'(pattern[3]), 32'hFFFF_FFFF);
    apb_write(ADDR_CHANNEL_ENABLE + 12'h8, 32'hFFFF_FF00 | 32'(pattern[2]));
    apb_expect(ADDR_CHANNEL_ENABLE + 12'h8, 32'(pattern[2]), 32'hFFFF_FFFF);
    apb_pprot <= 3'b111;
    set_enable(3, pattern[3]);
    apb_pprot <= 3'b000;
    check_enables();

    // three 4-unit messages to every channel, disabled ones keep theirs
    for (int g = 0; g < GLOBAL_CHANNELS; g++) begin
      for (int n = 0; n < 3; n++) begin
        void'(host_push(g, 4));
      end
    end
    host_channel_mask = '1;
    #900.0;
    // A disabled channel holds two messages in its slots, so at least part of the third stays in
    // the FIFO. The fetch may have read ahead into it, and then has returned that credit too.
    for (int g = 0; g < GLOBAL_CHANNELS; g++) begin
      int least;
      int most;
      least = enables[g / CHANNELS][g % CHANNELS] ? HOST_CREDIT_WORDS : HOST_CREDIT_WORDS - words_of(4);
      most = enables[g / CHANNELS][g % CHANNELS] ? HOST_CREDIT_WORDS : HOST_CREDIT_WORDS - 1;
      apb_read(ADDR_IB_FREE + 12'(4 * g), data);
      if (int'(data[5:0]) < least || int'(data[5:0]) > most) begin
        fail($sformatf("IB_FREE_%0d is %0d, expected %0d to %0d", g, data[5:0], least, most));
      end
      if (host_credit[g] != int'(data[5:0])) begin
        fail($sformatf("host credit of global channel %0d is %0d, IB_FREE_%0d is %0d", g, host_credit[g], g, data[5:0]));
      end
      if (enables[g / CHANNELS][g % CHANNELS] && delivered[OUTBOUND][g] != 3) begin
        fail($sformatf("enabled global channel %0d returned %0d of 3 replies", g, delivered[OUTBOUND][g]));
      end
    end

    // overrun the credit of a disabled channel, which stops s_axis until the channel is enabled
    host_overrun_channel = 1;
    for (int n = 0; n < 7; n++) begin
      void'(host_push(1, MAX_PAYLOAD_UNITS));
    end
    for (int p = 0; p < PARTITIONS; p++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        host_generate_mask[p * CHANNELS + c] = enables[p][c];
      end
    end
    host_length = 0;
    host_generate = 1;
    #400.0;
    note($sformatf("s_axis stalled for %0d cycles with global channel 1 overrun, %0d messages left, credit %0d, longest stall %0d",
                   host_stall_now, host_pending[1].size(), host_credit[1], host_stall_max));
    if (host_stall_now < 200) begin
      fail($sformatf("s_axis_tready did not stay low for an overrun of a full channel (%0d cycles)", host_stall_now));
    end
    set_enable(0, enables[0] | 8'h02);
    board_step_forbidden[0] = ~enables[0];
    #300.0;
    host_generate = 0;
    if (host_stall_now > 100 || host_pending[1].size() != 0) begin
      fail("s_axis did not resume after the overrun channel drained");
    end
    host_overrun_channel = -1;
    overruns_expected = 1;

    // swap the enables under traffic
    traffic(0);
    #300.0;
    for (int p = 0; p < PARTITIONS; p++) begin
      previous[p] = enables[p];
      board_step_forbidden[p] = '0;
      for (int c = 0; c < CHANNELS; c++) begin
        baseline[p][c] = board_ticks[p][c];
      end
    end
    for (int p = 0; p < PARTITIONS; p++) begin
      set_enable(p, ~previous[p]);
    end
    #210.0;
    for (int p = 0; p < PARTITIONS; p++) begin
      board_step_forbidden[p] = previous[p];
      for (int c = 0; c < CHANNELS; c++) begin
        if (!previous[p][c] && board_ticks[p][c] == baseline[p][c]) begin
          fail($sformatf("channel %0d of link %0d did not step within 200 ns of its enable", c, p));
        end
      end
    end
    #400.0;
    for (int p = 0; p < PARTITIONS; p++) begin
      board_step_forbidden[p] = '0;
      set_enable(p, 8'hFF);
    end
  endtask

  // Reset the core (partition -1) or link p with its pin falling at the given time, which need
  // not meet a clock edge. The pin rises at a rising edge after the given number of cycles, or at
  // the next falling edge for -1.
  task automatic reset_at(input int partition, input real at_ns, input int cycles);
    if (at_ns > $realtime) begin
      #(at_ns - $realtime);
    end
    if (partition < 0) begin
      host_core_reset_half = cycles < 0;
      u_host.start_reset((cycles < 0) ? 1 : cycles);
      wait (host_core_in_reset == 0);
      host_core_reset_half = 0;
    end else begin
      board_reset_half[partition] = cycles < 0;
      case (partition)
        0: u_board0.start_reset((cycles < 0) ? 1 : cycles);
        1: u_board1.start_reset((cycles < 0) ? 1 : cycles);
        2: u_board2.start_reset((cycles < 0) ? 1 : cycles);
        default: u_board3.start_reset((cycles < 0) ? 1 : cycles);
      endcase
      wait (board_in_reset[partition] == 0);
      board_reset_half[partition] = 0;
    end
  endtask

  // Resets alone or overlapping, at a random phase of every clock. A count of -1 stands for half a
  // cycle and 0 for no reset, and the link reset follows the core reset by the given delay (leads
  // it when negative).
  task automatic reset_pair(input int core_cycles, input int partition, input int link_cycles, input real link_after_ns);
    real at;
    at = $realtime + real'(random_range(STREAM_TEST, 0, 127)) / 100.0;
    fork
      if (core_cycles != 0) begin
        reset_at(-1, (link_after_ns < 0.0) ? at - link_after_ns : at, core_cycles);
      end
      if (link_cycles != 0) begin
        board_reset_probe[partition] = 0;
        reset_at(partition, (link_after_ns > 0.0) ? at + link_after_ns : at, link_cycles);
      end
    join
  endtask

  function automatic string reset_name(input int cycles);
    if (cycles < 0) begin
      return "under half a cycle";
    end
    return $sformatf("%0d cycles", cycles);
  endfunction

  // clk_core edges, for the hazard search below
  real core_edge_ns;
  real core_step_ns;

  initial begin
    core_edge_ns = 0.0;
    core_step_ns = 0.0;
  end

  always @(posedge clk_core) begin
    core_step_ns = $realtime - core_edge_ns;
    core_edge_ns = $realtime;
  end

  task automatic wait_link_edge(input int partition);
    case (partition)
      0: @(posedge lclk0);
      1: @(posedge lclk1);
      2: @(posedge lclk2);
      default: @(posedge lclk3);
    endcase
  endtask

  // Find a time 50 ps after a rising edge of lclk p that a clk_core edge follows within 100 to
  // 300 ps. A core reset there clears the clk_core side of the partition's crossing buffers as
  // early as it can while the lclk side learns of it as late as it can.
  task automatic find_hazard(input int partition, output real at_ns);
    real next_core;
    do begin
      wait_link_edge(partition);
      next_core = core_edge_ns + core_step_ns;
      while (next_core <= $realtime) begin
        next_core += core_step_ns;
      end
    end while (next_core - $realtime < 0.1 || next_core - $realtime > 0.3);
    at_ns = $realtime + 0.05;
  endtask

  // Send 1-unit messages to one channel, which the board answers with 1-word replies, so that
  // every entry of both crossing buffers of the partition holds a whole old message. The reset
  // pin falls the given time after the last tick, when the channel's slots are empty.
  task automatic resend_round(input int partition, input int channel, input int count, input real delay_ns,
                              input int core_cycles, input int link_cycles, input bit hazard);
    int global;
    int ticks;
    int received;
    real start;
    real at;
    real tick_at;
    string label;
    string placed;
    global = partition * CHANNELS + channel;
    label = $sformatf("%0d messages to channel %0d of link %0d, %s %s", count, channel, partition,
                      (core_cycles != 0) ? "core reset" : "link reset",
                      reset_name((core_cycles != 0) ? core_cycles : link_cycles));

    // send and wait for the last tick
    ticks = board_ticks[partition][channel] + count;
    for (int n = 0; n < count; n++) begin
      void'(host_push(global, 1));
    end
    start = $realtime;
    while (board_ticks[partition][channel] < ticks && $realtime - start < 5000.0) begin
      #0.5;
    end
    if (board_ticks[partition][channel] < ticks) begin
      fail($sformatf("%s: only %0d of the ticks came", label, count - ticks + board_ticks[partition][channel]));
      return;
    end

    // reset at the given time after the tick
    received = board_received[partition][channel];
    board_reset_probe[partition] = 0;
    tick_at = board_tick_ns[partition][channel];
    at = tick_at + delay_ns;
    if (hazard) begin
      #(delay_ns);
      find_hazard(partition, at);
    end
    if (core_cycles != 0) begin
      reset_at(-1, at, core_cycles);
    end else begin
      reset_at(partition, at, link_cycles);
    end
    wait_running(1000.0);
    settle(label, 3000.0);
    placed = hazard ? ", 50 ps after an lclk edge" : "";
    note($sformatf("%s %0.2f ns after the last tick%s: %0d messages sent again", label, at - tick_at, placed,
                   board_received[partition][channel] - received));
    if (board_received[partition][channel] != received) begin
      fail($sformatf("%s: the board received %0d more messages on the channel after the reset, with its slots empty",
                     label, board_received[partition][channel] - received));
    end
  endtask

  // A withheld reply keeps one message at the board and stages the next one in the partition. After
  // a core reset the board must receive that staged message once and nothing else.
  task automatic staged_round(input int partition, input int channel, input int count);
    int global;
    int ticks;
    int received;
    int got;
    bit staged;
    logic [31:0] data;
    real start;
    global = partition * CHANNELS + channel;

    // pass the messages and withhold the next reply
    ticks = board_ticks[partition][channel] + count;
    for (int n = 0; n < count; n++) begin
      void'(host_push(global, 1));
    end
    start = $realtime;
    while (board_ticks[partition][channel] < ticks && $realtime - start < 5000.0) begin
      #1.0;
    end
    board_withhold[partition][channel] = 1;
    received = board_received[partition][channel];
    for (int n = 0; n < 3; n++) begin
      void'(host_push(global, 1));
    end
    start = $realtime;
    while (board_received[partition][channel] < received + 2 && $realtime - start < 2000.0) begin
      #1.0;
    end
    if (board_received[partition][channel] != received + 2) begin
      fail($sformatf("channel %0d of link %0d received %0d of 2 messages behind its withheld reply", channel, partition,
                     board_received[partition][channel] - received));
    end

    // the third message has left the top's FIFO when IB_FREE_g reads 32
    #200.0;
    apb_read(ADDR_IB_FREE + 12'(4 * global), data);
    staged = data[5:0] == 6'(HOST_CREDIT_WORDS);

    // reset, then release the reply
    received = board_received[partition][channel];
    reset_pair(30, partition, 0, 0.0);
    wait_running(1000.0);
    board_withhold[partition][channel] = 0;
    settle("staged message", 3000.0);
    #300.0;
    got = board_received[partition][channel] - received;
    note($sformatf("%0d messages to channel %0d of link %0d, a reply withheld and %s message staged, core reset of 30 cycles: %0d received after it",
                   count + 3, channel, partition, staged ? "one" : "no", got));
    if (got > 1 || (staged && got != 1)) begin
      fail($sformatf("channel %0d of link %0d received %0d messages after the core reset, while its slots held %0d unsent",
                     channel, partition, got, staged ? 1 : 0));
    end
  endtask

  // one reset under 1-unit messages on every channel
  task automatic traffic_round(input int core_cycles, input int partition, input int link_cycles, input real link_after_ns);
    #(real'(random_range(STREAM_TEST, 150, 350)));
    reset_pair(core_cycles, partition, link_cycles, link_after_ns);
    wait_running(1000.0);
    #300.0;
    if (core_cycles != 0 && link_cycles != 0) begin
      note($sformatf("core reset of %s and link %0d reset of %s %0.0f ns later, under traffic", reset_name(core_cycles),
                     partition, reset_name(link_cycles), link_after_ns));
    end else if (core_cycles != 0) begin
      note($sformatf("core reset of %s under traffic", reset_name(core_cycles)));
    end else begin
      note($sformatf("link %0d reset of %s under traffic", partition, reset_name(link_cycles)));
    end
  endtask

  task automatic run_core_reset_resend();
    // core reset alone after the last tick of one channel, as in the fault report and then with
    // the pin falling just after an lclk edge
    resend_round(3, 3, 37, 50.0, 30, 0, 0);
    resend_round(3, 3, 37, 50.0, 30, 0, 1);
    resend_round(0, 0, 21, 20.0, 2, 0, 1);
    resend_round(1, 6, 45, 5.0, -1, 0, 1);
    resend_round(2, 7, 50, 100.0, 200, 0, 1);
    resend_round(3, 1, 19, 50.0, 1, 0, 1);
    resend_round(0, 5, 40, 2.3, 24, 0, 0);
    resend_round(1, 3, 33, 7.7, 3, 0, 0);
    staged_round(2, 2, 27);

    // link reset alone, the outbound buffer holding old replies
    resend_round(1, 2, 37, 50.0, 0, 20, 0);
    resend_round(2, 4, 45, 10.3, 0, 2, 0);
    resend_round(0, 7, 23, 30.6, 0, -1, 0);
    resend_round(3, 0, 50, 50.9, 0, 100, 0);

    // each reset alone and overlapping, under traffic
    traffic(1);
    traffic_round(30, 0, 0, 0.0);
    traffic_round(-1, 0, 0, 0.0);
    traffic_round(0, 2, 12, 0.0);
    traffic_round(0, 3, -1, 0.0);
    traffic_round(30, 0, 60, 10.0);
    traffic_round(60, 1, 20, -10.0);
    traffic_round(2, 2, 2, 1.0);
    traffic_round(-1, 3, 8, -3.0);
    traffic_round(200, 0, 4, 50.0);
    traffic_round(3, 1, 150, -40.0);
    host_generate = 0;
    settle("after the resets under traffic", 3000.0);
    link_clean = 0;
    drops_clean = 0;
  endtask

  // link words without a start bit and no message open, each dropped and counted
  task automatic inject_stray(input int partition, input int count);
    for (int n = 0; n < count; n++) begin
      board_inject[partition].push_back({2'b10, 64'h5A5A_0000_0000_0000 | 64'(n)});
    end
  endtask

  task automatic expect_link_errors(input int partition, input int value, input string label);
    int count;
    read_link_errors(partition, count);
    if (count != value) begin
      fail($sformatf("%s: LINK_ERRORS_%0d is %0d, expected %0d", label, partition, count, value));
    end
  endtask

  // Reset link p, starting at the given word of a reply or at once for -1. Every read of
  // LINK_ERRORS_p from 100 ns into the reset until 1000 ns after its release must fail or
  // return 0, and those after the release must succeed in the end.
  task automatic errors_across_reset(input string label, input int partition, input int cycles, input int word);
    logic [31:0] data;
    bit error;
    bit in_reset;
    real start;
    real released;
    real first_read;
    int reads;
    int wrong;
    int first_value;
    board_reset_probe[partition] = 0;
    board_reset_word[partition] = word;
    board_reset_cycles[partition] = cycles;
    start = $realtime;
    while (!board_in_reset[partition] && $realtime - start < 2000.0) begin
      #1.0;
    end
    if (!board_in_reset[partition]) begin
      fail($sformatf("%s: the link reset did not start", label));
      board_reset_cycles[partition] = 0;
      return;
    end
    #100.0;
    released = -1.0;
    first_read = -1.0;
    first_value = 0;
    reads = 0;
    wrong = 0;
    while (released < 0.0 || $realtime - released < 1000.0) begin
      in_reset = board_in_reset[partition];
      if (!in_reset && released < 0.0) begin
        released = $realtime;
      end
      apb_access(0, ADDR_LINK_ERRORS + 12'(4 * partition), 32'h0, 4'h0, data, error);
      reads++;
      if (in_reset && !error) begin
        fail($sformatf("%s: LINK_ERRORS_%0d read %0d without pslverr during the link reset", label, partition, data[15:0]));
      end else if (!error && data[15:0] != 16'h0) begin
        wrong++;
        if (wrong == 1) begin
          fail($sformatf("%s: LINK_ERRORS_%0d read %0d, %0.0f ns after the link reset ended, expected 0", label, partition,
                         data[15:0], $realtime - released));
        end
      end
      if (!error && !in_reset && first_read < 0.0) begin
        first_read = $realtime;
        first_value = int'(data[15:0]);
      end
    end
    if (first_read < 0.0) begin
      fail($sformatf("%s: LINK_ERRORS_%0d still answered with pslverr 1000 ns after the link reset", label, partition));
    end else begin
      note($sformatf("%s: %0d reads of LINK_ERRORS_%0d, failing until about %0.0f ns after the release, then %0d, %0d of them not 0",
                     label, reads, partition, first_read - released, first_value, wrong));
    end
  endtask

  task automatic run_link_reset_errors();
    int baseline [PARTITIONS];
    traffic(0);
    #300.0;
    for (int p = 0; p < PARTITIONS; p++) begin
      read_link_errors(p, baseline[p]);
    end

    // three stray words, then a 300 ns link reset
    inject_stray(1, 3);
    #200.0;
    expect_link_errors(1, (baseline[1] + 3) & 16'hFFFF, "three stray words on link 1");
    errors_across_reset("link 1 reset for 300 ns", 1, 234, -1);
    inject_stray(1, 1);
    #200.0;
    expect_link_errors(1, 1, "a stray word after the link reset");

    // random words on about half the cycles of a 200 ns link reset
    inject_stray(2, 2);
    #200.0;
    expect_link_errors(2, (baseline[2] + 2) & 16'hFFFF, "two stray words on link 2");
    board_noise_words[2] = 0;
    board_reset_noise[2] = 1;
    errors_across_reset("link 2 reset for 200 ns with random words", 2, 156, -1);
    board_reset_noise[2] = 0;
    note($sformatf("link 2: %0d words offered during its reset", board_noise_words[2]));
    if (board_noise_words[2] < 40) begin
      fail($sformatf("only %0d words were offered during the reset of link 2", board_noise_words[2]));
    end

    // 5-word replies cut one to three cycles after their header, and nothing sent from there on
    traffic(MAX_PAYLOAD_UNITS);
    #300.0;
    for (int word = 1; word <= 3; word++) begin
      inject_stray(3, 1);
      #200.0;
      expect_link_errors(3, (word == 1) ? (baseline[3] + 1) & 16'hFFFF : 1, "a stray word on link 3");
      board_reset_quiet[3] = 1;
      errors_across_reset($sformatf("link 3 reset for 100 ns at word %0d of a reply", word), 3, 78, word);
      board_reset_quiet[3] = 0;
    end

    // link 0 was never reset and saw no error
    expect_link_errors(0, baseline[0], "link 0");
    link_clean = 0;
  endtask

  task automatic run_credit_gray_step();
    int ticks_before;
    int ticks;
    int changes;
    bit stalled;
    real start;

    // fill the outbound FIFO of one channel with 5-word replies while m_axis_tready is low
    host_ready_mode = READY_LOW;
    host_length = MAX_PAYLOAD_UNITS;
    host_channel_mask = '1;
    host_generate_mask = '0;
    host_generate_mask[2 * CHANNELS + 5] = 1'b1;
    host_generate = 1;
    ticks_before = board_ticks[2][5];
    start = $realtime;
    stalled = 0;
    while (!stalled && $realtime - start < 3000.0) begin
      ticks = board_ticks[2][5];
      #200.0;
      stalled = ticks > ticks_before && board_ticks[2][5] == ticks;
    end
    if (!stalled) begin
      fail("channel 5 of link 2 kept stepping with m_axis_tready low, so its FIFO never filled");
    end
    note($sformatf("channel 5 of link 2 stopped after %0d ticks with m_axis_tready low", board_ticks[2][5] - ticks_before));

    // release, so that the packer reads several words of the full FIFO a cycle
    changes = gray_credit_changes;
    host_ready_mode = READY_ALWAYS;
    #500.0;
    note($sformatf("m_axis_tready released: %0d changes of ob_credit_gray, the largest step %0d words",
                   gray_credit_changes - changes, gray_credit_largest));
    if (gray_samples == 0) begin
      fail("ob_credit_gray was never sampled, so the bench was built without mce_gray_check and cannot judge this run");
    end else if (gray_credit_changes == changes) begin
      fail("ob_credit_gray did not move after m_axis_tready rose");
    end

    // every channel, m_axis_tready low, released and then random
    traffic(MAX_PAYLOAD_UNITS);
    host_ready_mode = READY_LOW;
    #800.0;
    host_ready_mode = READY_ALWAYS;
    #400.0;
    host_ready_mode = READY_RANDOM;
    #1500.0;
    host_ready_mode = READY_ALWAYS;
    note($sformatf("%0d samples, %0d changes of ob_credit_gray with the largest step %0d words, %0d of ib_slot_gray",
                   gray_samples, gray_credit_changes, gray_credit_largest, gray_slot_changes));
  endtask

  // Hold every domain in reset as at power-on once the traffic has drained, then stop the clocks.
  // Each reset pin falls at a rising edge of its own clock, and the clocks run on for 100 ns, so
  // that every flop without a reset holds the same value at each restart.
  task automatic power_down();
    drain(3000.0);
    check_counters(link_clean, drops_clean, overruns_expected);
    startup_release = 0;
    trace_check = 0;
    host_restarts_seen = 0;

    // assert every reset
    @(posedge clk_core);
    u_host.power_off();
    host_core_in_reset = 1;
    core_reset_since = $realtime;
    scoreboard::core_reset();
    for (int p = 0; p < PARTITIONS; p++) begin
      wait_link_edge(p);
      case (p)
        0: u_board0.power_off();
        1: u_board1.power_off();
        2: u_board2.power_off();
        default: u_board3.power_off();
      endcase
      board_in_reset[p] = 1;
      scoreboard::link_reset(p);
    end
    @(posedge pclk);
    presetn <= 1'b0;
    link_clean = 1;
    drops_clean = 1;
    overruns_expected = 0;

    // stop the clocks
    #100.0;
    clocks_stop = 1;
    wait (clocks_running == 0);
  endtask

  // Start the clocks from their offsets and bring the engine up with the timing of power-on.
  task automatic power_up();
    #20.0;
    note($sformatf("clocks start: clk_core offset %0.3f ns, lclk offsets %0.3f %0.3f %0.3f %0.3f ns", core_offset_ns,
                   link_offset_ns[0], link_offset_ns[1], link_offset_ns[2], link_offset_ns[3]));
    clocks_stop = 0;
    start_up(8'hFF);
  endtask

  task automatic run_aligned_short();
    real offset;

    // put every lclk on the edges of lclk0
    power_down();
    offset = link_offset_ns[0];
    for (int p = 0; p < PARTITIONS; p++) begin
      link_offset_ns[p] = offset;
    end
    power_up();

    // Leave the inbound write pointer of channel g at -g modulo 8, so that the four channels of
    // each later beat start on one bank.
    for (int g = 0; g < GLOBAL_CHANNELS; g++) begin
      for (int n = 0; n < (BANKS - g % BANKS) % BANKS; n++) begin
        void'(host_push(g, 1));
      end
    end
    drain(3000.0);
    note($sformatf("%0d preload messages delivered and answered", scoreboard::total_delivered(INBOUND)));

    // 16-beat bursts of 1-unit messages, one per channel in channel order
    host_strict_order = 1;
    traffic(1);
    #600.0;
    measure(2000.0);
    $display("FIGURE aligned_ob_gbps %0.1f", ob_gbps);
    $display("FIGURE aligned_ib_gbps %0.1f", ib_gbps);
    $display("FIGURE aligned_tready_low_share %0.3f", stall_share);
    check_rates("aligned 1-unit messages");
    host_generate = 0;
    drain(3000.0);
    host_strict_order = 0;
  endtask

  // Phase draws replayed by short_phases, unless +phase_draws names others. The first 13 are every
  // draw of 1 to 1000 that missed 196 Gb/s on commit 589dfe0, the last 4 passed there.
  localparam int PHASE_REPLAY [17] = '{62, 71, 120, 122, 137, 317, 359, 437, 478, 503, 580, 611, 689,
                                       1, 2, 83, 812};

  function automatic void phase_draw_list(ref int draws [$]);
    string list;
    int from;
    draws.delete();
    if (!$value$plusargs("phase_draws=%s", list)) begin
      foreach (PHASE_REPLAY[i]) begin
        draws.push_back(PHASE_REPLAY[i]);
      end
      return;
    end
    from = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        if (i > from) begin
          draws.push_back(list.substr(from, i - 1).atoi());
        end
        from = i + 1;
      end
    end
  endfunction

  task automatic run_short_phases();
    int errors;
    int draws [$];
    int failed [$];
    string names;

    phase_draw_list(draws);
    foreach (draws[i]) begin
      power_down();
      phase_draw(draws[i]);
      power_up();
      errors = error_count;
      short_traffic($sformatf("phase draw %0d, ", draws[i]));
      for (int length = 0; length < 2; length++) begin
        $display("FIGURE phase_draw_%0d_unit%0d_ob_gbps %0.1f", draws[i], length + 1, short_ob_gbps[length]);
        $display("FIGURE phase_draw_%0d_unit%0d_ib_gbps %0.1f", draws[i], length + 1, short_ib_gbps[length]);
        $display("FIGURE phase_draw_%0d_unit%0d_tready_low_share %0.3f", draws[i], length + 1,
                 short_stall_share[length]);
      end
      if (error_count > errors) begin
        failed.push_back(draws[i]);
      end
    end

    names = "";
    foreach (failed[i]) begin
      names = {names, $sformatf(" %0d", failed[i])};
    end
    note($sformatf("%0d of %0d phase draws missed the rate:%s", failed.size(), draws.size(), names));
  endtask

  // Every channel must step again after each reset.
  task automatic check_recovery(input string label);
    int baseline [PARTITIONS][CHANNELS];
    wait_running(1000.0);
    #200.0;
    for (int p = 0; p < PARTITIONS; p++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        baseline[p][c] = board_ticks[p][c];
      end
    end
    #300.0;
    for (int p = 0; p < PARTITIONS; p++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (board_ticks[p][c] == baseline[p][c]) begin
          fail($sformatf("%s: channel %0d of link %0d did not step after the reset", label, c, p));
        end
      end
    end
    note($sformatf("%s: every channel steps again, %0d reset level changes off a clock edge so far", label,
                   level_faults));
  endtask

  task automatic run_reset_between_edges();
    int changes;
    changes = level_changes;
    traffic(0);
    #500.0;

    // start every reset at a falling edge of its clock
    host_core_reset_falling = 1;
    for (int p = 0; p < PARTITIONS; p++) begin
      board_reset_falling[p] = 1;
    end

    // each reset alone
    pulse_core_reset(30);
    check_recovery("core reset of 30 cycles at a falling clk_core edge");
    pulse_link_reset(1, 20, 0);
    check_recovery("link 1 reset of 20 cycles at a falling lclk1 edge");

    // both overlapping, the link reset released first
    fork
      pulse_core_reset(80);
      begin
        #10.0;
        pulse_link_reset(2, 20, 0);
      end
    join
    check_recovery("core reset of 80 cycles with a link 2 reset of 20 cycles inside it");

    // both overlapping, the core reset released first
    fork
      pulse_link_reset(3, 40, 0);
      begin
        #10.0;
        pulse_core_reset(20);
      end
    join
    check_recovery("link 3 reset of 40 cycles with a core reset of 20 cycles inside it");

    host_core_reset_falling = 0;
    for (int p = 0; p < PARTITIONS; p++) begin
      board_reset_falling[p] = 0;
    end
    if (level_changes == changes) begin
      fail("core_cross_reset and link_cross_reset were never seen to change, so the bench was built without mce_reset_level_check and cannot judge this run");
    end
    link_clean = 0;
    drops_clean = 0;
  endtask

  // Clock phases at which the inbound fetches of the four partitions fell into a repeating pattern
  // of bank refusals, with traffic from the MARK on. Links 1 and 2 run 2 ps long, so their edges
  // slide a full period against lclk0 and lclk3 every 640 cycles.
  localparam real REFUSAL_CORE_PERIOD_NS = 0.942;
  localparam int REFUSAL_LINK_PERIOD_PS [PARTITIONS] = '{1280, 1282, 1282, 1280};
  localparam int REFUSAL_DRAW [3] = '{48, 299, 211};
  localparam int REFUSAL_LENGTH [3] = '{1, 1, 7};

  task automatic run_fetch_refusal();
    real core_period_saved;
    real core_offset_saved;
    real link_offset_saved [PARTITIONS];
    int errors;
    string label;
    string figure;
    string names;
    int failed [$];

    core_period_saved = core_period_ns;
    core_offset_saved = core_offset_ns;
    link_offset_saved = link_offset_ns;

    foreach (REFUSAL_DRAW[i]) begin
      // set the clocks before the draw, which depends on the core period
      power_down();
      core_period_ns = REFUSAL_CORE_PERIOD_NS;
      link_period_ps = REFUSAL_LINK_PERIOD_PS;
      phase_draw(REFUSAL_DRAW[i]);
      note($sformatf("lclk periods %0d %0d %0d %0d ps", link_period_ps[0], link_period_ps[1], link_period_ps[2],
                     link_period_ps[3]));

      // Turn the traffic on while the engine is down, so that the MARK burst already carries
      // messages. Traffic started after start-up does not fall into the refusal pattern.
      traffic(REFUSAL_LENGTH[i]);
      power_up();
      note($sformatf("%0d messages behind the MARK", host_mark_messages));

      // measure 4 us after start-up
      #4000.0;
      measure(6000.0);
      label = $sformatf("phase draw %0d, %0d-unit messages", REFUSAL_DRAW[i], REFUSAL_LENGTH[i]);
      figure = $sformatf("fetch_refusal_draw_%0d_unit%0d", REFUSAL_DRAW[i], REFUSAL_LENGTH[i]);
      $display("FIGURE %s_ob_gbps %0.1f", figure, ob_gbps);
      $display("FIGURE %s_ib_gbps %0.1f", figure, ib_gbps);
      errors = error_count;
      check_rates(label);
      if (error_count > errors) begin
        failed.push_back(i);
      end
    end

    names = "";
    foreach (failed[i]) begin
      names = {names, $sformatf(" %0d", REFUSAL_DRAW[failed[i]])};
    end
    note($sformatf("%0d of %0d phase draws missed the rate:%s", failed.size(), $size(REFUSAL_DRAW), names));

    // restore the clocks
    power_down();
    core_period_ns = core_period_saved;
    core_offset_ns = core_offset_saved;
    link_offset_ns = link_offset_saved;
    link_period_ps = '{default: LINK_PERIOD_PS};
    power_up();
  endtask

  // sequence of every run

  string test_name;
  string test_names [$];
  int seed;
  real watchdog_ns;
  logic [CHANNELS-1:0] startup_enable;
  bit link_clean;
  bit drops_clean;
  int overruns_expected;
  int replay_draws [$];

  // A run may name several tests, separated by commas, which follow each other on one start-up.
  function automatic void split_tests(input string list);
    int from;
    from = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        if (i > from) begin
          test_names.push_back(list.substr(from, i - 1));
        end
        from = i + 1;
      end
    end
  endfunction

  task automatic run_test(input string name);
    case (name)
      "workload": run_workload();
      "short_in_phase": run_short_in_phase();
      "long_messages": run_long_messages();
      "core_reset": run_core_reset();
      "link_reset": run_link_reset();
      "apb_reset": run_apb_reset();
      "link_hold": run_link_hold();
      "tready_low": run_tready_low();
      "framing_errors": run_framing_errors();
      "round_trips": run_round_trips();
      "credit_restart": run_credit_restart();
      // the former name of credit_restart, kept for scripts that still use it
      "credit_restart_strict": run_credit_restart();
      "trace_config": run_trace_config();
      "core_reset_resend": run_core_reset_resend();
      "link_reset_errors": run_link_reset_errors();
      "credit_gray_step": run_credit_gray_step();
      "aligned_short": run_aligned_short();
      "short_phases": run_short_phases();
      "reset_between_edges": run_reset_between_edges();
      "fetch_refusal": run_fetch_refusal();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // put back what a test may leave changed, before the next test of the run
  task automatic restore_controls();
    host_generate = 0;
    host_length = 0;
    host_generate_mask = '0;
    host_channel_mask = '1;
    host_ready_mode = READY_ALWAYS;
    host_beat_gaps = 0;
    host_overrun_channel = -1;
    host_strict_order = 0;
    host_core_reset_falling = 0;
    for (int p = 0; p < PARTITIONS; p++) begin
      board_hold[p] = 0;
      board_reset_falling[p] = 0;
      board_step_forbidden[p] = '0;
      for (int c = 0; c < CHANNELS; c++) begin
        board_reply[p][c] = REPLY_ECHO;
        board_withhold[p][c] = 0;
      end
      if (enables[p] != '1) begin
        set_enable(p, '1);
      end
    end
  endtask

  initial begin
    controls_clear();
    scoreboard::model_clear();
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_seed(seed);
    presetn = 1'b0;
    apb_paddr = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_pwdata = '0;
    apb_pstrb = '0;
    apb_pprot = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    for (int p = 0; p < PARTITIONS; p++) begin
      enables[p] = '0;
    end
    link_clean = 1;
    drops_clean = 1;
    overruns_expected = 0;

    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    split_tests(test_name);
    if (test_names.size() == 0) begin
      test_names.push_back("");
    end

    // the flush rounds of credit_restart take about 45 us, the resets of core_reset_resend about 30 us
    // and the four power-ups of fetch_refusal about 35 us
    watchdog_ns = 0.0;
    foreach (test_names[i]) begin
      case (test_names[i])
        "credit_restart", "credit_restart_strict": watchdog_ns += 80000.0;
        "core_reset_resend": watchdog_ns += 60000.0;
        "short_phases": begin
          phase_draw_list(replay_draws);
          watchdog_ns += 10000.0 * real'(replay_draws.size()) + 10000.0;
        end
        "fetch_refusal": watchdog_ns += 50000.0;
        default: watchdog_ns += 30000.0;
      endcase
    end
    note($sformatf("test %s, clk_core period %0.6f ns", test_name, core_period_ns));

    // stop a run that hangs
    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: run still going after %0.0f ns", watchdog_ns));
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    // bring the engine up
    case (test_names[0])
      "trace_config": startup_enable = 8'h00;
      "framing_errors": startup_enable = 8'h7F;
      default: startup_enable = 8'hFF;
    endcase
    start_up(startup_enable);

    foreach (test_names[i]) begin
      if (i > 0) begin
        drain(3000.0);
        check_counters(link_clean, drops_clean, overruns_expected);
        restore_controls();
        note($sformatf("test %s follows", test_names[i]));
      end
      run_test(test_names[i]);
    end

    // drain and read the error counters
    drain(3000.0);
    check_counters(link_clean, drops_clean, overruns_expected);
    if (gray_faults > GRAY_REPORTS) begin
      fail($sformatf("%0d more steps of a Gray count by more than one bit", gray_faults - GRAY_REPORTS));
    end
    if (level_faults > LEVEL_REPORTS) begin
      fail($sformatf("%0d more changes of a crossing reset level off a rising edge of its clock",
                     level_faults - LEVEL_REPORTS));
    end
    note($sformatf("%0d inbound and %0d outbound messages delivered, %0d and %0d s_axis and m_axis beats",
                   scoreboard::total_delivered(INBOUND), scoreboard::total_delivered(OUTBOUND), host_s_beats,
                   host_m_beats));
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
