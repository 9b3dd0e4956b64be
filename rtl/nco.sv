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

  // Kogge-Stone adder
  function automatic logic [DEV_W-1:0] prefix_add(input logic [DEV_W-1:0] a, input logic [DEV_W-1:0] b);
    logic [DEV_W-1:0] propagate;
    logic [DEV_W-1:0] group_generate;
    logic [DEV_W-1:0] group_propagate;
    propagate = a ^ b;
    group_generate = a & b;
    group_propagate = propagate;
    for (int span = 1; span < DEV_W; span = span * 2) begin
      for (int i = DEV_W - 1; i >= span; i--) begin
        group_generate[i] = group_generate[i] | (group_propagate[i] & group_generate[i - span]);
        group_propagate[i] = group_propagate[i] & group_propagate[i - span];
      end
    end
    return propagate ^ {group_generate[DEV_W-2:0], 1'b0};
  endfunction

  // Phase, P + 16 F + prop modulo 2^24
  logic [PHASE_W-1:0] phase_next;

  assign phase_next = PHASE_W'(prefix_add(DEV_W'(nco_phase), DEV_W'(nco_step)));

  // Deviation, 16 (F - fref) + prop saturated
  // The sum fits 24 bits when its bits 30:23 agree; otherwise its sign picks the limit.
  logic signed [DEV_W-1:0]   dev_wide;
  logic                      dev_fits;
  logic signed [PHASE_W-1:0] dev_next;

  assign dev_wide = prefix_add(DEV_W'(freq_offset) << 4, DEV_W'(loop_prop));
  assign dev_fits = dev_wide[DEV_W-1:PHASE_W-1] == '0 || dev_wide[DEV_W-1:PHASE_W-1] == '1;

  always_comb begin
    if (dev_fits) begin
      dev_next = dev_wide[PHASE_W-1:0];
    end else if (dev_wide[DEV_W-1]) begin
      dev_next = PHASE_W'(DEV_MIN);
    end else begin
      dev_next = PHASE_W'(DEV_MAX);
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
      nco_phase <= phase_next;
      nco_dev <= dev_next;
    end
  end

endmodule
