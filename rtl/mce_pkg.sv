// Toulouse-MCE shared parameters

package mce_pkg;

  // sizing
  localparam int CHANNELS = 8;
  localparam int PARTITIONS = 4;
  localparam int GLOBAL_CHANNELS = PARTITIONS * CHANNELS;
  localparam int CHANNEL_BITS = 4;
  localparam int GLOBAL_CHANNEL_BITS = 6;

  // message units
  localparam int WORD_BITS = 64;
  localparam int UNIT_BITS = 32;
  localparam int MAX_PAYLOAD_UNITS = 8;
  localparam int MAX_WORDS = 5;
  localparam int WORD_COUNT_BITS = 3;

  // header fields of the first unit
  localparam int HDR_CHANNEL_LSB = 0;
  localparam int HDR_CHANNEL_BITS = 6;
  localparam int HDR_EMPTY_BIT = 6;
  localparam int HDR_LENGTH_LSB = 8;
  localparam int HDR_LENGTH_BITS = 4;
  localparam int HDR_TYPE_LSB = 12;
  localparam int HDR_TYPE_BITS = 4;
  localparam int HDR_TAG_LSB = 16;
  localparam int HDR_TAG_BITS = 16;

  localparam logic [3:0] TYPE_DATA = 4'd0;
  localparam logic [3:0] TYPE_CREDIT = 4'd1;
  localparam logic [3:0] TYPE_RESTART = 4'd2;
  localparam logic [3:0] TYPE_MARK = 4'd3;

  // channel FIFOs in the SRAM banks
  localparam int BANKS = 8;
  localparam int BANK_ROWS = 128;
  localparam int BANK_ADDR_BITS = 7;
  localparam int ROWS_PER_CHANNEL = BANK_ROWS / GLOBAL_CHANNELS;
  localparam int FIFO_WORDS = BANKS * ROWS_PER_CHANNEL;
  localparam int FIFO_POINTER_BITS = 6;
  localparam int BANK_QUEUE_DEPTH = 4;
  // units of a beat in the low half of an inbound bank's write queue, which takes one word a
  // cycle from each half
  localparam int UNPACK_LOW_WORDS = 3;

  // credits
  localparam int OB_CREDIT_BITS = 6;
  localparam int IB_SLOTS = 2;
  localparam int SLOT_COUNT_BITS = 3;
  localparam int STEP_CREDIT_WORDS = MAX_WORDS;

  // crossing buffers
  localparam int XBUF_DEPTH = 16;
  localparam int XBUF_READY_MARGIN = 8;

  // host streams and trace bus
  localparam int AXIS_BITS = 256;
  localparam int AXIS_UNITS = AXIS_BITS / UNIT_BITS;
  localparam int AXIS_MAX_BEATS = 16;
  localparam int TRACE_BITS = 272;
  localparam int HOST_CREDIT_THRESHOLD = 8;

  // status and configuration
  localparam int ERROR_COUNT_BITS = 16;

  // scan chains
  localparam int PART_SCAN_CHAINS = 12;
  localparam int TOP_SCAN_CHAINS = 22;
  localparam int SCAN_CHAINS = PARTITIONS * PART_SCAN_CHAINS + TOP_SCAN_CHAINS;

endpackage
