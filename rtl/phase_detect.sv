// Phase detector of the clock lane against the NCO.
// The first stage compresses, for each rising slot, the twelve rows of pos * F and one row of
// 256 P + 128 to a carry-save pair, with P and F as loaded when the OR tree presented the block;
// bits 31:8 of the pair's sum are the slot's error. The second stage adds each pair, sums the valid
// errors and counts them, and the third scales the sum by R[cnt] to the mean. A flush empties
// every stage at once.
module phase_detect
  import cdr_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      flush,
  input  logic [SLOTS-1:0]          lane_rise,
  input  logic [SLOTS*12-1:0]       lane_pos,
  input  logic [PHASE_W-1:0]        nco_phase,
  input  logic [PHASE_W-1:0]        loop_freq,
  output logic signed [PHASE_W-1:0] mean,
  output logic                      mean_valid
);

  localparam int POS_W = 12;
  localparam int ERROR_W = PHASE_W + 8;
  localparam int SUM_W = PHASE_W + 2;
  localparam int THIRD_W = SUM_W + 14;
  localparam int WORD_W = THIRD_W;
  localparam int MAX_ROWS = POS_W + 1;
  localparam int MAX_LEVELS = 6;

  typedef logic [MAX_ROWS-1:0][WORD_W-1:0] rows_t;
  typedef logic [1:0][WORD_W-1:0] pair_t;

  // Carry-save compression to two rows
  function automatic pair_t compress(input rows_t rows, input int count);
    int remaining;
    remaining = count;
    for (int level = 0; level < MAX_LEVELS; level++) begin
      if (remaining > 2) begin
        for (int g = 0; g < MAX_ROWS / 3; g++) begin
          if (g < remaining / 3) begin
            logic [WORD_W-1:0] a;
            logic [WORD_W-1:0] b;
            logic [WORD_W-1:0] c;
            a = rows[3*g];
            b = rows[3*g + 1];
            c = rows[3*g + 2];
            rows[2*g] = a ^ b ^ c;
            rows[2*g + 1] = ((a & b) | (a & c) | (b & c)) << 1;
          end
        end
        for (int i = 0; i < 2; i++) begin
          if (i < remaining % 3) begin
            rows[2*(remaining/3) + i] = rows[3*(remaining/3) + i];
          end
        end
        remaining = remaining - remaining / 3;
      end
    end
    return {rows[1], rows[0]};
  endfunction

  // Kogge-Stone adder
  function automatic logic [WORD_W-1:0] prefix_add(input logic [WORD_W-1:0] a, input logic [WORD_W-1:0] b);
    logic [WORD_W-1:0] propagate;
    logic [WORD_W-1:0] group_generate;
    logic [WORD_W-1:0] group_propagate;
    propagate = a ^ b;
    group_generate = a & b;
    group_propagate = propagate;
    for (int span = 1; span < WORD_W; span = span * 2) begin
      for (int i = WORD_W - 1; i >= span; i--) begin
        group_generate[i] = group_generate[i] | (group_propagate[i] & group_generate[i - span]);
        group_propagate[i] = group_propagate[i] & group_propagate[i - span];
      end
    end
    return propagate ^ {group_generate[WORD_W-2:0], 1'b0};
  endfunction

  // Slot errors in carry-save form
  rows_t              error_rows [SLOTS];
  pair_t              error_pair [SLOTS];
  logic [SLOTS-1:0]   error_valid_q;
  logic [ERROR_W-1:0] error_sum_q [SLOTS];
  logic [ERROR_W-1:0] error_carry_q [SLOTS];

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      error_rows[k] = '0;
      for (int i = 0; i < POS_W; i++) begin
        error_rows[k][i] = lane_pos[POS_W*k + i] ? WORD_W'(loop_freq) << i : '0;
      end
      error_rows[k][POS_W] = WORD_W'({nco_phase, 8'h80});
      error_pair[k] = compress(error_rows[k], POS_W + 1);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < SLOTS; k++) begin
      error_sum_q[k] <= error_pair[k][0][ERROR_W-1:0];
      error_carry_q[k] <= error_pair[k][1][ERROR_W-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      error_valid_q <= '0;
    end else begin
      error_valid_q <= lane_rise;
    end
  end

  // Error sum and count
  logic [WORD_W-1:0]       error_word [SLOTS];
  rows_t                   term_rows;
  pair_t                   term_pair;
  logic [SUM_W-1:0]        sum_next;
  logic signed [SUM_W-1:0] sum_q;
  logic [2:0]              count_q;

  always_comb begin
    term_rows = '0;
    for (int k = 0; k < SLOTS; k++) begin
      error_word[k] = prefix_add(WORD_W'(error_sum_q[k]), WORD_W'(error_carry_q[k]));
      if (error_valid_q[k]) begin
        term_rows[k] = WORD_W'(signed'(error_word[k][ERROR_W-1:8]));
      end
    end
    term_pair = compress(term_rows, SLOTS);
    sum_next = SUM_W'(prefix_add(term_pair[0], term_pair[1]));
  end

  always_ff @(posedge clk) begin
    sum_q <= sum_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      count_q <= '0;
    end else begin
      count_q <= 3'(error_valid_q[0]) + 3'(error_valid_q[1]) + 3'(error_valid_q[2]) + 3'(error_valid_q[3]);
    end
  end

  // Mean, (sum * R[cnt] + 2^15) >>> 16
  // 21845 is 0x5555: eight copies of the sum, shifted by 0 to 14, and the rounding constant
  // are compressed and added once. Bits above 39 do not reach the mean.
  rows_t                     third_rows;
  pair_t                     third_pair;
  logic [PHASE_W-1:0]        third;
  logic [PHASE_W-1:0]        half;
  logic [PHASE_W-1:0]        quarter;
  logic signed [PHASE_W-1:0] rounded;

  always_comb begin
    third_rows = '0;
    for (int i = 0; i < 8; i++) begin
      third_rows[i] = WORD_W'(sum_q) << (2 * i);
    end
    third_rows[8] = WORD_W'(32768);
    third_pair = compress(third_rows, 9);
    third = PHASE_W'(prefix_add(third_pair[0], third_pair[1]) >> 16);
  end

  assign half = PHASE_W'((sum_q + SUM_W'(1)) >>> 1);
  assign quarter = PHASE_W'((sum_q + SUM_W'(2)) >>> 2);

  always_comb begin
    case (count_q)
      3'd2: rounded = half;
      3'd3: rounded = third;
      3'd4: rounded = quarter;
      default: rounded = sum_q[PHASE_W-1:0];
    endcase
  end

  always_ff @(posedge clk) begin
    mean <= rounded;
    if (!rst_n || flush) begin
      mean_valid <= 1'b0;
    end else begin
      mean_valid <= count_q != 3'd0;
    end
  end

endmodule
