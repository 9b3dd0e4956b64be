// Test sequences of the groyne_cdr bench

  task automatic test_workload();
    run_case("workload");
    reset_both();
    run_case("r1");
  endtask

  // Register access, hop counts and posted reads
  task automatic test_ring();
    int mark;
    bit [31:0] data;
    bit [31:0] result;
    bit ack;
    bit refused;
    bit [8:0] top_registers [6];
    bit [31:0] top_masks [6];
    bit [8:0] channel_registers [9];
    bit [31:0] channel_masks [9];
    bit [31:0] written [9][9];
    bit [8:0] unused [10];
    packet_t packet;
    bit got;
    bit [31:0] all_data [8];
    int all_outcome [8];

    top_registers = '{REG_LANE, REG_LOOP_GAIN, REG_LOAD_PHASE, REG_LOAD_FREQ, REG_DELAY, REG_FETCH_WDATA};
    top_masks = '{32'h7, 32'hF0F, 32'hFFFFFF, 32'h7FFFFF, 32'h7F, 32'hFFFFFFFF};
    channel_registers = '{REG_THRESH, REG_OFFSET, REG_HIST_CTRL, REG_CAPTURE_CTRL, REG_EDGE_CTRL, REG_FETCH_WDATA,
                          REG_COEF_SHADOW, REG_COEF_SHADOW + 9'd1, REG_COEF_SHADOW + 9'd2};
    channel_masks = '{32'hFFFF, 32'hFFFFFF, 32'h1, 32'h1, 32'h1, 32'hFFFFFFFF, 32'hFFFF, 32'hFFFF, 32'hFFFF};
    unused = '{9'h005, 9'h00F, 9'h017, 9'h01F, 9'h023, 9'h02F, 9'h033, 9'h040, 9'h0FF, 9'h1FF};

    // Identity and reset values
    mark = errors;
    batch_add(0, 1'b0, REG_ID, TOP_ID, '1);
    batch_add(0, 1'b0, REG_STATUS, 32'h2, '1);
    batch_add(0, 1'b0, REG_LANE, 32'h0, '1);
    batch_add(0, 1'b0, REG_LOOP_GAIN, 32'hB03, '1);
    batch_add(0, 1'b0, REG_LOAD_PHASE, 32'h0, '1);
    batch_add(0, 1'b0, REG_LOAD_FREQ, 32'h400000, '1);
    batch_add(0, 1'b0, REG_DELAY, 32'd11, '1);
    for (int node = 0; node < NODES; node++) begin
      batch_add(node, 1'b0, REG_FETCH_ADDR, 32'h0, '1);
      batch_add(node, 1'b0, REG_FETCH_WDATA, 32'h0, '1);
      batch_add(node, 1'b0, REG_FETCH_DATA, 32'h0, '1);
    end
    for (int c = 0; c < 8; c++) begin
      batch_add(1 + c, 1'b0, REG_ID, CHANNEL_ID, '1);
      batch_add(1 + c, 1'b0, REG_STATUS, 32'h2, '1);
      batch_add(1 + c, 1'b0, REG_THRESH, 32'h7090, '1);
      batch_add(1 + c, 1'b0, REG_OFFSET, 32'h0, '1);
      batch_add(1 + c, 1'b0, REG_HIST_CTRL, 32'h0, '1);
      batch_add(1 + c, 1'b0, REG_CAPTURE_CTRL, 32'h0, '1);
      batch_add(1 + c, 1'b0, REG_EDGE_CTRL, 32'h0, '1);
      for (int m = 0; m < COEFS; m++) begin
        batch_add(1 + c, 1'b0, REG_COEF_SHADOW + 9'(m), 32'h0, '1);
        batch_add(1 + c, 1'b0, REG_COEF_ACTIVE + 9'(m), 32'h0, '1);
      end
    end
    batch_run("reset value");
    summary(mark, "ring: identity, status and reset value of every register of 9 nodes");

    // A distinct value in every writable register
    mark = errors;
    for (int node = 0; node < NODES; node++) begin
      int count;
      count = (node == 0) ? 6 : 9;
      for (int r = 0; r < count; r++) begin
        bit [8:0] address;
        address = (node == 0) ? top_registers[r] : channel_registers[r];
        written[node][r] = lane_wave::mix(32'(node), 32'(address) + 32'h100);
        if (address == REG_HIST_CTRL) written[node][r][1] = 1'b0;
        batch_add(node, 1'b1, address, written[node][r], '1);
      end
    end
    batch_run("distinct value");
    for (int node = 0; node < NODES; node++) begin
      int count;
      count = (node == 0) ? 6 : 9;
      for (int r = 0; r < count; r++) begin
        bit [8:0] address;
        bit [31:0] mask;
        address = (node == 0) ? top_registers[r] : channel_registers[r];
        mask = (node == 0) ? top_masks[r] : channel_masks[r];
        batch_add(node, 1'b0, address, written[node][r] & mask, '1);
      end
    end
    batch_run("written value");
    summary(mark, "ring: distinct values written to and read from every register, unlisted bits read 0");

    // Unused addresses and read-only registers ignore writes
    mark = errors;
    for (int node = 0; node < NODES; node++) begin
      foreach (unused[u]) begin
        batch_add(node, 1'b0, unused[u], 32'h0, '1);
        batch_add(node, 1'b1, unused[u], 32'hA5A5_5A5A ^ 32'(u), '1);
      end
    end
    batch_run("unused address");
    for (int node = 0; node < NODES; node++) begin
      foreach (unused[u]) batch_add(node, 1'b0, unused[u], 32'h0, '1);
    end
    batch_run("unused address after a write");
    for (int node = 0; node < NODES; node++) begin
      ring_access(node, 1'b1, REG_ID, 32'h0BAD_F00D, result, ack, refused);
      if (!ack) error("write to ID not acknowledged");
      if (node > 0) begin
        ring_access(node, 1'b1, REG_COEF_ACTIVE, 32'h7777, result, ack, refused);
        if (!ack) error("write to COEF_ACTIVE not acknowledged");
      end
    end
    for (int node = 0; node < NODES; node++) begin
      int count;
      count = (node == 0) ? 6 : 9;
      batch_add(node, 1'b0, REG_ID, (node == 0) ? TOP_ID : CHANNEL_ID, '1);
      if (node > 0) batch_add(node, 1'b0, REG_COEF_ACTIVE, 32'h0, '1);
      for (int r = 0; r < count; r++) begin
        bit [8:0] address;
        bit [31:0] mask;
        address = (node == 0) ? top_registers[r] : channel_registers[r];
        mask = (node == 0) ? top_masks[r] : channel_masks[r];
        batch_add(node, 1'b0, address, written[node][r] & mask, '1);
      end
    end
    batch_run("value kept after other writes");
    summary(mark, "ring: unused addresses read 0 and ignore writes, read-only registers keep their value");

    // Hop counts beyond the ring pass through unexecuted
    mark = errors;
    for (int hop = 9; hop < 16; hop++) begin
      ring_send(hop, 1'b0, REG_ID, 32'hBEEF_0000 + 32'(hop));
      ring_collect(packet, got);
      if (!got) begin
        error($sformatf("packet with hop count %0d lost", hop));
      end else if (packet.head != {4'(hop - 9), 1'b0, 2'b00, REG_ID} || {packet.high, packet.low} != 32'hBEEF_0000 + 32'(hop)) begin
        error($sformatf("packet with hop count %0d leaves as %h %h%h", hop, packet.head, packet.high, packet.low));
      end
    end
    summary(mark, "ring: headers with hop counts 9 to 15 leave reduced by nine, unexecuted and unchanged");

    // Words without a header pass unchanged
    mark = errors;
    ring_stray.delete();
    stray_watch = 1'b1;
    ring_tx.push_back({1'b0, 16'h5A5A});
    ring_tx.push_back({1'b0, 16'h1234});
    wait_ring(30);
    stray_watch = 1'b0;
    if (ring_stray.size() != 2 || ring_stray[0] != 16'h5A5A || ring_stray[1] != 16'h1234) begin
      error($sformatf("frame-0 words without a header: %0d words come out", ring_stray.size()));
    end
    summary(mark, "ring: frame-0 words that follow no header pass unchanged");

    // Back-to-back packets
    mark = errors;
    ring_send(8, 1'b0, REG_ID, 32'h0);
    ring_send(0, 1'b0, REG_LOAD_PHASE, 32'h0);
    ring_send(4, 1'b0, REG_OFFSET, 32'h0);
    ring_send(2, 1'b0, REG_COEF_SHADOW + 9'd2, 32'h0);
    begin
      int nodes [4];
      bit [31:0] values [4];
      nodes = '{8, 0, 4, 2};
      values = '{CHANNEL_ID, written[0][2] & 32'hFFFFFF, written[4][1] & 32'hFFFFFF, written[2][8] & 32'hFFFF};
      for (int i = 0; i < 4; i++) begin
        ring_collect(packet, got);
        if (!got || packet.head[15:12] != 4'(nodes[i] - 9) || !packet.head[10] || {packet.high, packet.low} != values[i]) begin
          error($sformatf("back-to-back packet %0d: %h %h%h", i, packet.head, packet.high, packet.low));
        end
      end
    end
    summary(mark, "ring: four packets back to back return in order");

    // Posted reads of loop state
    mark = errors;
    ring_write(0, REG_LOAD_PHASE, 32'h135791);
    ring_write(0, REG_LOAD_FREQ, 32'h200000);
    ring_write(0, REG_NCO_LOAD, 32'h1);
    wait_configured(9'h001);
    wait_core(40);
    fetch_expect(0, 16'h6000, 32'h135791, "NCO phase after a load");
    fetch_expect(0, 16'h6001, 32'h200000, "loop frequency after a load");
    fetch_expect(0, 16'h6002, 32'h0, "deviation after a load");
    ring_write(0, REG_LOAD_PHASE, 32'h2468AC);
    ring_write(0, REG_NCO_LOAD, 32'hFFFF_FFFE);
    wait_configured(9'h001);
    wait_core(40);
    fetch_expect(0, 16'h6000, 32'h135791, "NCO phase after NCO_LOAD written with bit 0 clear");
    ring_write(0, REG_NCO_LOAD, 32'h1);
    wait_configured(9'h001);
    wait_core(40);
    fetch_expect(0, 16'h6000, 32'h2468AC, "NCO phase after a second load");
    fetch_expect(3, 16'h4000, 32'h0, "dropped-edge count");
    fetch_expect(3, 16'h4001, {31'h0, written[3][3][0]}, "capture status");
    fetch_expect(3, 16'h4002, 32'h0, "edge-time buffer pointer");
    fetch_expect(3, 16'h4003, {30'h0, written[3][2][0], 1'b0}, "histogram state");
    summary(mark, "ring: posted reads of NCO, frequency, deviation and partition status words");

    // Refused fetches
    mark = errors;
    for (int c = 0; c < 8; c++) begin
      ring_write(1 + c, REG_HIST_CTRL, 32'h0);
      ring_write(1 + c, REG_EDGE_CTRL, 32'h0);
    end
    wait_configured(9'h1FE);
    fetch_refused(3, 16'h7000, 1'b0, "unknown partition address");
    fetch_refused(0, 16'h1000, 1'b0, "partition address at the top");
    fetch_refused(0, 16'h7000, 1'b0, "unknown top address");
    fetch_refused(3, 16'h4000, 1'b1, "write to the dropped-edge count");
    fetch_refused(3, 16'h4001, 1'b1, "write to the capture status");
    fetch_refused(3, 16'h4002, 1'b1, "write to the edge-time pointer");
    fetch_refused(3, 16'h4003, 1'b1, "write to the histogram state");
    fetch_refused(0, 16'h5008, 1'b1, "write to the golden signature");
    fetch_refused(3, 16'h1000 + 16'd200, 1'b0, "histogram bin while not frozen");
    fetch_refused(3, 16'h3000 + 16'd9, 1'b0, "edge-time entry while not frozen");
    fetch_refused(3, 16'h2000, 1'b0, "capture word of a buffer that is not full");
    fetch_refused(3, 16'h2000 + 16'd1024 + 16'd7, 1'b0, "capture word of buffer 1");
    summary(mark, "ring: fetches of unknown, read-only and unavailable core addresses are refused");

    // A fetch while another is busy; the core clock stands still meanwhile
    mark = errors;
    @(negedge clk_core);
    core_hold = 1'b1;
    wait_ring(4);
    ring_access(0, 1'b1, REG_FETCH_ADDR, 32'h6001, result, ack, refused);
    if (!ack || refused) error("fetch with an idle port refused");
    ring_read(0, REG_STATUS, data);
    if (!data[2] || data[3]) error($sformatf("status %h while the core clock stands still", data));
    ring_access(0, 1'b1, REG_FETCH_ADDR, 32'h6000, result, ack, refused);
    if (!ack || !refused) error($sformatf("fetch while busy: ack %0d refused %0d", ack, refused));
    ring_read(0, REG_STATUS, data);
    if (!data[2]) error($sformatf("status %h after a fetch refused while busy", data));
    core_hold = 1'b0;
    begin
      int tries;
      tries = 0;
      do begin
        ring_read(0, REG_STATUS, data);
        tries++;
      end while (data[2] && tries < 40);
    end
    if (!data[3]) error($sformatf("status %h after the busy fetch ends", data));
    read_expect(0, REG_FETCH_DATA, 32'h200000, "data of the fetch that was busy");
    summary(mark, "ring: busy status while the core clock stops, a second fetch refused, the first completes");

    // Histogram and edge-time buffer access while frozen
    mark = errors;
    ring_write(3, REG_HIST_CTRL, 32'h1);
    ring_write(3, REG_EDGE_CTRL, 32'h1);
    wait_configured(9'h008);
    fetch_write(3, 16'h1000 + 16'd205, 32'hDEAD_BEEF);
    fetch_write(3, 16'h1000 + 16'd511, 32'h1234_5678);
    fetch_expect(3, 16'h1000 + 16'd205, 32'hDEAD_BEEF, "histogram bin written by fetch");
    fetch_expect(3, 16'h1000 + 16'd511, 32'h1234_5678, "last histogram bin written by fetch");
    fetch_expect(3, 16'h1000 + 16'd204, 32'h0, "histogram bin cleared after reset");
    fetch_expect(3, 16'h1000 + 16'd206, 32'h0, "histogram bin cleared after reset");
    fetch_expect(3, 16'h4003, 32'h2, "histogram state while frozen");
    fetch_refused(3, 16'h1000 + 16'd512, 1'b0, "histogram address past the last bank");
    fetch_read(3, 16'h3000 + 16'd511, data);
    fetch_refused(3, 16'h3000 + 16'd512, 1'b0, "edge-time address past the buffer");
    fetch_refused(3, 16'h3000, 1'b1, "write to the edge-time buffer");
    fetch_refused(3, 16'h2000 + 16'd2048, 1'b0, "capture buffer 2");
    for (int c = 0; c < 8; c++) batch_add(1 + c, 1'b1, REG_HIST_CTRL, 32'h1, '1);
    batch_run("HIST_CTRL");
    wait_configured(9'h1FE);
    fetch_all(16'h1000 + 16'd300, 1'b1, 32'hC0DE_0000 + 32'd300, all_data, all_outcome);
    for (int c = 0; c < 8; c++) if (all_outcome[c] != DONE) error($sformatf("histogram write refused in partition %0d", c));
    same_for_all(all_data, 32'hC0DE_0000 + 32'd300);
    fetch_all_expect(16'h1000 + 16'd300, all_data, "histogram bin written in every partition");
    for (int address = 16'h4000; address <= 16'h4003; address++) begin
      fetch_all_refused(16'(address), 1'b1, "write to a status word");
    end
    summary(mark, "ring: histogram bins written and read by fetch while frozen in every partition, bounds and read-only words refused");
  endtask


  // Lock on a selected lane, lane change, coefficient commit and NCO load in mid-traffic
  task automatic test_loop();
    int mark;
    real unit;
    bit signed [15:0] start_coefs [COEFS];
    bit signed [15:0] new_coefs [COEFS];
    bit [23:0] phase;
    bit [31:0] data;
    int lock_limit;

    unit = 4.004;
    lock_limit = 16384 / 10;
    lanes_idle();
    wave[0] = clock_wave(unit, 1.0, 1);
    wave[1] = data_wave(unit, 1.3, 5);
    wave[2] = data_wave(unit, 2.1, 7);
    wave[3] = clock_wave(2.0 * unit, 0.3, 11);
    wave[3].jitter = 0.10;
    wave[3].jitter_period = 397.0;
    wave[4] = clock_wave(unit, 0.7, 13);
    wave[5] = data_wave(unit, 0.9, 17);
    wave[6] = clock_wave(unit, 0.38, 12);
    wave[6].jitter = 0.12;
    wave[6].jitter_period = 211.0;
    wave[6].noise = 2;
    wave[7] = clock_wave(2.0 * unit, 3.1, 19);
    lane_on = 8'hFF;

    // Lane 3 carries a slow clock with one rising edge a block, lane 6 a fast one with two
    start_coefs = '{16'sd12000, -16'sd3000, 16'sd1500};
    set_coefs(2, start_coefs);
    set_lane(3);
    load_idle(24'h123456, 24'h400000);
    start_traffic();
    wait_core(700);
    tie_peak[3] = 0;
    wait_core(300);
    $display("lane 3 TIE peak %0d (2^-14 UI) after acquisition", tie_peak[3]);
    check(tie_peak[3] < lock_limit, "loop: locked on the slow clock of lane 3 with a 1000 ppm offset");

    // Commit of a new coefficient set in mid-traffic
    mark = errors;
    new_coefs = '{16'sd16384, 16'sd8192, -16'sd4096};
    write_coefs(4, new_coefs);
    for (int m = 0; m < COEFS; m++) batch_add(5, 1'b0, REG_COEF_ACTIVE + 9'(m), 32'h0, '1);
    batch_run("active coefficients before the commit");
    wait_core(100);
    model.next_on[4] = 1'b1;
    model.next_offset[4] = model.offset[4];
    model.next_coef[4] = new_coefs;
    switch_begin(8'h10);
    ring_write(5, REG_COEF_COMMIT, 32'h1);
    wait_core(250);
    switch_end("loop: coefficient commit in mid-traffic");
    for (int m = 0; m < COEFS; m++) batch_add(5, 1'b0, REG_COEF_ACTIVE + 9'(m), {16'h0, new_coefs[m]}, '1);
    batch_run("active coefficients after the commit");
    summary(mark, "loop: shadow writes change nothing, the commit applies the whole set at one block");

    // Lane change from the slow to the fast clock
    tie_peak[6] = 0;
    search_begin(LANE_EVENT, core_edge + 1, 64, 6);
    ring_write(0, REG_LANE, 32'd6);
    wait_core(250);
    search_end("loop: lane change from lane 3 to lane 6");
    wait_core(400);
    $display("lane 6 TIE peak %0d (2^-14 UI) across the lane change", tie_peak[6]);
    check(tie_peak[6] < lock_limit, "loop: stays locked across the change to the fast clock");

    // NCO load a quarter UI away in mid-traffic
    phase = model.phase_at[core_edge & 255] + 24'h400000;
    ring_write(0, REG_LOAD_PHASE, {8'h0, phase});
    wait_configured(9'h001);
    model.load_phase = phase;
    model.load_freq = 24'h400000;
    search_begin(LOAD_EVENT, core_edge + 1, 64, 0);
    ring_write(0, REG_NCO_LOAD, 32'h1);
    wait_core(250);
    search_end("loop: NCO load in mid-traffic");
    wait_core(500);
    tie_peak[6] = 0;
    wait_core(300);
    $display("lane 6 TIE peak %0d (2^-14 UI) after the load", tie_peak[6]);
    check(tie_peak[6] < lock_limit, "loop: locked again after the load");

    // Loop state readback with the lanes idle
    mark = errors;
    quiet();
    wait_core(100);
    fetch_expect(0, 16'h6001, {8'h0, model.freq_at[core_edge & 255]}, "loop frequency");
    fetch_expect(0, 16'h6002, 32'(model.deviation_at[core_edge & 255]), "deviation");
    summary(mark, "loop: frequency and deviation read by fetch match the reference");

    // Gains far too high: kp below 2 acts as 2, F and d reach their limits, coefficients at theirs
    mark = errors;
    new_coefs = '{16'sh8000, 16'sh7FFF, -16'sd20000};
    for (int c = 0; c < 8; c++) set_coefs(c, new_coefs);
    set_gain(1, 1);
    wait_configured(9'h1FF);
    model.floor_hits = 0;
    model.ceiling_hits = 0;
    model.deviation_limits = 0;
    start_traffic();
    wait_core(300);
    quiet();
    wait_core(100);
    $display("frequency held at 0 %0d times, at 2^23 - 1 %0d times, deviation saturated %0d times",
             model.floor_hits, model.ceiling_hits, model.deviation_limits);
    if (model.floor_hits == 0 || model.ceiling_hits == 0 || model.deviation_limits == 0) error("the limits of F and d were not reached");
    fetch_expect(0, 16'h6001, {8'h0, model.freq_at[core_edge & 255]}, "loop frequency after the limits");
    fetch_expect(0, 16'h6002, 32'(model.deviation_at[core_edge & 255]), "deviation after the limits");
    summary(mark, "loop: with kp = 1 (acting as 2) and ki = 1, F and d held at their limits as the reference");
  endtask

  // Identical lanes, a delay change in mid-traffic, a data lane centred by its offset
  task automatic test_lanes();
    int mark;
    longint total;
    longint weighted;
    longint outside;
    packet_t packet;
    bit got;

    lanes_idle();
    for (int c = 0; c < 8; c++) begin
      wave[c] = clock_wave(4.0, 0.6, 21);
      wave[c].jitter = 0.15;
      wave[c].jitter_period = 173.0;
      wave[c].noise = 2;
    end
    lane_on = 8'hFF;
    load_idle(24'h3A0000, 24'h400000);
    mark = errors;
    same_check = 1'b1;
    start_traffic();
    wait_core(500);
    summary(mark, "lanes: eight channels fed the same samples give identical records in the same cycle");

    // The same in test_mode, where the collars bypass their macros
    mark = errors;
    check_on = 1'b0;
    same_check = 1'b0;
    test_mode = 1'b1;

    // The bypass registers load only in test_mode and have no reset, so the first
    // delay-line word read through them is their power-up state. The comparison
    // starts once that word has left the record pipeline.
    wait_core(16);
    same_check = 1'b1;
    same_always = 1'b1;
    wait_core(184);
    quiet();
    wait_core(40);
    test_mode = 1'b0;
    same_always = 1'b0;
    $display("%0d of 224 cycles in test_mode carry non-zero records", same_busy);
    if (same_busy < 50) error("records in test_mode carry too little to compare");
    core_reset_idle();
    start_traffic();
    wait_core(200);
    summary(mark, "lanes: in test_mode every partition gives the same records, and a core reset recovers");

    // DELAY change while running
    mark = errors;
    check_on = 1'b0;
    valid_fell = -1;
    valid_rose = -1;
    ring_write(0, REG_DELAY, 32'd20);
    model.delay = 20;
    wait_core(100);
    $display("tie_valid low for %0d cycles after the change to D = 20", valid_rose - valid_fell);
    if (valid_fell < 0 || valid_rose < valid_fell || valid_rose - valid_fell < 20 || valid_rose - valid_fell > 23) begin
      error($sformatf("tie_valid low from edge %0d to %0d after a change to D = 20", valid_fell, valid_rose));
    end
    mismatches_shown = 0;
    check_on = 1'b1;
    wait_core(300);
    check_on = 1'b0;
    valid_fell = -1;
    valid_rose = -1;
    ring_write(0, REG_DELAY, 32'd3);
    model.delay = 3;
    wait_core(100);
    $display("tie_valid low for %0d cycles after the change to D = 3", valid_rose - valid_fell);
    if (valid_fell < 0 || valid_rose < valid_fell || valid_rose - valid_fell < 4 || valid_rose - valid_fell > 7) begin
      error($sformatf("tie_valid low from edge %0d to %0d after a change to D = 3", valid_fell, valid_rose));
    end
    mismatches_shown = 0;
    check_on = 1'b1;
    wait_core(200);
    summary(mark, "lanes: a DELAY change restarts every line at once, records resume after D words with D = 20 and D = 3 (acting as 4)");
    same_check = 1'b0;

    // Data lane half a UI off the clock, offset register set by two back-to-back writes
    mark = errors;
    quiet();
    wait_core(150);
    wave[5] = data_wave(4.0, 2.6, 33);
    wave[5].jitter = 0.15;
    wave[5].jitter_period = 173.0;
    wave[5].noise = 2;
    for (int c = 0; c < 8; c++) begin
      ring_send(1 + c, 1'b1, REG_OFFSET, 32'h123456);
      ring_send(1 + c, 1'b1, REG_OFFSET, (c == 5) ? 32'h800000 : 32'h010000 * c);
    end
    for (int i = 0; i < 16; i++) begin
      ring_collect(packet, got);
      if (!got || !packet.head[10] || packet.head[9]) error("back-to-back OFFSET writes not acknowledged");
    end
    for (int c = 0; c < 8; c++) model.offset[c] = (c == 5) ? 24'h800000 : 24'(24'h010000 * c);
    ring_write(6, REG_HIST_CTRL, 32'h2);
    wait_configured(9'h040);
    wait_core(100);
    clear_histogram_view(5);
    start_traffic();
    wait_core(800);
    quiet();
    wait_core(60);
    freeze_histograms(5, 1'b1);
    for (int k = 0; k < 4; k++) histogram_expect(5, k, 60, 67, "lanes: centred histogram");
    histogram_expect(5, 0, 0, 1, "lanes: histogram edge bins");
    histogram_expect(5, 0, 126, 127, "lanes: histogram edge bins");
    total = 0;
    weighted = 0;
    outside = 0;
    for (int k = 0; k < 4; k++) begin
      for (int b = 0; b < 128; b++) begin
        total += hist_seen[5][k][b];
        weighted += hist_seen[5][k][b] * b;
        if (b < 56 || b > 71) outside += hist_seen[5][k][b];
      end
    end
    $display("lane 5 histogram: %0d hits, mean bin %0.2f, %0d outside bins 56 to 71", total,
             real'(weighted) / real'(total), outside);
    if (total < 500 || outside * 10 > total || weighted < 63 * total || weighted > 65 * total) begin
      error("lane 5 histogram not centred on bin 64");
    end
    freeze_histograms(5, 1'b0);
    summary(mark, "lanes: a data lane half a UI off, with OFFSET set, gives a centred histogram");
  endtask

  // Bin of an edge with the loop idle at the loaded phase
  function automatic int idle_bin(int c, bit [127:0] block, int slot);
    cdr_ref_model twin;
    bit [63:0] word;
    bit [23:0] edge_phase;
    twin = model.clone();
    twin.kept_valid[c] = 1'b0;
    word = twin.edge_word(c, block, 1'b1);
    edge_phase = model.load_phase + model.offset[c] + 24'((longint'(word[16*slot + 2 +: 12]) * longint'(model.load_freq) + 128) >>> 8);
    return (int'(edge_phase[23:17]) + 64) & 127;
  endfunction

  function automatic bit [128:0] valid_block(int values [16]);
    bit [128:0] entry;
    entry[128] = 1'b1;
    for (int i = 0; i < 16; i++) entry[8*i +: 8] = 8'(values[i]);
    return entry;
  endfunction

  // Dropped crossings, valid gaps, noisy slow edges, back-to-back and saturating histogram hits
  task automatic test_edges();
    int mark;
    int pulse_bins [4];
    bit [31:0] presets [4];
    bit [128:0] pulse;
    bit [31:0] data;
    int outcome;
    longint kept_bins [4][128];

    lanes_idle();
    wave[0] = toggle_wave(3);
    wave[1] = clock_wave(4.0, 1.7, 5);
    wave[1].jitter = 0.1;
    wave[1].jitter_period = 301.0;
    gap_every[1] = 7;
    gap_length[1] = 2;
    wave[3] = clock_wave(4.0, 0.45, 9);
    wave[5] = clock_wave(4.0, 2.2, 13);
    wave[5].jitter = 0.2;
    wave[5].jitter_period = 151.0;
    wave[5].noise = 3;
    lane_on = 8'b0010_1011;
    set_lane(7);
    set_thresh(2, 140, 116);
    load_idle(24'h0C0000, 24'h400000);

    // Bins preset below the carry boundaries and the top before three hits each
    mark = errors;
    pulse = valid_block('{20, 20, 240, 240, 20, 20, 240, 240, 20, 20, 20, 20, 20, 20, 20, 20});
    presets = '{32'hFFFF_FFFE, 32'h0000_FFFE, 32'h00FF_FFFE, 32'h7FFF_FFFE};
    freeze_histograms(4, 1'b1);
    for (int k = 0; k < 4; k++) begin
      pulse_bins[k] = idle_bin(4, pulse[127:0], k);
      fetch_write(5, 16'h1000 + 16'(k * 128 + pulse_bins[k]), presets[k]);
      fetch_expect(5, 16'h1000 + 16'(k * 128 + pulse_bins[k]), presets[k], "preset histogram bin");
      hist_seen[4][k][pulse_bins[k]] = presets[k];
    end
    freeze_histograms(4, 1'b0);

    // Hand-made blocks
    repeat (4) lane_queue[0].push_back(valid_block('{0, 255, 0, 255, 0, 255, 0, 255, 0, 255, 0, 255, 0, 255, 0, 255}));
    lane_queue[4].push_back(valid_block('{20, 20, 20, 20, 20, 20, 20, 20, 20, 20, 20, 20, 20, 20, 20, 20}));
    repeat (3) lane_queue[4].push_back(pulse);
    lane_queue[2].push_back(valid_block('{20, 20, 20, 20, 20, 20, 20, 20, 20, 20, 20, 20, 60, 100, 120, 135}));
    lane_queue[2].push_back(valid_block('{141, 138, 143, 170, 200, 230, 240, 240, 240, 240, 240, 240, 240, 240, 240, 240}));
    lane_queue[2].push_back(valid_block('{240, 240, 240, 240, 240, 240, 240, 240, 240, 220, 180, 150, 130, 118, 121, 117}));
    lane_queue[2].push_back(valid_block('{119, 114, 120, 110, 122, 100, 80, 40, 20, 20, 20, 20, 20, 20, 20, 20}));
    lane_queue[6].push_back(valid_block('{0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0}));
    lane_queue[6].push_back(129'h0);
    lane_queue[6].push_back(valid_block('{180, 180, 180, 180, 180, 180, 180, 180, 180, 180, 180, 180, 180, 180, 180, 180}));
    lane_queue[6].push_back(valid_block('{180, 180, 180, 180, 180, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0}));
    for (int c = 0; c < 8; c++) slots_seen[c] = 0;
    start_traffic();
    wait_core(400);
    quiet();
    wait_core(100);
    check(slots_seen[2] == 2, $sformatf("edges: noisy slow edges across a block boundary give one crossing each (%0d)", slots_seen[2]));
    check(slots_seen[6] == 1, $sformatf("edges: no crossing at sample 0 after an invalid block (%0d)", slots_seen[6]));
    check(slots_seen[4] == 12, $sformatf("edges: three blocks of two pulses give twelve edges (%0d)", slots_seen[4]));

    // Dropped crossings
    mark = errors;
    fetch_expect(1, 16'h4000, 32'(dropped_total[0]), "dropped-edge count of lane 0");
    fetch_expect(2, 16'h4000, 32'(dropped_total[1]), "dropped-edge count of lane 1");
    $display("lane 0 dropped %0d crossings", dropped_total[0]);
    if (dropped_total[0] < 500) error("lane 0 drops too few crossings to test the count");
    summary(mark, "edges: dropped-edge counts read by fetch match the crossings past the fourth");

    // Back-to-back hits on one bin
    freeze_histograms(3, 1'b1);
    for (int k = 0; k < 4; k++) begin
      for (int b = 0; b < 128; b++) begin
        kept_bins[k][b] = hist_seen[3][k][b];
        if (hist_seen[3][k][b] > 0) begin
          $display("lane 3 bank %0d bin %0d: %0d hits", k, b, hist_seen[3][k][b]);
          histogram_expect(3, k, (b > 0) ? b - 1 : b, (b < 127) ? b + 1 : b, "edges: back-to-back hits on one bin");
        end
      end
    end

    // Hits while frozen are not counted
    mark = errors;
    start_traffic();
    wait_core(100);
    quiet();
    wait_core(40);
    for (int k = 0; k < 4; k++) begin
      for (int b = 0; b < 128; b++) begin
        if (kept_bins[k][b] > 0) histogram_expect(3, k, b, b, "edges: hits while frozen not counted");
      end
    end

    // Carries and saturation
    freeze_histograms(4, 1'b1);
    for (int k = 0; k < 4; k++) histogram_expect(4, k, pulse_bins[k], pulse_bins[k], "edges: three hits on a preset bin");

    // Clear while frozen, with a slow core clock so the sweep outlasts a fetch
    mark = errors;
    core_period = 25.0;
    ring_write(4, REG_HIST_CTRL, 32'h3);
    wait_configured(9'h010);
    fetch_refused(4, 16'h1000, 1'b0, "histogram fetch during a sweep");
    fetch_expect(4, 16'h4003, 32'h3, "histogram state during a sweep");
    core_period = 0.88889;
    if ($value$plusargs("period_ns=%f", core_period)) ;
    wait_core(100);
    fetch_expect(4, 16'h4003, 32'h2, "histogram state after the sweep");
    clear_histogram_view(3);
    for (int k = 0; k < 4; k++) begin
      for (int b = 0; b < 128; b++) begin
        if (kept_bins[k][b] > 0) histogram_expect(3, k, b, b, "edges: bins after a clear while frozen");
      end
    end
    summary(mark, "edges: a clear while frozen refuses fetches until its sweep ends, then bins read 0");

    // FIR rounding at its boundary: d held at 2048, coefficients summing to 23, each TIE on an LSB edge
    mark = errors;
    begin
      bit signed [15:0] small_coefs [COEFS];
      bit [128:0] step_block;
      bit [128:0] data_block;
      bit [63:0] word;
      bit [23:0] freq;
      bit [23:0] phase;
      bit [23:0] offset;
      longint spot;
      cdr_ref_model twin;
      step_block = valid_block('{0, 0, 0, 0, 255, 255, 255, 255, 255, 255, 255, 255, 255, 255, 255, 255});
      data_block = valid_block('{20, 20, 20, 20, 240, 240, 240, 240, 20, 20, 20, 20, 20, 20, 20, 20});
      twin = model.clone();
      twin.kept_valid[7] = 1'b0;
      word = twin.edge_word(7, step_block[127:0], 1'b1);
      phase = 24'(-128 - ((longint'(word[13:2]) * 64'sh400000 + 128) >>> 8));
      load_idle(phase, 24'h400000);
      set_gain(15, 0);
      small_coefs = '{16'sd16, 16'sd4, 16'sd3};
      for (int c = 0; c < 7; c++) set_coefs(c, small_coefs);
      wait_configured(9'h1FF);
      lane_queue[7].push_back(step_block);
      wait_core(60);
      freq = model.freq_at[core_edge & 255];
      if (freq != 24'h400080 || model.deviation_at[core_edge & 255] != 2048) begin
        error($sformatf("loop not held at F = 0x400080 and d = 2048 (F %h, d %0d)", freq, model.deviation_at[core_edge & 255]));
      end
      twin = model.clone();
      twin.kept_valid[0] = 1'b0;
      word = twin.edge_word(0, data_block[127:0], 1'b1);
      spot = longint'(model.phase_at[core_edge & 255]) - 1 + ((longint'(word[13:2]) * longint'(freq) + 128) >>> 8);
      offset = {14'h2A5, 10'(-spot)};
      for (int c = 0; c < 7; c++) set_offset(c, offset);
      wait_configured(9'h0FE);
      for (int n = 0; n < 64; n++) begin
        for (int c = 0; c < 7; c++) lane_queue[c].push_back(data_block);
      end
      wait_core(120);
    end
    summary(mark, "edges: records match the reference with the FIR sum exactly at its rounding boundary");
  endtask

  // Core reset in mid-traffic: refusals, restart, configuration kept in the ring
  task automatic test_reset_core();
    int mark;
    bit signed [15:0] coefs_one [COEFS];
    bit signed [15:0] coefs_four [COEFS];
    longint release_at;
    longint asserted_at;
    longint hits_before [128];
    bit [31:0] data;
    bit refused;
    int accepted;
    int refusals;
    packet_t packet;
    bit got;

    lanes_idle();
    wave[0] = data_wave(4.004, 1.1, 2);
    wave[1] = clock_wave(4.004, 0.9, 3);
    wave[2] = clock_wave(4.004, 0.4, 4);
    wave[2].jitter = 0.1;
    wave[2].jitter_period = 233.0;
    wave[3] = clock_wave(4.004, 2.0, 5);
    wave[4] = clock_wave(4.004, 1.5, 6);
    wave[5] = toggle_wave(7);
    wave[6] = data_wave(4.004, 3.0, 8);
    wave[7] = clock_wave(8.008, 0.2, 9);
    lane_on = 8'hFF;
    for (int c = 0; c < 8; c++) begin
      if (c != 5) set_thresh(c, 150 + c, 100 + c);
      set_offset(c, 24'(c * 24'h1F0000 + 24'h000333));
    end
    coefs_one = '{16'sd9000, 16'sd4000, -16'sd2000};
    coefs_four = '{-16'sd6000, 16'sd3000, 16'sd3000};
    set_coefs(1, coefs_one);
    set_coefs(4, coefs_four);
    set_lane(2);
    set_delay(40);
    ring_write(4, REG_CAPTURE_CTRL, 32'h1);
    load_idle(24'h2468AC, 24'h400000);
    start_traffic();
    wait_core(700);
    for (int b = 0; b < 128; b++) hits_before[b] = hist_seen[1][0][b];

    // Reset in mid-traffic
    mark = errors;
    @(negedge clk_core);
    #0.31;
    rst_core_n = 1'b0;
    asserted_at = core_edge;
    model_on = 1'b0;
    check_on = 1'b0;
    valid_low_from = core_edge + 12;
    valid_low_until = core_edge + 100000;
    wait_core(50);
    quiet();
    wait_ring(6);
    read_expect(4, REG_STATUS, 32'h1, "status during a core reset");
    ring_command(3, REG_FETCH_ADDR, 32'h4000, refused);
    if (!refused) error("fetch during a core reset not refused");
    ring_write(2, REG_COEF_SHADOW, 32'h1111);
    ring_write(2, REG_COEF_COMMIT, 32'h1);
    coefs_one[0] = 16'h1111;
    model.coef[1] = coefs_one;
    ring_command(0, REG_NCO_LOAD, 32'h1, refused);
    if (!refused) error("NCO_LOAD during a core reset not refused");
    ring_command(0, REG_BIST_CTRL, 32'h1, refused);
    if (!refused) error("BIST_CTRL during a core reset not refused");
    ring_command(1, REG_HIST_CTRL, 32'h3, refused);
    if (!refused) error("HIST_CTRL clear during a core reset not refused");
    read_expect(1, REG_HIST_CTRL, 32'h0, "freeze bit written with a refused clear");
    ring_command(4, REG_CAPTURE_CTRL, 32'h2, refused);
    if (!refused) error("CAPTURE_CTRL release during a core reset not refused");
    read_expect(4, REG_CAPTURE_CTRL, 32'h1, "arm bit written with a refused release");
    set_thresh(6, 130, 90);
    $display("tie_valid fell %0d cycles after rst_core_n", valid_fell - asserted_at);
    summary(mark, "reset_core: fetches and commands refused in the header during the reset, configuration writes and a commit taken");

    // Release, with fetches streamed from the first ring cycle
    mark = errors;
    @(negedge clk_ring);
    #0.7;
    rst_core_n = 1'b1;
    release_at = core_edge;
    valid_low_until = release_at + 40 + 6;
    for (int c = 0; c < 8; c++) begin
      dropped_total[c] = 0;
      edge_count[c] = 0;
      clear_histogram_view(c);
    end
    for (int i = 0; i < 10; i++) ring_send(6, 1'b1, REG_FETCH_ADDR, 32'h4000);
    accepted = 0;
    refusals = 0;
    for (int i = 0; i < 10; i++) begin
      ring_collect(packet, got);
      if (!got || !header_matches(packet, 6, 1'b1, REG_FETCH_ADDR) || !packet.head[10]) begin
        error($sformatf("fetch %0d after the core reset: header %h", i, packet.head));
      end else if (packet.head[9]) begin
        refusals++;
        if (accepted == 0 && i > 0 && refusals != i + 1) error("refusal pattern after the core reset");
      end else begin
        accepted++;
      end
    end
    $display("fetches from the first ring cycle after the reset: %0d refused, %0d accepted", refusals, accepted);
    if (refusals == 0 || accepted == 0) error("fetches after the core reset are not refused first and accepted later");
    begin
      int tries;
      tries = 0;
      do begin
        ring_read(6, REG_STATUS, data);
        tries++;
      end while (data[2] && tries < 40);
      if (!data[3]) error($sformatf("status %h after the fetch accepted after the reset", data));
    end
    read_expect(6, REG_FETCH_DATA, 32'h0, "dropped-edge count after a core reset");
    wait_configured(9'h1FF);
    summary(mark, "reset_core: a fetch stream from the release is refused until the node is configured, then served");

    // State after the reset
    mark = errors;
    for (int m = 0; m < COEFS; m++) batch_add(2, 1'b0, REG_COEF_ACTIVE + 9'(m), {16'h0, coefs_one[m]}, '1);
    batch_add(2, 1'b0, REG_COEF_SHADOW, 32'h1111, '1);
    batch_add(0, 1'b0, REG_DELAY, 32'd40, '1);
    batch_add(7, 1'b0, REG_THRESH, {16'h0, 8'd90, 8'd130}, '1);
    batch_run("registers after a core reset");
    fetch_expect(4, 16'h4001, 32'h1, "capture status after a core reset");
    fetch_expect(1, 16'h4002, 32'h0, "edge-time pointer after a core reset");
    freeze_histograms(1, 1'b1);
    for (int b = 0; b < 128; b++) begin
      if (hits_before[b] > 0) histogram_expect(1, 0, b, b, "reset_core: bins hit before the reset read 0");
    end
    freeze_histograms(1, 1'b0);
    summary(mark, "reset_core: ring registers kept, capture, pointer and histograms cleared");

    // Traffic again against the reference with the kept thresholds, D and coefficients
    mark = errors;
    wait_core(200);
    sync_model();
    capture_log[3].delete();
    capture_logging[3] = 1'b1;
    start_traffic();
    wait_core(600);
    quiet();
    capture_logging[3] = 1'b0;
    wait_core(60);
    for (int lane = 0; lane < 4; lane++) begin
      fetch_expect(4, 16'h2000 + 16'(lane), capture_log[3][0][32*lane +: 32], "capture word 0 after a core reset");
    end
    summary(mark, "reset_core: records match the reference with the kept thresholds, D = 40 and the committed coefficients, capture restarts in buffer 0");
  endtask

  // Ring reset in mid-traffic: registers return to reset values, the core keeps running
  task automatic test_reset_ring();
    int mark;
    bit [31:0] data;
    int received;
    int last_written;
    longint busiest;
    int busiest_bin;
    packet_t packet;

    lanes_idle();
    for (int c = 0; c < 8; c++) begin
      wave[c] = clock_wave(((c % 2) == 0) ? 4.0 : 8.0, 0.3 + 0.37 * c, 40 + c);
      wave[c].jitter = 0.08;
      wave[c].jitter_period = 157.0 + 10.0 * c;
    end
    lane_on = 8'hFF;
    load_idle(24'h310000, 24'h400000);
    check_on = 1'b0;
    for (int c = 0; c < 8; c++) set_offset(c, 24'(24'h100000 * (c + 1) + 24'h005A5A));
    ring_write(0, REG_LOAD_PHASE, 32'h0ABCDE);
    ring_write(0, REG_LOOP_GAIN, 32'h0B03);
    ring_write(3, REG_COEF_SHADOW + 9'd2, 32'h4321);
    ring_write(4, REG_CAPTURE_CTRL, 32'h1);
    ring_write(8, REG_FETCH_WDATA, 32'h5555_AAAA);
    wait_configured(9'h1FF);
    wait_core(100);
    check_on = 1'b1;
    capture_log[3].delete();
    capture_logging[3] = 1'b1;
    start_traffic();
    wait_core(500);

    // Reset with a packet in flight
    mark = errors;
    for (int c = 0; c < 8; c++) begin
      model.next_on[c] = 1'b1;
      model.next_offset[c] = 24'h0;
      model.next_coef[c] = model.coef[c];
    end
    switch_begin(8'hFF);
    ring_send(8, 1'b0, REG_ID, 32'h0);
    wait_ring(2);
    #0.9;
    rst_ring_n = 1'b0;
    wait_ring(8);
    #1.3;
    rst_ring_n = 1'b1;
    for (int i = 0; i < 8; i++) ring_send(8, 1'b1, REG_FETCH_WDATA, 32'h100 + 32'(i));
    wait_ring(80);
    received = ring_rx.size();
    last_written = -1;
    while (ring_rx.size() > 0) begin
      packet = ring_rx.pop_front();
      if (!header_matches(packet, 8, 1'b1, REG_FETCH_WDATA) || !packet.head[10] || packet.head[9]) begin
        error($sformatf("packet %h %h%h out of the ring after its reset", packet.head, packet.high, packet.low));
      end else begin
        last_written = int'({packet.high, packet.low}) - 32'h100;
      end
    end
    $display("writes streamed from the release: %0d of 8 answered", received);
    if (last_written != 7) error("the writes streamed after the ring reset do not end with the last one taken");
    read_expect(8, REG_FETCH_WDATA, 32'h107, "register written from the first cycles after a ring reset");
    wait_core(200);
    switch_end("reset_ring: offsets return to 0");
    summary(mark, "reset_ring: the packet in flight is abandoned, writes streamed from the release are answered in order");

    // Every register at its reset value
    mark = errors;
    batch_add(0, 1'b0, REG_LANE, 32'h0, '1);
    batch_add(0, 1'b0, REG_LOOP_GAIN, 32'hB03, '1);
    batch_add(0, 1'b0, REG_LOAD_PHASE, 32'h0, '1);
    batch_add(0, 1'b0, REG_LOAD_FREQ, 32'h400000, '1);
    batch_add(0, 1'b0, REG_DELAY, 32'd11, '1);
    for (int node = 0; node < NODES; node++) begin
      batch_add(node, 1'b0, REG_STATUS, 32'h2, '1);
      batch_add(node, 1'b0, REG_FETCH_ADDR, 32'h0, '1);
      batch_add(node, 1'b0, REG_FETCH_DATA, 32'h0, '1);
    end
    for (int c = 0; c < 8; c++) begin
      batch_add(1 + c, 1'b0, REG_THRESH, 32'h7090, '1);
      batch_add(1 + c, 1'b0, REG_OFFSET, 32'h0, '1);
      batch_add(1 + c, 1'b0, REG_HIST_CTRL, 32'h0, '1);
      batch_add(1 + c, 1'b0, REG_CAPTURE_CTRL, 32'h0, '1);
      batch_add(1 + c, 1'b0, REG_EDGE_CTRL, 32'h0, '1);
      for (int m = 0; m < COEFS; m++) batch_add(1 + c, 1'b0, REG_COEF_SHADOW + 9'(m), 32'h0, '1);
    end
    batch_run("register after a ring reset");
    summary(mark, "reset_ring: every register of every node reads its reset value");

    // The core kept its state
    mark = errors;
    wait_core(200);
    quiet();
    capture_logging[3] = 1'b0;
    wait_core(60);
    fetch_read(4, 16'h4001, data);
    if (data[0] || !data[2]) error($sformatf("capture status %h after the ring reset", data));
    for (int lane = 0; lane < 4; lane++) begin
      fetch_expect(4, 16'h2000 + 16'd1020 + 16'(lane), capture_log[3][255][32*lane +: 32], "capture word 255 kept");
    end
    fetch_expect(2, 16'h4002, 32'(edge_count[1] & 255), "edge-time pointer kept");
    freeze_histograms(0, 1'b1);
    busiest = 0;
    busiest_bin = 0;
    for (int b = 0; b < 128; b++) begin
      if (hist_seen[0][0][b] > busiest) begin
        busiest = hist_seen[0][0][b];
        busiest_bin = b;
      end
    end
    histogram_expect(0, 0, (busiest_bin > 0) ? busiest_bin - 1 : 0, (busiest_bin < 127) ? busiest_bin + 1 : 127,
                     "reset_ring: histogram counts run on through the ring reset");
    summary(mark, "reset_ring: loop, capture buffer, edge-time pointer and histograms keep running through the ring reset");
  endtask

  // Any valid slot in channel c's record
  function automatic bit record_busy(int c);
    for (int k = 0; k < 4; k++) begin
      if (tie_data[64*c + 16*k + 15] === 1'b1) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Core resets cut into partition 7's configuration transfer and then into the top's: no slot
  // may be valid before tie_valid rises, and with D = 11 every channel's first one comes with it
  task automatic test_reset_cut();
    int mark;
    int waited;
    longint release_at;
    longint start;
    longint rose;
    longint first_slot [8];
    int busy [8];
    packet_t packet;
    bit got;

    lanes_idle();
    for (int c = 0; c < 8; c++) wave[c] = clock_wave(2.0, 0.5 + 0.2 * c, 60 + c);
    lane_on = 8'hFF;
    set_delay(11);
    ring_write(0, REG_LOAD_PHASE, 32'h400000);
    ring_write(0, REG_NCO_LOAD, 32'h1);
    wait_configured(9'h1FF);
    start_traffic();

    for (int round = 1; round <= 4; round++) begin
      mark = errors;
      waited = 0;
      while (tie_valid !== 1'b1 && waited < 500) begin
        wait_core(1);
        waited++;
      end
      wait_core(50);
      if (tie_valid !== 1'b1) error($sformatf("reset_cut %0d: tie_valid low before the reset", round));

      // OFFSET write to partition 7, cut by the core reset
      // The top node registers the header at the first ring edge after it is queued and every
      // node adds one, so partition 7 takes the second data word, and the write, at the 11th.
      // Its answer's low word has then left the ring.
      @(posedge clk_ring);
      ring_send(8, 1'b1, REG_OFFSET, 32'h26FB);
      repeat (11) @(posedge clk_ring);
      if (rx_phase != 2 || rx_now.head != 16'hFC11) begin
        error($sformatf("reset_cut %0d: the write's answer is not half out of the ring at the cut (header %h, word %0d)",
                        round, rx_now.head, rx_phase));
      end
      rst_core_n = 1'b0;
      repeat (30) @(posedge clk_core);
      #0.2;
      rst_core_n = 1'b1;
      release_at = core_edge;
      start = release_at + 4;

      // Slots and tie_valid from the release on
      rose = -1;
      for (int c = 0; c < 8; c++) first_slot[c] = -1;
      for (int i = 0; i < 200; i++) begin
        bit all_seen;
        wait_core(1);
        for (int c = 0; c < 8; c++) begin
          for (int k = 0; k < 4; k++) begin
            if (first_slot[c] < 0 && tie_data[64*c + 16*k + 15] === 1'b1) first_slot[c] = core_edge;
          end
        end
        if (rose < 0 && tie_valid === 1'b1) rose = core_edge;
        all_seen = rose >= 0;
        for (int c = 0; c < 8; c++) all_seen = all_seen && first_slot[c] >= 0;
        if (all_seen) break;
      end
      $display("reset_cut %0d: tie_valid rose at R0 + %0d, first valid slots at R0 + %0d %0d %0d %0d %0d %0d %0d %0d",
               round, rose - start, first_slot[0] - start, first_slot[1] - start, first_slot[2] - start,
               first_slot[3] - start, first_slot[4] - start, first_slot[5] - start, first_slot[6] - start,
               first_slot[7] - start);
      if (rose < 0) error($sformatf("reset_cut %0d: tie_valid not high within 200 cycles of the release", round));
      for (int c = 0; c < 8; c++) begin
        if (first_slot[c] >= 0 && (rose < 0 || first_slot[c] < rose)) begin
          error($sformatf("reset_cut %0d: channel %0d slot valid at R0 + %0d while tie_valid is low", round, c,
                          first_slot[c] - start));
        end else if (first_slot[c] != rose) begin
          error($sformatf("reset_cut %0d: channel %0d first valid slot at R0 + %0d, tie_valid rose at R0 + %0d", round, c,
                          first_slot[c] - start, rose - start));
        end
      end

      ring_collect(packet, got);
      if (!got || !header_matches(packet, 8, 1'b1, REG_OFFSET) || !packet.head[10] || packet.head[9]) begin
        error($sformatf("reset_cut %0d: OFFSET write answered with header %h", round, packet.head));
      end
      wait_configured(9'h1FF);
      read_expect(8, REG_OFFSET, 32'h26FB, "OFFSET written as the core reset began");
      summary(mark, $sformatf("reset_cut %0d: after a core reset cut into partition 7's transfer, no slot is valid before tie_valid and all come with it", round));
    end

    // Thresholds that find no edge in a wave between 60 and 200
    mark = errors;
    for (int c = 0; c < 8; c++) begin
      wave[c].low = 60;
      wave[c].high = 200;
      batch_add(1 + c, 1'b1, REG_THRESH, {16'h0, 8'd5, 8'd250}, '1);
    end
    batch_run("THRESH written for the top's cut");
    wait_configured(9'h1FF);
    wait_core(50);
    for (int c = 0; c < 8; c++) busy[c] = 0;
    for (int i = 0; i < 100; i++) begin
      wait_core(1);
      for (int c = 0; c < 8; c++) begin
        if (record_busy(c)) busy[c]++;
      end
    end
    for (int c = 0; c < 8; c++) begin
      if (busy[c] != 0) error($sformatf("reset_cut: channel %0d finds edges in %0d of 100 blocks with T_hi 250 and T_lo 5", c, busy[c]));
    end
    summary(mark, "reset_cut: with T_hi 250 and T_lo 5 no channel finds an edge in the wave between 60 and 200");

    // The core reset now cuts the top's transfer, so the top lands first and every partition
    // later. Only blocks that met the reset thresholds (144 and 112) before a partition's own
    // transfer landed can give edges, and its own restart must keep them to nine.
    for (int round = 5; round <= 6; round++) begin
      longint first_busy [8];
      longint last_busy [8];

      mark = errors;
      waited = 0;
      while (tie_valid !== 1'b1 && waited < 500) begin
        wait_core(1);
        waited++;
      end
      wait_core(50);
      if (tie_valid !== 1'b1) error($sformatf("reset_cut %0d: tie_valid low before the reset", round));

      // LOAD_PHASE write, cut as the top node takes its second data word
      @(posedge clk_ring);
      ring_send(0, 1'b1, REG_LOAD_PHASE, 32'h400000);
      repeat (3) @(posedge clk_ring);
      rst_core_n = 1'b0;
      repeat (30) @(posedge clk_core);
      #0.2;
      rst_core_n = 1'b1;
      release_at = core_edge;
      start = release_at + 4;

      // Blocks with a valid slot, per channel
      rose = -1;
      for (int c = 0; c < 8; c++) begin
        busy[c] = 0;
        first_busy[c] = -1;
        last_busy[c] = -1;
      end
      for (int i = 0; i < 200; i++) begin
        wait_core(1);
        if (rose < 0 && tie_valid === 1'b1) rose = core_edge;
        for (int c = 0; c < 8; c++) begin
          if (record_busy(c)) begin
            busy[c]++;
            if (first_busy[c] < 0) first_busy[c] = core_edge;
            last_busy[c] = core_edge;
          end
        end
      end
      $display("reset_cut %0d: tie_valid rose at R0 + %0d, blocks with valid slots %0d %0d %0d %0d %0d %0d %0d %0d",
               round, rose - start, busy[0], busy[1], busy[2], busy[3], busy[4], busy[5], busy[6], busy[7]);
      if (rose < 0) error($sformatf("reset_cut %0d: tie_valid not high within 200 cycles of the release", round));
      for (int c = 0; c < 8; c++) begin
        if (first_busy[c] >= 0 && (rose < 0 || first_busy[c] < rose)) begin
          error($sformatf("reset_cut %0d: channel %0d slot valid at R0 + %0d while tie_valid is low", round, c,
                          first_busy[c] - start));
        end else if (first_busy[c] >= 0 && first_busy[c] != rose) begin
          error($sformatf("reset_cut %0d: channel %0d first valid slot at R0 + %0d, tie_valid rose at R0 + %0d", round, c,
                          first_busy[c] - start, rose - start));
        end
        if (busy[c] > 9 || last_busy[c] - first_busy[c] > 8) begin
          error($sformatf("reset_cut %0d: channel %0d has valid slots in %0d blocks from R0 + %0d to R0 + %0d, at most 9 may hold edges of the reset thresholds",
                          round, c, busy[c], first_busy[c] - start, last_busy[c] - start));
        end
      end

      ring_collect(packet, got);
      if (!got || !header_matches(packet, 0, 1'b1, REG_LOAD_PHASE) || !packet.head[10] || packet.head[9]) begin
        error($sformatf("reset_cut %0d: LOAD_PHASE write answered with header %h", round, packet.head));
      end
      wait_configured(9'h1FF);
      read_expect(0, REG_LOAD_PHASE, 32'h400000, "LOAD_PHASE written as the core reset began");
      summary(mark, $sformatf("reset_cut %0d: after a core reset cut into the top's transfer, edges of the reset thresholds reach at most 9 blocks of every channel", round));
    end
    quiet();
  endtask

  // The deadline for bist_done is counted from the top node taking the last word of the start write. The
  // command lands in the core up to two ring cycles later, and the run ends BIST_RUN_CYCLES after that.
  task automatic wait_bist_done(longint started, realtime written, output longint taken);
    realtime latest;
    taken = -1;
    for (int i = 0; i < 40000; i++) begin
      wait_core(1);
      if (bist_done === 1'b1) begin
        taken = core_edge - started;
        break;
      end
    end
    if (taken < 0) return;

    latest = written + (BIST_LANDING_RING_CYCLES + BIST_DONE_RING_CYCLES) * RING_PERIOD + BIST_RUN_CYCLES * core_period;
    $display("bist_done rose %0.1f ring cycles before the latest time the run allows", (latest - bist_done_rose) / RING_PERIOD);
    if (bist_done_rose > latest) begin
      error($sformatf("bist_done rose %0.2f ns after the latest time the run allows", bist_done_rose - latest));
    end
  endtask

  // BIST against traffic
  task automatic test_bist();
    int mark;
    longint started;
    longint taken;
    longint landing;
    longint window_from;
    longint window_until;
    realtime written;
    longint hits_zero [128];
    longint hits_four [128];
    bit [31:0] golden;
    bit [31:0] data;
    int outcome;

    lanes_idle();
    wave[0] = clock_wave(4.0, 0.8, 1);
    wave[0].jitter = 0.1;
    wave[0].jitter_period = 211.0;
    for (int c = 1; c < 8; c++) wave[c] = ((c % 2) == 0) ? clock_wave(4.0, 0.3 * c, c) : data_wave(4.0, 0.3 * c, c);
    lane_on = 8'hFF;
    set_delay(40);
    load_idle(24'h1F0000, 24'h400000);
    start_traffic();
    wait_core(400);
    for (int b = 0; b < 128; b++) begin
      hits_zero[b] = hist_seen[0][0][b];
      hits_four[b] = hist_seen[4][2][b];
    end
    ring_write(2, REG_EDGE_CTRL, 32'h1);
    edge_hold[1] = 1'b1;

    // Start with traffic running
    mark = errors;
    check(bist_done === 1'b0 && bist_fail === 1'b0, "bist: done and fail low before the first run");
    check_on = 1'b0;
    hist_counting = '0;
    // tie_valid must be low from shortly after the latest landing of the command to the earliest end of the
    // run. Neither end is taken from bist_done, whose crossing latency is only bounded.
    // The delay line restarts as the run ends, so the low window is held D cycles longer, until a word
    // written after the restart can have come through. A long D puts the end of the run in the window
    // even when the command lands late.
    started = core_edge;
    fork
      ring_write(0, REG_BIST_CTRL, 32'h1);
      begin
        @(bist_written);
        written = bist_write_time;
        landing = longint'($ceil(BIST_LANDING_RING_CYCLES * RING_PERIOD / core_period));
        window_from = bist_write_edge + landing + 4;
        window_until = bist_write_edge + BIST_RUN_CYCLES;
        valid_low_from = window_from;
        valid_low_until = window_until + model.delay;
      end
      watch_bist_slots();
    join
    wait_core(1000);
    ring_write(0, REG_BIST_CTRL, 32'h1);
    fetch_refused(2, 16'h3000, 1'b0, "edge-time buffer read during BIST");
    fetch_expect(2, 16'h4000, 32'h0, "dropped-edge count during BIST");
    quiet();
    wait_bist_done(started, written, taken);
    $display("bist_done %0d cycles after the start command was sent", taken);
    if (taken < 0) error("bist_done not within 40,000 cycles");
    check(bist_fail === 1'b0, "bist: bist_fail low after a run on good macros");
    fetch_read(0, 16'h5009, data);
    $display("FIGURE bist_cycles %0d", data);
    if (data != 32'd10273) error($sformatf("BIST run counted %0d cycles, not 10,273", data));
    if (taken > 0 && longint'(data) > taken) error("BIST cycle count longer than the run seen at the ports");
    fetch_expect(0, 16'h500A, 32'h2, "BIST state after a good run");
    fetch_read(0, 16'h5008, golden);
    for (int c = 0; c < 8; c++) fetch_expect(0, 16'h5000 + 16'(c), golden, "partition signature");
    summary(mark, "bist: a run against traffic ends within 40,000 cycles, a second start is ignored, every signature equals the golden one");

    // Histograms swept, edge-time buffer free again
    mark = errors;
    for (int c = 0; c < 8; c++) clear_histogram_view(c);
    hist_counting = '1;
    freeze_histograms(0, 1'b1);
    freeze_histograms(4, 1'b1);
    for (int b = 0; b < 128; b++) begin
      if (hits_zero[b] > 0) histogram_expect(0, 0, b, b, "bist: bins read 0 after the run");
      if (hits_four[b] > 0) histogram_expect(4, 2, b, b, "bist: bins read 0 after the run");
    end
    freeze_histograms(0, 1'b0);
    freeze_histograms(4, 1'b0);
    fetch(2, 16'h3000, 1'b0, 32'h0, data, outcome);
    if (outcome != DONE) error("edge-time buffer read refused after BIST");
    summary(mark, "bist: histogram bins read 0 after the run, memory fetches served again");

    // Records valid again
    mark = errors;
    wait_core(100);
    mismatches_shown = 0;
    check_on = 1'b1;
    start_traffic();
    wait_core(400);
    $display("tie_valid fell %0d cycles before the window and rose %0d cycles after it", window_from - valid_fell,
             valid_rose - window_until);
    summary(mark, "bist: records valid and matching the reference after the run");

    // A start clears both flags
    mark = errors;
    check_on = 1'b0;
    ring_write(0, REG_BIST_CTRL, 32'h1);
    wait_ring(4);
    check(bist_done === 1'b0, "bist: a start clears bist_done");
  endtask

  // BIST with faulty macro models
  task automatic test_bist_fault();
    string faults;
    string fault_kind [$];
    int fault_chan [$];
    int fault_macro [$];
    bist_model chan_faults [8];
    bist_model good;
    longint started;
    longint taken;
    bit [31:0] golden;
    bit [31:0] data;
    int mark;
    int first;

    // Fault list
    mark = errors;
    if (!$value$plusargs("bist_fault=%s", faults)) faults = "";
    first = 0;
    for (int last = 0; last <= faults.len(); last++) begin
      if (last == faults.len() || faults[last] == ",") begin
        string entry;
        string kind;
        string path;
        int colon;
        int chan;
        int macro;
        entry = faults.substr(first, last - 1);
        first = last + 1;
        colon = -1;
        chan = -1;
        for (int i = 0; i < entry.len() && colon < 0; i++) begin
          if (entry[i] == ":") colon = i;
        end
        kind = (colon > 0) ? entry.substr(0, colon - 1) : "";
        path = entry.substr(colon + 1, entry.len() - 1);
        for (int i = 0; i + 6 < path.len(); i++) begin
          if (path.substr(i, i + 5) == "u_chan") chan = path.getc(i + 6) - "0";
        end
        macro = bist_model::macro_of(path);
        if (!bist_model::known_kind(kind) || chan < 0 || chan > 7 || macro < 0) begin
          error($sformatf("+bist_fault entry '%s' names no fault kind, partition and macro", entry));
          continue;
        end
        if (chan_faults[chan] == null) chan_faults[chan] = new();
        chan_faults[chan].set(kind, macro, 1'b1);
        fault_kind.push_back(kind);
        fault_chan.push_back(chan);
        fault_macro.push_back(macro);
        $display("fault %s in %s of partition %0d", kind, bist_model::macro_name(macro), chan);
      end
    end
    if (fault_chan.size() == 0) begin
      error("no fault named by +bist_fault");
      return;
    end

    // Run
    started = core_edge;
    fork
      ring_write(0, REG_BIST_CTRL, 32'h1);
      watch_bist_slots();
    join
    wait_bist_done(started, bist_write_time, taken);
    if (taken < 0) error("bist_done not within 40,000 cycles");
    check(bist_fail === 1'b1, "bist: bist_fail rises with faulty macros");
    fetch_read(0, 16'h5009, data);
    $display("FIGURE bist_cycles %0d", data);
    fetch_expect(0, 16'h500A, 32'h6, "BIST state after a failing run");
    good = new();
    fetch_read(0, 16'h5008, golden);
    if (golden != good.signature()) error($sformatf("golden signature %h, the model gives %h", golden, good.signature()));
    summary(mark, "bist: a run with faulty macros fails, with the golden signature the model gives");

    // Signatures
    for (int c = 0; c < 8; c++) begin
      bit [31:0] predicted;
      mark = errors;
      fetch_read(0, 16'h5000 + 16'(c), data);
      if (chan_faults[c] == null) begin
        $display("partition %0d signature %h, golden %h", c, data, golden);
        if (data != golden) error($sformatf("signature %h of partition %0d, which has no fault", data, c));
        summary(mark, $sformatf("bist: partition %0d gives the golden signature", c));
        continue;
      end
      predicted = chan_faults[c].signature();
      $display("partition %0d signature %h, predicted %h, golden %h", c, data, predicted, golden);
      if (data == golden) error($sformatf("partition %0d gives the golden signature", c));
      if (data != predicted) error($sformatf("signature %h of partition %0d, predicted %h", data, c, predicted));

      // The same fault in any other macro, or on the other bit parity, must not fit
      for (int f = 0; f < fault_chan.size(); f++) begin
        if (fault_chan[f] != c) continue;
        for (int macro = 0; macro < 8; macro++) begin
          bist_model moved;
          if (macro == fault_macro[f]) continue;
          moved = chan_faults[c].clone();
          moved.set(fault_kind[f], fault_macro[f], 1'b0);
          moved.set(fault_kind[f], macro, 1'b1);
          if (data == moved.signature()) begin
            error($sformatf("partition %0d signature also fits %s in %s", c, fault_kind[f], bist_model::macro_name(macro)));
          end
        end
        if (fault_kind[f] != "addr") begin
          bist_model moved;
          moved = chan_faults[c].clone();
          moved.set(fault_kind[f], fault_macro[f], 1'b0);
          moved.set((fault_kind[f] == "stuck") ? "stuck1" : "stuck", fault_macro[f], 1'b1);
          if (data == moved.signature()) begin
            error($sformatf("partition %0d signature also fits the other bit parity in %s", c, bist_model::macro_name(fault_macro[f])));
          end
        end
      end
      summary(mark, $sformatf("bist: partition %0d's signature is the one predicted for its faults and for no other macro", c));
    end

    // A start clears both flags
    mark = errors;
    ring_write(0, REG_BIST_CTRL, 32'h1);
    wait_ring(4);
    check(bist_done === 1'b0 && bist_fail === 1'b0, "bist: a start clears bist_done and bist_fail");
  endtask

  // Capture buffers and the edge-time buffer of every partition
  function automatic void push_blocks(longint first, int count);
    for (longint n = first; n < first + count; n++) begin
      for (int c = 0; c < 8; c++) lane_queue[c].push_back({1'b1, wave[c].block(n)});
    end
  endfunction

  task automatic capture_expect(int buffer, int word, int lane, int logged, string text);
    bit [31:0] expected [8];
    for (int c = 0; c < 8; c++) expected[c] = capture_log[c][logged][32*lane +: 32];
    fetch_all_expect(16'h2000 + 16'(buffer * 1024 + word * 4 + lane), expected, text);
  endtask

  task automatic status_expect(bit [31:0] mask, bit [31:0] value, string text);
    bit [31:0] data [8];
    int outcome [8];
    fetch_all(16'h4001, 1'b0, 32'h0, data, outcome);
    for (int c = 0; c < 8; c++) begin
      if (outcome[c] != DONE || (data[c] & mask) !== value) begin
        error($sformatf("%s: capture status %h in partition %0d, expected %h under %h", text, data[c], c, value, mask));
      end
    end
  endtask

  task automatic capture_control(bit [31:0] value);
    for (int c = 0; c < 8; c++) batch_add(1 + c, 1'b1, REG_CAPTURE_CTRL, value, '1);
    batch_run("CAPTURE_CTRL");
    wait_configured(9'h1FE);
  endtask

  task automatic test_buffers();
    int mark;
    int pointer;
    bit [31:0] expected [8];
    bit [63:0] newest [8];

    lanes_idle();
    for (int c = 0; c < 8; c++) begin
      wave[c] = new();
      wave[c].kind = 3;
      wave[c].seed = 77 + c;
    end
    wave[6] = clock_wave(4.0, 1.2, 3);
    wave[6].jitter = 0.1;
    wave[6].jitter_period = 97.0;
    set_lane(6);
    load_idle(24'h050000, 24'h400000);
    capture_control(32'h1);

    // Buffer 0 full, buffer 1 filling
    mark = errors;
    for (int c = 0; c < 8; c++) capture_log[c].delete();
    capture_logging = '1;
    push_blocks(0, 296);
    wait_core(340);
    status_expect('1, 32'h0000_2807, "buffer 0 full and 40 words in buffer 1");
    capture_expect(0, 0, 0, 0, "capture buffer 0 word 0");
    capture_expect(0, 0, 3, 0, "capture buffer 0 word 0");
    capture_expect(0, 128, 2, 128, "capture buffer 0 word 128");
    capture_expect(0, 255, 1, 255, "capture buffer 0 word 255");
    fetch_all_refused(16'h2000 + 16'd1024, 1'b0, "read of buffer 1 while it fills");
    summary(mark, "buffers: in every partition buffer 0 fills and reads back, buffer 1 is refused while filling");

    // Both full, then missed blocks
    mark = errors;
    push_blocks(296, 226);
    wait_core(280);
    status_expect(32'hFFFF_000D, 32'h000A_000D, "both buffers full");
    capture_expect(1, 0, 0, 256, "capture buffer 1 word 0");
    capture_expect(1, 255, 3, 511, "capture buffer 1 word 255");
    summary(mark, "buffers: capture stops while both buffers are full and counts 10 missed blocks");

    // Release of buffer 0 restarts capture there
    mark = errors;
    capture_control(32'h3);
    status_expect('1, 32'h000A_0009, "after release of buffer 0");
    fetch_all_refused(16'h2000, 1'b0, "read of a released buffer");
    push_blocks(600, 5);
    wait_core(20);
    status_expect('1, 32'h000A_0509, "5 words in buffer 0");
    capture_control(32'h3);
    status_expect('1, 32'h000A_0509, "after release of a buffer that is not full");
    capture_control(32'h0);
    push_blocks(605, 3);
    wait_core(20);
    status_expect('1, 32'h000A_0508, "after disarm");
    for (int c = 0; c < 8; c++) capture_log[c].delete();
    capture_control(32'h1);
    push_blocks(700, 256);
    wait_core(300);
    status_expect(32'hFFFF_000D, 32'h000A_000D, "after re-arm");
    capture_expect(0, 0, 0, 0, "buffer 0 word 0 after re-arm");
    capture_expect(0, 255, 2, 255, "buffer 0 word 255 after re-arm");
    capture_logging = '0;
    capture_control(32'h5);
    status_expect('1, 32'h000A_0007, "after release of buffer 1");
    fetch_all_refused(16'h2000 + 16'd1024, 1'b0, "read of released buffer 1");
    summary(mark, "buffers: release restarts capture in the released buffer, disarm keeps the fill, re-arm restarts at word 0");

    // Edge-time buffer freeze and readout
    mark = errors;
    quiet();
    wait_core(40);
    for (int c = 0; c < 8; c++) batch_add(1 + c, 1'b1, REG_EDGE_CTRL, 32'h1, '1);
    batch_run("EDGE_CTRL");
    edge_hold = '1;
    wait_configured(9'h1FE);
    pointer = int'(edge_count[0] & 255);
    for (int c = 0; c < 8; c++) begin
      if (edge_count[c] != edge_count[0]) error("lanes saw different numbers of valid blocks");
    end
    same_for_all(expected, 32'(pointer));
    fetch_all_expect(16'h4002, expected, "edge-time pointer");
    for (int back = 0; back <= 3; back++) begin
      int entry;
      entry = (pointer - back) & 255;
      for (int c = 0; c < 8; c++) expected[c] = edge_store[c][entry][31:0];
      fetch_all_expect(16'h3000 + 16'(entry * 2), expected, "edge-time entry, low half");
      for (int c = 0; c < 8; c++) expected[c] = edge_store[c][entry][63:32];
      fetch_all_expect(16'h3000 + 16'(entry * 2 + 1), expected, "edge-time entry, high half");
    end
    for (int c = 0; c < 8; c++) newest[c] = edge_store[c][(pointer - 1) & 255];
    push_blocks(1000, 20);
    wait_core(60);
    same_for_all(expected, 32'(pointer));
    fetch_all_expect(16'h4002, expected, "edge-time pointer while frozen");
    for (int c = 0; c < 8; c++) expected[c] = newest[c][31:0];
    fetch_all_expect(16'h3000 + 16'(((pointer - 1) & 255) * 2), expected, "newest entry while frozen");
    for (int c = 0; c < 8; c++) batch_add(1 + c, 1'b1, REG_EDGE_CTRL, 32'h0, '1);
    batch_run("EDGE_CTRL");
    wait_configured(9'h1FE);
    edge_hold = '0;
    fetch_all_refused(16'h3000, 1'b0, "edge-time read while not frozen");
    push_blocks(1100, 10);
    wait_core(50);
    same_for_all(expected, 32'(edge_count[0] & 255));
    fetch_all_expect(16'h4002, expected, "edge-time pointer after more traffic");
    summary(mark, "buffers: every edge-time buffer frozen, read back against the reference, and running again");
  endtask
