// Reset synchronizer: asserts and releases two edges after the pin
module reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  output logic rst_sync_n
);

  cdc_sync #(
    .WIDTH(1)
  ) u_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(rst_async_n),
    .q(rst_sync_n)
  );

endmodule
