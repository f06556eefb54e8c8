// Shared constants of the mid-packet detector.
package mpd_pkg;

  // HYPOTHESES
  localparam int HYPS = 5;
  localparam int LAG [HYPS] = '{512, 512, 2048, 2048, 2048};
  localparam int WINDOW [HYPS] = '{64, 128, 128, 256, 512};

  // WIDTHS
  localparam int SAMPLE_W = 32;
  localparam int SUM_W = 40;
  localparam int TOTAL_W = 43;
  localparam int ROUNDED_W = TOTAL_W - 2;
  localparam int METRIC_W = 32;
  localparam int HIST_ADDR_W = 12;
  localparam int CFG_W = 32;
  localparam int SLICES = 8;
  localparam int SLICE_CHAINS = 2;
  localparam int TOP_CHAINS = 2 * SLICES + 2;

  // SIZING
  localparam int MUL_PIPES = 2;

  // CHECKS
  // Core edges after which every register has passed through reset, when
  // the reset pin is low from the start. Assertions wait for them, since a
  // simulation may start from any state.
  localparam int RESET_SETTLE = 8;

  // FRAME
  localparam int FRAME_CYCLES = 6;
  localparam int FIFO_DEPTH = 8;

  // SLICE LATENCIES, in core clock edges from the sampled input
  localparam int CS_LATENCY = 6;
  localparam int CFG_LATENCY = 2;
  localparam int HR_LATENCY = 4;

  // CONFIGURATION
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_READ = 2'd2;
  localparam logic [5:0] REG_ID = 6'h00;
  localparam logic [5:0] REG_CTRL = 6'h01;
  localparam logic [5:0] REG_THRESHOLD = 6'h02;
  localparam logic [5:0] REG_RHO = 6'h03;
  localparam logic [5:0] REG_STATUS = 6'h04;
  localparam logic [5:0] REG_PHASE = 6'h05;
  localparam logic [5:0] REG_DROPS = 6'h06;
  localparam logic [5:0] REG_DETECTS = 6'h07;
  localparam logic [23:0] ID_VALUE = 24'h4D5044;
  localparam logic [23:0] THRESHOLD_RESET = 24'h7FFFFF;

  // REPLAY BEATS
  localparam logic [1:0] TAG_SAMPLE = 2'd0;
  localparam logic [1:0] TAG_HEADER = 2'd1;
  localparam logic [1:0] TAG_REPLY = 2'd2;
  localparam logic [1:0] TAG_ABORT = 2'd3;
  localparam int REPLY_QUEUE = 4;
  localparam int OVERWRITE_AGE = 4000;

endpackage
