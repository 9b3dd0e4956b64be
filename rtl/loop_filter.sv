// Proportional-integral loop filter in front of the NCO.
// On a load it takes LOAD_FREQ as both F and the reference frequency; on a valid mean it sets the
// proportional term and moves F, held within 0 to 2^23 - 1. Beside F and prop it registers the
// NCO's phase step 16 F + prop and the offset F - fref, each chosen from candidates computed in
// parallel with the clamp, so the NCO itself only adds and selects the load.
module loop_filter
  import cdr_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      load,
  input  logic [PHASE_W-1:0]        cfg_load_freq,
  input  logic [3:0]                cfg_kp,
  input  logic [3:0]                cfg_ki,
  input  logic signed [PHASE_W-1:0] mean,
  input  logic                      mean_valid,
  output logic [PHASE_W-1:0]        loop_freq,
  output logic signed [PHASE_W:0]   loop_prop,
  output logic [PHASE_W-1:0]        nco_step,
  output logic signed [PHASE_W+1:0] freq_offset
);

  localparam int WIDE_W = PHASE_W + 2;
  localparam logic signed [WIDE_W-1:0] FREQ_MAX = WIDE_W'((1 << (PHASE_W - 1)) - 1);

  typedef logic [1:0][WIDE_W-1:0] pair_t;

  // Carry-save addition of three rows
  function automatic pair_t carry_save(input logic [WIDE_W-1:0] a, input logic [WIDE_W-1:0] b,
                                       input logic [WIDE_W-1:0] c);
    pair_t pair;
    pair[0] = a ^ b ^ c;
    pair[1] = ((a & b) | (a & c) | (b & c)) << 1;
    return pair;
  endfunction

  // Kogge-Stone adder with a carry in
  function automatic logic [WIDE_W-1:0] prefix_add(input logic [WIDE_W-1:0] a, input logic [WIDE_W-1:0] b,
                                                   input logic carry_in);
    logic [WIDE_W-1:0] propagate;
    logic [WIDE_W-1:0] group_generate;
    logic [WIDE_W-1:0] group_propagate;
    propagate = a ^ b;
    group_generate = a & b;
    group_generate[0] = group_generate[0] | (propagate[0] & carry_in);
    group_propagate = propagate;
    for (int span = 1; span < WIDE_W; span = span * 2) begin
      for (int i = WIDE_W - 1; i >= span; i--) begin
        group_generate[i] = group_generate[i] | (group_propagate[i] & group_generate[i - span]);
        group_propagate[i] = group_propagate[i] & group_propagate[i - span];
      end
    end
    return propagate ^ {group_generate[WIDE_W-2:0], carry_in};
  endfunction

  // Gain shifts
  // kp below 2 acts as 2, the largest stable proportional gain.
  logic [3:0]                proportional_shift;
  logic signed [PHASE_W-1:0] integral;
  logic signed [PHASE_W-1:0] proportional;
  logic [WIDE_W-1:0]         integral_inverse;
  logic [WIDE_W-1:0]         proportional_inverse;

  assign proportional_shift = (cfg_kp < 4'd2) ? 4'd2 : cfg_kp;
  assign integral = mean >>> cfg_ki;
  assign proportional = mean >>> proportional_shift;
  assign integral_inverse = ~WIDE_W'(integral);
  assign proportional_inverse = ~WIDE_W'(proportional);

  // Frequency update and clamp
  // freq_offset always holds F - fref, so the free offset is one subtraction from it.
  logic [PHASE_W-1:0]       freq_reference;
  logic [PHASE_W-1:0]       freq_state;
  logic signed [WIDE_W-1:0] freq_free;
  logic                     freq_under;
  logic                     freq_over;

  assign freq_free = prefix_add(WIDE_W'(freq_state), integral_inverse, 1'b1);
  assign freq_under = freq_free[WIDE_W-1];
  assign freq_over = !freq_free[WIDE_W-1] && freq_free[WIDE_W-2:PHASE_W-1] != '0;

  // Step candidates, 16 F + prop modulo 2^24
  // The free step is 16 F + ~(16 i) + ~p + 2: one carry-save row, a one in the carry row's empty
  // bit 0 and the adder's carry in.
  pair_t              step_pair;
  logic [PHASE_W-1:0] step_free;
  logic [PHASE_W:0]   step_under;
  logic [PHASE_W-1:0] step_over;

  always_comb begin
    step_pair = carry_save(WIDE_W'(freq_state) << 4, integral_inverse << 4 | WIDE_W'(4'hF), proportional_inverse);
    step_pair[1][0] = 1'b1;
    step_free = PHASE_W'(prefix_add(step_pair[0], step_pair[1], 1'b1));
  end

  assign step_under = (PHASE_W + 1)'(prefix_add(proportional_inverse, '0, 1'b1));
  assign step_over = PHASE_W'(prefix_add(WIDE_W'(FREQ_MAX) << 4, proportional_inverse, 1'b1));

  // Offset candidates, F - fref
  logic signed [WIDE_W-1:0] offset_free;
  logic signed [WIDE_W-1:0] offset_under;
  logic signed [WIDE_W-1:0] offset_over;

  assign offset_free = prefix_add(freq_offset, integral_inverse, 1'b1);
  assign offset_under = prefix_add(~WIDE_W'(freq_reference), '0, 1'b1);
  assign offset_over = prefix_add(FREQ_MAX, ~WIDE_W'(freq_reference), 1'b1);

  // Loop state
  // freq_state is F for the filter's own arithmetic, and loop_freq the copy that leaves it, so
  // that the detector's and the broadcast's loads stay off the loop's own path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loop_freq <= '0;
      freq_state <= '0;
      freq_reference <= '0;
      loop_prop <= '0;
      nco_step <= '0;
      freq_offset <= '0;
    end else if (load) begin
      loop_freq <= cfg_load_freq;
      freq_state <= cfg_load_freq;
      freq_reference <= cfg_load_freq;
      loop_prop <= '0;
      nco_step <= cfg_load_freq << 4;
      freq_offset <= '0;
    end else if (mean_valid) begin
      loop_prop <= step_under;
      if (freq_under) begin
        loop_freq <= '0;
        freq_state <= '0;
        nco_step <= step_under[PHASE_W-1:0];
        freq_offset <= offset_under;
      end else if (freq_over) begin
        loop_freq <= PHASE_W'(FREQ_MAX);
        freq_state <= PHASE_W'(FREQ_MAX);
        nco_step <= step_over;
        freq_offset <= offset_over;
      end else begin
        loop_freq <= PHASE_W'(freq_free);
        freq_state <= PHASE_W'(freq_free);
        nco_step <= step_free;
        freq_offset <= offset_free;
      end
    end else begin
      loop_prop <= '0;
      nco_step <= freq_state << 4;
    end
  end

endmodule
