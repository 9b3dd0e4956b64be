// Delay-match line for the edge word
//
// Every cycle's edge word is written into the two-port register file at a
// free-running pointer, and the word written D - 3 writes earlier is read so
// that it reaches the output register D cycles after the edge word. A restart
// clears the count of cycles since the last restart, and an output word is
// fresh once that count covers the delay. After a core reset no word is fresh
// until the top's first transfer has restarted the line, because that
// transfer loads the NCO, and the partition's own first transfer restarts it
// too, so that freshness counts from whichever of the two lands later.
module delay_match
  import cdr_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic [EDGE_W-1:0]  edge_word,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic               edge_valid,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [DELAY_W-1:0] dly_q,
  input  logic               top_restart,
  input  logic               cfg_restart,
  input  logic               bist_end,
  output logic               dl_wen,
  output logic [6:0]         dl_waddr,
  output logic [63:0]        dl_wdata,
  output logic [63:0]        dl_wmask,
  output logic               dl_ren,
  output logic [6:0]         dl_raddr,
  input  logic [63:0]        dl_rdata,
  output logic [EDGE_W-1:0]  dly_word,
  output logic               dly_fresh
);

  // The write request adds one register after the edge word and the read
  // request is made D - 2 cycles after it, so D = 4 is the smallest delay
  // whose read follows the write by at least one edge.
  localparam logic [DELAY_W-1:0] DELAY_MIN = DELAY_W'(4);
  localparam logic [DELAY_W-1:0] READ_LAG = DELAY_W'(3);

  logic [DELAY_W-1:0] delay_prev;
  logic [DELAY_W-1:0] delay;
  logic               restart;
  logic               started;
  logic [6:0]         pointer;
  logic [DELAY_W-1:0] age;
  logic               read_fresh;
  logic               data_fresh;
  logic               output_fresh;

  // Effective delay and restart
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_prev <= DELAY_RESET;
      delay <= DELAY_RESET;
    end else begin
      delay_prev <= dly_q;
      delay <= (dly_q < DELAY_MIN) ? DELAY_MIN : dly_q;
    end
  end

  assign restart = top_restart | cfg_restart | bist_end | (dly_q != delay_prev);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b0;
    end else if (top_restart) begin
      started <= 1'b1;
    end
  end

  // Write request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
      dl_wen <= 1'b0;
    end else begin
      pointer <= pointer + 7'd1;
      dl_wen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    dl_waddr <= pointer;
    dl_wdata <= edge_word;
  end

  assign dl_wmask = '1;

  // Read request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dl_ren <= 1'b0;
    end else begin
      dl_ren <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    dl_raddr <= pointer - (delay - READ_LAG);
  end

  // Cycles since the restart
  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      age <= '0;
    end else if (age != '1) begin
      age <= age + 7'd1;
    end
  end

  // Freshness follows the read through the register file
  assign output_fresh = data_fresh && !restart;

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      read_fresh <= 1'b0;
      data_fresh <= 1'b0;
    end else begin
      read_fresh <= started && (({1'b0, age} + 8'd3) >= {1'b0, delay});
      data_fresh <= read_fresh;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dly_fresh <= 1'b0;
    end else begin
      dly_fresh <= output_fresh;
    end
  end

  always_ff @(posedge clk) begin
    dly_word <= output_fresh ? dl_rdata : '0;
  end

endmodule
