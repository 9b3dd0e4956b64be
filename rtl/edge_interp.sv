// Crossing interpolation and edge word
//
// Each slot forms N and M from its operands and divides 256 * N by M in a
// restoring divider that resolves two quotient bits a stage, so the fraction
// leaves the fourth divider stage straight into the edge word. N = M gives
// 255 and N <= 0 gives 0 without using the quotient.
module edge_interp
  import cdr_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 select_valid,
  input  logic [SLOTS-1:0]     slot_valid,
  input  logic [SLOTS-1:0]     slot_rise,
  input  logic [4*SLOTS-1:0]   slot_index,
  input  logic [8*SLOTS-1:0]   slot_a,
  input  logic [8*SLOTS-1:0]   slot_b,
  input  logic [8*SLOTS-1:0]   slot_thr,
  output logic [EDGE_W-1:0]    edge_word,
  output logic                 edge_valid
);

  localparam int STAGES = 4;

  typedef struct packed {
    logic       valid;
    logic       rise;
    logic [3:0] index;
    logic       clamp_low;
    logic       clamp_high;
    logic [7:0] divisor;
    logic [7:0] remainder;
  } slot_state_t;

  logic [7:0]  upper [0:SLOTS-1];
  logic [7:0]  lower [0:SLOTS-1];
  logic [7:0]  thr [0:SLOTS-1];
  logic [7:0]  sample_a [0:SLOTS-1];
  logic [7:0]  sample_b [0:SLOTS-1];
  slot_state_t operand [0:SLOTS-1];
  logic        block_valid [0:STAGES-1];
  slot_state_t slot_state [0:STAGES-1][0:SLOTS-1];
  // The remainder after the last step is not needed
  /* verilator lint_off UNUSEDSIGNAL */
  logic [9:0]  step [1:STAGES][0:SLOTS-1];
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]  quotient_high [0:SLOTS-1];
  logic [3:0]  quotient_mid [0:SLOTS-1];
  logic [5:0]  quotient_low [0:SLOTS-1];
  logic [7:0]  fraction [0:SLOTS-1];
  logic [15:0] slot_word [0:SLOTS-1];

  // Two restoring steps, quotient bits above the new remainder
  // The steps are resolved together by comparing 4r with M, 2M and 3M in
  // parallel, which gives the same bits and remainder as two sequential
  // restoring steps in about half the depth.
  function automatic logic [9:0] divide_pair(input logic [7:0] remainder, input logic [7:0] divisor);
    logic [10:0] shifted;
    // A kept difference is below the divisor, so only its low byte and sign are used
    /* verilator lint_off UNUSEDSIGNAL */
    logic [10:0] once;
    logic [10:0] twice;
    logic [10:0] thrice;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [1:0]  bits;
    logic [7:0]  partial;
    shifted = {1'b0, remainder, 2'b00};
    once = shifted - {3'b000, divisor};
    twice = shifted - {2'b00, divisor, 1'b0};
    thrice = shifted - {2'b00, divisor, 1'b0} - {3'b000, divisor};
    bits[1] = ~twice[10];
    bits[0] = ~thrice[10] | (twice[10] & ~once[10]);
    case (bits)
      2'd3: partial = thrice[7:0];
      2'd2: partial = twice[7:0];
      2'd1: partial = once[7:0];
      default: partial = shifted[7:0];
    endcase
    divide_pair = {bits, partial};
  endfunction

  // Numerator and denominator
  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      thr[k] = slot_thr[8*k +: 8];
      sample_a[k] = slot_a[8*k +: 8];
      sample_b[k] = slot_b[8*k +: 8];
      upper[k] = slot_rise[k] ? thr[k] : sample_a[k];
      lower[k] = slot_rise[k] ? sample_a[k] : thr[k];
      operand[k].valid = slot_valid[k];
      operand[k].rise = slot_rise[k];
      operand[k].index = slot_index[4*k +: 4];
      operand[k].clamp_low = upper[k] <= lower[k];
      operand[k].clamp_high = slot_rise[k] ? thr[k] >= sample_b[k] : sample_b[k] >= thr[k];
      operand[k].divisor = slot_rise[k] ? sample_b[k] - sample_a[k] : sample_a[k] - sample_b[k];
      operand[k].remainder = upper[k] - lower[k];
    end
  end

  // Divider steps
  always_comb begin
    for (int s = 1; s <= STAGES; s++) begin
      for (int k = 0; k < SLOTS; k++) begin
        step[s][k] = divide_pair(slot_state[s-1][k].remainder, slot_state[s-1][k].divisor);
      end
    end
  end

  // Slot pipeline
  always_ff @(posedge clk) begin
    for (int k = 0; k < SLOTS; k++) begin
      slot_state[0][k] <= operand[k];
      for (int s = 1; s < STAGES; s++) begin
        slot_state[s][k] <= slot_state[s-1][k];
        slot_state[s][k].remainder <= step[s][k][7:0];
      end
      quotient_high[k] <= step[1][k][9:8];
      quotient_mid[k] <= {quotient_high[k], step[2][k][9:8]};
      quotient_low[k] <= {quotient_mid[k], step[3][k][9:8]};
    end

    if (!rst_n) begin
      for (int s = 0; s < STAGES; s++) begin
        block_valid[s] <= 1'b0;
        for (int k = 0; k < SLOTS; k++) begin
          slot_state[s][k].valid <= 1'b0;
        end
      end
    end else begin
      block_valid[0] <= select_valid;
      for (int s = 1; s < STAGES; s++) begin
        block_valid[s] <= block_valid[s-1];
      end
    end
  end

  // Edge word
  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      if (slot_state[STAGES-1][k].clamp_low) begin
        fraction[k] = 8'd0;
      end else if (slot_state[STAGES-1][k].clamp_high) begin
        fraction[k] = 8'd255;
      end else begin
        fraction[k] = {quotient_low[k], step[STAGES][k][9:8]};
      end
      if (slot_state[STAGES-1][k].valid) begin
        slot_word[k] = {1'b1, slot_state[STAGES-1][k].rise, slot_state[STAGES-1][k].index, fraction[k], 2'b00};
      end else begin
        slot_word[k] = '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      edge_word <= '0;
      edge_valid <= 1'b0;
    end else begin
      edge_valid <= block_valid[STAGES-1];
      for (int k = 0; k < SLOTS; k++) begin
        edge_word[16*k +: 16] <= slot_word[k];
      end
    end
  end

endmodule
