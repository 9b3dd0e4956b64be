// Posted fetch between the ring and the core. The ring side holds FETCH_ADDR,
// FETCH_WDATA, FETCH_DATA and the fetch status, and a start copies the request
// into a launch register under a four-phase request and acknowledge. The core
// side issues it on the core fetch bus, waits for the answer and acknowledges
// with the result held; the status turns done or refused only once the
// handshake has returned to zero, so that a new fetch may start at once.
module fetch_xfer (
  input  logic        clk_ring,
  input  logic        rst_ring_n,
  input  logic        ring_start,
  input  logic        ring_wdata_load,
  input  logic [31:0] ring_value,
  output logic [31:0] ring_fetch_addr,
  output logic [31:0] ring_fetch_wdata,
  output logic [31:0] ring_fetch_data,
  output logic        ring_busy,
  output logic        ring_done,
  output logic        ring_refused,
  input  logic        clk_core,
  input  logic        rst_core_n,
  output logic        fetch_req,
  output logic        fetch_write,
  output logic [15:0] fetch_addr,
  output logic [31:0] fetch_wdata,
  input  logic        fetch_done,
  input  logic        fetch_refused,
  input  logic [31:0] fetch_rdata
);

  logic        addr_write_q;
  logic [15:0] addr_q;
  logic        req_q;
  logic        pending_q;
  logic        answer_refused_q;
  logic        launch_write_q;
  logic [15:0] launch_addr_q;
  logic [31:0] launch_wdata_q;
  logic [1:0]  core_sync;
  logic        core_active;
  logic        ack_sync;
  logic        acknowledged;
  logic        finish;
  logic        req_sync;
  logic        active_q;
  logic        ack_q;
  logic        result_refused_q;
  logic [31:0] result_rdata_q;

  // Ring registers
  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      addr_write_q <= 1'b0;
      addr_q <= '0;
    end else if (ring_start) begin
      addr_write_q <= ring_value[31];
      addr_q <= ring_value[15:0];
    end
  end

  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      ring_fetch_wdata <= '0;
    end else if (ring_wdata_load) begin
      ring_fetch_wdata <= ring_value;
    end
  end

  assign ring_fetch_addr = {addr_write_q, 15'd0, addr_q};

  // The launch register has no reset, so a ring reset never changes it under a
  // request that the core may still be sampling.
  always_ff @(posedge clk_ring) begin
    if (ring_start) begin
      launch_write_q <= ring_value[31];
      launch_addr_q <= ring_value[15:0];
      launch_wdata_q <= ring_fetch_wdata;
    end
  end

  // Ring handshake
  // The core side counts as busy from taking a request until it returns to
  // idle, so after a ring reset no fetch starts while an abandoned one is
  // still being answered.
  cdc_sync #(
    .WIDTH(2)
  ) u_core_state (
    .clk(clk_ring),
    .rst_n(rst_ring_n),
    .d({active_q, ack_q}),
    .q(core_sync)
  );

  assign core_active = core_sync[1];
  assign ack_sync = core_sync[0];
  assign acknowledged = req_q && ack_sync;
  assign finish = pending_q && !req_q && !core_active;
  assign ring_busy = pending_q || core_active;

  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      req_q <= 1'b0;
      pending_q <= 1'b0;
    end else if (ring_start) begin
      req_q <= 1'b1;
      pending_q <= 1'b1;
    end else if (acknowledged) begin
      req_q <= 1'b0;
    end else if (finish) begin
      pending_q <= 1'b0;
    end
  end

  // Ring result
  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      answer_refused_q <= 1'b0;
      ring_fetch_data <= '0;
    end else if (acknowledged) begin
      answer_refused_q <= result_refused_q;
      if (!result_refused_q && !launch_write_q) begin
        ring_fetch_data <= result_rdata_q;
      end
    end
  end

  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      ring_done <= 1'b0;
      ring_refused <= 1'b0;
    end else if (ring_start) begin
      ring_done <= 1'b0;
      ring_refused <= 1'b0;
    end else if (finish) begin
      ring_done <= !answer_refused_q;
      ring_refused <= answer_refused_q;
    end
  end

  // Core side
  cdc_sync #(
    .WIDTH(1)
  ) u_req (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .d(req_q),
    .q(req_sync)
  );

  // Core handshake, idle, waiting for the answer, acknowledged
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      active_q <= 1'b0;
      ack_q <= 1'b0;
      fetch_req <= 1'b0;
    end else begin
      fetch_req <= !active_q && req_sync;
      if (!active_q && req_sync) begin
        active_q <= 1'b1;
      end else if (active_q && !ack_q && fetch_done) begin
        ack_q <= 1'b1;
      end else if (ack_q && !req_sync) begin
        active_q <= 1'b0;
        ack_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!active_q && req_sync) begin
      fetch_write <= launch_write_q;
      fetch_addr <= launch_addr_q;
      fetch_wdata <= launch_wdata_q;
    end
  end

  // The result stays put while the acknowledge is up
  always_ff @(posedge clk_core) begin
    if (active_q && !ack_q && fetch_done) begin
      result_refused_q <= fetch_refused;
      result_rdata_q <= fetch_rdata;
    end
  end

endmodule
