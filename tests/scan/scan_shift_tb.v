// Scan shift of every chain of one level, scan_out traced once a cycle
`timescale 1ns/1ps
module scan_shift_tb;

  reg clock;
  reg [`CHAINS-1:0] scan_in;
  wire [`CHAINS-1:0] scan_out;
  reg [`CHAINS-1:0] pattern [0:`CYCLES-1];
  integer cycle;
  integer trace;

  // test mode and shift held for the whole run; other inputs float
  `DUT dut (
    .clk_core  (clock),
    .clk_ring  (clock),
    .test_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // 100 MHz shift clock, both clock ports
  initial clock = 1'b0;
  always #5 clock = ~clock;

  // Inputs change and outputs are read at the falling edge, halfway between shifts.
  initial begin
    $readmemb(`PATTERN, pattern);
    trace = $fopen(`TRACE, "w");
    scan_in = {`CHAINS{1'b0}};
    for (cycle = 0; cycle < `CYCLES; cycle = cycle + 1) begin
      @(negedge clock);
      $fdisplay(trace, "%b", scan_out);
      scan_in = pattern[cycle];
    end
    $fclose(trace);
    $finish;
  end

endmodule
