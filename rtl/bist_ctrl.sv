// Memory BIST controller for all partitions.
// A start runs March C- over 256 addresses once for each of the four data backgrounds, one
// operation a cycle, and broadcasts each command through two register stages. Each partition's
// returned error bits are registered and compacted in its own MISR beside a golden MISR fed with
// zeros; after a drain the signatures are compared and done and fail are held until the next start.
module bist_ctrl
  import cdr_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              cmd_bist_start,
  input  logic [CHANNELS*16-1:0]            bist_err,
  input  logic                              fetch_req,
  input  logic                              fetch_write,
  input  logic [15:0]                       fetch_addr,
  output logic [CHANNELS*BIST_CMD_W-1:0]    bist_cmd,
  output logic                              bist_running,
  output logic                              bist_done_core,
  output logic                              bist_fail_core,
  output logic                              bist_fetch_done,
  output logic                              bist_fetch_refused,
  output logic [31:0]                       bist_fetch_rdata
);

  localparam int DRAIN_CYCLES = 32;
  localparam logic [31:0] MISR_SEED = 32'hFFFF_FFFF;
  localparam logic [31:0] MISR_TAPS = 32'h0040_0007;

  typedef enum logic [1:0] {
    IDLE,
    MARCH,
    DRAIN,
    CHECK
  } state_t;

  // March position
  state_t     state;
  logic [1:0] background;
  logic [2:0] element;
  logic       second_op;
  logic [7:0] address;
  logic [4:0] drain_count;

  logic       element_down;
  logic       element_single;
  logic       op_write;
  logic       op_complement;
  logic       last_op;
  logic       last_address;

  assign element_down = element == 3'd3 || element == 3'd4;
  assign element_single = element == 3'd0 || element == 3'd5;
  assign op_write = element_single ? element == 3'd0 : second_op;
  assign last_op = element_single || second_op;
  assign last_address = element_down ? address == 8'd0 : address == 8'd255;

  always_comb begin
    case (element)
      3'd1, 3'd3: op_complement = second_op;
      3'd2, 3'd4: op_complement = !second_op;
      default: op_complement = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      background <= '0;
      element <= '0;
      second_op <= 1'b0;
      address <= '0;
      drain_count <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (cmd_bist_start) begin
            state <= MARCH;
            background <= '0;
            element <= '0;
            second_op <= 1'b0;
            address <= '0;
          end
        end
        MARCH: begin
          if (!last_op) begin
            second_op <= 1'b1;
          end else if (!last_address) begin
            second_op <= 1'b0;
            address <= element_down ? address - 8'd1 : address + 8'd1;
          end else if (element != 3'd5) begin
            second_op <= 1'b0;
            element <= element + 3'd1;
            address <= (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;
          end else if (background != 2'd3) begin
            second_op <= 1'b0;
            element <= '0;
            background <= background + 2'd1;
            address <= '0;
          end else begin
            state <= DRAIN;
            drain_count <= '0;
          end
        end
        DRAIN: begin
          drain_count <= drain_count + 5'd1;
          if (drain_count == 5'(DRAIN_CYCLES - 1)) begin
            state <= CHECK;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign bist_running = state != IDLE;

  // Command, then two broadcast stages
  logic [BIST_CMD_W-1:0] command_q;
  logic [BIST_CMD_W-1:0] command_shared_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_q[13:11] <= '0;
    end else begin
      command_q[13] <= state == MARCH || state == DRAIN;
      command_q[12] <= state == MARCH && op_write;
      command_q[11] <= state == MARCH && !op_write;
    end
    command_q[10:0] <= {address, background, op_complement};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_shared_q[13:11] <= '0;
    end else begin
      command_shared_q[13:11] <= command_q[13:11];
    end
    command_shared_q[10:0] <= command_q[10:0];
  end

  // the partitions' pin registers are the command's second stage
  for (genvar c = 0; c < CHANNELS; c++) begin : feed
    assign bist_cmd[BIST_CMD_W*c +: BIST_CMD_W] = command_shared_q;
  end

  // Error capture and signatures
  logic [15:0] error_q [CHANNELS];
  logic [31:0] signature [CHANNELS];
  logic [31:0] golden;
  logic        compact;

  assign compact = state == MARCH || state == DRAIN;

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      error_q[c] <= bist_err[16*c +: 16];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || (state == IDLE && cmd_bist_start)) begin
      golden <= MISR_SEED;
      for (int c = 0; c < CHANNELS; c++) begin
        signature[c] <= MISR_SEED;
      end
    end else if (compact) begin
      golden <= {golden[30:0], 1'b0} ^ (golden[31] ? MISR_TAPS : '0);
      for (int c = 0; c < CHANNELS; c++) begin
        signature[c] <= {signature[c][30:0], 1'b0} ^ (signature[c][31] ? MISR_TAPS : '0) ^ {16'd0, error_q[c]};
      end
    end
  end

  // Result and run length
  logic        mismatch;
  logic [15:0] cycle_count;

  always_comb begin
    mismatch = 1'b0;
    for (int c = 0; c < CHANNELS; c++) begin
      mismatch = mismatch | (signature[c] != golden);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_done_core <= 1'b0;
      bist_fail_core <= 1'b0;
      cycle_count <= '0;
    end else if (state == IDLE && cmd_bist_start) begin
      bist_done_core <= 1'b0;
      bist_fail_core <= 1'b0;
      cycle_count <= '0;
    end else if (state != IDLE) begin
      cycle_count <= cycle_count + 16'd1;
      if (state == CHECK) begin
        bist_done_core <= 1'b1;
        bist_fail_core <= mismatch;
      end
    end
  end

  // Fetch answers, 0x5000 to 0x500A
  logic        fetch_owned;
  logic [31:0] fetch_word;

  assign fetch_owned = fetch_addr[15:4] == 12'h500 && fetch_addr[3:0] <= 4'hA;

  always_comb begin
    case (fetch_addr[3:0])
      4'h8: fetch_word = golden;
      4'h9: fetch_word = {16'd0, cycle_count};
      4'hA: fetch_word = {29'd0, bist_fail_core, bist_done_core, bist_running};
      default: fetch_word = signature[fetch_addr[2:0]];
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_fetch_done <= 1'b0;
      bist_fetch_refused <= 1'b0;
      bist_fetch_rdata <= '0;
    end else begin
      bist_fetch_done <= fetch_req && fetch_owned;
      bist_fetch_refused <= fetch_req && fetch_owned && fetch_write;
      bist_fetch_rdata <= (fetch_req && fetch_owned && !fetch_write) ? fetch_word : '0;
    end
  end

endmodule
