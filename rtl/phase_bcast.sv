// Broadcast of P, F, d and D to the partitions.
// The top holds the first register stage, shared by all eight partitions; the second stage is each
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
  output logic [CHANNELS*PHASE_W-1:0]    bc_phase,
  output logic [CHANNELS*PHASE_W-1:0]    bc_freq,
  output logic [CHANNELS*PHASE_W-1:0]    bc_dev,
  output logic [CHANNELS*DELAY_W-1:0]    bc_delay
);

  // Shared stage
  logic [PHASE_W-1:0] phase_q;
  logic [PHASE_W-1:0] freq_q;
  logic [PHASE_W-1:0] dev_q;
  logic [DELAY_W-1:0] delay_q;

  always_ff @(posedge clk) begin
    phase_q <= nco_phase;
    freq_q <= loop_freq;
    dev_q <= nco_dev;
  end

  // D is reset so that no partition sees a change of D as reset ends.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_q <= DELAY_RESET;
    end else begin
      delay_q <= cfg_delay;
    end
  end

  // Partition feeds
  for (genvar c = 0; c < CHANNELS; c++) begin : feed
    assign bc_phase[PHASE_W*c +: PHASE_W] = phase_q;
    assign bc_freq[PHASE_W*c +: PHASE_W] = freq_q;
    assign bc_dev[PHASE_W*c +: PHASE_W] = dev_q;
    assign bc_delay[DELAY_W*c +: DELAY_W] = delay_q;
  end

endmodule
