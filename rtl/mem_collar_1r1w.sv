// Test collar around a two-port 64-bit register file of 128 or 64 words.
// While bist_select is set the BIST request replaces the functional one, with
// every write mask bit set. In test_mode the read data bypasses the macro: a
// register captures the macro inputs and their XOR fold to 64 bits drives
// rdata, so scan controls and observes the logic on both sides of the macro.
module mem_collar_1r1w #(
  parameter int DEPTH = 64,
  localparam int ADDR_W = $clog2(DEPTH)
) (
  input  logic              clk,
  input  logic              test_mode,
  input  logic              bist_select,

  input  logic              wen,
  input  logic [ADDR_W-1:0] waddr,
  input  logic [63:0]       wdata,
  input  logic [63:0]       wmask,
  input  logic              ren,
  input  logic [ADDR_W-1:0] raddr,

  input  logic              bist_wen,
  input  logic              bist_ren,
  input  logic [ADDR_W-1:0] bist_addr,
  input  logic [63:0]       bist_wdata,

  output logic [63:0]       rdata
);

  localparam int INPUT_BITS = 130 + 2 * ADDR_W;

  logic              mem_wen;
  logic [ADDR_W-1:0] mem_waddr;
  logic [63:0]       mem_wdata;
  logic [63:0]       mem_wmask;
  logic              mem_ren;
  logic [ADDR_W-1:0] mem_raddr;
  logic [63:0]       mem_rdata;

  logic [INPUT_BITS-1:0] inputs_q;
  logic [63:0]           folded;

  // Request select
  assign mem_wen = bist_select ? bist_wen : wen;
  assign mem_waddr = bist_select ? bist_addr : waddr;
  assign mem_wdata = bist_select ? bist_wdata : wdata;
  assign mem_wmask = wmask | {64{bist_select}};
  assign mem_ren = bist_select ? bist_ren : ren;
  assign mem_raddr = bist_select ? bist_addr : raddr;

  // Macro
  if (DEPTH == 128) begin : deep
    regfile_128x64 u_ram (
      .clk   (clk),
      .wen   (mem_wen),
      .waddr (mem_waddr),
      .wdata (mem_wdata),
      .wmask (mem_wmask),
      .ren   (mem_ren),
      .raddr (mem_raddr),
      .rdata (mem_rdata)
    );
  end else begin : shallow
    regfile_64x64 u_ram (
      .clk   (clk),
      .wen   (mem_wen),
      .waddr (mem_waddr),
      .wdata (mem_wdata),
      .wmask (mem_wmask),
      .ren   (mem_ren),
      .raddr (mem_raddr),
      .rdata (mem_rdata)
    );
  end

  // Bypass capture
  always_ff @(posedge clk) begin
    if (test_mode) begin
      inputs_q <= {mem_raddr, mem_ren, mem_waddr, mem_wen, mem_wmask, mem_wdata};
    end
  end

  // XOR fold
  always_comb begin
    folded = '0;
    for (int index = 0; index < INPUT_BITS; index++) begin
      folded[index % 64] = folded[index % 64] ^ inputs_q[index];
    end
  end

  // Output select
  assign rdata = test_mode ? folded : mem_rdata;

endmodule
