// Broadcast of P, F, d, D and the restart of the delay lines to the partitions.
// The top holds the first register stage, one copy for the west half of the row and one for
// the east half, both loaded from the same source in the same cycle; the second stage is each
// partition's pin register, so that every partition sees P(t) at its pins after E(t) + 2.
module phase_bcast
  import cdr_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic [PHASE_W-1:0]             nco_phase,
  input  logic [PHASE_W-1:0]             loop_freq,
  input  logic [PHASE_W-1:0]             nco_dev,
  input  logic [DELAY_W-1:0]             cfg_delay,
  input  logic                           cfg_restart,
  output logic [CHANNELS*PHASE_W-1:0]    bc_phase,
  output logic [CHANNELS*PHASE_W-1:0]    bc_freq,
  output logic [CHANNELS*PHASE_W-1:0]    bc_dev,
  output logic [CHANNELS*DELAY_W-1:0]    bc_delay,
  output logic [CHANNELS-1:0]            bc_restart
);

  localparam int SIDES = 2;
  localparam int SIDE_CHANNELS = CHANNELS / SIDES;

  // One stage copy per half of the row
  // A single copy in the middle of the strip fed the far partitions across half the die in
  // one cycle; each copy now stands over its own four partitions.
  for (genvar s = 0; s < SIDES; s++) begin : side
    logic [PHASE_W-1:0] bcast_phase_q;
    logic [PHASE_W-1:0] bcast_freq_q;
    logic [PHASE_W-1:0] bcast_dev_q;
    logic [DELAY_W-1:0] bcast_delay_q;
    logic               bcast_restart_q;

    always_ff @(posedge clk) begin
      bcast_phase_q <= nco_phase;
      bcast_freq_q <= loop_freq;
      bcast_dev_q <= nco_dev;
    end

    // D is reset so that no partition sees a change of D as reset ends.
    // The restart marks the top's first transfer after a core reset, which
    // loads the NCO, and travels with D so that every line restarts in the
    // same cycle.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bcast_delay_q <= DELAY_RESET;
        bcast_restart_q <= 1'b0;
      end else begin
        bcast_delay_q <= cfg_delay;
        bcast_restart_q <= cfg_restart;
      end
    end

    // Partition feeds
    for (genvar c = s * SIDE_CHANNELS; c < (s + 1) * SIDE_CHANNELS; c++) begin : feed
      assign bc_phase[PHASE_W*c +: PHASE_W] = bcast_phase_q;
      assign bc_freq[PHASE_W*c +: PHASE_W] = bcast_freq_q;
      assign bc_dev[PHASE_W*c +: PHASE_W] = bcast_dev_q;
      assign bc_delay[DELAY_W*c +: DELAY_W] = bcast_delay_q;
      assign bc_restart[c] = bcast_restart_q;
    end
  end

endmodule
