// Edge-time buffer: valid edge words at a wrapping pointer, read by fetch while frozen
module edge_store
  import cdr_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic [EDGE_W-1:0] edge_word,
  input  logic              edge_valid,
  input  logic              cfg_edge_freeze,
  input  logic              bist_active,
  input  logic              fetch_req,
  input  logic              fetch_write,
  input  logic [15:0]       fetch_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]       fetch_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic              eb_ce,
  output logic              eb_we,
  output logic [7:0]        eb_addr,
  output logic [63:0]       eb_wd,
  input  logic [63:0]       eb_rd,
  output logic              store_fetch_done,
  output logic              store_fetch_refused,
  output logic [31:0]       store_fetch_rdata
);

  localparam logic [6:0]  BUFFER_BASE = 7'h18;
  localparam logic [15:0] POINTER_ADDR = 16'h4002;

  logic [7:0] pointer;
  logic       store;
  logic       buffer_hit;
  logic       pointer_hit;
  logic       read_start;
  logic       read_issued;
  logic       read_waiting;
  logic       read_half;

  // Request decode
  assign store = edge_valid && !cfg_edge_freeze && !bist_active;
  assign buffer_hit = fetch_req && fetch_addr[15:9] == BUFFER_BASE;
  assign pointer_hit = fetch_req && fetch_addr == POINTER_ADDR;
  assign read_start = buffer_hit && !fetch_write && cfg_edge_freeze && !bist_active;

  // Buffer request
  // A fetch read needs the freeze and a store needs its absence in the same
  // cycle, so the two never meet on the single port.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
      eb_ce <= 1'b0;
      eb_we <= 1'b0;
    end else begin
      eb_ce <= store || read_start;
      eb_we <= store;
      if (store) begin
        pointer <= pointer + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    eb_addr <= store ? pointer : fetch_addr[8:1];
    eb_wd <= edge_word;
  end

  // Read return
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      read_waiting <= 1'b0;
    end else begin
      read_issued <= read_start;
      read_waiting <= read_issued;
    end
  end

  always_ff @(posedge clk) begin
    if (read_start) begin
      read_half <= fetch_addr[0];
    end
  end

  // Fetch answer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_fetch_done <= 1'b0;
      store_fetch_refused <= 1'b0;
      store_fetch_rdata <= '0;
    end else if (read_waiting) begin
      store_fetch_done <= 1'b1;
      store_fetch_refused <= 1'b0;
      store_fetch_rdata <= read_half ? eb_rd[63:32] : eb_rd[31:0];
    end else if (pointer_hit) begin
      store_fetch_done <= 1'b1;
      store_fetch_refused <= fetch_write;
      store_fetch_rdata <= fetch_write ? '0 : {24'd0, pointer};
    end else if (buffer_hit && !read_start) begin
      store_fetch_done <= 1'b1;
      store_fetch_refused <= 1'b1;
      store_fetch_rdata <= '0;
    end else begin
      store_fetch_done <= 1'b0;
      store_fetch_refused <= 1'b0;
      store_fetch_rdata <= '0;
    end
  end

endmodule
