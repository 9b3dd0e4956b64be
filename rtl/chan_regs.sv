// Register block of a channel partition: ring node, configuration and fetch
// transfers. A command is refused on the header while the core is in reset or
// not yet configured since, and a fetch while the core is in reset or another
// fetch is busy. A refused write changes nothing, so HIST_CTRL and CAPTURE_CTRL
// are refused whole.
module chan_regs #(
  parameter int TAPS = cdr_pkg::TAPS
) (
  input  logic                                clk_ring,
  input  logic                                rst_ring_n,
  input  logic                                clk_core,
  input  logic                                rst_core_n,
  input  logic [15:0]                         ring_in,
  input  logic                                ring_in_frame,
  output logic [15:0]                         ring_out,
  output logic                                ring_out_frame,
  output logic                                cfg_valid,
  output logic                                cfg_restart,
  output logic [7:0]                          cfg_thr_rise,
  output logic [7:0]                          cfg_thr_fall,
  output logic [23:0]                         cfg_offset,
  output logic [cdr_pkg::COEF_W*(TAPS-1)-1:0] cfg_coef,
  output logic                                cfg_hist_freeze,
  output logic                                cfg_cap_arm,
  output logic                                cfg_edge_freeze,
  output logic                                cmd_hist_clear,
  output logic                                cmd_cap_release0,
  output logic                                cmd_cap_release1,
  output logic                                fetch_req,
  output logic                                fetch_write,
  output logic [15:0]                         fetch_addr,
  output logic [31:0]                         fetch_wdata,
  input  logic                                fetch_done,
  input  logic                                fetch_refused,
  input  logic [31:0]                         fetch_rdata
);

  localparam int COEF_W = cdr_pkg::COEF_W;
  localparam int COEFS = TAPS - 1;
  localparam int CONFIG_W = 8 + 8 + 24 + 3 + COEF_W * COEFS;

  localparam logic [8:0] ADDR_ID = 9'h000;
  localparam logic [8:0] ADDR_STATUS = 9'h001;
  localparam logic [8:0] ADDR_FETCH_ADDR = 9'h002;
  localparam logic [8:0] ADDR_FETCH_WDATA = 9'h003;
  localparam logic [8:0] ADDR_FETCH_DATA = 9'h004;
  localparam logic [8:0] ADDR_THRESH = 9'h010;
  localparam logic [8:0] ADDR_OFFSET = 9'h011;
  localparam logic [8:0] ADDR_HIST_CTRL = 9'h012;
  localparam logic [8:0] ADDR_CAPTURE_CTRL = 9'h013;
  localparam logic [8:0] ADDR_EDGE_CTRL = 9'h014;
  localparam logic [8:0] ADDR_COEF_COMMIT = 9'h015;
  localparam logic [8:0] ADDR_COEF_SHADOW = 9'h020;
  localparam logic [8:0] ADDR_COEF_ACTIVE = 9'h030;

  localparam logic [7:0] THR_RISE_RESET = 8'd144;
  localparam logic [7:0] THR_FALL_RESET = 8'd112;
  localparam logic [CONFIG_W-1:0] CONFIG_RESET = {{(CONFIG_W - 16){1'b0}}, THR_FALL_RESET, THR_RISE_RESET};

  logic [8:0]                check_addr;
  logic                      check_write;
  logic                      check_refuse;
  logic [8:0]                bus_addr;
  logic [31:0]               bus_rdata;
  logic                      bus_write;
  logic [31:0]               bus_wdata;
  logic [7:0]                thr_rise_q;
  logic [7:0]                thr_fall_q;
  logic [23:0]               offset_q;
  logic                      hist_freeze_q;
  logic                      cap_arm_q;
  logic                      edge_freeze_q;
  logic [COEF_W-1:0]         shadow_q [COEFS];
  logic [COEF_W-1:0]         active_q [COEFS];
  logic [COEF_W*COEFS-1:0]   active_flat;
  logic                      write_thresh;
  logic                      write_offset;
  logic                      write_hist;
  logic                      write_capture;
  logic                      write_edge;
  logic                      write_commit;
  logic [2:0]                command;
  logic                      send;
  logic [CONFIG_W-1:0]       config_bundle;
  logic [CONFIG_W-1:0]       core_config;
  logic [2:0]                core_command;
  /* verilator lint_off UNUSEDSIGNAL */
  logic                      core_landed;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                      core_reset;
  logic                      core_ready;
  logic                      configured;
  logic [31:0]               reg_fetch_addr;
  logic [31:0]               reg_fetch_wdata;
  logic [31:0]               reg_fetch_data;
  logic                      fetch_busy;
  logic                      fetch_complete;
  logic                      fetch_failed;

  ring_node u_node (
    .clk_ring(clk_ring),
    .rst_ring_n(rst_ring_n),
    .ring_in(ring_in),
    .ring_in_frame(ring_in_frame),
    .ring_out(ring_out),
    .ring_out_frame(ring_out_frame),
    .check_addr(check_addr),
    .check_write(check_write),
    .check_refuse(check_refuse),
    .bus_addr(bus_addr),
    .bus_rdata(bus_rdata),
    .bus_write(bus_write),
    .bus_wdata(bus_wdata)
  );

  // Refusals
  always_comb begin
    check_refuse = 1'b0;
    if (check_write) begin
      case (check_addr)
        ADDR_FETCH_ADDR: check_refuse = fetch_busy || core_reset;
        ADDR_HIST_CTRL: check_refuse = !core_ready;
        ADDR_CAPTURE_CTRL: check_refuse = !core_ready;
        default: check_refuse = 1'b0;
      endcase
    end
  end

  // Write decode
  assign write_thresh = bus_write && bus_addr == ADDR_THRESH;
  assign write_offset = bus_write && bus_addr == ADDR_OFFSET;
  assign write_hist = bus_write && bus_addr == ADDR_HIST_CTRL;
  assign write_capture = bus_write && bus_addr == ADDR_CAPTURE_CTRL;
  assign write_edge = bus_write && bus_addr == ADDR_EDGE_CTRL;
  assign write_commit = bus_write && bus_addr == ADDR_COEF_COMMIT;

  assign command[0] = write_hist && bus_wdata[1];
  assign command[1] = write_capture && bus_wdata[1];
  assign command[2] = write_capture && bus_wdata[2];
  assign send = write_thresh || write_offset || write_hist || write_capture || write_edge || write_commit;

  // Configuration registers
  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      thr_rise_q <= THR_RISE_RESET;
      thr_fall_q <= THR_FALL_RESET;
      offset_q <= '0;
      hist_freeze_q <= 1'b0;
      cap_arm_q <= 1'b0;
      edge_freeze_q <= 1'b0;
    end else begin
      if (write_thresh) begin
        thr_rise_q <= bus_wdata[7:0];
        thr_fall_q <= bus_wdata[15:8];
      end
      if (write_offset) begin
        offset_q <= bus_wdata[23:0];
      end
      if (write_hist) begin
        hist_freeze_q <= bus_wdata[0];
      end
      if (write_capture) begin
        cap_arm_q <= bus_wdata[0];
      end
      if (write_edge) begin
        edge_freeze_q <= bus_wdata[0];
      end
    end
  end

  // Coefficients, shadow and active
  always_ff @(posedge clk_ring) begin
    for (int m = 0; m < COEFS; m++) begin
      if (!rst_ring_n) begin
        shadow_q[m] <= '0;
        active_q[m] <= '0;
      end else begin
        if (bus_write && bus_addr == ADDR_COEF_SHADOW + 9'(m)) begin
          shadow_q[m] <= bus_wdata[COEF_W-1:0];
        end
        if (write_commit) begin
          active_q[m] <= shadow_q[m];
        end
      end
    end
  end

  always_comb begin
    for (int m = 0; m < COEFS; m++) begin
      active_flat[COEF_W*m +: COEF_W] = active_q[m];
    end
  end

  // Read mux
  always_comb begin
    bus_rdata = '0;
    case (bus_addr)
      ADDR_ID: bus_rdata = 32'h4348_0100 + 32'(TAPS);
      ADDR_STATUS: bus_rdata = {27'd0, fetch_failed, fetch_complete, fetch_busy, configured, core_reset};
      ADDR_FETCH_ADDR: bus_rdata = reg_fetch_addr;
      ADDR_FETCH_WDATA: bus_rdata = reg_fetch_wdata;
      ADDR_FETCH_DATA: bus_rdata = reg_fetch_data;
      ADDR_THRESH: bus_rdata = {16'd0, thr_fall_q, thr_rise_q};
      ADDR_OFFSET: bus_rdata = {8'd0, offset_q};
      ADDR_HIST_CTRL: bus_rdata = {31'd0, hist_freeze_q};
      ADDR_CAPTURE_CTRL: bus_rdata = {31'd0, cap_arm_q};
      ADDR_EDGE_CTRL: bus_rdata = {31'd0, edge_freeze_q};
      default: begin
        for (int m = 0; m < COEFS; m++) begin
          if (bus_addr == ADDR_COEF_SHADOW + 9'(m)) begin
            bus_rdata = {{(32 - COEF_W){1'b0}}, shadow_q[m]};
          end
          if (bus_addr == ADDR_COEF_ACTIVE + 9'(m)) begin
            bus_rdata = {{(32 - COEF_W){1'b0}}, active_q[m]};
          end
        end
      end
    endcase
  end

  // Configuration transfer
  assign config_bundle = {active_flat, edge_freeze_q, cap_arm_q, hist_freeze_q, offset_q, thr_fall_q, thr_rise_q};

  cfg_xfer #(
    .WIDTH(CONFIG_W),
    .COMMANDS(3),
    .RESET_VALUE(CONFIG_RESET)
  ) u_config (
    .clk_ring(clk_ring),
    .rst_ring_n(rst_ring_n),
    .ring_config(config_bundle),
    .ring_command(command),
    .ring_send(send),
    .ring_core_reset(core_reset),
    .ring_core_ready(core_ready),
    .ring_configured(configured),
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .core_config(core_config),
    .core_command(core_command),
    .core_landed(core_landed),
    .cfg_valid(cfg_valid),
    .cfg_restart(cfg_restart)
  );

  assign cfg_thr_rise = core_config[7:0];
  assign cfg_thr_fall = core_config[15:8];
  assign cfg_offset = core_config[39:16];
  assign cfg_hist_freeze = core_config[40];
  assign cfg_cap_arm = core_config[41];
  assign cfg_edge_freeze = core_config[42];
  assign cfg_coef = core_config[CONFIG_W-1:43];
  assign cmd_hist_clear = core_command[0];
  assign cmd_cap_release0 = core_command[1];
  assign cmd_cap_release1 = core_command[2];

  // Fetch transfer
  fetch_xfer u_fetch (
    .clk_ring(clk_ring),
    .rst_ring_n(rst_ring_n),
    .ring_start(bus_write && bus_addr == ADDR_FETCH_ADDR),
    .ring_wdata_load(bus_write && bus_addr == ADDR_FETCH_WDATA),
    .ring_value(bus_wdata),
    .ring_fetch_addr(reg_fetch_addr),
    .ring_fetch_wdata(reg_fetch_wdata),
    .ring_fetch_data(reg_fetch_data),
    .ring_busy(fetch_busy),
    .ring_done(fetch_complete),
    .ring_refused(fetch_failed),
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .fetch_req(fetch_req),
    .fetch_write(fetch_write),
    .fetch_addr(fetch_addr),
    .fetch_wdata(fetch_wdata),
    .fetch_done(fetch_done),
    .fetch_refused(fetch_refused),
    .fetch_rdata(fetch_rdata)
  );

endmodule
