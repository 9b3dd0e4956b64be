// Hysteresis, threshold crossings and slot compaction
//
// The first stage forms, for every sample, whether an event occurred at or
// before it and the level of the last such event, without the state carried
// from the previous block. The second stage applies that state, marks the
// crossings and counts the crossings ahead of each sample as a saturating
// thermometer code. The third stage moves the first four crossings into slots
// with their interpolation operands and counts the dropped ones.
module edge_select
  import cdr_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 event_valid,
  input  logic                 event_kept,
  input  logic [SAMPLES-1:0]   event_high,
  input  logic [SAMPLES-1:0]   event_low,
  input  logic [8*SAMPLES-1:0] event_samples,
  input  logic [7:0]           event_previous,
  input  logic [7:0]           event_thr_high,
  input  logic [7:0]           event_thr_low,
  input  logic                 fetch_req,
  input  logic                 fetch_write,
  input  logic [15:0]          fetch_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]          fetch_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                 edge_fetch_done,
  output logic                 edge_fetch_refused,
  output logic [31:0]          edge_fetch_rdata,
  output logic                 select_valid,
  output logic [SLOTS-1:0]     slot_valid,
  output logic [SLOTS-1:0]     slot_rise,
  output logic [4*SLOTS-1:0]   slot_index,
  output logic [8*SLOTS-1:0]   slot_a,
  output logic [8*SLOTS-1:0]   slot_b,
  output logic [8*SLOTS-1:0]   slot_thr
);

  localparam logic [15:0] DROPPED_ADDR = 16'h4000;

  logic [SAMPLES-1:0]   seen;
  logic [SAMPLES-1:0]   last_high;
  logic [SAMPLES-1:0]   next_seen;
  logic [SAMPLES-1:0]   next_last_high;
  logic                 prefix_valid;
  logic                 prefix_kept;
  logic [SAMPLES-1:0]   prefix_seen;
  logic [SAMPLES-1:0]   prefix_last_high;
  logic [SAMPLES-1:0]   prefix_high;
  logic [SAMPLES-1:0]   prefix_low;
  logic [8*SAMPLES-1:0] prefix_samples;
  logic [7:0]           prefix_previous;
  logic [7:0]           prefix_thr_high;
  logic [7:0]           prefix_thr_low;

  logic                 state_high;
  logic [SAMPLES-1:0]   before_high;
  logic [SAMPLES-1:0]   crossing;
  logic [SLOTS:1]       count [0:SAMPLES-1];
  logic [SLOTS:1]       next_count [0:SAMPLES-1];
  logic                 cross_valid;
  logic [SAMPLES-1:0]   cross_hit;
  logic [SAMPLES-1:0]   cross_rise;
  logic [SLOTS:1]       cross_ahead [0:SAMPLES-1];
  logic [8*SAMPLES-1:0] cross_samples;
  logic [7:0]           cross_previous;
  logic [7:0]           cross_thr_high;
  logic [7:0]           cross_thr_low;

  logic [SAMPLES-1:0]   chosen [0:SLOTS-1];
  logic [SAMPLES-1:0]   dropped;
  logic [2:0]           dropped_quad [0:SAMPLES/4-1];
  logic [4:0]           dropped_total;
  logic [4:0]           dropped_q;
  logic [8:0]           dropped_sum;
  logic [7:0]           dropped_low;
  logic                 dropped_carry;
  logic [23:0]          dropped_high;
  logic                 dropped_full;
  logic [31:0]          dropped_count;
  logic                 fetch_hit;
  logic                 fetch_now;
  logic                 fetch_wait;
  logic                 fetch_wait_write;

  logic [SLOTS-1:0]     next_valid;
  logic [SLOTS-1:0]     next_rise;
  logic [3:0]           next_index [0:SLOTS-1];
  logic [7:0]           next_a [0:SLOTS-1];
  logic [7:0]           next_b [0:SLOTS-1];

  // Combine two saturating thermometer counts, the earlier one first
  function automatic logic [SLOTS:1] add_count(input logic [SLOTS:1] earlier,
                                               input logic [SLOTS:1] later);
    logic [SLOTS:0] left;
    logic [SLOTS:0] right;
    left = {earlier, 1'b1};
    right = {later, 1'b1};
    add_count = '0;
    for (int total = 1; total <= SLOTS; total++) begin
      for (int part = 0; part <= total; part++) begin
        add_count[total] = add_count[total] | (left[part] & right[total-part]);
      end
    end
  endfunction

  // Event prefix within the block
  always_comb begin
    seen = event_high | event_low;
    last_high = event_high;
    for (int step = 1; step < SAMPLES; step = step * 2) begin
      next_seen = seen;
      next_last_high = last_high;
      for (int i = step; i < SAMPLES; i++) begin
        next_seen[i] = seen[i] | seen[i-step];
        next_last_high[i] = seen[i] ? last_high[i] : last_high[i-step];
      end
      seen = next_seen;
      last_high = next_last_high;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefix_valid <= 1'b0;
    end else begin
      prefix_valid <= event_valid;
    end
  end

  always_ff @(posedge clk) begin
    prefix_kept <= event_kept;
    prefix_seen <= seen;
    prefix_last_high <= last_high;
    prefix_high <= event_high;
    prefix_low <= event_low;
    prefix_samples <= event_samples;
    prefix_previous <= event_previous;
    prefix_thr_high <= event_thr_high;
    prefix_thr_low <= event_thr_low;
  end

  // Crossings against the carried state
  always_comb begin
    for (int i = 0; i < SAMPLES; i++) begin
      if (i == 0) begin
        before_high[i] = state_high;
      end else begin
        before_high[i] = prefix_seen[i-1] ? prefix_last_high[i-1] : state_high;
      end
      crossing[i] = prefix_valid & ((prefix_high[i] & ~before_high[i]) | (prefix_low[i] & before_high[i]));
    end
    crossing[0] = crossing[0] & prefix_kept;
  end

  // Hysteresis state across blocks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_high <= 1'b0;
    end else if (prefix_valid && prefix_seen[SAMPLES-1]) begin
      state_high <= prefix_last_high[SAMPLES-1];
    end
  end

  // Crossings ahead of each sample
  always_comb begin
    for (int i = 0; i < SAMPLES; i++) begin
      count[i] = (i == 0) ? '0 : {{(SLOTS-1){1'b0}}, crossing[i-1]};
    end
    for (int step = 1; step < SAMPLES; step = step * 2) begin
      next_count = count;
      for (int i = step; i < SAMPLES; i++) begin
        next_count[i] = add_count(count[i-step], count[i]);
      end
      count = next_count;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cross_valid <= 1'b0;
      cross_hit <= '0;
    end else begin
      cross_valid <= prefix_valid;
      cross_hit <= crossing;
    end
  end

  always_ff @(posedge clk) begin
    cross_rise <= prefix_high;
    cross_ahead <= count;
    cross_samples <= prefix_samples;
    cross_previous <= prefix_previous;
    cross_thr_high <= prefix_thr_high;
    cross_thr_low <= prefix_thr_low;
  end

  // Slot choice
  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      for (int i = 0; i < SAMPLES; i++) begin
        if (k == 0) begin
          chosen[k][i] = cross_hit[i] & ~cross_ahead[i][1];
        end else begin
          chosen[k][i] = cross_hit[i] & cross_ahead[i][k] & ~cross_ahead[i][k+1];
        end
      end
    end
    for (int i = 0; i < SAMPLES; i++) begin
      dropped[i] = cross_hit[i] & cross_ahead[i][SLOTS];
    end
  end

  // Slot operands
  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      next_valid[k] = |chosen[k];
      next_rise[k] = |(chosen[k] & cross_rise);
      next_index[k] = '0;
      next_a[k] = '0;
      next_b[k] = '0;
      for (int i = 0; i < SAMPLES; i++) begin
        next_index[k] = next_index[k] | ({4{chosen[k][i]}} & 4'(i));
        next_b[k] = next_b[k] | ({8{chosen[k][i]}} & cross_samples[8*i +: 8]);
        if (i == 0) begin
          next_a[k] = next_a[k] | ({8{chosen[k][i]}} & cross_previous);
        end else begin
          next_a[k] = next_a[k] | ({8{chosen[k][i]}} & cross_samples[8*(i-1) +: 8]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      slot_valid <= '0;
    end else begin
      select_valid <= cross_valid;
      slot_valid <= next_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < SLOTS; k++) begin
      slot_rise[k] <= next_rise[k];
      slot_index[4*k +: 4] <= next_index[k];
      slot_a[8*k +: 8] <= next_a[k];
      slot_b[8*k +: 8] <= next_b[k];
      slot_thr[8*k +: 8] <= next_rise[k] ? cross_thr_high : cross_thr_low;
    end
  end

  // Dropped-edge count
  // The count is split at bit 8 and the carry into the upper part is
  // registered, which keeps the 32-bit add out of one cycle. At most 12 edges
  // drop a block, so a carry is never pending two cycles in a row, and a fetch
  // that meets a pending carry is answered one cycle later.
  always_comb begin
    for (int q = 0; q < SAMPLES / 4; q++) begin
      dropped_quad[q] = 3'(dropped[4*q]) + 3'(dropped[4*q+1]) + 3'(dropped[4*q+2]) + 3'(dropped[4*q+3]);
    end
    dropped_total = (5'(dropped_quad[0]) + 5'(dropped_quad[1])) + (5'(dropped_quad[2]) + 5'(dropped_quad[3]));
    dropped_sum = {1'b0, dropped_low} + {4'd0, dropped_q};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped_q <= '0;
      dropped_low <= '0;
      dropped_carry <= 1'b0;
      dropped_high <= '0;
      dropped_full <= 1'b0;
    end else begin
      dropped_q <= dropped_total;
      if (!dropped_full) begin
        dropped_low <= dropped_sum[7:0];
        dropped_carry <= dropped_sum[8];
      end
      if (dropped_carry) begin
        dropped_high <= dropped_high + 24'd1;
        dropped_full <= dropped_full | (&dropped_high);
      end
    end
  end

  assign dropped_count = dropped_full ? '1 : {dropped_high, dropped_low};

  // Fetch answer
  assign fetch_hit = fetch_req && fetch_addr == DROPPED_ADDR;
  assign fetch_now = (fetch_hit || fetch_wait) && !dropped_carry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_wait <= 1'b0;
      fetch_wait_write <= 1'b0;
      edge_fetch_done <= 1'b0;
      edge_fetch_refused <= 1'b0;
      edge_fetch_rdata <= '0;
    end else begin
      fetch_wait <= (fetch_hit || fetch_wait) && dropped_carry;
      if (fetch_hit) begin
        fetch_wait_write <= fetch_write;
      end
      edge_fetch_done <= fetch_now;
      if (fetch_now && !(fetch_hit ? fetch_write : fetch_wait_write)) begin
        edge_fetch_refused <= 1'b0;
        edge_fetch_rdata <= dropped_count;
      end else begin
        edge_fetch_refused <= fetch_now;
        edge_fetch_rdata <= '0;
      end
    end
  end

endmodule
