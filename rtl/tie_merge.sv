// TIE record merge at the north pins
module tie_merge
  import cdr_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [CHANNELS*REC_W-1:0]  tie_rec,
  input  logic [CHANNELS-1:0]        tie_rec_valid,
  input  logic                       cfg_valid,
  input  logic                       bist_running,
  output logic [CHANNELS*REC_W-1:0]  tie_data,
  output logic                       tie_valid
);

  always_ff @(posedge clk) begin
    tie_data <= tie_rec;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tie_valid <= 1'b0;
    end else begin
      tie_valid <= &tie_rec_valid & cfg_valid & !bist_running;
    end
  end

endmodule
