package pimc_pkg;

  // sizing
  localparam int NTERMS = 3;
  localparam int BASIS_WIDTH = 24 * NTERMS;

  // sample pairing
  localparam int INDEX_WIDTH = 10;
  localparam int TAG_WIDTH = 5;
  localparam int BLOCK_LENGTH = 1024;
  localparam int CAPTURE_LENGTH = 256;
  localparam int DELAY_MAX = 252 * 16384 + 63 * 256;

  // fixed latencies in clk_core cycles
  localparam int PARTITION_RX_LATENCY = 5;

  // stop sequence
  localparam int STREAM_IDLE_CYCLES = 64;
  localparam int SOFT_RESET_CYCLES = 4;

endpackage
