// APB setup registers

module mce_apb_regs
  import mce_pkg::*;
(
  input  logic                                                pclk,
  input  logic                                                rst_n,

  // APB4 slave
  input  logic [11:2]                                         paddr,
  input  logic                                                psel,
  input  logic                                                penable,
  input  logic                                                pwrite,
  input  logic [CHANNELS-1:0]                                 pwdata,
  input  logic [(CHANNELS+7)/8-1:0]                           pstrb,
  output logic [31:0]                                         prdata,
  output logic                                                pready,
  output logic                                                pslverr,

  // configuration
  output logic [PARTITIONS-1:0][CHANNELS-1:0]                 channel_enable,

  // status snapshot from clk_core
  input  logic                                                status_loaded,
  input  logic                                                config_loaded,
  input  logic [PARTITIONS-1:0]                               link_up,
  input  logic [PARTITIONS-1:0]                               link_flush,
  input  logic [PARTITIONS-1:0][ERROR_COUNT_BITS-1:0]         link_errors,
  input  logic [ERROR_COUNT_BITS-1:0]                         host_drops,
  input  logic [ERROR_COUNT_BITS-1:0]                         host_overruns,
  input  logic [GLOBAL_CHANNELS-1:0][FIFO_POINTER_BITS-1:0]   ib_free_words
);

  localparam logic [31:0] ID_VALUE = 32'h4D43_4501;
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_CHANNEL_ENABLE = 12'h010;
  localparam logic [11:0] ADDR_LINK_ERRORS = 12'h040;
  localparam logic [11:0] ADDR_HOST_ERRORS = 12'h060;
  localparam logic [11:0] ADDR_IB_FREE = 12'h100;

  logic [11:2]                   paddr_q;
  logic                          psel_q;
  logic                          penable_q;
  logic                          pwrite_q;
  logic [CHANNELS-1:0]           pwdata_q;
  logic [(CHANNELS+7)/8-1:0]     pstrb_q;
  logic                          access;
  logic                          hit_writable;
  logic                          hit_readable;
  logic                          hit_core;
  logic                          hit_flushing;
  logic                          error;
  logic [31:0]                   read_value;
  logic [PARTITIONS-1:0]         enable_write;
  logic [CHANNELS-1:0]           byte_mask;

  // register the pins, without the byte offset
  always_ff @(posedge pclk) begin
    paddr_q <= paddr;
    psel_q <= psel;
    penable_q <= penable;
    pwrite_q <= pwrite;
    pwdata_q <= pwdata;
    pstrb_q <= pstrb;
  end

  // Answer every transfer after one wait state, because the pins are registered on both sides.
  assign access = psel_q && !penable_q;

  // decode and read
  always_comb begin
    hit_writable = 1'b0;
    hit_readable = 1'b0;
    hit_core = 1'b0;
    hit_flushing = 1'b0;
    read_value = '0;
    enable_write = '0;

    if (paddr_q == ADDR_ID[11:2]) begin
      hit_readable = 1'b1;
      read_value = ID_VALUE;
    end

    if (paddr_q == ADDR_STATUS[11:2]) begin
      hit_readable = 1'b1;
      read_value[0] = status_loaded;
      read_value[7:4] = 4'(link_up);
      read_value[8] = config_loaded;
    end

    for (int p = 0; p < PARTITIONS; p++) begin
      if (paddr_q == ADDR_CHANNEL_ENABLE[11:2] + 10'(p)) begin
        hit_writable = 1'b1;
        read_value[CHANNELS-1:0] = channel_enable[p];
        enable_write[p] = access && pwrite_q && rst_n;
      end
      if (paddr_q == ADDR_LINK_ERRORS[11:2] + 10'(p)) begin
        hit_readable = 1'b1;
        hit_core = 1'b1;
        hit_flushing = link_flush[p];
        read_value[ERROR_COUNT_BITS-1:0] = link_errors[p];
      end
    end

    if (paddr_q == ADDR_HOST_ERRORS[11:2]) begin
      hit_readable = 1'b1;
      hit_core = 1'b1;
      read_value = {host_overruns, host_drops};
    end

    for (int g = 0; g < GLOBAL_CHANNELS; g++) begin
      if (paddr_q == ADDR_IB_FREE[11:2] + 10'(g)) begin
        hit_readable = 1'b1;
        hit_core = 1'b1;
        read_value[FIFO_POINTER_BITS-1:0] = ib_free_words[g];
      end
    end
  end

  assign error = !rst_n
                 || !(hit_writable || hit_readable)
                 || (pwrite_q && !hit_writable)
                 || (!pwrite_q && hit_core && !status_loaded)
                 || (!pwrite_q && hit_flushing);

  // write the enables byte by byte
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      byte_mask[c] = pstrb_q[c / 8];
    end
  end

  always_ff @(posedge pclk) begin
    for (int p = 0; p < PARTITIONS; p++) begin
      if (!rst_n) begin
        channel_enable[p] <= '0;
      end else if (enable_write[p]) begin
        channel_enable[p] <= (channel_enable[p] & ~byte_mask) | (pwdata_q & byte_mask);
      end
    end
  end

  // respond from flops, also while in reset
  always_ff @(posedge pclk) begin
    pready <= access;
    pslverr <= access && error;
    prdata <= access && !error && !pwrite_q ? read_value : '0;
  end

endmodule
