// Clock-lane edge selection toward the loop.
// Each partition's edge stream is gated by LANE.select in a register placed above the partition,
// keeping only the valid rising slots and their positions, since falling crossings do not steer
// the loop. The eight gated streams meet in an OR tree of two register stages, so every lane
// reaches the phase detector with the same depth.
module lane_select
  import cdr_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  // The partitions' own reset copies, equal to rst_n every cycle: each lane gate sits
  // above its partition, beside that copy, rather than 600 um from the shared one.
  input  logic [CHANNELS-1:0]             rst_lane_n,
  input  logic [2:0]                      cfg_lane,
  // The block valid bit and the zero bits of each slot carry nothing the loop needs.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [CHANNELS*(EDGE_W+1)-1:0]  edge_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SLOTS-1:0]                lane_rise,
  output logic [SLOTS*12-1:0]             lane_pos
);

  localparam int POS_W = SLOTS * 12;
  localparam int GROUPS = CHANNELS / 4;

  // Lane gate
  logic [SLOTS-1:0] gate_rise_q [CHANNELS];
  logic [POS_W-1:0] gate_pos_q [CHANNELS];

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      for (int k = 0; k < SLOTS; k++) begin
        logic [13:0] slot;
        logic        selected;
        slot = edge_in[c*(EDGE_W+1) + 16*k + 2 +: 14];
        selected = cfg_lane == 3'(c);
        if (!rst_lane_n[c]) begin
          gate_rise_q[c][k] <= 1'b0;
        end else begin
          gate_rise_q[c][k] <= selected & slot[13] & slot[12];
        end
        gate_pos_q[c][12*k +: 12] <= selected ? slot[11:0] : 12'd0;
      end
    end
  end

  // OR tree, first stage
  logic [SLOTS-1:0] group_rise_q [GROUPS];
  logic [POS_W-1:0] group_pos_q [GROUPS];

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      if (!rst_n) begin
        group_rise_q[g] <= '0;
      end else begin
        group_rise_q[g] <= gate_rise_q[4*g] | gate_rise_q[4*g + 1] | gate_rise_q[4*g + 2] | gate_rise_q[4*g + 3];
      end
      group_pos_q[g] <= gate_pos_q[4*g] | gate_pos_q[4*g + 1] | gate_pos_q[4*g + 2] | gate_pos_q[4*g + 3];
    end
  end

  // OR tree, second stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_rise <= '0;
    end else begin
      lane_rise <= group_rise_q[0] | group_rise_q[1];
    end
    lane_pos <= group_pos_q[0] | group_pos_q[1];
  end

endmodule
