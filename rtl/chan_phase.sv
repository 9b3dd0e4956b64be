// Channel phase psi = P - C + OFFSET, with the frequency delayed alongside
module chan_phase
  import cdr_pkg::PHASE_W;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic [PHASE_W-1:0] ph_q,
  input  logic [PHASE_W-1:0] fr_q,
  input  logic [PHASE_W-1:0] fir_corr,
  input  logic [PHASE_W-1:0] cfg_offset,
  output logic [PHASE_W-1:0] psi,
  output logic [PHASE_W-1:0] psi_freq
);

  localparam int ALIGN = 3;

  // Kogge-Stone adder
  function automatic logic [PHASE_W-1:0] prefix_add(input logic [PHASE_W-1:0] a, input logic [PHASE_W-1:0] b);
    logic [PHASE_W-1:0] propagate;
    logic [PHASE_W-1:0] group_generate;
    logic [PHASE_W-1:0] group_propagate;
    propagate = a ^ b;
    group_generate = a & b;
    group_propagate = propagate;
    for (int span = 1; span < PHASE_W; span = span * 2) begin
      for (int i = PHASE_W - 1; i >= span; i--) begin
        group_generate[i] = group_generate[i] | (group_propagate[i] & group_generate[i - span]);
        group_propagate[i] = group_propagate[i] & group_propagate[i - span];
      end
    end
    return propagate ^ {group_generate[PHASE_W-2:0], 1'b0};
  endfunction

  // Match the correction latency
  logic [PHASE_W-1:0] phase_delay [ALIGN];
  logic [PHASE_W-1:0] freq_delay [ALIGN];

  always_ff @(posedge clk) begin
    phase_delay[0] <= ph_q;
    freq_delay[0] <= fr_q;
    for (int i = 1; i < ALIGN; i++) begin
      phase_delay[i] <= phase_delay[i - 1];
      freq_delay[i] <= freq_delay[i - 1];
    end
  end

  // P + OFFSET + ~C + 1
  logic [PHASE_W-1:0] phase;
  logic [PHASE_W-1:0] negated;
  logic [PHASE_W-1:0] partial_sum;
  logic [PHASE_W-1:0] partial_carry;

  assign phase = phase_delay[ALIGN - 1];
  assign negated = ~fir_corr;
  assign partial_sum = phase ^ cfg_offset ^ negated;
  assign partial_carry = {(phase[PHASE_W-2:0] & cfg_offset[PHASE_W-2:0])
                          | (phase[PHASE_W-2:0] & negated[PHASE_W-2:0])
                          | (cfg_offset[PHASE_W-2:0] & negated[PHASE_W-2:0]), 1'b1};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      psi <= '0;
      psi_freq <= '0;
    end else begin
      psi <= prefix_add(partial_sum, partial_carry);
      psi_freq <= freq_delay[ALIGN - 1];
    end
  end

endmodule
