// Phase detector of the clock lane against the NCO.
// The first stage forms each rising slot's error P + ((pos * F + 128) >> 8) as bits 31:8 of
// 256 P + 128 + pos * F, with P and F as loaded when the OR tree presented the block. The second
// stage sums the valid errors and counts them, and the third scales the sum by R[cnt] to the mean.
// A flush empties every stage at once.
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

  localparam int SUM_W = PHASE_W + 2;
  localparam int SCALED_W = SUM_W + 16;

  // Slot errors
  logic [SLOTS-1:0]   error_valid_q;
  logic [PHASE_W-1:0] error_q [SLOTS];

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      error_valid_q <= '0;
    end else begin
      error_valid_q <= lane_rise;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < SLOTS; k++) begin
      logic [31:0] scaled;
      scaled = {nco_phase, 8'h80} + 32'(lane_pos[12*k +: 12]) * 32'(loop_freq);
      error_q[k] <= PHASE_W'(scaled >> 8);
    end
  end

  // Error sum and count
  logic signed [SUM_W-1:0] term [SLOTS];
  logic signed [SUM_W-1:0] sum_q;
  logic [2:0]              count_q;

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      term[k] = error_valid_q[k] ? SUM_W'(signed'(error_q[k])) : '0;
    end
  end

  always_ff @(posedge clk) begin
    sum_q <= term[0] + term[1] + term[2] + term[3];
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      count_q <= '0;
    end else begin
      count_q <= 3'(error_valid_q[0]) + 3'(error_valid_q[1]) + 3'(error_valid_q[2]) + 3'(error_valid_q[3]);
    end
  end

  // Mean, (sum * R[cnt] + 2^15) >>> 16
  logic signed [SCALED_W-1:0] sum_wide;
  logic signed [SCALED_W-1:0] third;
  logic signed [PHASE_W-1:0]  rounded;

  // 21845 is 0x5555, so the product is eight shifted copies of the sum in one adder tree.
  assign sum_wide = SCALED_W'(sum_q);
  assign third = sum_wide + (sum_wide <<< 2) + (sum_wide <<< 4) + (sum_wide <<< 6)
               + (sum_wide <<< 8) + (sum_wide <<< 10) + (sum_wide <<< 12) + (sum_wide <<< 14)
               + SCALED_W'(32768);

  always_comb begin
    case (count_q)
      3'd2: rounded = PHASE_W'((sum_q + SUM_W'(1)) >>> 1);
      3'd3: rounded = PHASE_W'(third >>> 16);
      3'd4: rounded = PHASE_W'((sum_q + SUM_W'(2)) >>> 2);
      default: rounded = PHASE_W'(sum_q);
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
