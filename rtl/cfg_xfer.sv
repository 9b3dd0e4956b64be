// Configuration transfer from the ring domain to the core domain. The ring side
// copies the configuration and the pending commands into a launch register and
// holds it under a four-phase request and acknowledge, and the core side takes
// it whole once it sees the synchronized request. A transfer starts on a send
// request, at ring reset release and whenever the core reports itself
// unconfigured; command bits stay pending until their transfer is acknowledged.
module cfg_xfer #(
  parameter int               WIDTH = 1,
  parameter int               COMMANDS = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic                clk_ring,
  input  logic                rst_ring_n,
  input  logic [WIDTH-1:0]    ring_config,
  input  logic [COMMANDS-1:0] ring_command,
  input  logic                ring_send,
  output logic                ring_core_reset,
  output logic                ring_core_ready,
  output logic                ring_configured,
  input  logic                clk_core,
  input  logic                rst_core_n,
  output logic [WIDTH-1:0]    core_config,
  output logic [COMMANDS-1:0] core_command,
  output logic                core_landed,
  output logic                cfg_valid,
  output logic                cfg_restart
);

  logic [1:0]          core_state;
  logic                core_running;
  logic                core_valid;
  logic                ack_sync;
  logic                req_q;
  logic                flight_q;
  logic                dirty_q;
  logic [COMMANDS-1:0] pending_q;
  logic [COMMANDS-1:0] again_q;
  logic [COMMANDS-1:0] flying;
  logic [WIDTH-1:0]    launch_config_q;
  logic [COMMANDS-1:0] launch_command_q;
  logic                launch;
  logic                acknowledged;
  logic                finish;
  logic                req_sync;
  logic                ack_q;
  logic                land;

  // Core state seen from the ring
  cdc_sync #(
    .WIDTH(2)
  ) u_core_state (
    .clk(clk_ring),
    .rst_n(rst_ring_n),
    .d({rst_core_n, cfg_valid}),
    .q(core_state)
  );

  cdc_sync #(
    .WIDTH(1)
  ) u_ack (
    .clk(clk_ring),
    .rst_n(rst_ring_n),
    .d(ack_q),
    .q(ack_sync)
  );

  assign core_running = core_state[1];
  assign core_valid = core_state[0];
  assign ring_core_reset = !core_running;
  assign ring_core_ready = core_running && core_valid;
  assign ring_configured = core_running && core_valid && !flight_q && !dirty_q;

  // Ring handshake
  // Both synchronizers leave ring reset together, so core_running stays low
  // until ack_sync shows the true acknowledge and no launch meets a stale one.
  assign launch = !flight_q && !ack_sync && core_running && (dirty_q || !core_valid);
  assign acknowledged = req_q && ack_sync;
  assign finish = flight_q && !req_q && !ack_sync;

  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      req_q <= 1'b0;
      flight_q <= 1'b0;
    end else if (launch) begin
      req_q <= 1'b1;
      flight_q <= 1'b1;
    end else if (acknowledged) begin
      req_q <= 1'b0;
    end else if (finish) begin
      flight_q <= 1'b0;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      dirty_q <= 1'b1;
    end else if (launch) begin
      dirty_q <= ring_send || |ring_command;
    end else begin
      dirty_q <= dirty_q || ring_send || |ring_command;
    end
  end

  // Pending commands
  // A command repeated while its bit is in flight is kept for the next transfer.
  assign flying = req_q ? launch_command_q : (launch ? pending_q : '0);

  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      pending_q <= '0;
      again_q <= '0;
    end else if (acknowledged) begin
      pending_q <= (pending_q & ~launch_command_q) | again_q | ring_command;
      again_q <= '0;
    end else begin
      pending_q <= pending_q | ring_command;
      again_q <= again_q | (ring_command & flying);
    end
  end

  // The launch register has no reset, so a ring reset never changes it under a
  // request that the core may still be sampling.
  always_ff @(posedge clk_ring) begin
    if (launch) begin
      launch_config_q <= ring_config;
      launch_command_q <= pending_q;
    end
  end

  // Core capture
  cdc_sync #(
    .WIDTH(1)
  ) u_req (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .d(req_q),
    .q(req_sync)
  );

  assign land = req_sync && !ack_q;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      ack_q <= 1'b0;
      cfg_valid <= 1'b0;
      cfg_restart <= 1'b0;
      core_landed <= 1'b0;
      core_command <= '0;
    end else begin
      ack_q <= req_sync;
      cfg_valid <= cfg_valid || land;
      cfg_restart <= land && !cfg_valid;
      core_landed <= land;
      core_command <= (land && cfg_valid) ? launch_command_q : '0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_config <= RESET_VALUE;
    end else if (land) begin
      core_config <= launch_config_q;
    end
  end

endmodule
