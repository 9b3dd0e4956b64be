// Capture buffers
//
// While armed, every valid block is written into the buffer being filled,
// from address 0 up. A buffer that reaches 256 words is full and readable by
// fetch until released; capture moves to the other buffer when it is free and
// counts the blocks that arrive while both are full.
module capture_ctrl
  import cdr_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [8*SAMPLES-1:0] blk_data,
  input  logic                 blk_valid,
  input  logic                 cfg_cap_arm,
  input  logic                 cmd_cap_release0,
  input  logic                 cmd_cap_release1,
  input  logic                 bist_active,
  input  logic                 fetch_req,
  input  logic                 fetch_write,
  input  logic [15:0]          fetch_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]          fetch_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                 cap0_ce,
  output logic                 cap0_we,
  output logic [7:0]           cap0_addr,
  output logic [127:0]         cap0_wd,
  input  logic [127:0]         cap0_rd,
  output logic                 cap1_ce,
  output logic                 cap1_we,
  output logic [7:0]           cap1_addr,
  output logic [127:0]         cap1_wd,
  input  logic [127:0]         cap1_rd,
  output logic                 cap_fetch_done,
  output logic                 cap_fetch_refused,
  output logic [31:0]          cap_fetch_rdata
);

  localparam logic [4:0]  BUFFER_BASE = 5'h04;
  localparam logic [15:0] STATUS_ADDR = 16'h4001;

  logic         current;
  logic [7:0]   fill;
  logic [1:0]   full;
  logic [15:0]  missed;
  logic         arm_prev;

  logic         other;
  logic         capture;
  logic [7:0]   address;
  logic [1:0]   write;
  logic         next_current;
  logic [7:0]   next_fill;
  logic [1:0]   next_full;
  logic [15:0]  next_missed;

  logic         buffer_hit;
  logic         status_hit;
  logic         read_buffer;
  logic [1:0]   read_start;
  logic [127:0] write_data;
  logic         read_issued;
  logic         read_waiting;
  logic         read_select;
  logic [1:0]   read_lane;
  logic [31:0]  read_lane_word [0:1];
  logic [31:0]  status;

  // Fill state
  always_comb begin
    other = ~current;
    capture = blk_valid && cfg_cap_arm && !bist_active;
    address = (cfg_cap_arm && !arm_prev) ? 8'd0 : fill;
    write = 2'b00;
    next_current = current;
    next_fill = address;
    next_full = full;
    next_missed = missed;

    // Releases of full buffers
    if (cmd_cap_release0 && full[0]) begin
      next_full[0] = 1'b0;
    end
    if (cmd_cap_release1 && full[1]) begin
      next_full[1] = 1'b0;
    end

    // Block write
    if (capture && !full[current]) begin
      write[current] = 1'b1;
      next_fill = address + 8'd1;
      if (address == 8'hFF) begin
        next_full[current] = 1'b1;
        if (!next_full[other]) begin
          next_current = other;
        end
      end
    end else if (capture && missed != 16'hFFFF) begin
      next_missed = missed + 16'd1;
    end

    // Resume after both were full
    if (full[current] && !next_full[other]) begin
      next_current = other;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current <= 1'b0;
      fill <= '0;
      full <= '0;
      missed <= '0;
      arm_prev <= 1'b0;
    end else begin
      current <= next_current;
      fill <= next_fill;
      full <= next_full;
      missed <= next_missed;
      arm_prev <= cfg_cap_arm;
    end
  end

  // Fetch decode
  assign buffer_hit = fetch_req && fetch_addr[15:11] == BUFFER_BASE;
  assign status_hit = fetch_req && fetch_addr == STATUS_ADDR;
  assign read_buffer = fetch_addr[10];

  always_comb begin
    read_start = 2'b00;
    if (buffer_hit && !fetch_write && !bist_active) begin
      read_start[read_buffer] = full[read_buffer];
    end
  end

  // Buffer requests
  // Only a full buffer is read and only a buffer that is not full is written,
  // so a read and a write never meet on one macro.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cap0_ce <= 1'b0;
      cap0_we <= 1'b0;
      cap1_ce <= 1'b0;
      cap1_we <= 1'b0;
    end else begin
      cap0_ce <= write[0] || read_start[0];
      cap0_we <= write[0];
      cap1_ce <= write[1] || read_start[1];
      cap1_we <= write[1];
    end
  end

  always_ff @(posedge clk) begin
    cap0_addr <= write[0] ? address : fetch_addr[9:2];
    cap1_addr <= write[1] ? address : fetch_addr[9:2];
    write_data <= blk_data;
  end

  assign cap0_wd = write_data;
  assign cap1_wd = write_data;

  // Read return
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      read_waiting <= 1'b0;
    end else begin
      read_issued <= |read_start;
      read_waiting <= read_issued;
    end
  end

  always_ff @(posedge clk) begin
    if (|read_start) begin
      read_select <= read_buffer;
      read_lane <= fetch_addr[1:0];
    end
  end

  // Lane first, so the buffer choice drives one 32-bit mux
  assign read_lane_word[0] = cap0_rd[32*read_lane +: 32];
  assign read_lane_word[1] = cap1_rd[32*read_lane +: 32];
  assign status = {missed, fill, 4'd0, full[1], full[0], current, cfg_cap_arm};

  // Fetch answer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cap_fetch_done <= 1'b0;
      cap_fetch_refused <= 1'b0;
      cap_fetch_rdata <= '0;
    end else if (read_waiting) begin
      cap_fetch_done <= 1'b1;
      cap_fetch_refused <= 1'b0;
      cap_fetch_rdata <= read_lane_word[read_select];
    end else if (status_hit) begin
      cap_fetch_done <= 1'b1;
      cap_fetch_refused <= fetch_write;
      cap_fetch_rdata <= fetch_write ? '0 : status;
    end else if (buffer_hit && read_start == 2'b00) begin
      cap_fetch_done <= 1'b1;
      cap_fetch_refused <= 1'b1;
      cap_fetch_rdata <= '0;
    end else begin
      cap_fetch_done <= 1'b0;
      cap_fetch_refused <= 1'b0;
      cap_fetch_rdata <= '0;
    end
  end

endmodule
