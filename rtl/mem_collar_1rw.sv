// Test collar around a single-port 256-word SRAM of 128 or 64 bits.
// While bist_select is set the BIST request replaces the functional one. In
// test_mode the read data bypasses the macro: a register captures the macro
// inputs and their XOR fold to the word width drives rd, so scan controls and
// observes the logic on both sides of the macro.
module mem_collar_1rw #(
  parameter int WIDTH = 128
) (
  input  logic             clk,
  input  logic             test_mode,
  input  logic             bist_select,

  input  logic             ce,
  input  logic             we,
  input  logic [7:0]       addr,
  input  logic [WIDTH-1:0] wd,

  input  logic             bist_ce,
  input  logic             bist_we,
  input  logic [7:0]       bist_addr,
  input  logic [WIDTH-1:0] bist_wd,

  output logic [WIDTH-1:0] rd
);

  localparam int INPUT_BITS = WIDTH + 10;

  logic             mem_ce;
  logic             mem_we;
  logic [7:0]       mem_addr;
  logic [WIDTH-1:0] mem_wd;
  logic [WIDTH-1:0] mem_rd;

  logic [INPUT_BITS-1:0] inputs_q;
  logic [WIDTH-1:0]      folded;

  // Request select
  assign mem_ce = bist_select ? bist_ce : ce;
  assign mem_we = bist_select ? bist_we : we;
  assign mem_addr = bist_select ? bist_addr : addr;
  assign mem_wd = bist_select ? bist_wd : wd;

  // Macro
  if (WIDTH == 128) begin : wide
    sram_256x128 u_ram (
      .clk  (clk),
      .ce   (mem_ce),
      .we   (mem_we),
      .addr (mem_addr),
      .wd   (mem_wd),
      .rd   (mem_rd)
    );
  end else begin : narrow
    sram_256x64 u_ram (
      .clk  (clk),
      .ce   (mem_ce),
      .we   (mem_we),
      .addr (mem_addr),
      .wd   (mem_wd),
      .rd   (mem_rd)
    );
  end

  // Bypass capture
  always_ff @(posedge clk) begin
    if (test_mode) begin
      inputs_q <= {mem_addr, mem_we, mem_ce, mem_wd};
    end
  end

  // XOR fold
  always_comb begin
    folded = '0;
    for (int index = 0; index < INPUT_BITS; index++) begin
      folded[index % WIDTH] = folded[index % WIDTH] ^ inputs_q[index];
    end
  end

  // Output select
  assign rd = test_mode ? folded : mem_rd;

endmodule
