// Four-state reset check: no control output is unknown after reset
`timescale 1ns/1ps

module xcheck_tb;

  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_ring_n = 1'b0;
  logic [1023:0] smp_data = '0;
  logic [7:0] smp_valid = '0;
  logic [15:0] ring_in = '0;
  logic ring_in_frame = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [33:0] scan_in = '0;

  wire [511:0] tie_data;
  wire tie_valid;
  wire [15:0] ring_out;
  wire ring_out_frame;
  wire bist_done;
  wire bist_fail;
  wire [33:0] scan_out;

  integer failures = 0;
  integer checks = 0;

  always #0.444445 clk_core = ~clk_core;
  always #2.0 clk_ring = ~clk_ring;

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

  // every control output, once per core cycle
  task automatic check_outputs(input string phase);
    checks = checks + 1;
    if ($isunknown({tie_valid, ring_out_frame, ring_out, bist_done, bist_fail, scan_out})) begin
      failures = failures + 1;
      if (failures <= 10) begin
        $display("XCHECK FAIL %s at %0t: tie_valid=%b ring_out_frame=%b ring_out=%h bist_done=%b bist_fail=%b scan_out=%h",
                 phase, $time, tie_valid, ring_out_frame, ring_out, bist_done, bist_fail, scan_out);
      end
    end
  endtask

  initial begin
    // inputs known, resets held over both synchronizers and the reset tree
    repeat (20) @(posedge clk_ring);
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;

    // watch from the first cycle after release, with idle inputs
    repeat (1000) begin
      @(negedge clk_core);
      check_outputs("idle");
    end

    // a core reset alone and a ring reset alone
    rst_core_n = 1'b0;
    repeat (10) @(posedge clk_ring);
    rst_core_n = 1'b1;
    repeat (500) begin
      @(negedge clk_core);
      check_outputs("after core reset");
    end
    rst_ring_n = 1'b0;
    repeat (10) @(posedge clk_ring);
    rst_ring_n = 1'b1;
    repeat (500) begin
      @(negedge clk_core);
      check_outputs("after ring reset");
    end

    $display("XCHECK %0d checks, %0d with an unknown control output", checks, failures);
    if (failures == 0 && checks == 2000) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule
