// NCO phase and deviation registers
module nco
  import cdr_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      load,
  input  logic [PHASE_W-1:0]        cfg_load_phase,
  input  logic [PHASE_W-1:0]        nco_step,
  input  logic signed [PHASE_W:0]   loop_prop,
  input  logic signed [PHASE_W+1:0] freq_offset,
  output logic [PHASE_W-1:0]        nco_phase,
  output logic [PHASE_W-1:0]        nco_dev
);

  localparam int DEV_W = PHASE_W + 7;
  localparam logic signed [DEV_W-1:0] DEV_MAX = DEV_W'((1 << (PHASE_W - 1)) - 1);
  localparam logic signed [DEV_W-1:0] DEV_MIN = -DEV_W'(1 << (PHASE_W - 1));

  // Deviation, 16 (F - fref) + prop saturated
  logic signed [DEV_W-1:0]   dev_wide;
  logic signed [PHASE_W-1:0] dev_next;

  assign dev_wide = (DEV_W'(freq_offset) <<< 4) + DEV_W'(loop_prop);

  always_comb begin
    if (dev_wide > DEV_MAX) begin
      dev_next = PHASE_W'(DEV_MAX);
    end else if (dev_wide < DEV_MIN) begin
      dev_next = PHASE_W'(DEV_MIN);
    end else begin
      dev_next = PHASE_W'(dev_wide);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nco_phase <= '0;
      nco_dev <= '0;
    end else if (load) begin
      nco_phase <= cfg_load_phase;
      nco_dev <= '0;
    end else begin
      nco_phase <= nco_phase + nco_step;
      nco_dev <= dev_next;
    end
  end

endmodule
