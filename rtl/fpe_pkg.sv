package fpe_pkg;

  // datapath widths
  localparam int FFT_WIDTH = 18;
  localparam int SAMPLE_WIDTH = 16;
  localparam int PHASE_WIDTH = 40;
  localparam int FFT_OUT_WIDTH = FFT_WIDTH + 7;

  // schedule
  localparam int LINE_SAMPLES = 128;
  localparam int PASS_READS = 16384;
  localparam int PASS_GAP = 200;
  localparam int PASS_PERIOD = PASS_READS + PASS_GAP;
  localparam int ADMIT_CYCLES = 384;

  // unit latencies in core cycles, as built
  localparam int BANK_READ_LATENCY = 4;
  localparam int FIFO_READ_LATENCY = 1;
  localparam int CHIRP_GEN_LATENCY = 17;
  localparam int CHIRP_MUL_LATENCY = 5;
  localparam int FFT_LATENCY = 141;
  localparam int BLOCK_SCALE_LATENCY = 2;

  // packet types
  localparam logic [7:0] TYPE_FRAME = 8'h01;
  localparam logic [7:0] TYPE_CONFIG = 8'h02;
  localparam logic [7:0] TYPE_OUTPUT = 8'h81;
  localparam logic [15:0] FRAME_BEATS = 16'd4096;
  localparam logic [15:0] CONFIG_BEATS = 16'd7;

endpackage
