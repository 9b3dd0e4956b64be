// Self-checking top-level bench of groyne_cdr
`timescale 1ns/1ps

`include "cdr_ref_model.svh"

module groyne_cdr_tb;

  localparam int NODES = 9;
  localparam real RING_PERIOD = 4.0;
  localparam longint WATCHDOG_NS = 150_000;

  // BIST run bounds
  localparam int BIST_RUN_CYCLES = 10273;
  localparam int BIST_LANDING_RING_CYCLES = 2;
  localparam int BIST_DONE_RING_CYCLES = 7;

  // Ring registers
  localparam bit [8:0] REG_ID = 9'h000;
  localparam bit [8:0] REG_STATUS = 9'h001;
  localparam bit [8:0] REG_FETCH_ADDR = 9'h002;
  localparam bit [8:0] REG_FETCH_WDATA = 9'h003;
  localparam bit [8:0] REG_FETCH_DATA = 9'h004;
  localparam bit [8:0] REG_THRESH = 9'h010;
  localparam bit [8:0] REG_OFFSET = 9'h011;
  localparam bit [8:0] REG_HIST_CTRL = 9'h012;
  localparam bit [8:0] REG_CAPTURE_CTRL = 9'h013;
  localparam bit [8:0] REG_EDGE_CTRL = 9'h014;
  localparam bit [8:0] REG_COEF_COMMIT = 9'h015;
  localparam bit [8:0] REG_COEF_SHADOW = 9'h020;
  localparam bit [8:0] REG_COEF_ACTIVE = 9'h030;
  localparam bit [8:0] REG_LANE = 9'h010;
  localparam bit [8:0] REG_LOOP_GAIN = 9'h011;
  localparam bit [8:0] REG_LOAD_PHASE = 9'h012;
  localparam bit [8:0] REG_LOAD_FREQ = 9'h013;
  localparam bit [8:0] REG_DELAY = 9'h014;
  localparam bit [8:0] REG_NCO_LOAD = 9'h015;
  localparam bit [8:0] REG_BIST_CTRL = 9'h016;

  localparam bit [31:0] TOP_ID = 32'h47430100;
  localparam bit [31:0] CHANNEL_ID = 32'h43480104;

  // Loop events searched for
  localparam int LOAD_EVENT = 0;
  localparam int LANE_EVENT = 1;

  // Fetch outcomes
  localparam int DONE = 0;
  localparam int REFUSED = 1;
  localparam int LOST = 2;

  // Clocks, resets and ports
  real core_period;
  bit core_hold;
  logic clk_core;
  logic clk_ring;
  logic rst_core_n;
  logic rst_ring_n;
  logic [1023:0] smp_data;
  logic [7:0] smp_valid;
  logic [511:0] tie_data;
  logic tie_valid;
  logic [15:0] ring_in;
  logic ring_in_frame;
  logic [15:0] ring_out;
  logic ring_out_frame;
  logic bist_done;
  logic bist_fail;
  logic test_mode;
  logic scan_en;
  logic [33:0] scan_in;
  logic [33:0] scan_out;

  groyne_cdr dut (
    .clk_core(clk_core),
    .clk_ring(clk_ring),
    .rst_core_n(rst_core_n),
    .rst_ring_n(rst_ring_n),
    .smp_data(smp_data),
    .smp_valid(smp_valid),
    .tie_data(tie_data),
    .tie_valid(tie_valid),
    .ring_in(ring_in),
    .ring_in_frame(ring_in_frame),
    .ring_out(ring_out),
    .ring_out_frame(ring_out_frame),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  initial begin
    clk_core = 1'b0;
    forever begin
      #(core_period / 2.0) clk_core = 1'b1;
      #(core_period / 2.0) clk_core = 1'b0;
      if (core_hold) wait (!core_hold);
    end
  end

  initial begin
    clk_ring = 1'b0;
    #0.37;
    forever begin
      #(RING_PERIOD / 2.0) clk_ring = ~clk_ring;
    end
  end

  // Run bookkeeping
  string test_name;
  int errors;
  longint core_edge;

  function void error(string text);
    errors++;
    if (errors <= 25) $display("error: %s (edge %0d, %0t)", text, core_edge, $time);
    if (errors == 60) begin
      $display("BENCH FAIL: too many errors");
      $finish;
    end
  endfunction

  function void pass(string text);
    $display("ok    %s", text);
  endfunction

  function void check(bit condition, string text);
    if (condition) pass(text);
    else error(text);
  endfunction

  function void summary(int mark, string text);
    if (errors == mark) pass(text);
    else $display("fail  %s", text);
  endfunction

  initial begin
    #(WATCHDOG_NS * 1ns);
    $display("BENCH FAIL: watchdog after %0d ns in test %s", WATCHDOG_NS, test_name);
    $finish;
  end

  always @(posedge clk_core) core_edge <= core_edge + 1;

  task automatic wait_core(int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic wait_ring(int count);
    repeat (count) @(negedge clk_ring);
  endtask

  // Ring driver and monitor
  typedef struct packed {
    logic [15:0] head;
    logic [15:0] low;
    logic [15:0] high;
  } packet_t;

  logic [16:0] ring_tx [$];
  packet_t ring_rx [$];
  logic [15:0] ring_stray [$];
  bit stray_watch;
  bit ring_watch;
  int rx_phase;
  packet_t rx_now;

  always @(negedge clk_ring) begin
    if (ring_tx.size() > 0) begin
      {ring_in_frame, ring_in} <= ring_tx.pop_front();
    end else begin
      {ring_in_frame, ring_in} <= '0;
    end
    // The nodes keep their power-up state until the first ring reset has passed the
    // synchronizer and the reset tree, so ring_out is read only from its release.
    if (!ring_watch) begin
      rx_phase = 0;
    end else if (ring_out_frame === 1'b1) begin
      if (rx_phase != 0) error($sformatf("ring header %h inside a packet", ring_out));
      rx_now.head = ring_out;
      rx_phase = 1;
    end else if (rx_phase == 1) begin
      rx_now.low = ring_out;
      rx_phase = 2;
    end else if (rx_phase == 2) begin
      rx_now.high = ring_out;
      rx_phase = 0;
      ring_rx.push_back(rx_now);
    end else if (stray_watch && ring_out !== 16'h0000) begin
      ring_stray.push_back(ring_out);
    end
  end

  // BIST_CTRL writes taken by the top node
  event bist_written;
  realtime bist_write_time;
  longint bist_write_edge;
  int bist_words_left;

  always @(posedge clk_ring) begin
    if (ring_in_frame === 1'b1) begin
      bist_words_left = (ring_in[15:11] == 5'b00001 && ring_in[8:0] == REG_BIST_CTRL) ? 2 : 0;
    end else if (bist_words_left > 0) begin
      bist_words_left--;
      if (bist_words_left == 0) begin
        bist_write_time = $realtime;
        bist_write_edge = core_edge;
        -> bist_written;
      end
    end
  end

  // BIST window on tie_data
  // Every slot must read zero while the partitions run. They take the command two register stages after the
  // top and tie_data lags their record register by one, so the slots are zero from four cycles after the
  // latest landing to four cycles after the top's earliest end of the run. The window keeps four cycles of
  // slack inside both ends.
  longint slots_zero_from;
  longint slots_zero_until;

  task automatic watch_bist_slots();
    longint landing;
    @(bist_written);
    landing = longint'($ceil(BIST_LANDING_RING_CYCLES * RING_PERIOD / core_period));
    slots_zero_from = bist_write_edge + landing + 8;
    slots_zero_until = bist_write_edge + BIST_RUN_CYCLES;
  endtask

  realtime bist_done_rose;

  always @(posedge bist_done) bist_done_rose = $realtime;

  function automatic void ring_send(int hop, bit write, bit [8:0] address, bit [31:0] data);
    ring_tx.push_back({1'b1, 4'(hop), write, 2'b00, address});
    ring_tx.push_back({1'b0, data[15:0]});
    ring_tx.push_back({1'b0, data[31:16]});
  endfunction

  task automatic ring_collect(output packet_t packet, output bit got);
    int waited;
    waited = 0;
    got = 1'b0;
    packet = '0;
    while (ring_rx.size() == 0 && waited < 120) begin
      @(negedge clk_ring);
      waited++;
    end
    if (ring_rx.size() > 0) begin
      packet = ring_rx.pop_front();
      got = 1'b1;
    end
  endtask

  function automatic bit header_matches(packet_t packet, int hop, bit write, bit [8:0] address);
    return packet.head[15:12] == 4'(hop - 9) && packet.head[11] == write && packet.head[8:0] == address;
  endfunction

  task automatic access_now(input int node, input bit write, input bit [8:0] address, input bit [31:0] data,
                            output bit [31:0] result, output bit ack, output bit refused);
    packet_t packet;
    bit got;
    ring_send(node, write, address, data);
    ring_collect(packet, got);
    result = {packet.high, packet.low};
    ack = got && packet.head[10];
    refused = got && packet.head[9];
    if (!got) begin
      error($sformatf("no ring answer from node %0d address %h", node, address));
    end else if (!header_matches(packet, node, write, address)) begin
      error($sformatf("ring header %h for node %0d address %h write %0d", packet.head, node, address, write));
    end
  endtask

  // Ring work is done by one server process, so its code exists once; callers post a request and wait
  localparam int SERVE_ACCESS = 0;
  localparam int SERVE_FETCH = 1;
  localparam int SERVE_FETCH_ALL = 2;
  localparam int SERVE_BATCH = 3;

  ring_request pending [$];
  longint requests_made;
  longint requests_served;

  task automatic ring_call(ring_request request);
    longint ticket;
    ticket = requests_made;
    requests_made++;
    pending.push_back(request);
    wait (requests_served > ticket);
  endtask

  task automatic ring_access(input int node, input bit write, input bit [8:0] address, input bit [31:0] data,
                             output bit [31:0] result, output bit ack, output bit refused);
    ring_request request;
    request = new();
    request.kind = SERVE_ACCESS;
    request.node = node;
    request.write = write;
    request.address = address;
    request.data = data;
    ring_call(request);
    result = request.result;
    ack = request.ack;
    refused = request.refused;
  endtask

  task automatic ring_write(int node, bit [8:0] address, bit [31:0] data);
    bit [31:0] result;
    bit ack;
    bit refused;
    ring_access(node, 1'b1, address, data, result, ack, refused);
    if (!ack || refused) begin
      error($sformatf("write to node %0d address %h: ack %0d refused %0d", node, address, ack, refused));
    end
  endtask

  task automatic ring_read(input int node, input bit [8:0] address, output bit [31:0] data);
    bit ack;
    bit refused;
    ring_access(node, 1'b0, address, 32'h0, data, ack, refused);
    if (!ack || refused) begin
      error($sformatf("read of node %0d address %h: ack %0d refused %0d", node, address, ack, refused));
    end
  endtask

  task automatic read_expect(int node, bit [8:0] address, bit [31:0] expected, string text);
    bit [31:0] data;
    ring_read(node, address, data);
    if (data !== expected) begin
      error($sformatf("%s: node %0d address %h reads %h, expected %h", text, node, address, data, expected));
    end
  endtask

  // A command that the node may refuse
  task automatic ring_command(input int node, input bit [8:0] address, input bit [31:0] data, output bit refused);
    bit [31:0] result;
    bit ack;
    ring_access(node, 1'b1, address, data, result, ack, refused);
    if (!ack) error($sformatf("command to node %0d address %h not acknowledged", node, address));
  endtask

  task automatic wait_configured(bit [8:0] nodes);
    bit [31:0] status;
    for (int node = 0; node < NODES; node++) begin
      if (nodes[node]) begin
        int tries;
        tries = 0;
        do begin
          ring_read(node, REG_STATUS, status);
          tries++;
        end while ((status[0] || !status[1]) && tries < 80);
        if (status[0] || !status[1]) error($sformatf("node %0d not configured, status %h", node, status));
      end
    end
  endtask

  // Accesses sent back to back; reads are compared under a mask
  int batch_node [$];
  bit batch_write [$];
  bit [8:0] batch_address [$];
  bit [31:0] batch_data [$];
  bit [31:0] batch_mask [$];

  function automatic void batch_add(int node, bit write, bit [8:0] address, bit [31:0] data, bit [31:0] mask);
    batch_node.push_back(node);
    batch_write.push_back(write);
    batch_address.push_back(address);
    batch_data.push_back(data);
    batch_mask.push_back(mask);
  endfunction

  task automatic serve_batch(string text);
    int sent;
    int count;
    count = batch_node.size();
    sent = 0;
    while (sent < count) begin
      int chunk;
      chunk = (count - sent > 24) ? 24 : count - sent;
      for (int i = sent; i < sent + chunk; i++) begin
        ring_send(batch_node[i], batch_write[i], batch_address[i], batch_write[i] ? batch_data[i] : 32'h0);
      end
      for (int i = sent; i < sent + chunk; i++) begin
        packet_t packet;
        bit got;
        ring_collect(packet, got);
        if (!got) begin
          error($sformatf("%s: no answer to access %0d", text, i));
          break;
        end
        if (!header_matches(packet, batch_node[i], batch_write[i], batch_address[i]) || !packet.head[10] || packet.head[9]) begin
          error($sformatf("%s: header %h for node %0d address %h", text, packet.head, batch_node[i], batch_address[i]));
        end else if (!batch_write[i] && ({packet.high, packet.low} & batch_mask[i]) !== (batch_data[i] & batch_mask[i])) begin
          error($sformatf("%s: node %0d address %h reads %h, expected %h", text, batch_node[i], batch_address[i],
                          {packet.high, packet.low}, batch_data[i] & batch_mask[i]));
        end
      end
      sent += chunk;
    end
    batch_node.delete();
    batch_write.delete();
    batch_address.delete();
    batch_data.delete();
    batch_mask.delete();
  endtask

  task automatic batch_run(string text);
    ring_request request;
    request = new();
    request.kind = SERVE_BATCH;
    request.text = text;
    ring_call(request);
  endtask

  // Posted read or write of a core address; STATUS and FETCH_DATA follow the start after a short pause
  task automatic poll(input int node, output bit [31:0] status, inout bit [31:0] data);
    bit ack;
    bit refused;
    access_now(node, 1'b0, REG_STATUS, 32'h0, status, ack, refused);
    if (!status[2] && status[3]) access_now(node, 1'b0, REG_FETCH_DATA, 32'h0, data, ack, refused);
  endtask

  task automatic serve_fetch(input int node, input bit [15:0] address, input bit write, input bit [31:0] wdata,
                             output bit [31:0] data, output int outcome);
    packet_t packet;
    bit got;
    bit [31:0] status;
    int tries;
    data = '0;
    outcome = LOST;
    if (write) ring_send(node, 1'b1, REG_FETCH_WDATA, wdata);
    ring_send(node, 1'b1, REG_FETCH_ADDR, {write, 15'h0, address});
    repeat (4) ring_tx.push_back('0);
    ring_send(node, 1'b0, REG_STATUS, 32'h0);
    ring_send(node, 1'b0, REG_FETCH_DATA, 32'h0);
    if (write) begin
      ring_collect(packet, got);
      if (!got || !packet.head[10] || packet.head[9]) error($sformatf("FETCH_WDATA write at node %0d: %h", node, packet.head));
    end
    ring_collect(packet, got);
    if (!got || !header_matches(packet, node, 1'b1, REG_FETCH_ADDR) || !packet.head[10]) begin
      error($sformatf("fetch %h at node %0d: header %h", address, node, packet.head));
      outcome = REFUSED;
    end else if (packet.head[9]) begin
      outcome = REFUSED;
    end
    ring_collect(packet, got);
    status = {packet.high, packet.low};
    ring_collect(packet, got);
    data = {packet.high, packet.low};
    if (outcome == REFUSED) return;
    tries = 0;
    while (status[2] && tries < 60) begin
      poll(node, status, data);
      tries++;
    end
    if (status[2]) begin
      error($sformatf("fetch %h at node %0d still busy", address, node));
    end else if (status[3]) begin
      outcome = DONE;
    end else if (status[4]) begin
      outcome = REFUSED;
    end else begin
      error($sformatf("fetch %h at node %0d ends neither done nor refused, status %h", address, node, status));
    end
  endtask

  // One fetch in every partition, sent back to back
  task automatic serve_fetch_all(input bit [15:0] address, input bit write, input bit [31:0] wdata,
                                 output bit [31:0] data [8], output int outcome [8]);
    packet_t packet;
    bit got;
    bit [31:0] status [8];
    for (int c = 0; c < 8; c++) begin
      if (write) ring_send(1 + c, 1'b1, REG_FETCH_WDATA, wdata);
    end
    for (int c = 0; c < 8; c++) ring_send(1 + c, 1'b1, REG_FETCH_ADDR, {write, 15'h0, address});
    repeat (4) ring_tx.push_back('0);
    for (int c = 0; c < 8; c++) ring_send(1 + c, 1'b0, REG_STATUS, 32'h0);
    for (int c = 0; c < 8; c++) ring_send(1 + c, 1'b0, REG_FETCH_DATA, 32'h0);
    for (int c = 0; c < 8; c++) begin
      if (write) begin
        ring_collect(packet, got);
        if (!got || !packet.head[10] || packet.head[9]) error($sformatf("FETCH_WDATA write at node %0d: %h", 1 + c, packet.head));
      end
    end
    for (int c = 0; c < 8; c++) begin
      ring_collect(packet, got);
      outcome[c] = DONE;
      if (!got || !header_matches(packet, 1 + c, 1'b1, REG_FETCH_ADDR) || !packet.head[10]) begin
        error($sformatf("fetch %h at node %0d: header %h", address, 1 + c, packet.head));
        outcome[c] = LOST;
      end else if (packet.head[9]) begin
        outcome[c] = REFUSED;
      end
    end
    for (int c = 0; c < 8; c++) begin
      ring_collect(packet, got);
      status[c] = {packet.high, packet.low};
    end
    for (int c = 0; c < 8; c++) begin
      ring_collect(packet, got);
      data[c] = {packet.high, packet.low};
    end
    for (int c = 0; c < 8; c++) begin
      int tries;
      if (outcome[c] != DONE) continue;
      tries = 0;
      while (status[c][2] && tries < 60) begin
        poll(1 + c, status[c], data[c]);
        tries++;
      end
      if (status[c][2]) begin
        error($sformatf("fetch %h at node %0d still busy", address, 1 + c));
        outcome[c] = LOST;
      end else if (!status[c][3]) begin
        outcome[c] = status[c][4] ? REFUSED : LOST;
      end
    end
  endtask

  task automatic fetch(input int node, input bit [15:0] address, input bit write, input bit [31:0] wdata,
                       output bit [31:0] data, output int outcome);
    ring_request request;
    request = new();
    request.kind = SERVE_FETCH;
    request.node = node;
    request.write = write;
    request.core_address = address;
    request.data = wdata;
    ring_call(request);
    data = request.result;
    outcome = request.outcome;
  endtask

  task automatic fetch_all(input bit [15:0] address, input bit write, input bit [31:0] wdata,
                           output bit [31:0] data [8], output int outcome [8]);
    ring_request request;
    request = new();
    request.kind = SERVE_FETCH_ALL;
    request.write = write;
    request.core_address = address;
    request.data = wdata;
    ring_call(request);
    data = request.results;
    outcome = request.outcomes;
  endtask

  initial begin
    forever begin
      ring_request request;
      wait (pending.size() > 0);
      request = pending[0];
      case (request.kind)
        SERVE_ACCESS: access_now(request.node, request.write, request.address, request.data,
                                 request.result, request.ack, request.refused);
        SERVE_FETCH: serve_fetch(request.node, request.core_address, request.write, request.data,
                                 request.result, request.outcome);
        SERVE_FETCH_ALL: serve_fetch_all(request.core_address, request.write, request.data,
                                         request.results, request.outcomes);
        default: serve_batch(request.text);
      endcase
      void'(pending.pop_front());
      requests_served++;
    end
  end

  // Every partition must give its expected word
  task automatic fetch_all_expect(bit [15:0] address, bit [31:0] expected [8], string text);
    bit [31:0] data [8];
    int outcome [8];
    fetch_all(address, 1'b0, 32'h0, data, outcome);
    for (int c = 0; c < 8; c++) begin
      if (outcome[c] != DONE) begin
        error($sformatf("%s: fetch %h in partition %0d refused", text, address, c));
      end else if (data[c] !== expected[c]) begin
        error($sformatf("%s: fetch %h in partition %0d gives %h, expected %h", text, address, c, data[c], expected[c]));
      end
    end
  endtask

  task automatic fetch_all_refused(bit [15:0] address, bit write, string text);
    bit [31:0] data [8];
    int outcome [8];
    fetch_all(address, write, 32'h0, data, outcome);
    for (int c = 0; c < 8; c++) begin
      if (outcome[c] != REFUSED) error($sformatf("%s: fetch %h in partition %0d not refused", text, address, c));
    end
  endtask

  function automatic void same_for_all(ref bit [31:0] words [8], input bit [31:0] value);
    for (int c = 0; c < 8; c++) words[c] = value;
  endfunction

  task automatic fetch_read(input int node, input bit [15:0] address, output bit [31:0] data);
    int outcome;
    fetch(node, address, 1'b0, 32'h0, data, outcome);
    if (outcome != DONE) error($sformatf("fetch %h at node %0d refused", address, node));
  endtask

  task automatic fetch_write(int node, bit [15:0] address, bit [31:0] wdata);
    bit [31:0] data;
    int outcome;
    fetch(node, address, 1'b1, wdata, data, outcome);
    if (outcome != DONE) error($sformatf("fetch write %h at node %0d refused", address, node));
  endtask

  task automatic fetch_expect(int node, bit [15:0] address, bit [31:0] expected, string text);
    bit [31:0] data;
    int outcome;
    fetch(node, address, 1'b0, 32'h0, data, outcome);
    if (outcome != DONE) begin
      error($sformatf("%s: fetch %h at node %0d refused", text, address, node));
    end else if (data !== expected) begin
      error($sformatf("%s: fetch %h at node %0d gives %h, expected %h", text, address, node, data, expected));
    end
  endtask

  task automatic fetch_refused(int node, bit [15:0] address, bit write, string text);
    bit [31:0] data;
    int outcome;
    fetch(node, address, write, 32'h0, data, outcome);
    if (outcome != REFUSED) error($sformatf("%s: fetch %h at node %0d not refused", text, address, node));
  endtask

  // Sample sources
  lane_wave wave [8];
  bit [7:0] lane_on;
  int gap_every [8];
  int gap_length [8];
  bit traffic;
  logic [128:0] lane_queue [8][$];
  localparam int CASE_ROWS = 4096;
  logic [1031:0] stim [CASE_ROWS];
  logic [512:0] expect_zero [CASE_ROWS];
  logic [512:0] expect_one [CASE_ROWS];
  bit vector_on;
  longint vector_start;
  int vector_length;

  function automatic logic [1031:0] next_block(longint t);
    logic [1031:0] block;
    block = '0;
    if (vector_on) begin
      if (t >= vector_start && t < vector_start + vector_length) block = stim[t - vector_start];
      return block;
    end
    for (int c = 0; c < 8; c++) begin
      if (lane_queue[c].size() > 0) begin
        logic [128:0] entry;
        entry = lane_queue[c].pop_front();
        block[1024 + c] = entry[128];
        block[128*c +: 128] = entry[127:0];
      end else if (traffic && lane_on[c] && !(gap_every[c] > 0 && (t % gap_every[c]) < gap_length[c])) begin
        block[1024 + c] = 1'b1;
        block[128*c +: 128] = wave[c].block(t);
      end
    end
    return block;
  endfunction

  // Reference model, loop-event candidates and per-channel switch search
  cdr_ref_model model;
  bit model_on;
  bit check_on;
  cdr_ref_model candidate [$];
  longint candidate_edge [$];
  longint candidate_death [$];
  bit search_on;
  bit [7:0] switch_on;
  bit switch_old [8][$];
  bit switch_new [8][$];
  int mismatches_shown;

  function automatic bit record_match(bit [511:0] expected, int c);
    for (int k = 0; k < 4; k++) begin
      logic [15:0] actual;
      bit [15:0] wanted;
      actual = tie_data[64*c + 16*k +: 16];
      wanted = expected[64*c + 16*k +: 16];
      if (actual !== wanted) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit all_match(bit [511:0] expected);
    if (tie_valid !== 1'b1) return 1'b0;
    for (int c = 0; c < 8; c++) begin
      if (!record_match(expected, c)) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void compare_model();
    bit [511:0] expected;
    expected = model.expected[core_edge & 63];
    if (tie_valid !== 1'b1) begin
      mismatches_shown++;
      if (mismatches_shown <= 6) error("tie_valid low while records are expected");
      else errors++;
      return;
    end
    for (int c = 0; c < 8; c++) begin
      if (!switch_on[c] && !record_match(expected, c)) begin
        mismatches_shown++;
        if (mismatches_shown <= 6) begin
          error($sformatf("channel %0d record %h, expected %h", c, tie_data[64*c +: 64], expected[64*c +: 64]));
        end else begin
          errors++;
        end
      end
    end
  endfunction

  // Observed TIE statistics and histogram counts
  longint hist_seen [8][4][128];
  bit [7:0] hist_counting;
  longint slots_seen [8];
  int tie_peak [8];
  longint dropped_total [8];
  bit [63:0] edge_store [8][256];
  longint edge_count [8];
  bit [7:0] edge_hold;
  bit [127:0] capture_log [8][$];
  bit [7:0] capture_logging;

  function automatic void observe_records();
    if (tie_valid !== 1'b1) return;
    for (int c = 0; c < 8; c++) begin
      for (int k = 0; k < 4; k++) begin
        logic [15:0] slot;
        slot = tie_data[64*c + 16*k +: 16];
        if (slot[15] === 1'b1) begin
          int tie;
          int bin;
          tie = int'($signed(slot[13:0]));
          bin = (int'(slot[13:7]) + 64) & 127;
          slots_seen[c]++;
          if (tie < 0) tie = -tie;
          if (tie > tie_peak[c]) tie_peak[c] = tie;
          if (hist_counting[c] && hist_seen[c][k][bin] < 64'hFFFFFFFF) hist_seen[c][k][bin]++;
        end
      end
    end
  endfunction

  function automatic void clear_histogram_view(int c);
    for (int k = 0; k < 4; k++) begin
      for (int b = 0; b < 128; b++) hist_seen[c][k][b] = 0;
    end
  endfunction

  bit same_check;
  bit same_always;
  int same_busy;
  logic valid_before;
  longint valid_fell;
  longint valid_rose;

  // Expected tie_valid low window
  longint valid_low_from;
  longint valid_low_until;

  // Vector case comparison
  bit vector_check;
  int vector_miss [2];
  string vector_first_miss [2];
  longint vector_slots;
  int vector_first_busy;

  function automatic void compare_vector();
    int row;
    row = int'(core_edge - vector_start - 24);
    if (row < 0 || row >= vector_length) return;
    for (int a = 0; a < 2; a++) begin
      logic [512:0] wanted;
      bit same;
      wanted = (a == 0) ? expect_zero[row] : expect_one[row];
      same = (tie_valid === wanted[512]);
      if (same && wanted[512]) begin
        for (int c = 0; c < 8; c++) begin
          if (!record_match(wanted[511:0], c)) same = 1'b0;
        end
      end
      if (!same) begin
        if (vector_miss[a] == 0) begin
          vector_first_miss[a] = $sformatf("row %0d: tie_valid %b data %h, expected %b %h",
                                           row, tie_valid, tie_data, wanted[512], wanted[511:0]);
        end
        vector_miss[a]++;
      end
    end
    if (tie_valid === 1'b1) begin
      for (int c = 0; c < 8; c++) begin
        for (int k = 0; k < 4; k++) begin
          if (tie_data[64*c + 16*k + 15] === 1'b1) begin
            if (vector_first_busy < 0) vector_first_busy = row;
            vector_slots++;
          end
        end
      end
    end
  endfunction

  // Work of one clk_core cycle: check the outputs of the last edge, drive the next block
  function automatic void cycle_work();
    logic [1031:0] block;
    bit [511:0] expected;

    if (valid_low_from >= 0 && core_edge >= valid_low_from && core_edge <= valid_low_until && tie_valid !== 1'b0) begin
      error($sformatf("tie_valid high %0d edges into a window where no record may be valid, channel 0 record %h",
                      core_edge - valid_low_from, tie_data[63:0]));
      valid_low_from = -1;
    end
    if (slots_zero_from >= 0 && core_edge >= slots_zero_from && core_edge <= slots_zero_until && tie_data !== '0) begin
      for (int c = 0; c < 8; c++) begin
        if (tie_data[64*c +: 64] !== '0) begin
          error($sformatf("channel %0d record %h %0d edges into a BIST run, where every slot must be zero", c,
                          tie_data[64*c +: 64], core_edge - slots_zero_from));
          slots_zero_from = -1;
          break;
        end
      end
    end
    if (tie_valid !== valid_before) begin
      if (tie_valid === 1'b1) valid_rose = core_edge;
      else valid_fell = core_edge;
    end
    valid_before = tie_valid;
    if (check_on) compare_model();
    if (vector_check) compare_vector();
    if (search_on) begin
      for (int i = 0; i < candidate.size(); i++) begin
        if (candidate_death[i] < 0 && !all_match(candidate[i].expected[core_edge & 63])) candidate_death[i] = core_edge;
      end
    end
    for (int c = 0; c < 8; c++) begin
      if (switch_on[c]) begin
        switch_old[c].push_back(tie_valid === 1'b1 && record_match(model.expected[core_edge & 63], c));
        switch_new[c].push_back(tie_valid === 1'b1 && record_match(model.expected_next[core_edge & 63], c));
      end
    end
    observe_records();
    if (same_always && tie_data !== '0) same_busy++;
    if (same_check && (tie_valid === 1'b1 || same_always)) begin
      for (int c = 1; c < 8; c++) begin
        if (tie_data[64*c +: 64] !== tie_data[63:0]) begin
          error($sformatf("channel %0d record %h differs from channel 0 record %h", c, tie_data[64*c +: 64], tie_data[63:0]));
          break;
        end
      end
    end

    block = next_block(core_edge + 1);
    smp_data <= block[1023:0];
    smp_valid <= block[1031:1024];
    for (int c = 0; c < 8; c++) begin
      if (capture_logging[c] && block[1024 + c]) capture_log[c].push_back(block[128*c +: 128]);
    end

    if (model_on) begin
      model.step(core_edge + 1, block[1023:0], block[1031:1024]);
      for (int c = 0; c < 8; c++) begin
        dropped_total[c] += model.dropped_last[c];
        if (block[1024 + c] && !edge_hold[c]) begin
          edge_store[c][edge_count[c] & 255] = model.word_of(c, core_edge + 1);
          edge_count[c]++;
        end
      end
    end
    if (search_on) begin
      for (int i = 0; i < candidate.size(); i++) begin
        if (candidate_death[i] < 0) candidate[i].step(core_edge + 1, block[1023:0], block[1031:1024]);
      end
    end
  endfunction

  bit bench_live;

  always @(negedge clk_core) begin
    if (bench_live) cycle_work();
  end

  // Model control
  task automatic quiet();
    traffic = 1'b0;
  endtask

  // Restart the model from an idle, loaded loop; the design must have seen only invalid blocks for a while
  task automatic sync_model();
    model.settle(core_edge + 1);
    model_on = 1'b1;
    mismatches_shown = 0;
    check_on = 1'b1;
  endtask

  task automatic start_traffic();
    traffic = 1'b1;
  endtask

  // Loop-event search: one model per candidate edge of the event
  task automatic search_begin(int kind, longint first, int count, int value);
    candidate.delete();
    candidate_edge.delete();
    candidate_death.delete();
    for (int i = 0; i < count; i++) begin
      cdr_ref_model twin;
      twin = model.clone();
      if (kind == LOAD_EVENT) begin
        twin.load_edge = first + i;
      end else begin
        twin.lane_edge = first + i;
        twin.lane_next = value;
      end
      candidate.push_back(twin);
      candidate_edge.push_back(first + i);
      candidate_death.push_back(-1);
    end
    check_on = 1'b0;
    search_on = 1'b1;
  endtask

  task automatic search_end(string text);
    int alive;
    int chosen;
    int longest;
    search_on = 1'b0;
    alive = 0;
    chosen = -1;
    longest = 0;
    for (int i = 0; i < candidate.size(); i++) begin
      if (candidate_death[i] < 0) begin
        alive++;
        chosen = i;
      end else if (candidate_death[i] > candidate_death[longest]) begin
        longest = i;
      end
    end
    if (alive == 1) begin
      model = candidate[chosen];
      pass($sformatf("%s: only the event at edge %0d of %0d candidates explains every record", text,
                     candidate_edge[chosen], candidate.size()));
    end else if (alive == 0) begin
      error($sformatf("%s: no candidate edge explains the records; the best (edge %0d) fails at edge %0d",
                      text, candidate_edge[longest], candidate_death[longest]));
      model = candidate[longest];
    end else begin
      error($sformatf("%s: %0d candidate edges explain the records", text, alive));
      model = candidate[chosen];
    end
    candidate.delete();
    candidate_edge.delete();
    candidate_death.delete();
    mismatches_shown = 0;
    check_on = 1'b1;
  endtask

  // Channel switch search: records must follow the old setting, then the new one from exactly one block on
  task automatic switch_begin(bit [7:0] channels);
    for (int c = 0; c < 8; c++) begin
      switch_old[c].delete();
      switch_new[c].delete();
    end
    switch_on = channels;
  endtask

  task automatic switch_end(string text);
    bit [7:0] channels;
    channels = switch_on;
    switch_on = '0;
    for (int c = 0; c < 8; c++) begin
      if (channels[c]) begin
        int length;
        int fits;
        int at;
        bit prefix_old;
        length = switch_old[c].size();
        fits = 0;
        at = -1;
        prefix_old = 1'b1;
        for (int k = 1; k < length; k++) begin
          bit suffix_new;
          prefix_old = prefix_old && switch_old[c][k - 1];
          if (!prefix_old) break;
          suffix_new = 1'b1;
          for (int j = k; j < length; j++) begin
            if (!switch_new[c][j]) begin
              suffix_new = 1'b0;
              break;
            end
          end
          if (suffix_new) begin
            fits++;
            at = k;
          end
        end
        if (fits == 1) begin
          pass($sformatf("%s: channel %0d switches at one record (%0d of %0d)", text, c, at, length));
        end else begin
          int first_old_miss;
          first_old_miss = -1;
          for (int k = 0; k < length; k++) begin
            if (!switch_old[c][k] && first_old_miss < 0) first_old_miss = k;
          end
          error($sformatf("%s: channel %0d has %0d switch points in %0d records (first record off the old setting: %0d)",
                          text, c, fits, length, first_old_miss));
        end
        model.offset[c] = model.next_offset[c];
        model.coef[c] = model.next_coef[c];
        model.next_on[c] = 1'b0;
        for (int i = 0; i < 64; i++) model.expected[i][64*c +: 64] = model.expected_next[i][64*c +: 64];
      end
    end
  endtask

  // Register helpers that keep the model's configuration
  task automatic set_thresh(int c, int rise, int fall);
    ring_write(1 + c, REG_THRESH, {16'h0, 8'(fall), 8'(rise)});
    model.thresh_rise[c] = 8'(rise);
    model.thresh_fall[c] = 8'(fall);
  endtask

  task automatic set_offset(int c, bit [23:0] value);
    ring_write(1 + c, REG_OFFSET, {8'h0, value});
    model.offset[c] = value;
  endtask

  task automatic write_coefs(int c, bit signed [15:0] values [COEFS]);
    for (int m = 0; m < COEFS; m++) ring_write(1 + c, REG_COEF_SHADOW + 9'(m), {16'h0, values[m]});
  endtask

  task automatic set_coefs(int c, bit signed [15:0] values [COEFS]);
    write_coefs(c, values);
    ring_write(1 + c, REG_COEF_COMMIT, 32'h1);
    model.coef[c] = values;
  endtask

  task automatic set_lane(int lane);
    ring_write(0, REG_LANE, 32'(lane));
    model.lane = lane;
  endtask

  task automatic set_gain(int kp, int ki);
    ring_write(0, REG_LOOP_GAIN, {20'h0, 4'(ki), 4'h0, 4'(kp)});
    model.kp = kp;
    model.ki = ki;
  endtask

  task automatic set_delay(int delay);
    ring_write(0, REG_DELAY, 32'(delay));
    model.delay = delay;
  endtask

  // Load the NCO while every lane is idle, then restart the model from that state
  task automatic load_idle(bit [23:0] phase, bit [23:0] freq);
    quiet();
    check_on = 1'b0;
    ring_write(0, REG_LOAD_PHASE, {8'h0, phase});
    ring_write(0, REG_LOAD_FREQ, {8'h0, freq});
    ring_write(0, REG_NCO_LOAD, 32'h1);
    model.load_phase = phase;
    model.load_freq = freq;
    wait_configured(9'h1FF);
    wait_core(200);
    sync_model();
  endtask

  // Core reset with the lanes idle; the ring keeps its registers and the model its configuration
  task automatic core_reset_idle();
    model_on = 1'b0;
    check_on = 1'b0;
    traffic = 1'b0;
    wait_core(30);
    #0.2;
    rst_core_n = 1'b0;
    wait_core(20);
    #0.3;
    rst_core_n = 1'b1;
    for (int c = 0; c < 8; c++) begin
      dropped_total[c] = 0;
      edge_count[c] = 0;
      clear_histogram_view(c);
    end
    wait_configured(9'h1FF);
    wait_core(200);
    sync_model();
  endtask

  task automatic reset_both();
    bench_live = 1'b0;
    model_on = 1'b0;
    check_on = 1'b0;
    vector_on = 1'b0;
    traffic = 1'b0;
    @(negedge clk_core);
    smp_valid <= '0;
    smp_data <= '0;
    #0.3;
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    wait_ring(6);
    #1.1;
    rst_ring_n = 1'b1;
    #2.3;
    rst_core_n = 1'b1;
    ring_tx.delete();
    ring_rx.delete();
    rx_phase = 0;
    ring_watch = 1'b1;
    model = new();
    wait_ring(10);
    for (int c = 0; c < 8; c++) begin
      dropped_total[c] = 0;
      edge_count[c] = 0;
      clear_histogram_view(c);
    end
    edge_hold = '0;
    bench_live = 1'b1;
    wait_configured(9'h1FF);
    wait_core(100);
  endtask

  // Lane setups
  function automatic lane_wave clock_wave(real ui, real phase, int seed);
    lane_wave source;
    source = new();
    source.kind = 1;
    source.ui = ui;
    source.phase = phase;
    source.seed = seed;
    return source;
  endfunction

  function automatic lane_wave data_wave(real ui, real phase, int seed);
    lane_wave source;
    source = new();
    source.kind = 2;
    source.ui = ui;
    source.phase = phase;
    source.seed = seed;
    return source;
  endfunction

  function automatic lane_wave toggle_wave(int seed);
    lane_wave source;
    source = new();
    source.kind = 1;
    source.ui = 2.5;
    source.phase = 0.2;
    source.slew = 1.0;
    source.seed = seed;
    return source;
  endfunction

  function automatic void lanes_idle();
    for (int c = 0; c < 8; c++) begin
      wave[c] = new();
      gap_every[c] = 0;
      gap_length[c] = 0;
    end
    lane_on = '0;
  endfunction

  // Histogram readback against the observed counts
  task automatic histogram_expect(int c, int bank, int first, int last, string text);
    int wrong;
    wrong = 0;
    for (int bin = first; bin <= last; bin++) begin
      bit [31:0] data;
      fetch_read(1 + c, 16'h1000 + 16'(bank * 128 + bin), data);
      if (longint'(data) != hist_seen[c][bank][bin]) begin
        wrong++;
        if (wrong <= 4) error($sformatf("%s: channel %0d bank %0d bin %0d counts %0d, expected %0d",
                                        text, c, bank, bin, data, hist_seen[c][bank][bin]));
      end
    end
    if (wrong == 0) pass($sformatf("%s: channel %0d bank %0d bins %0d to %0d", text, c, bank, first, last));
  endtask

  task automatic freeze_histograms(int c, bit freeze);
    ring_write(1 + c, REG_HIST_CTRL, {31'h0, freeze});
    hist_counting[c] = !freeze;
    wait_configured(9'(1 << (1 + c)));
    if (freeze) begin
      bit [31:0] state;
      int tries;
      tries = 0;
      do begin
        fetch_read(1 + c, 16'h4003, state);
        tries++;
      end while (state[0] && tries < 20);
      if (state[1:0] != 2'b10) error($sformatf("channel %0d histogram state %h after freeze", c, state));
    end
  endtask

  bit signed [15:0] shadow [8][COEFS];

  function automatic void model_configure(int node, bit [8:0] address, bit [31:0] data);
    if (node == 0) begin
      case (address)
        REG_LANE: model.lane = int'(data[2:0]);
        REG_LOOP_GAIN: begin
          model.kp = int'(data[3:0]);
          model.ki = int'(data[11:8]);
        end
        REG_LOAD_PHASE: model.load_phase = data[23:0];
        REG_LOAD_FREQ: model.load_freq = {1'b0, data[22:0]};
        REG_DELAY: model.delay = int'(data[6:0]);
        default: ;
      endcase
    end else begin
      int c;
      c = node - 1;
      if (address == REG_THRESH) begin
        model.thresh_rise[c] = data[7:0];
        model.thresh_fall[c] = data[15:8];
      end
      if (address == REG_OFFSET) model.offset[c] = data[23:0];
      if (address >= REG_COEF_SHADOW && address < REG_COEF_SHADOW + COEFS) shadow[c][address - REG_COEF_SHADOW] = data[15:0];
      if (address == REG_COEF_COMMIT) model.coef[c] = shadow[c];
    end
  endfunction

  // Vector cases
  task automatic run_case(string name);
    int handle;
    string base;
    string parts [5];
    logic [63:0] writes [256];
    logic [31:0] length [1];
    int rows;
    int chosen;
    int mark;
    mark = errors;
    base = {"tests/cases/", name};
    parts = '{".cfg.memh", ".stim.memh", ".exp0.memh", ".exp1.memh", ".len.memh"};
    foreach (writes[i]) writes[i] = '1;
    length[0] = '0;
    foreach (parts[i]) begin
      handle = $fopen({base, parts[i]}, "r");
      if (handle == 0) begin
        error($sformatf("case %s: missing file %s%s", name, base, parts[i]));
        return;
      end
      $fclose(handle);
    end
    $readmemh({base, ".len.memh"}, length);
    rows = int'(length[0]);
    if (rows <= 0 || rows > CASE_ROWS) begin
      error($sformatf("case %s: bad row count %0d", name, rows));
      return;
    end
    // Sentinel rows show a file shorter or longer than the row count
    for (int r = 0; r < CASE_ROWS; r++) begin
      stim[r] = {8'h00, {128{8'hA5}}};
      expect_zero[r] = {1'b0, {64{8'h5A}}};
      expect_one[r] = {1'b0, {64{8'h5A}}};
    end
    $readmemh({base, ".cfg.memh"}, writes);
    $readmemh({base, ".stim.memh"}, stim);
    $readmemh({base, ".exp0.memh"}, expect_zero);
    $readmemh({base, ".exp1.memh"}, expect_one);
    if (stim[rows - 1] == {8'h00, {128{8'hA5}}} || expect_zero[rows - 1] == {1'b0, {64{8'h5A}}} ||
        expect_one[rows - 1] == {1'b0, {64{8'h5A}}}) begin
      error($sformatf("case %s: data files shorter than %0d rows", name, rows));
      return;
    end
    if (rows < CASE_ROWS && (stim[rows] != {8'h00, {128{8'hA5}}} || expect_zero[rows] != {1'b0, {64{8'h5A}}} ||
        expect_one[rows] != {1'b0, {64{8'h5A}}})) begin
      error($sformatf("case %s: data files longer than %0d rows", name, rows));
      return;
    end

    // Configuration over the ring, mirrored in the model
    model = new();
    for (int i = 0; i < 256 && writes[i][63:60] != 4'hF; i++) begin
      ring_write(int'(writes[i][63:60]), writes[i][40:32], writes[i][31:0]);
      model_configure(int'(writes[i][63:60]), writes[i][40:32], writes[i][31:0]);
    end
    wait_configured(9'h1FF);
    begin
      int waited;
      waited = 0;
      while (tie_valid !== 1'b1 && waited < 2000) begin
        wait_core(1);
        waited++;
      end
      if (tie_valid !== 1'b1) error($sformatf("case %s: tie_valid stays low", name));
    end
    wait_core(100);

    // Traffic window
    vector_length = rows;
    vector_start = core_edge + 2;
    vector_miss = '{0, 0};
    vector_slots = 0;
    vector_first_busy = -1;
    vector_on = 1'b1;
    vector_check = 1'b1;
    // The model follows too when the idle NCO phase does not depend on the start edge
    if (24'(model.load_freq * 16) == 24'h0) begin
      wait_core(1);
      sync_model();
    end
    wait_core(rows + 30);
    vector_check = 1'b0;
    vector_on = 1'b0;
    if (check_on) summary(mark, $sformatf("case %s: reference model agrees with every record", name));
    check_on = 1'b0;
    model_on = 1'b0;
    chosen = (vector_miss[0] <= vector_miss[1]) ? 0 : 1;
    if (vector_miss[chosen] == 0) begin
      pass($sformatf("case %s: %0d records match the expected file %0d", name, rows, chosen));
    end else begin
      error($sformatf("case %s: %0d and %0d rows differ from exp0 and exp1; first of exp%0d at %s",
                      name, vector_miss[0], vector_miss[1], chosen, vector_first_miss[chosen]));
    end
    if (name == "workload") begin
      longint blocks;
      int window;
      blocks = 0;
      window = rows - vector_first_busy;
      for (int r = vector_first_busy; r < rows; r++) begin
        for (int c = 0; c < 8; c++) blocks += stim[r][1024 + c];
      end
      $display("traffic window: rows %0d to %0d", vector_first_busy, rows - 1);
      $display("FIGURE blocks_per_cycle %0.4f", real'(blocks) / (8.0 * real'(window)));
      $display("FIGURE edges_per_cycle %0.4f", real'(vector_slots) / (8.0 * real'(window)));
    end
  endtask

  // Tests, in three processes: Verilator inlines every task into its caller, and one process holding
  // every test builds very slowly
  bit running;
  bit finished;

  `include "groyne_cdr_tests.svh"

  // Slot-0 hits by the edge that shows them on tie_data
  bit hit_log_on;
  longint hit_edge [8][$];
  int hit_bin [8][$];

  always @(negedge clk_core) begin
    if (hit_log_on) begin
      for (int c = 0; c < 8; c++) begin
        logic [15:0] slot;
        slot = tie_data[64*c +: 16];
        if (slot[15] === 1'b1) begin
          hit_edge[c].push_back(core_edge);
          hit_bin[c].push_back((int'(slot[13:7]) + 64) & 127);
        end
      end
    end
  end

  function automatic int hits_from(int c, longint first);
    int count;
    count = 0;
    foreach (hit_edge[c][i]) begin
      if (hit_edge[c][i] >= first) count++;
    end
    return count;
  endfunction

  function automatic longint first_counted(int c, int count);
    longint found;
    found = -1;
    foreach (hit_edge[c][i]) begin
      if (i == hit_edge[c].size() - count) found = hit_edge[c][i];
    end
    return found;
  endfunction

  // FIR correction with spread coefficients while the deviation runs between 2^21 and 2^23
  task automatic test_fir_range();
    int mark;
    int upper;
    int saturated;
    bit signed [15:0] spread [8][COEFS];

    lanes_idle();
    for (int c = 0; c < 8; c++) wave[c] = clock_wave(4.5, 0.2 + 0.35 * c, 90 + c);
    lane_on = 8'hFF;
    for (int c = 0; c < 8; c++) begin
      for (int m = 0; m < COEFS; m++) begin
        spread[c][m] = 16'(lane_wave::mix(32'(c), 32'(m) + 32'h400));
        batch_add(1 + c, 1'b1, REG_COEF_SHADOW + 9'(m), {16'h0, spread[c][m]}, '1);
      end
      batch_add(1 + c, 1'b1, REG_COEF_COMMIT, 32'h1, '1);
      model.coef[c] = spread[c];
    end
    batch_run("spread coefficients");
    set_lane(0);
    set_gain(2, 7);

    // The lanes run 11% below LOAD_FREQ, so the loop pulls F away from fref
    load_idle(24'h000000, 24'h400000);
    mark = errors;
    upper = 0;
    saturated = 0;
    start_traffic();
    repeat (600) begin
      longint deviation;
      wait_core(1);
      deviation = model.deviation_at[core_edge & 255];
      if (deviation >= 64'sd8388607 || deviation <= -64'sd8388608) saturated++;
      else if (deviation >= 64'sd2097152 || deviation <= -64'sd2097152) upper++;
    end
    quiet();
    wait_core(60);
    $display("deviation between 2^21 and 2^23 in %0d of 600 cycles, saturated in %0d", upper, saturated);
    if (upper < 150) error("the deviation seldom reaches the upper part of its range");
    summary(mark, "loop: records match the reference with spread coefficients in every channel and |d| up to 2^23");
  endtask

  // One or two HIST_CTRL.clear commands posted while clk_core stands still.
  // Hits that tie_data shows at or after resume + first are counted, and none before resume + last;
  // both bounds are taken from the specification's 64-cycle sweep and the two-flop synchronizers.
  task automatic sweep_after_clear(int clears, int first, int last, string text);
    int mark;
    int bin;
    longint resume;
    bit [31:0] counts [8];
    int outcome [8];

    mark = errors;
    for (int c = 0; c < 8; c++) begin
      hit_edge[c].delete();
      hit_bin[c].delete();
    end
    hit_log_on = 1'b1;
    start_traffic();
    wait_core(60);

    // Commands wait in the ring nodes
    @(negedge clk_core);
    core_hold = 1'b1;
    wait_ring(2);
    for (int n = 0; n < clears; n++) begin
      for (int c = 0; c < 8; c++) batch_add(1 + c, 1'b1, REG_HIST_CTRL, 32'h2, '1);
    end
    batch_run("HIST_CTRL clear");
    wait_ring(4);
    resume = core_edge;
    core_hold = 1'b0;
    wait_core(last + 100);
    quiet();
    wait_core(50);
    hit_log_on = 1'b0;

    // Count in the one bin that slot 0 hits
    for (int c = 0; c < 8; c++) batch_add(1 + c, 1'b1, REG_HIST_CTRL, 32'h1, '1);
    batch_run("HIST_CTRL freeze");
    wait_configured(9'h1FE);
    bin = (hit_bin[0].size() > 0) ? hit_bin[0][0] : 0;
    for (int c = 0; c < 8; c++) begin
      if (hit_edge[c].size() < 200) error($sformatf("%s: channel %0d shows only %0d slot-0 hits", text, c, hit_edge[c].size()));
      foreach (hit_bin[c][i]) begin
        if (hit_bin[c][i] != bin) begin
          error($sformatf("%s: channel %0d slot 0 hits bin %0d as well as bin %0d", text, c, hit_bin[c][i], bin));
          break;
        end
      end
    end
    fetch_all(16'h1000 + 16'(bin), 1'b0, 32'h0, counts, outcome);
    for (int c = 0; c < 8; c++) begin
      int most;
      int least;
      most = hits_from(c, resume + first);
      least = hits_from(c, resume + last);
      if (outcome[c] != DONE) begin
        error($sformatf("%s: bin %0d of channel %0d refused", text, bin, c));
      end else if (longint'(counts[c]) > most || longint'(counts[c]) < least) begin
        error($sformatf("%s: channel %0d counts %0d hits, expected %0d to %0d", text, c, counts[c], least, most));
      end else if (c == 0) begin
        $display("%s: %0d of %0d hits counted, the first shown at resume + %0d", text, counts[c], hit_edge[c].size(),
                 first_counted(c, int'(counts[c])) - resume);
      end
    end
    for (int c = 0; c < 8; c++) batch_add(1 + c, 1'b1, REG_HIST_CTRL, 32'h0, '1);
    batch_run("HIST_CTRL");
    wait_configured(9'h1FE);
    summary(mark, text);
  endtask

  task automatic test_sweeps();
    bit [63:0] word;
    bit [23:0] phase;
    cdr_ref_model twin;

    // Eight equal lanes with one edge each UI of 8 samples, so every block is the same
    lanes_idle();
    for (int c = 0; c < 8; c++) wave[c] = clock_wave(8.0, 3.3, 5);
    lane_on = 8'hFF;
    for (int c = 0; c < 8; c++) begin
      batch_add(1 + c, 1'b1, REG_THRESH, 32'h7090, '1);
      batch_add(1 + c, 1'b1, REG_OFFSET, 32'h0, '1);
      for (int m = 0; m < COEFS; m++) batch_add(1 + c, 1'b1, REG_COEF_SHADOW + 9'(m), 32'h0, '1);
      batch_add(1 + c, 1'b1, REG_COEF_COMMIT, 32'h1, '1);
      model.thresh_rise[c] = 8'd144;
      model.thresh_fall[c] = 8'd112;
      model.offset[c] = '0;
      for (int m = 0; m < COEFS; m++) model.coef[c][m] = '0;
    end
    batch_run("equal channel settings");
    set_lane(0);
    set_gain(3, 11);

    // Loaded at zero error on lane 0's rising edge, so the loop holds still
    twin = model.clone();
    twin.kept_valid[0] = 1'b0;
    word = twin.edge_word(0, wave[0].block(0), 1'b1);
    word = twin.edge_word(0, wave[0].block(1), 1'b1);
    phase = '0;
    for (int k = 0; k < 4; k++) begin
      if (word[16*k + 15] && word[16*k + 14]) phase = 24'(-((longint'(word[16*k + 2 +: 12]) * 64'sh200000 + 128) >>> 8));
    end
    load_idle(phase, 24'h200000);

    sweep_after_clear(1, 62, 74, "edges: a clear posted while clk_core stands still ends its sweep 64 cycles after it lands");
    sweep_after_clear(2, 80, 124, "edges: a second clear posted during the first one's transfer sweeps again when its own transfer lands");
  endtask

  // Records through a core reset with traffic running: equal in every channel, valid or not
  task automatic test_lanes_reset();
    int mark;
    longint release_at;

    lanes_idle();
    for (int c = 0; c < 8; c++) begin
      wave[c] = clock_wave(4.0, 0.6, 21);
      wave[c].jitter = 0.15;
      wave[c].jitter_period = 173.0;
      wave[c].noise = 2;
    end
    lane_on = 8'hFF;
    check_on = 1'b0;
    model_on = 1'b0;
    wait_core(40);
    // D back at its reset value, so that the lines restart after the reset only when the configuration lands
    for (int c = 0; c < 8; c++) batch_add(1 + c, 1'b1, REG_OFFSET, 32'h0, '1);
    batch_add(0, 1'b1, REG_DELAY, 32'd11, '1);
    batch_run("OFFSET and DELAY");
    wait_configured(9'h1FF);
    start_traffic();
    wait_core(150);

    mark = errors;
    same_busy = 0;
    same_check = 1'b1;
    same_always = 1'b1;
    valid_rose = -1;
    wait_core(20);
    #0.2;
    rst_core_n = 1'b0;
    wait_core(12);
    #0.3;
    rst_core_n = 1'b1;
    release_at = core_edge;
    wait_configured(9'h1FF);
    wait_core(200);
    same_check = 1'b0;
    same_always = 1'b0;
    $display("tie_valid rose %0d cycles after the core reset's release, D = 11", valid_rose - release_at);
    if (valid_rose < release_at + 11) error("tie_valid rose before D words were written after the reset");
    if (same_busy < 100) error("too few non-zero records after the reset to compare");
    summary(mark, "lanes: through a core reset with traffic running, every channel's record is the same in every cycle");
  endtask

  // One fetch read in every partition, posted while clk_core stands still so that all eight run in one cycle
  task automatic fetch_all_held(input bit [15:0] address, output bit [31:0] data [8]);
    packet_t packet;
    bit got;
    bit [31:0] status [8];
    @(negedge clk_core);
    core_hold = 1'b1;
    wait_ring(2);
    for (int c = 0; c < 8; c++) ring_send(1 + c, 1'b1, REG_FETCH_ADDR, {16'h0, address});
    for (int c = 0; c < 8; c++) begin
      ring_collect(packet, got);
      if (!got || !packet.head[10] || packet.head[9]) error($sformatf("fetch %h held: header %h", address, packet.head));
    end
    core_hold = 1'b0;
    wait_core(100);
    for (int c = 0; c < 8; c++) begin
      ring_send(1 + c, 1'b0, REG_STATUS, 32'h0);
      ring_send(1 + c, 1'b0, REG_FETCH_DATA, 32'h0);
    end
    for (int c = 0; c < 8; c++) begin
      ring_collect(packet, got);
      status[c] = {packet.high, packet.low};
      ring_collect(packet, got);
      data[c] = {packet.high, packet.low};
      if (status[c][4:2] != 3'b010) error($sformatf("fetch %h held in partition %0d ends with status %h", address, c, status[c]));
    end
  endtask

  // BIST with the collars bypassed, then the contents a run leaves behind
  task automatic test_bist_bypass();
    int mark;
    longint started;
    longint taken;
    bit [31:0] golden;
    bit [31:0] first;
    bit [31:0] data;
    bit [31:0] low [8];
    bit [31:0] high [8];
    int outcome_low [8];
    int outcome_high [8];
    bit [7:0] words [3];
    bit [31:0] background [8];

    // The run started last is cut short by a core reset
    check_on = 1'b0;
    model_on = 1'b0;
    quiet();
    wait_core(30);
    #0.2;
    rst_core_n = 1'b0;
    wait_core(20);
    #0.3;
    rst_core_n = 1'b1;
    wait_configured(9'h1FF);

    // The same traffic everywhere, so that every histogram unit's write port holds the same words
    lanes_idle();
    for (int c = 0; c < 8; c++) wave[c] = clock_wave(4.0, 0.9, 7);
    lane_on = 8'hFF;
    start_traffic();
    wait_core(200);
    quiet();
    wait_core(60);
    for (int c = 0; c < 8; c++) begin
      batch_add(1 + c, 1'b1, REG_EDGE_CTRL, 32'h1, '1);
      batch_add(1 + c, 1'b1, REG_HIST_CTRL, 32'h1, '1);
    end
    batch_run("EDGE_CTRL and HIST_CTRL");
    wait_configured(9'h1FE);

    // With every lane idle a bypassed read holds only its address and enable
    mark = errors;
    test_mode = 1'b1;
    wait_core(8);
    words = '{8'h00, 8'h01, 8'hB6};
    foreach (words[w]) begin
      fetch_all(16'h3000 + 16'(words[w]) * 16'd2, 1'b0, 32'h0, low, outcome_low);
      fetch_all(16'h3000 + 16'(words[w]) * 16'd2 + 16'd1, 1'b0, 32'h0, high, outcome_high);
      for (int c = 0; c < 8; c++) begin
        if (outcome_low[c] != DONE || outcome_high[c] != DONE) begin
          error($sformatf("edge-time word %0d of partition %0d refused in test_mode", words[w], c));
        end else if ((^{high[c], low[c]}) != !(^words[w])) begin
          error($sformatf("edge-time word %0d of partition %0d reads %h%h in test_mode, parity %0d", words[w], c,
                          high[c], low[c], ^{high[c], low[c]}));
        end else if ({high[c], low[c]} !== {high[0], low[0]}) begin
          error($sformatf("edge-time word %0d in test_mode: partition %0d reads %h%h, partition 0 %h%h", words[w], c,
                          high[c], low[c], high[0], low[0]));
        end
      end
    end
    summary(mark, "bist: in test_mode every edge-time buffer read returns the parity of its address and chip enable");

    // Histogram words through the bypass, read in the same cycle everywhere because in test_mode
    // each unit's write data follows its own read data from cycle to cycle
    mark = errors;
    for (int bank = 0; bank < 4; bank++) begin
      fetch_all_held(16'h1000 + 16'(bank * 128 + 2 * bank + 2), low);
      fetch_all_held(16'h1000 + 16'(bank * 128 + 2 * bank + 3), high);
      $display("histogram bank %0d word %0d in test_mode: %h%h", bank, bank + 1, high[0], low[0]);
      for (int c = 1; c < 8; c++) begin
        if ({high[c], low[c]} !== {high[0], low[0]}) begin
          error($sformatf("histogram bank %0d word %0d in test_mode: partition %0d reads %h%h, partition 0 %h%h", bank,
                          bank + 1, c, high[c], low[c], high[0], low[0]));
        end
      end
    end
    summary(mark, "bist: in test_mode every partition's histogram banks read back the same words in the same cycle");

    // Every read returns its request, so the run fails, alike in every partition
    mark = errors;
    started = core_edge;
    fork
      ring_write(0, REG_BIST_CTRL, 32'h1);
      watch_bist_slots();
    join
    wait_bist_done(started, bist_write_time, taken);
    if (taken < 0) error("bist_done not within 40,000 cycles in test_mode");
    check(bist_fail === 1'b1, "bist: bist_fail rises after a run in test_mode");
    fetch_read(0, 16'h5008, golden);
    fetch_read(0, 16'h5000, first);
    for (int c = 1; c < 8; c++) begin
      fetch_read(0, 16'h5000 + 16'(c), data);
      if (data != first) error($sformatf("signature of partition %0d is %h in test_mode, partition 0's %h", c, data, first));
    end
    if (first == golden) error("signatures in test_mode equal the golden one");
    summary(mark, "bist: a run in test_mode gives one signature in all eight partitions, not the golden one");
    test_mode = 1'b0;
    wait_core(8);

    // March C- ends with up(r0), so every word holds background 0x0F
    mark = errors;
    same_for_all(background, 32'h0F0F_0F0F);
    words = '{8'h00, 8'h5A, 8'hFF};
    foreach (words[w]) begin
      fetch_all_expect(16'h3000 + 16'(words[w]) * 16'd2, background, "edge-time word after BIST, low half");
      fetch_all_expect(16'h3000 + 16'(words[w]) * 16'd2 + 16'd1, background, "edge-time word after BIST, high half");
    end
    summary(mark, "bist: after a run every edge-time buffer word read holds the last background");
  endtask

  bit base_done;

  initial begin
    wait (running);
    case (test_name)
      "workload": test_workload();
      "reset_core": test_reset_core();
      "reset_ring": test_reset_ring();
      "ring": test_ring();
      "reset_cut": test_reset_cut();
      default: ;
    endcase
    if (test_name inside {"workload", "reset_core", "reset_ring", "ring", "reset_cut"}) base_done = 1'b1;
  end

  initial begin
    wait (running);
    case (test_name)
      "loop": test_loop();
      "lanes": test_lanes();
      "edges": test_edges();
      default: ;
    endcase
    if (test_name inside {"loop", "lanes", "edges"}) base_done = 1'b1;
  end

  initial begin
    wait (running);
    case (test_name)
      "bist": test_bist();
      "bist_stuck": test_bist_fault();
      "bist_addr": test_bist_fault();
      "buffers": test_buffers();
      default: ;
    endcase
    if (test_name inside {"bist", "bist_stuck", "bist_addr", "buffers"}) base_done = 1'b1;
  end

  // Follow-up sequences, in their own process for the same reason
  initial begin
    wait (base_done);
    case (test_name)
      "loop": test_fir_range();
      "lanes": test_lanes_reset();
      "edges": test_sweeps();
      "bist": test_bist_bypass();
      default: ;
    endcase
    finished = 1'b1;
  end

  initial begin
    real requested;
    errors = 0;
    core_edge = 0;
    core_period = 0.88889;
    if ($value$plusargs("period_ns=%f", requested)) core_period = requested;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    core_hold = 1'b0;
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    smp_data = '0;
    smp_valid = '0;
    ring_in = '0;
    ring_in_frame = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    stray_watch = 1'b0;
    ring_watch = 1'b0;
    rx_phase = 0;
    bist_words_left = 0;
    bist_write_time = 0.0;
    bist_write_edge = -1;
    bist_done_rose = 0.0;
    requests_made = 0;
    requests_served = 0;
    running = 1'b0;
    base_done = 1'b0;
    finished = 1'b0;
    hit_log_on = 1'b0;

    bench_live = 1'b0;
    model_on = 1'b0;
    check_on = 1'b0;
    search_on = 1'b0;
    switch_on = '0;
    vector_on = 1'b0;
    vector_check = 1'b0;
    traffic = 1'b0;
    hist_counting = '1;
    capture_logging = '0;
    edge_hold = '0;
    valid_low_from = -1;
    valid_low_until = -1;
    slots_zero_from = -1;
    slots_zero_until = -1;
    same_check = 1'b0;
    same_always = 1'b0;
    same_busy = 0;
    valid_before = 1'b0;
    valid_fell = -1;
    valid_rose = -1;
    model = new();
    lanes_idle();
    $display("test %s, clk_core period %0.5f ns", test_name, core_period);

    reset_both();
    if (!(test_name inside {"workload", "reset_core", "reset_ring", "ring", "reset_cut", "loop", "lanes", "edges", "bist",
                            "bist_stuck", "bist_addr", "buffers"})) begin
      error($sformatf("unknown test %s", test_name));
    end else begin
      running = 1'b1;
      wait (finished);
    end

    bench_live = 1'b0;
    $display("FIGURE cycles %0d", core_edge);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    $finish;
  end

endmodule
