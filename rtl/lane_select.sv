// Clock-lane edge selection toward the loop.
// Each partition's edge stream is gated by LANE.select in a register placed above the partition,
// keeping only the valid rising slots and their positions. The eight gated streams meet in an OR
// tree of two register stages, so every lane reaches the phase detector with the same depth.
module lane_select
  import cdr_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic [2:0]                      cfg_lane,
  input  logic [CHANNELS*(EDGE_W+1)-1:0]  edge_in,
  output logic [SLOTS-1:0]                lane_rise,
  output logic [SLOTS*12-1:0]             lane_pos
);

  localparam int LANE_W = SLOTS * 13;
  localparam int GROUPS = CHANNELS / 4;

  // Gated lane words, slot k as {rise, pos} in bits [13k+12:13k]
  logic [LANE_W-1:0] gate_q [CHANNELS];

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      for (int k = 0; k < SLOTS; k++) begin
        logic [15:0] slot;
        logic        selected;
        slot = edge_in[c*(EDGE_W+1) + 16*k +: 16];
        selected = cfg_lane == 3'(c);
        if (!rst_n) begin
          gate_q[c][13*k + 12] <= 1'b0;
        end else begin
          gate_q[c][13*k + 12] <= selected & slot[15] & slot[14];
        end
        gate_q[c][13*k +: 12] <= selected ? slot[13:2] : 12'd0;
      end
    end
  end

  // OR tree, first stage
  logic [LANE_W-1:0] group_q [GROUPS];

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      group_q[g] <= gate_q[4*g] | gate_q[4*g + 1] | gate_q[4*g + 2] | gate_q[4*g + 3];
    end
  end

  // OR tree, second stage
  logic [LANE_W-1:0] merged_q;

  always_ff @(posedge clk) begin
    merged_q <= group_q[0] | group_q[1];
  end

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      lane_rise[k] = merged_q[13*k + 12];
      lane_pos[12*k +: 12] = merged_q[13*k +: 12];
    end
  end

endmodule
