// Four-state reset bench of mce_top

`timescale 1ns/1ps

module mce_xcheck_tb;

  import mce_pkg::*;

  localparam real CORE_PERIOD_NS = 0.941176;
  localparam real LINK_PERIOD_NS = 1.28;
  localparam real APB_PERIOD_NS = 10.0;
  localparam real RESET_NS = 200.0;
  localparam int SETTLE_CYCLES = 8;
  localparam real CHECK_NS = 3000.0;

  // checked outputs
  localparam int M_TVALID = 0;
  localparam int M_TLAST = 1;
  localparam int M_TUSER = 2;
  localparam int M_TKEEP = 3;
  localparam int M_TDATA_VALID = 4;
  localparam int S_TREADY = 5;
  localparam int SCAN_OUT = 6;
  localparam int P_READY = 7;
  localparam int P_SLVERR = 8;
  localparam int P_RDATA_READY = 9;
  localparam int LINK_FIRST = 10;
  localparam int OUTPUTS = LINK_FIRST + 4 * PARTITIONS;

  // clocks and resets
  logic clk_core = 1'b0;
  logic [PARTITIONS-1:0] lclk = '0;
  logic pclk = 1'b0;
  logic rst_core_n = 1'b0;
  logic [PARTITIONS-1:0] rst_link_n = '0;
  logic presetn = 1'b0;

  // links
  logic [PARTITIONS-1:0][WORD_BITS-1:0] link_tx_data;
  logic [PARTITIONS-1:0]                link_tx_valid;
  logic [PARTITIONS-1:0]                link_tx_sop;
  logic [PARTITIONS-1:0][CHANNELS-1:0]  link_tx_step;

  // host streams
  logic [AXIS_BITS-1:0]   m_axis_tdata;
  logic [AXIS_BITS/8-1:0] m_axis_tkeep;
  logic                   m_axis_tlast;
  logic                   m_axis_tuser;
  logic                   m_axis_tvalid;
  logic                   s_axis_tready;

  // trace, APB and scan
  logic [TRACE_BITS-1:0]  trace_out;
  logic [31:0]            apb_prdata;
  logic                   apb_pready;
  logic                   apb_pslverr;
  logic [SCAN_CHAINS-1:0] scan_out;

  // checker state
  logic core_checking = 1'b0;
  logic [PARTITIONS-1:0] link_checking = '0;
  logic apb_checking = 1'b0;
  logic released = 1'b0;
  int unknowns = 0;
  string output_name [OUTPUTS];
  int unknown_count [OUTPUTS];
  int core_cycles = 0;
  int link_cycles [PARTITIONS];
  int apb_cycles = 0;
  int restart_beats = 0;

  // clocks at their own periods, with the link clocks out of phase
  always #(CORE_PERIOD_NS / 2.0) clk_core = ~clk_core;
  always #(APB_PERIOD_NS / 2.0) pclk = ~pclk;
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_lclk
    initial begin
      #(0.13 + 0.29 * p);
      forever #(LINK_PERIOD_NS / 2.0) lclk[p] = ~lclk[p];
    end
  end

  mce_top dut (
    .clk_core       (clk_core),
    .lclk0          (lclk[0]),
    .lclk1          (lclk[1]),
    .lclk2          (lclk[2]),
    .lclk3          (lclk[3]),
    .pclk           (pclk),
    .rst_core_n     (rst_core_n),
    .rst_link0_n    (rst_link_n[0]),
    .rst_link1_n    (rst_link_n[1]),
    .rst_link2_n    (rst_link_n[2]),
    .rst_link3_n    (rst_link_n[3]),
    .presetn        (presetn),
    .link0_rx_data  ('0),
    .link0_rx_valid (1'b0),
    .link0_rx_sop   (1'b0),
    .link0_hold     (1'b0),
    .link0_tx_data  (link_tx_data[0]),
    .link0_tx_valid (link_tx_valid[0]),
    .link0_tx_sop   (link_tx_sop[0]),
    .link0_tx_step  (link_tx_step[0]),
    .link1_rx_data  ('0),
    .link1_rx_valid (1'b0),
    .link1_rx_sop   (1'b0),
    .link1_hold     (1'b0),
    .link1_tx_data  (link_tx_data[1]),
    .link1_tx_valid (link_tx_valid[1]),
    .link1_tx_sop   (link_tx_sop[1]),
    .link1_tx_step  (link_tx_step[1]),
    .link2_rx_data  ('0),
    .link2_rx_valid (1'b0),
    .link2_rx_sop   (1'b0),
    .link2_hold     (1'b0),
    .link2_tx_data  (link_tx_data[2]),
    .link2_tx_valid (link_tx_valid[2]),
    .link2_tx_sop   (link_tx_sop[2]),
    .link2_tx_step  (link_tx_step[2]),
    .link3_rx_data  ('0),
    .link3_rx_valid (1'b0),
    .link3_rx_sop   (1'b0),
    .link3_hold     (1'b0),
    .link3_tx_data  (link_tx_data[3]),
    .link3_tx_valid (link_tx_valid[3]),
    .link3_tx_sop   (link_tx_sop[3]),
    .link3_tx_step  (link_tx_step[3]),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tkeep   (m_axis_tkeep),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (1'b1),
    .s_axis_tdata   ('0),
    .s_axis_tkeep   ('0),
    .s_axis_tlast   (1'b0),
    .s_axis_tuser   (1'b0),
    .s_axis_tvalid  (1'b0),
    .s_axis_tready  (s_axis_tready),
    .trace_in       ('0),
    .trace_out      (trace_out),
    .apb_paddr      ('0),
    .apb_psel       (1'b0),
    .apb_penable    (1'b0),
    .apb_pwrite     (1'b0),
    .apb_pwdata     ('0),
    .apb_pstrb      ('0),
    .apb_pprot      ('0),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  // name the outputs
  initial begin
    output_name[M_TVALID] = "m_axis_tvalid";
    output_name[M_TLAST] = "m_axis_tlast";
    output_name[M_TUSER] = "m_axis_tuser";
    output_name[M_TKEEP] = "m_axis_tkeep";
    output_name[M_TDATA_VALID] = "m_axis_tdata (kept units of a valid beat)";
    output_name[S_TREADY] = "s_axis_tready";
    output_name[SCAN_OUT] = "scan_out";
    output_name[P_READY] = "apb_pready";
    output_name[P_SLVERR] = "apb_pslverr";
    output_name[P_RDATA_READY] = "apb_prdata (with apb_pready)";
    for (int p = 0; p < PARTITIONS; p++) begin
      output_name[LINK_FIRST + 4 * p] = $sformatf("link%0d_tx_valid", p);
      output_name[LINK_FIRST + 4 * p + 1] = $sformatf("link%0d_tx_sop", p);
      output_name[LINK_FIRST + 4 * p + 2] = $sformatf("link%0d_tx_step", p);
      output_name[LINK_FIRST + 4 * p + 3] = $sformatf("link%0d_tx_data (with tx_valid)", p);
    end
    for (int index = 0; index < OUTPUTS; index++) begin
      unknown_count[index] = 0;
    end
  end

  // report the first unknown value of each output
  task automatic check(input int index, input logic known);
    if (!known) begin
      unknowns++;
      if (unknown_count[index] == 0) begin
        $display("XCHECK unknown %s from %0.3f ns", output_name[index], $realtime);
      end
      unknown_count[index]++;
    end
  endtask

  // check the clk_core outputs
  always @(negedge clk_core) begin
    if (core_checking) begin
      core_cycles++;
      check(M_TVALID, !$isunknown(m_axis_tvalid));
      check(M_TLAST, !$isunknown(m_axis_tlast));
      check(M_TUSER, !$isunknown(m_axis_tuser));
      check(M_TKEEP, !$isunknown(m_axis_tkeep));
      check(S_TREADY, !$isunknown(s_axis_tready));
      check(SCAN_OUT, !$isunknown(scan_out));
      if (m_axis_tvalid === 1'b1) begin
        if (m_axis_tdata[15:0] == {4'(TYPE_RESTART), 4'd1, 8'd0}) begin
          restart_beats++;
        end
        for (int unit = 0; unit < AXIS_UNITS; unit++) begin
          if (m_axis_tkeep[4 * unit] === 1'b1) begin
            check(M_TDATA_VALID, !$isunknown(m_axis_tdata[32 * unit +: 32]));
          end
        end
      end
    end
  end

  // check the link outputs
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_link_check
    initial link_cycles[p] = 0;
    always @(negedge lclk[p]) begin
      if (link_checking[p]) begin
        link_cycles[p]++;
        check(LINK_FIRST + 4 * p, !$isunknown(link_tx_valid[p]));
        check(LINK_FIRST + 4 * p + 1, !$isunknown(link_tx_sop[p]));
        check(LINK_FIRST + 4 * p + 2, !$isunknown(link_tx_step[p]));
        if (link_tx_valid[p] === 1'b1) begin
          check(LINK_FIRST + 4 * p + 3, !$isunknown(link_tx_data[p]));
        end
      end
    end
  end

  // check the APB outputs
  always @(negedge pclk) begin
    if (apb_checking) begin
      apb_cycles++;
      check(P_READY, !$isunknown(apb_pready));
      check(P_SLVERR, !$isunknown(apb_pslverr));
      if (apb_pready === 1'b1) begin
        check(P_RDATA_READY, !$isunknown(apb_prdata));
      end
    end
  end

  // start checking each domain a few of its own cycles after the release
  initial begin
    wait (released);
    repeat (SETTLE_CYCLES) @(posedge clk_core);
    core_checking = 1'b1;
  end
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_link_start
    initial begin
      wait (released);
      repeat (SETTLE_CYCLES) @(posedge lclk[p]);
      link_checking[p] = 1'b1;
    end
  end
  initial begin
    wait (released);
    repeat (SETTLE_CYCLES) @(posedge pclk);
    apb_checking = 1'b1;
  end

  // hold every reset with the clocks running, release them together, then watch
  initial begin
    $display("XCHECK resets asserted for %0.1f ns with every clock running", RESET_NS);
    #(RESET_NS);
    rst_core_n = 1'b1;
    rst_link_n = '1;
    presetn = 1'b1;
    released = 1'b1;
    $display("XCHECK resets released at %0.3f ns", $realtime);
    #(CHECK_NS / 2.0);
    $display("XCHECK halfway at %0.3f ns, %0d unknowns so far", $realtime, unknowns);
    #(CHECK_NS / 2.0);
    $display("XCHECK checked %0d clk_core, %0d %0d %0d %0d lclk and %0d pclk cycles",
             core_cycles, link_cycles[0], link_cycles[1], link_cycles[2], link_cycles[3], apb_cycles);
    $display("XCHECK %0d RESTART beats seen on m_axis", restart_beats);
    if (core_cycles < 1000 || apb_cycles < 200 || link_cycles[0] < 1000 || link_cycles[3] < 1000) begin
      $display("XCHECK FAIL: too few cycles checked");
    end else if (unknowns == 0 && restart_beats != 1) begin
      $display("XCHECK FAIL: expected one RESTART beat after the core reset, saw %0d", restart_beats);
    end else if (unknowns > 0) begin
      for (int index = 0; index < OUTPUTS; index++) begin
        if (unknown_count[index] > 0) begin
          $display("XCHECK %s unknown in %0d cycles", output_name[index], unknown_count[index]);
        end
      end
      $display("XCHECK FAIL: %0d unknown values", unknowns);
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
