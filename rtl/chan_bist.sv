// BIST port of the partition: applies the broadcast March command to the
// eight macros and returns two error bits a macro. The command is registered at
// the pins and turned into one registered request a macro, skipping addresses
// beyond the macro's depth; the read data is registered and compared with the
// background that travels beside it.
module chan_bist
  import cdr_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [BIST_CMD_W-1:0] bist_cmd,
  output logic                  bist_active,
  output logic                  bist_select,
  output logic                  bist_end,
  output logic [15:0]           bist_err,

  output logic                  cap0_ce,
  output logic                  cap0_we,
  output logic [7:0]            cap0_addr,
  output logic [127:0]          cap0_wd,
  input  logic [127:0]          cap0_rd,

  output logic                  cap1_ce,
  output logic                  cap1_we,
  output logic [7:0]            cap1_addr,
  output logic [127:0]          cap1_wd,
  input  logic [127:0]          cap1_rd,

  output logic                  eb_ce,
  output logic                  eb_we,
  output logic [7:0]            eb_addr,
  output logic [63:0]           eb_wd,
  input  logic [63:0]           eb_rd,

  output logic                  dl_wen,
  output logic                  dl_ren,
  output logic [6:0]            dl_addr,
  output logic [63:0]           dl_wdata,
  input  logic [63:0]           dl_rdata,

  output logic                  h0_wen,
  output logic                  h0_ren,
  output logic [5:0]            h0_addr,
  output logic [63:0]           h0_wdata,
  input  logic [63:0]           h0_rdata,

  output logic                  h1_wen,
  output logic                  h1_ren,
  output logic [5:0]            h1_addr,
  output logic [63:0]           h1_wdata,
  input  logic [63:0]           h1_rdata,

  output logic                  h2_wen,
  output logic                  h2_ren,
  output logic [5:0]            h2_addr,
  output logic [63:0]           h2_wdata,
  input  logic [63:0]           h2_rdata,

  output logic                  h3_wen,
  output logic                  h3_ren,
  output logic [5:0]            h3_addr,
  output logic [63:0]           h3_wdata,
  input  logic [63:0]           h3_rdata
);

  localparam int MACROS = 8;

  logic [BIST_CMD_W-1:0] cmd_q;
  logic                  cmd_active;
  logic                  cmd_write;
  logic                  cmd_read;
  logic [7:0]            cmd_addr;
  logic [7:0]            cmd_pattern;
  logic [MACROS-1:0]     in_range;

  logic [MACROS-1:0] req_read;
  logic [MACROS-1:0] req_write;
  logic              req_access;
  logic [7:0]        req_addr;
  logic [7:0]        req_pattern;

  logic [MACROS-1:0] check_mem;
  logic [MACROS-1:0] check_q;
  logic [7:0]        expect_mem;
  logic [7:0]        expect_q;

  logic [127:0]      read_data [MACROS];
  logic [15:0]       err_next;

  // Command pin register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_q <= '0;
    end else begin
      cmd_q <= bist_cmd;
    end
  end

  assign cmd_active = cmd_q[13];
  assign cmd_write = cmd_q[12];
  assign cmd_read = cmd_q[11];
  assign cmd_addr = cmd_q[10:3];

  // Background byte
  always_comb begin
    case (cmd_q[2:1])
      2'd0: cmd_pattern = 8'h00;
      2'd1: cmd_pattern = 8'h55;
      2'd2: cmd_pattern = 8'h33;
      default: cmd_pattern = 8'h0F;
    endcase
    cmd_pattern = cmd_pattern ^ {8{cmd_q[0]}};
  end

  // Macro depths: 256, 256, 256, 128, then 64 for the histogram banks
  assign in_range[2:0] = 3'b111;
  assign in_range[3] = !cmd_addr[7];
  assign in_range[7:4] = {4{cmd_addr[7:6] == 2'b00}};

  // Run state
  // The units see bist_active one cycle before the collars switch to the BIST
  // request, so a functional request already in its register still reaches
  // the macro and none is issued into the BIST window. The collars hand the
  // macros back one cycle after bist_active falls.
  assign bist_active = cmd_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_select <= 1'b0;
      bist_end <= 1'b0;
    end else begin
      bist_select <= cmd_active;
      bist_end <= bist_select && !bist_active;
    end
  end

  // Requests
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_read <= '0;
      req_write <= '0;
      req_access <= 1'b0;
    end else begin
      req_read <= {MACROS{cmd_active && cmd_read}} & in_range;
      req_write <= {MACROS{cmd_active && cmd_write}} & in_range;
      req_access <= cmd_active && (cmd_read || cmd_write);
    end
  end

  always_ff @(posedge clk) begin
    req_addr <= cmd_addr;
    req_pattern <= cmd_pattern;
  end

  assign cap0_ce = req_access;
  assign cap0_we = req_write[0];
  assign cap0_addr = req_addr;
  assign cap0_wd = {16{req_pattern}};

  assign cap1_ce = req_access;
  assign cap1_we = req_write[1];
  assign cap1_addr = req_addr;
  assign cap1_wd = {16{req_pattern}};

  assign eb_ce = req_access;
  assign eb_we = req_write[2];
  assign eb_addr = req_addr;
  assign eb_wd = {8{req_pattern}};

  assign dl_wen = req_write[3];
  assign dl_ren = req_read[3];
  assign dl_addr = req_addr[6:0];
  assign dl_wdata = {8{req_pattern}};

  assign h0_wen = req_write[4];
  assign h0_ren = req_read[4];
  assign h0_addr = req_addr[5:0];
  assign h0_wdata = {8{req_pattern}};

  assign h1_wen = req_write[5];
  assign h1_ren = req_read[5];
  assign h1_addr = req_addr[5:0];
  assign h1_wdata = {8{req_pattern}};

  assign h2_wen = req_write[6];
  assign h2_ren = req_read[6];
  assign h2_addr = req_addr[5:0];
  assign h2_wdata = {8{req_pattern}};

  assign h3_wen = req_write[7];
  assign h3_ren = req_read[7];
  assign h3_addr = req_addr[5:0];
  assign h3_wdata = {8{req_pattern}};

  // Expected data beside the read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_mem <= '0;
      check_q <= '0;
    end else begin
      check_mem <= req_read;
      check_q <= check_mem;
    end
  end

  always_ff @(posedge clk) begin
    expect_mem <= req_pattern;
    expect_q <= expect_mem;
  end

  // Read data capture
  assign read_data[0] = cap0_rd;
  assign read_data[1] = cap1_rd;
  assign read_data[2] = {64'd0, eb_rd};
  assign read_data[3] = {64'd0, dl_rdata};
  assign read_data[4] = {64'd0, h0_rdata};
  assign read_data[5] = {64'd0, h1_rdata};
  assign read_data[6] = {64'd0, h2_rdata};
  assign read_data[7] = {64'd0, h3_rdata};

  for (genvar macro = 0; macro < MACROS; macro++) begin : compare
    // the two capture buffers are 128 bits wide, the rest 64
    localparam int WIDTH = (macro < 2) ? 128 : 64;

    logic [WIDTH-1:0] data_q;
    logic [WIDTH-1:0] mismatch;

    always_ff @(posedge clk) begin
      if (check_mem[macro]) begin
        data_q <= read_data[macro][WIDTH-1:0];
      end
    end

    assign mismatch = data_q ^ {(WIDTH / 8){expect_q}};

    // Even and odd bit positions
    always_comb begin
      err_next[2 * macro] = 1'b0;
      err_next[2 * macro + 1] = 1'b0;
      for (int index = 0; index < WIDTH; index += 2) begin
        err_next[2 * macro] = err_next[2 * macro] | mismatch[index];
        err_next[2 * macro + 1] = err_next[2 * macro + 1] | mismatch[index + 1];
      end
      err_next[2 * macro] = err_next[2 * macro] & check_q[macro];
      err_next[2 * macro + 1] = err_next[2 * macro + 1] & check_q[macro];
    end
  end

  // Error output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_err <= '0;
    end else begin
      bist_err <= err_next;
    end
  end

endmodule
