// Sample pin register, effective thresholds and per-sample events
module chan_input
  import cdr_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [8*SAMPLES-1:0] smp_data,
  input  logic                 smp_valid,
  input  logic [7:0]           cfg_thr_rise,
  input  logic [7:0]           cfg_thr_fall,
  output logic [8*SAMPLES-1:0] blk_data,
  output logic                 blk_valid,
  output logic                 event_valid,
  output logic                 event_kept,
  output logic [SAMPLES-1:0]   event_high,
  output logic [SAMPLES-1:0]   event_low,
  output logic [8*SAMPLES-1:0] event_samples,
  output logic [7:0]           event_previous,
  output logic [7:0]           event_thr_high,
  output logic [7:0]           event_thr_low
);

  logic [7:0] thr_high;
  logic [7:0] thr_low;
  logic [7:0] thr_high_q;
  logic [7:0] thr_low_q;

  // Pin register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blk_valid <= 1'b0;
    end else begin
      blk_valid <= smp_valid;
    end
  end

  always_ff @(posedge clk) begin
    blk_data <= smp_data;
  end

  // Effective thresholds
  always_comb begin
    thr_high = (cfg_thr_rise == 8'd0) ? 8'd1 : cfg_thr_rise;
    thr_low = (cfg_thr_fall < thr_high) ? cfg_thr_fall : thr_high - 8'd1;
  end

  always_ff @(posedge clk) begin
    thr_high_q <= thr_high;
    thr_low_q <= thr_low;
  end

  // Sample events
  always_ff @(posedge clk) begin
    for (int i = 0; i < SAMPLES; i++) begin
      event_high[i] <= blk_data[8*i +: 8] >= thr_high_q;
      event_low[i] <= blk_data[8*i +: 8] <= thr_low_q;
    end
    event_samples <= blk_data;
    event_thr_high <= thr_high_q;
    event_thr_low <= thr_low_q;
  end

  // Kept sample -1 and its flag
  // Both are taken from this stage's own copy of the previous block, so the
  // flag is exactly the previous block's valid bit and reset clears it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_valid <= 1'b0;
      event_kept <= 1'b0;
    end else begin
      event_valid <= blk_valid;
      event_kept <= event_valid;
    end
  end

  always_ff @(posedge clk) begin
    event_previous <= event_samples[8*SAMPLES-1 -: 8];
  end

endmodule
