// Shared widths and latencies
package cdr_pkg;

  // each unit uses only some of these
  /* verilator lint_off UNUSEDPARAM */

  localparam int SAMPLES = 16;
  localparam int SLOTS = 4;
  localparam int PHASE_W = 24;
  localparam int COEF_W = 16;
  localparam int TIE_W = 14;
  localparam int EDGE_W = 64;
  localparam int REC_W = 64;
  localparam int DELAY_W = 7;
  localparam int BIST_CMD_W = 14;
  localparam int CHANNELS = 8;

  // jitter-transfer taps h[0..TAPS-1]; the partition holds TAPS-1 tail sums
  localparam int TAPS = 4;

  localparam logic [6:0] DELAY_RESET = 7'd11;

  /* verilator lint_on UNUSEDPARAM */

endpackage
