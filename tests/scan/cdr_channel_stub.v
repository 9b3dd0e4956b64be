// Partition stand-in for the top's scan shift: one flop a chain, every other output low
module cdr_channel (
  input          clk_core,
  input          clk_ring,
  input          rst_core_sync_n,
  input          rst_ring_sync_n,
  input  [127:0] smp_data,
  input          smp_valid,
  output [64:0]  edge_out,
  input  [23:0]  bc_phase,
  input  [23:0]  bc_freq,
  input  [23:0]  bc_dev,
  input  [6:0]   bc_delay,
  input          bc_restart,
  output [63:0]  tie_rec,
  output         tie_rec_valid,
  input  [13:0]  bist_cmd,
  output [15:0]  bist_err,
  input  [15:0]  ring_in,
  input          ring_in_frame,
  output [15:0]  ring_out,
  output         ring_out_frame,
  input          test_mode,
  input          scan_en,
  input  [3:0]   scan_in,
  output [3:0]   scan_out
);

  reg [3:0] chain_q;

  always @(posedge clk_core) begin
    chain_q <= scan_in;
  end

  assign scan_out = chain_q;
  assign edge_out = 65'd0;
  assign tie_rec = 64'd0;
  assign tie_rec_valid = 1'b0;
  assign bist_err = 16'd0;
  assign ring_out = 16'd0;
  assign ring_out_frame = 1'b0;

endmodule
