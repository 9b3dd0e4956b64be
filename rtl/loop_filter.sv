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

  // Gain shifts
  // kp below 2 acts as 2, the largest stable proportional gain.
  logic [3:0]                proportional_shift;
  logic signed [PHASE_W-1:0] integral;
  logic signed [PHASE_W-1:0] proportional;

  assign proportional_shift = (cfg_kp < 4'd2) ? 4'd2 : cfg_kp;
  assign integral = mean >>> cfg_ki;
  assign proportional = mean >>> proportional_shift;

  // Frequency update and clamp
  logic [PHASE_W-1:0]       freq_reference;
  logic signed [WIDE_W-1:0] freq_free;
  logic                     freq_under;
  logic                     freq_over;

  assign freq_free = WIDE_W'(loop_freq) - WIDE_W'(integral);
  assign freq_under = freq_free < 0;
  assign freq_over = freq_free > FREQ_MAX;

  // Step candidates, 16 F + prop modulo 2^24
  logic [PHASE_W-1:0] step_free;
  logic [PHASE_W-1:0] step_under;
  logic [PHASE_W-1:0] step_over;

  assign step_free = (loop_freq << 4) - (PHASE_W'(integral) << 4) - PHASE_W'(proportional);
  assign step_under = -PHASE_W'(proportional);
  assign step_over = (PHASE_W'(FREQ_MAX) << 4) - PHASE_W'(proportional);

  // Offset candidates, F - fref
  logic signed [WIDE_W-1:0] offset_free;
  logic signed [WIDE_W-1:0] offset_under;
  logic signed [WIDE_W-1:0] offset_over;

  assign offset_free = freq_free - WIDE_W'(freq_reference);
  assign offset_under = -WIDE_W'(freq_reference);
  assign offset_over = FREQ_MAX - WIDE_W'(freq_reference);

  // Loop state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loop_freq <= '0;
      freq_reference <= '0;
      loop_prop <= '0;
      nco_step <= '0;
      freq_offset <= '0;
    end else if (load) begin
      loop_freq <= cfg_load_freq;
      freq_reference <= cfg_load_freq;
      loop_prop <= '0;
      nco_step <= cfg_load_freq << 4;
      freq_offset <= '0;
    end else if (mean_valid) begin
      loop_prop <= -(PHASE_W + 1)'(proportional);
      if (freq_under) begin
        loop_freq <= '0;
        nco_step <= step_under;
        freq_offset <= offset_under;
      end else if (freq_over) begin
        loop_freq <= PHASE_W'(FREQ_MAX);
        nco_step <= step_over;
        freq_offset <= offset_over;
      end else begin
        loop_freq <= PHASE_W'(freq_free);
        nco_step <= step_free;
        freq_offset <= offset_free;
      end
    end else begin
      loop_prop <= '0;
      nco_step <= loop_freq << 4;
    end
  end

endmodule
