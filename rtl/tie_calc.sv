// Edge phase, TIE record and histogram hits for the delayed edge word.
// The first stage compresses, for each slot, the twelve shifted rows of pos * F and one row of psi
// scaled by 256 with the rounding constant to a carry-save pair. The second adds the pair, which
// gives the edge phase e in bits 31:8. The third stage is the partition's record output register,
// and the hits leave with it.
module tie_calc
  import cdr_pkg::PHASE_W, cdr_pkg::SLOTS, cdr_pkg::TIE_W, cdr_pkg::EDGE_W, cdr_pkg::REC_W;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic [PHASE_W-1:0] psi,
  input  logic [PHASE_W-1:0] psi_freq,
  input  logic [EDGE_W-1:0]  dly_word,
  input  logic               dly_fresh,
  input  logic               cfg_valid,
  input  logic               bist_active,
  output logic [REC_W-1:0]   tie_rec,
  output logic               tie_rec_valid,
  output logic [SLOTS-1:0]   hit_valid,
  output logic [7*SLOTS-1:0] hit_bin
);

  localparam int POS_W = 12;
  localparam int ROWS = POS_W + 1;
  localparam int SUM_W = PHASE_W + 8;
  localparam int MAX_LEVELS = 6;

  typedef logic [ROWS-1:0][SUM_W-1:0] rows_t;
  typedef logic [1:0][SUM_W-1:0] pair_t;

  // Carry-save compression to two rows
  function automatic pair_t compress(input rows_t rows);
    int remaining;
    remaining = ROWS;
    for (int level = 0; level < MAX_LEVELS; level++) begin
      if (remaining > 2) begin
        for (int g = 0; g < ROWS / 3; g++) begin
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

  // Slot fields
  logic [SLOTS-1:0]             edge_valid;
  logic [SLOTS-1:0]             edge_rising;
  logic [SLOTS-1:0][POS_W-1:0] edge_pos;

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      edge_valid[k] = dly_word[16*k + 15];
      edge_rising[k] = dly_word[16*k + 14];
      edge_pos[k] = dly_word[16*k + 2 +: POS_W];
    end
  end

  // Edge phase in carry-save form
  rows_t                  phase_rows [SLOTS];
  pair_t [SLOTS-1:0]      phase_pair;
  logic [SLOTS-1:0]       valid_1;
  logic [SLOTS-1:0]       rising_1;
  logic                   fresh_1;

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      for (int i = 0; i < POS_W; i++) begin
        phase_rows[k][i] = edge_pos[k][i] ? SUM_W'(psi_freq) << i : '0;
      end
      phase_rows[k][POS_W] = {psi, 8'd128};
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < SLOTS; k++) begin
      phase_pair[k] <= compress(phase_rows[k]);
    end
    rising_1 <= edge_rising;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_1 <= '0;
      fresh_1 <= 1'b0;
    end else begin
      valid_1 <= edge_valid;
      fresh_1 <= dly_fresh;
    end
  end

  // Edge phase
  logic [SLOTS-1:0][SUM_W-1:0]   phase_sum;
  logic [SLOTS-1:0][PHASE_W-1:0] edge_phase;
  logic [SLOTS-1:0]              valid_2;
  logic [SLOTS-1:0]              rising_2;
  logic                          fresh_2;

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      phase_sum[k] = prefix_add(phase_pair[k][0], phase_pair[k][1]);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < SLOTS; k++) begin
      edge_phase[k] <= phase_sum[k][SUM_W-1:8];
    end
    rising_2 <= rising_1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_2 <= '0;
      fresh_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
      fresh_2 <= fresh_1;
    end
  end

  // Settling after configuration or BIST
  // A restart of the delay line at the end of BIST clears its fresh flag one
  // cycle late, and the flag then takes two more stages to get here, so
  // records stay invalid for four cycles after the enables return.
  logic       enabled;
  logic [2:0] settle;

  assign enabled = cfg_valid & ~bist_active;

  always_ff @(posedge clk) begin
    if (!rst_n || !enabled) begin
      settle <= '0;
    end else if (settle != 3'd4) begin
      settle <= settle + 3'd1;
    end
  end

  // Record and hits
  logic             record_valid;
  logic [SLOTS-1:0] slot_valid;

  assign record_valid = fresh_2 & enabled & (settle == 3'd4);
  assign slot_valid = valid_2 & {SLOTS{record_valid}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tie_rec <= '0;
      tie_rec_valid <= 1'b0;
      hit_valid <= '0;
      hit_bin <= '0;
    end else begin
      tie_rec_valid <= record_valid;
      hit_valid <= slot_valid;
      for (int k = 0; k < SLOTS; k++) begin
        tie_rec[16*k +: 16] <= slot_valid[k] ? {1'b1, rising_2[k], edge_phase[k][PHASE_W-1 -: TIE_W]} : 16'd0;
        hit_bin[7*k +: 7] <= {~edge_phase[k][PHASE_W-1], edge_phase[k][PHASE_W-2 -: 6]};
      end
    end
  end

endmodule
