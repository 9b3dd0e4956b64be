// BIST status crossing of top_regs into clk_ring
`timescale 1ns/1fs

module bist_status_tb;

  localparam real CORE_PERIOD = 0.88889;
  localparam real RING_PERIOD = 4.0;
  localparam real SHORT_PATH = 0.300;
  localparam real LONG_PATH = 0.340;
  localparam real LEAD_STEP = 0.005;
  localparam int LEADS = 800;
  localparam real LEAD_BETWEEN = 0.320;
  localparam int SETTLE_EDGES = 10;
  localparam int RESET_EDGES = 5;
  localparam int SHOWN = 3;

  logic        clk_core = 1'b0;
  logic        clk_ring = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_ring_n = 1'b0;
  logic        bist_done_core = 1'b0;
  logic        bist_fail_core = 1'b0;
  logic [15:0] ring_out;
  logic        ring_out_frame;
  logic        cfg_valid;
  logic        cfg_restart;
  logic [2:0]  cfg_lane;
  logic [3:0]  cfg_kp;
  logic [3:0]  cfg_ki;
  logic [23:0] cfg_load_phase;
  logic [23:0] cfg_load_freq;
  logic [6:0]  cfg_delay;
  logic        cmd_nco_load;
  logic        cmd_bist_start;
  logic        fetch_req;
  logic        fetch_write;
  logic [15:0] fetch_addr;
  logic [31:0] fetch_wdata;
  logic        bist_done;
  logic        bist_fail;

  top_regs dut (
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .ring_in        (16'h0000),
    .ring_in_frame  (1'b0),
    .ring_out       (ring_out),
    .ring_out_frame (ring_out_frame),
    .cfg_valid      (cfg_valid),
    .cfg_restart    (cfg_restart),
    .cfg_lane       (cfg_lane),
    .cfg_kp         (cfg_kp),
    .cfg_ki         (cfg_ki),
    .cfg_load_phase (cfg_load_phase),
    .cfg_load_freq  (cfg_load_freq),
    .cfg_delay      (cfg_delay),
    .cmd_nco_load   (cmd_nco_load),
    .cmd_bist_start (cmd_bist_start),
    .fetch_req      (fetch_req),
    .fetch_write    (fetch_write),
    .fetch_addr     (fetch_addr),
    .fetch_wdata    (fetch_wdata),
    .fetch_done     (1'b0),
    .fetch_refused  (1'b0),
    .fetch_rdata    (32'h0),
    .bist_done_core (bist_done_core),
    .bist_fail_core (bist_fail_core),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail)
  );

  // Clocks
  // The core clock can be moved so that one of its rising edges lands at align_at,
  // which sets the phase of clk_ring against the setting edge case by case.
  real align_at = -1.0;

  initial begin
    forever begin
      #(CORE_PERIOD / 2.0) clk_core = 1'b1;
      #(CORE_PERIOD / 2.0) clk_core = 1'b0;
      if (align_at > $realtime) begin
        real gap;
        gap = align_at - $realtime - CORE_PERIOD / 2.0;
        #(gap - CORE_PERIOD * $floor(gap / CORE_PERIOD));
        align_at = -1.0;
      end
    end
  end

  always #(RING_PERIOD / 2.0) clk_ring = ~clk_ring;

  initial begin
    #2_000_000;
    $display("BIST_STATUS FAIL: watchdog at %0t", $time);
    $fatal(1);
  end

  // Core-side drivers
  // Each input follows the value set at the core edge after its own path delay. Plain
  // processes on an event do this, because Verilator 5.032 loses a variable delay
  // inside fork ... join_none.
  real done_path;
  real fail_path;
  bit done_value;
  bit fail_value;
  real done_arrival;
  real fail_arrival;
  event core_set;

  always begin
    @(core_set);
    #(done_path) bist_done_core = done_value;
    done_arrival = $realtime;
  end

  always begin
    @(core_set);
    #(fail_path) bist_fail_core = fail_value;
    fail_arrival = $realtime;
  end

  // Pin monitor
  // shown_fail is the result of the last run that ended, which bist_fail must carry
  // whenever bist_done reads 1, also while a start is clearing both.
  bit shown_fail;
  bit fail_quiet;
  bit watch;
  int stale;
  int stray;

  always @(negedge clk_ring) begin
    if (watch) begin
      if (bist_done !== 1'b0 && bist_fail !== shown_fail) stale++;
      if (fail_quiet && bist_fail !== 1'b0) stray++;
    end
  end

  // Results
  int cases;
  int failed;
  int failed_by_kind [string];

  function automatic void report(string kind, string text);
    failed++;
    if (!failed_by_kind.exists(kind)) failed_by_kind[kind] = 0;
    failed_by_kind[kind]++;
    if (failed_by_kind[kind] <= SHOWN) $display("fail  %s: %s", kind, text);
  endfunction

  function automatic bit near(real value, real wanted);
    return value > wanted - 0.001 && value < wanted + 0.001;
  endfunction

  // One end or start, set at a clk_core edge that comes lead ns before a clk_ring edge
  task automatic core_event(string kind, bit done, bit fail, real lead);
    real setting_edge;
    int edges;
    string where;

    where = $sformatf("done %0.0f ps, fail %0.0f ps, ring edge %0.1f ps after the core edge", done_path * 1000.0,
                      fail_path * 1000.0, lead * 1000.0);
    @(posedge clk_ring);
    setting_edge = $realtime + 3.0 * RING_PERIOD - lead;
    align_at = setting_edge;
    do @(posedge clk_core); while ($realtime < setting_edge - 0.001);
    if ($realtime > setting_edge + 0.001) begin
      $display("BIST_STATUS FAIL: core edge at %0t, wanted %0.6f ns", $time, setting_edge);
      $fatal(1);
    end

    stale = 0;
    stray = 0;
    if (done) begin
      shown_fail = fail;
      if (fail) fail_quiet = 1'b0;
    end
    done_value = done;
    fail_value = fail;
    -> core_set;

    edges = 0;
    while (!(bist_done === done && bist_fail === (done && fail)) && edges < SETTLE_EDGES) begin
      @(negedge clk_ring);
      edges++;
    end
    repeat (2) @(negedge clk_ring);
    if (!near(done_arrival - setting_edge, done_path) || !near(fail_arrival - setting_edge, fail_path)) begin
      $display("BIST_STATUS FAIL: inputs arrived %0.1f ps and %0.1f ps after the core edge (%s)",
               (done_arrival - setting_edge) * 1000.0, (fail_arrival - setting_edge) * 1000.0, where);
      $fatal(1);
    end

    cases++;
    if (stale > 0) begin
      report(kind, $sformatf("bist_done reads 1 with bist_fail %0b for %0d ring cycle(s) (%s)", !shown_fail, stale, where));
    end
    if (stray > 0) begin
      report(kind, $sformatf("bist_fail reads 1 for %0d ring cycle(s) (%s)", stray, where));
    end
    if (bist_done !== done || bist_fail !== (done && fail)) begin
      report(kind, $sformatf("pins read done %b fail %b %0d ring edges after the core edge (%s)", bist_done, bist_fail,
                             edges + 2, where));
    end
  endtask

  // Ring reset after a failing run's result is shown
  task automatic ring_reset(real lead);
    int edges;
    int low;

    core_event("end of a failing run", 1'b1, 1'b1, lead);
    watch = 1'b0;
    rst_ring_n = 1'b0;
    low = 0;
    repeat (4) begin
      @(negedge clk_ring);
      if (bist_done !== 1'b0 || bist_fail !== 1'b0) low++;
    end
    rst_ring_n = 1'b1;
    watch = 1'b1;
    stale = 0;
    edges = 0;
    while (!(bist_done === 1'b1 && bist_fail === 1'b1) && edges < 2 * RESET_EDGES) begin
      @(negedge clk_ring);
      edges++;
    end

    cases++;
    $display("ring reset: done and fail read 1 again after ring edge %0d, the first with rst_ring_n high being edge 1", edges);
    if (low > 0) report("ring reset", $sformatf("pins not 0 in %0d of 4 ring cycles of the reset", low));
    if (edges > RESET_EDGES) report("ring reset", $sformatf("result shown again only %0d ring edges after the release", edges));
    if (stale > 0) report("ring reset", $sformatf("bist_done reads 1 with bist_fail 0 for %0d ring cycle(s) after the release", stale));

    core_event("start after a failing run", 1'b0, 1'b0, lead);
  endtask

  task automatic run_pair(real lead);
    core_event("end of a failing run", 1'b1, 1'b1, lead);
    core_event("start after a failing run", 1'b0, 1'b0, lead);
    fail_quiet = 1'b1;
    core_event("end of a passing run", 1'b1, 1'b0, lead);
    core_event("start after a passing run", 1'b0, 1'b0, lead);
  endtask

  initial begin
    real paths [2][2];

    cases = 0;
    failed = 0;
    shown_fail = 1'b0;
    fail_quiet = 1'b1;
    watch = 1'b0;
    paths = '{'{SHORT_PATH, LONG_PATH}, '{LONG_PATH, SHORT_PATH}};

    // Reset
    repeat (4) @(negedge clk_ring);
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    repeat (20) @(negedge clk_ring);
    if (bist_done !== 1'b0 || bist_fail !== 1'b0) begin
      report("reset", $sformatf("pins read done %b fail %b after reset", bist_done, bist_fail));
    end
    watch = 1'b1;

    // Phase sweep
    // The sweep's ring edges fall half a step off the arrivals, so that no edge meets an
    // input change in the same time step. One case puts the edge between the two arrivals.
    foreach (paths[p]) begin
      done_path = paths[p][0];
      fail_path = paths[p][1];
      run_pair(LEAD_BETWEEN);
      for (int i = 0; i < LEADS; i++) run_pair((real'(i) + 0.5) * LEAD_STEP);
      ring_reset(LEAD_BETWEEN);
      ring_reset(2.0);
    end

    // Summary
    foreach (failed_by_kind[kind]) $display("BIST_STATUS %s: %0d failing cases", kind, failed_by_kind[kind]);
    if (failed == 0) begin
      $display("BIST_STATUS PASS: %0d cases", cases);
      $finish;
    end else begin
      $display("BIST_STATUS FAIL: %0d of %0d cases", failed, cases);
      $fatal(1);
    end
  end

endmodule
