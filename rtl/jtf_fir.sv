// Jitter-transfer correction C(t) from the broadcast deviation d(t).
// Each product g[m] * d(t - m) is split on the halves of g[m] into two 8 x 24 partial products in
// the first stage. The second stage sums the partial products of pairs of taps, and the third adds
// the pair sums with the rounding constant and keeps bits 38:15. The coefficient set is sampled in
// the first stage only, so every C(t) uses one whole set.
module jtf_fir
  import cdr_pkg::*;
#(
  parameter int TAPS = cdr_pkg::TAPS
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [PHASE_W-1:0]           dev_q,
  input  logic [COEF_W*(TAPS-1)-1:0]   cfg_coef,
  output logic [PHASE_W-1:0]           fir_corr
);

  localparam int TERMS = TAPS - 1;
  localparam int PAIRS = (TERMS + 1) / 2;
  localparam int PRODUCT_W = 32;
  localparam int SUM_W = 39;
  localparam int SHIFT = 15;

  // Deviation history
  logic [PHASE_W-1:0] history [TAPS-2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < TAPS - 2; i++) begin
        history[i] <= '0;
      end
    end else begin
      history[0] <= dev_q;
      for (int i = 1; i < TAPS - 2; i++) begin
        history[i] <= history[i - 1];
      end
    end
  end

  // Partial products
  logic signed [PHASE_W-1:0]   tap_dev [TERMS];
  logic signed [PRODUCT_W-1:0] product_low [TERMS];
  logic signed [PRODUCT_W-1:0] product_high [TERMS];

  always_comb begin
    tap_dev[0] = dev_q;
    for (int m = 1; m < TERMS; m++) begin
      tap_dev[m] = history[m - 1];
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < TERMS; m++) begin
      product_low[m] <= PRODUCT_W'(tap_dev[m] * $signed({1'b0, cfg_coef[COEF_W*m +: 8]}));
      product_high[m] <= PRODUCT_W'(tap_dev[m] * $signed(cfg_coef[COEF_W*m + 8 +: 8]));
    end
  end

  // Pair sums
  logic [SUM_W-1:0] pair_sum [PAIRS];

  always_ff @(posedge clk) begin
    for (int p = 0; p < PAIRS; p++) begin
      logic [SUM_W-1:0] sum;
      sum = SUM_W'(product_low[2*p]) + (SUM_W'(product_high[2*p]) << 8);
      if (2*p + 1 < TERMS) begin
        sum = sum + SUM_W'(product_low[2*p + 1]) + (SUM_W'(product_high[2*p + 1]) << 8);
      end
      pair_sum[p] <= sum;
    end
  end

  // Rounded total
  logic [SUM_W-1:0] total;

  always_comb begin
    total = SUM_W'(1) << (SHIFT - 1);
    for (int p = 0; p < PAIRS; p++) begin
      total = total + pair_sum[p];
    end
  end

  always_ff @(posedge clk) begin
    fir_corr <= total[SHIFT +: PHASE_W];
  end

endmodule
