// Register block of the top node: ring node, configuration and fetch transfers
// and the BIST status. NCO_LOAD and BIST_CTRL need the core and are refused on
// the header while it is in reset or not yet configured since.
module top_regs (
  input  logic        clk_ring,
  input  logic        rst_ring_n,
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic [15:0] ring_in,
  input  logic        ring_in_frame,
  output logic [15:0] ring_out,
  output logic        ring_out_frame,
  output logic        cfg_valid,
  output logic        cfg_restart,
  output logic [2:0]  cfg_lane,
  output logic [3:0]  cfg_kp,
  output logic [3:0]  cfg_ki,
  output logic [23:0] cfg_load_phase,
  output logic [23:0] cfg_load_freq,
  output logic [6:0]  cfg_delay,
  output logic        cmd_nco_load,
  output logic        cmd_bist_start,
  output logic        fetch_req,
  output logic        fetch_write,
  output logic [15:0] fetch_addr,
  output logic [31:0] fetch_wdata,
  input  logic        fetch_done,
  input  logic        fetch_refused,
  input  logic [31:0] fetch_rdata,
  input  logic        bist_done_core,
  input  logic        bist_fail_core,
  output logic        bist_done,
  output logic        bist_fail
);

  localparam int CONFIG_W = 3 + 4 + 4 + 24 + 24 + 7;

  localparam logic [8:0] ADDR_ID = 9'h000;
  localparam logic [8:0] ADDR_STATUS = 9'h001;
  localparam logic [8:0] ADDR_FETCH_ADDR = 9'h002;
  localparam logic [8:0] ADDR_FETCH_WDATA = 9'h003;
  localparam logic [8:0] ADDR_FETCH_DATA = 9'h004;
  localparam logic [8:0] ADDR_LANE = 9'h010;
  localparam logic [8:0] ADDR_LOOP_GAIN = 9'h011;
  localparam logic [8:0] ADDR_LOAD_PHASE = 9'h012;
  localparam logic [8:0] ADDR_LOAD_FREQ = 9'h013;
  localparam logic [8:0] ADDR_DELAY = 9'h014;
  localparam logic [8:0] ADDR_NCO_LOAD = 9'h015;
  localparam logic [8:0] ADDR_BIST_CTRL = 9'h016;

  localparam logic [3:0] KP_RESET = 4'd3;
  localparam logic [3:0] KI_RESET = 4'd11;
  localparam logic [23:0] LOAD_FREQ_RESET = 24'h40_0000;
  localparam logic [CONFIG_W-1:0] CONFIG_RESET = {cdr_pkg::DELAY_RESET, LOAD_FREQ_RESET, 24'd0, KI_RESET, KP_RESET, 3'd0};

  logic [8:0]          check_addr;
  logic                check_write;
  logic                check_refuse;
  logic [8:0]          bus_addr;
  logic [31:0]         bus_rdata;
  logic                bus_write;
  logic [31:0]         bus_wdata;
  logic [2:0]          lane_q;
  logic [3:0]          kp_q;
  logic [3:0]          ki_q;
  logic [23:0]         load_phase_q;
  logic [23:0]         load_freq_q;
  logic [6:0]          delay_q;
  logic                write_lane;
  logic                write_gain;
  logic                write_phase;
  logic                write_freq;
  logic                write_delay;
  logic [1:0]          command;
  logic                send;
  logic [CONFIG_W-1:0] config_bundle;
  logic [CONFIG_W-1:0] core_config;
  logic [1:0]          core_command;
  /* verilator lint_off UNUSEDSIGNAL */
  logic                core_landed;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                core_reset;
  logic                core_ready;
  logic                configured;
  logic [31:0]         reg_fetch_addr;
  logic [31:0]         reg_fetch_wdata;
  logic [31:0]         reg_fetch_data;
  logic                fetch_busy;
  logic                fetch_complete;
  logic                fetch_failed;
  logic [1:0]          bist_sync;
  logic [1:0]          bist_done_history;
  logic                bist_fail_history;
  logic                bist_shown;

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
        ADDR_NCO_LOAD: check_refuse = !core_ready;
        ADDR_BIST_CTRL: check_refuse = !core_ready;
        default: check_refuse = 1'b0;
      endcase
    end
  end

  // Write decode
  assign write_lane = bus_write && bus_addr == ADDR_LANE;
  assign write_gain = bus_write && bus_addr == ADDR_LOOP_GAIN;
  assign write_phase = bus_write && bus_addr == ADDR_LOAD_PHASE;
  assign write_freq = bus_write && bus_addr == ADDR_LOAD_FREQ;
  assign write_delay = bus_write && bus_addr == ADDR_DELAY;

  assign command[0] = bus_write && bus_addr == ADDR_NCO_LOAD && bus_wdata[0];
  assign command[1] = bus_write && bus_addr == ADDR_BIST_CTRL && bus_wdata[0];
  assign send = write_lane || write_gain || write_phase || write_freq || write_delay;

  // Configuration registers
  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      lane_q <= '0;
      kp_q <= KP_RESET;
      ki_q <= KI_RESET;
      load_phase_q <= '0;
      load_freq_q <= LOAD_FREQ_RESET;
      delay_q <= cdr_pkg::DELAY_RESET;
    end else begin
      if (write_lane) begin
        lane_q <= bus_wdata[2:0];
      end
      if (write_gain) begin
        kp_q <= bus_wdata[3:0];
        ki_q <= bus_wdata[11:8];
      end
      if (write_phase) begin
        load_phase_q <= bus_wdata[23:0];
      end
      if (write_freq) begin
        load_freq_q <= {1'b0, bus_wdata[22:0]};
      end
      if (write_delay) begin
        delay_q <= bus_wdata[6:0];
      end
    end
  end

  // Read mux
  always_comb begin
    case (bus_addr)
      ADDR_ID: bus_rdata = 32'h4743_0100;
      ADDR_STATUS: bus_rdata = {27'd0, fetch_failed, fetch_complete, fetch_busy, configured, core_reset};
      ADDR_FETCH_ADDR: bus_rdata = reg_fetch_addr;
      ADDR_FETCH_WDATA: bus_rdata = reg_fetch_wdata;
      ADDR_FETCH_DATA: bus_rdata = reg_fetch_data;
      ADDR_LANE: bus_rdata = {29'd0, lane_q};
      ADDR_LOOP_GAIN: bus_rdata = {20'd0, ki_q, 4'd0, kp_q};
      ADDR_LOAD_PHASE: bus_rdata = {8'd0, load_phase_q};
      ADDR_LOAD_FREQ: bus_rdata = {8'd0, load_freq_q};
      ADDR_DELAY: bus_rdata = {25'd0, delay_q};
      default: bus_rdata = '0;
    endcase
  end

  // Configuration transfer
  assign config_bundle = {delay_q, load_freq_q, load_phase_q, ki_q, kp_q, lane_q};

  cfg_xfer #(
    .WIDTH(CONFIG_W),
    .COMMANDS(2),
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

  assign cfg_lane = core_config[2:0];
  assign cfg_kp = core_config[6:3];
  assign cfg_ki = core_config[10:7];
  assign cfg_load_phase = core_config[34:11];
  assign cfg_load_freq = core_config[58:35];
  assign cfg_delay = core_config[65:59];
  assign cmd_nco_load = core_command[0];
  assign cmd_bist_start = core_command[1];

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

  // BIST status
  // Done and fail change in the same core cycle, but their synchronizers can
  // resolve a ring cycle apart. The pins show done once it has been high for
  // three ring cycles and take fail from the middle one, where it has settled,
  // and hold it until done falls, so bist_fail is valid whenever bist_done is.
  cdc_sync #(
    .WIDTH(2)
  ) u_bist (
    .clk(clk_ring),
    .rst_n(rst_ring_n),
    .d({bist_done_core, bist_fail_core}),
    .q(bist_sync)
  );

  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      bist_done_history <= '0;
      bist_fail_history <= 1'b0;
    end else begin
      bist_done_history <= {bist_done_history[0], bist_sync[1]};
      bist_fail_history <= bist_sync[0];
    end
  end

  assign bist_shown = bist_sync[1] && bist_done_history[0] && bist_done_history[1];

  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      bist_done <= bist_shown;
      bist_fail <= bist_shown && (bist_done ? bist_fail : bist_fail_history);
    end
  end

endmodule
