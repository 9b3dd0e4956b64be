// Jitter-transfer correction C(t) from the broadcast deviation d(t).
// The first stage forms every product g[m] * d(t - m) as radix-4 Booth rows and compresses each to
// a carry-save pair, the second compresses the pairs of all taps with the rounding and Booth sign
// constant to one pair, and the third adds that pair and keeps bits 38:15. The coefficient set is sampled in
// the first stage only, so every C(t) uses one whole set.
module jtf_fir
  import cdr_pkg::PHASE_W, cdr_pkg::COEF_W;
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
  localparam int DIGITS = COEF_W / 2;
  localparam int TAP_ROWS = DIGITS + 1;
  localparam int SUM_W = PHASE_W + COEF_W - 1;
  localparam int SHIFT = COEF_W - 1;
  localparam int MAX_ROWS = (2 * TERMS + 1 > TAP_ROWS) ? 2 * TERMS + 1 : TAP_ROWS;
  localparam int MAX_LEVELS = 8;

  typedef logic [MAX_ROWS-1:0][SUM_W-1:0] rows_t;
  typedef logic [1:0][SUM_W-1:0] pair_t;

  // Booth rows of one product
  // Each row holds its sign bit inverted, and the constant below takes 2^k off for the sign bit
  // at position k, which replaces the sign extension of every row.
  function automatic rows_t booth_rows(input logic [PHASE_W-1:0] multiplicand, input logic [COEF_W-1:0] coef);
    rows_t rows;
    logic [COEF_W:0] digits;
    rows = '0;
    digits = {coef, 1'b0};
    for (int j = 0; j < DIGITS; j++) begin
      logic high;
      logic middle;
      logic low;
      logic [PHASE_W:0] magnitude;
      logic [PHASE_W:0] selected;
      low = digits[2*j];
      middle = digits[2*j + 1];
      high = digits[2*j + 2];
      if (middle ^ low) begin
        magnitude = {multiplicand[PHASE_W-1], multiplicand};
      end else if ((high & ~middle & ~low) | (~high & middle & low)) begin
        magnitude = {multiplicand, 1'b0};
      end else begin
        magnitude = '0;
      end
      selected = magnitude ^ {(PHASE_W + 1){high}};
      rows[j] = SUM_W'({~selected[PHASE_W], selected[PHASE_W-1:0]}) << (2 * j);
      rows[DIGITS][2*j] = high;
    end
    return rows;
  endfunction

  function automatic logic [SUM_W-1:0] constant_row();
    logic [SUM_W-1:0] total;
    total = SUM_W'(1) << (SHIFT - 1);
    for (int m = 0; m < TERMS; m++) begin
      for (int j = 0; j < DIGITS; j++) begin
        total = total - (SUM_W'(1) << (PHASE_W + 2 * j));
      end
    end
    return total;
  endfunction

  // Carry-save compression to two rows
  function automatic pair_t compress(input rows_t rows, input int count);
    int remaining;
    remaining = count;
    for (int level = 0; level < MAX_LEVELS; level++) begin
      if (remaining > 2) begin
        for (int g = 0; g < MAX_ROWS / 3; g++) begin
          if (g < remaining / 3) begin
            logic [SUM_W-1:0] a;
            logic [SUM_W-1:0] b;
            logic [SUM_W-1:0] c;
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
  function automatic logic [SUM_W-1:0] prefix_add(input logic [SUM_W-1:0] a, input logic [SUM_W-1:0] b);
    logic [SUM_W-1:0] propagate;
    logic [SUM_W-1:0] group_generate;
    logic [SUM_W-1:0] group_propagate;
    propagate = a ^ b;
    group_generate = a & b;
    group_propagate = propagate;
    for (int span = 1; span < SUM_W; span = span * 2) begin
      for (int i = SUM_W - 1; i >= span; i--) begin
        group_generate[i] = group_generate[i] | (group_propagate[i] & group_generate[i - span]);
        group_propagate[i] = group_propagate[i] & group_propagate[i - span];
      end
    end
    return propagate ^ {group_generate[SUM_W-2:0], 1'b0};
  endfunction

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

  // Products in carry-save form
  logic [PHASE_W-1:0] tap_dev [TERMS];
  pair_t              product_next [TERMS];
  pair_t              product [TERMS];

  always_comb begin
    tap_dev[0] = dev_q;
    for (int m = 1; m < TERMS; m++) begin
      tap_dev[m] = history[m - 1];
    end
    for (int m = 0; m < TERMS; m++) begin
      product_next[m] = compress(booth_rows(tap_dev[m], cfg_coef[COEF_W*m +: COEF_W]), TAP_ROWS);
    end
  end

  always_ff @(posedge clk) begin
    product <= product_next;
  end

  // Sum of all taps and the constant
  rows_t tap_rows;
  pair_t total_next;
  pair_t total;

  always_comb begin
    tap_rows = '0;
    for (int m = 0; m < TERMS; m++) begin
      tap_rows[2*m] = product[m][0];
      tap_rows[2*m + 1] = product[m][1];
    end
    tap_rows[2 * TERMS] = constant_row();
    total_next = compress(tap_rows, 2 * TERMS + 1);
  end

  always_ff @(posedge clk) begin
    total <= total_next;
  end

  // Rounded correction
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SUM_W-1:0] rounded;
  /* verilator lint_on UNUSEDSIGNAL */

  assign rounded = prefix_add(total[0], total[1]);

  always_ff @(posedge clk) begin
    fir_corr <= rounded[SHIFT +: PHASE_W];
  end

endmodule
