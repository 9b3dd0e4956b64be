// TIE histograms: one bank of 128 saturating 32-bit bins a slot, two bins a register file word.
// Each accepted hit reads its word, adds one to its half in the cycle the read data arrives and
// writes the half back under a mask; fetches use the same path, and a 64-cycle sweep zeroes every word.
// A read still returns the old word until two edges after a write request is loaded, so the counts
// of the two latest writes are forwarded by bin.
module hist_update
  import cdr_pkg::SLOTS;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic [SLOTS-1:0]   hit_valid,
  input  logic [7*SLOTS-1:0] hit_bin,
  input  logic               cfg_hist_freeze,
  input  logic               cmd_hist_clear,
  input  logic               bist_active,
  input  logic               bist_end,
  input  logic               fetch_req,
  input  logic               fetch_write,
  input  logic [15:0]        fetch_addr,
  input  logic [31:0]        fetch_wdata,
  output logic               hist_fetch_done,
  output logic               hist_fetch_refused,
  output logic [31:0]        hist_fetch_rdata,
  output logic               h0_wen,
  output logic [5:0]         h0_waddr,
  output logic [63:0]        h0_wdata,
  output logic [63:0]        h0_wmask,
  output logic               h0_ren,
  output logic [5:0]         h0_raddr,
  input  logic [63:0]        h0_rdata,
  output logic               h1_wen,
  output logic [5:0]         h1_waddr,
  output logic [63:0]        h1_wdata,
  output logic [63:0]        h1_wmask,
  output logic               h1_ren,
  output logic [5:0]         h1_raddr,
  input  logic [63:0]        h1_rdata,
  output logic               h2_wen,
  output logic [5:0]         h2_waddr,
  output logic [63:0]        h2_wdata,
  output logic [63:0]        h2_wmask,
  output logic               h2_ren,
  output logic [5:0]         h2_raddr,
  input  logic [63:0]        h2_rdata,
  output logic               h3_wen,
  output logic [5:0]         h3_waddr,
  output logic [63:0]        h3_wdata,
  output logic [63:0]        h3_wmask,
  output logic               h3_ren,
  output logic [5:0]         h3_raddr,
  input  logic [63:0]        h3_rdata
);

  localparam int BANKS = SLOTS;
  localparam int BIN_W = 7;
  localparam int ADDR_W = 6;
  localparam int COUNT_W = 32;

  // Saturating increment with a prefix AND for the carries
  function automatic logic [COUNT_W-1:0] saturating_increment(input logic [COUNT_W-1:0] count);
    logic [COUNT_W-1:0] ones_through;
    ones_through = count;
    for (int span = 1; span < COUNT_W; span = span * 2) begin
      for (int i = COUNT_W - 1; i >= span; i--) begin
        ones_through[i] = ones_through[i] & ones_through[i - span];
      end
    end
    return (count ^ {ones_through[COUNT_W-2:0], 1'b1}) | {COUNT_W{ones_through[COUNT_W-1]}};
  endfunction

  // Zero sweep
  logic              sweep_active;
  logic [ADDR_W-1:0] sweep_addr;
  logic              sweep_start;

  assign sweep_start = cmd_hist_clear | bist_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_active <= 1'b1;
      sweep_addr <= '0;
    end else if (sweep_start) begin
      sweep_active <= 1'b1;
      sweep_addr <= '0;
    end else if (sweep_active) begin
      sweep_active <= ~&sweep_addr;
      sweep_addr <= sweep_addr + 1'b1;
    end
  end

  // Fetch decode
  logic                 fetch_hist;
  logic                 fetch_status;
  logic                 fetch_allowed;
  logic                 fetch_refused;
  logic [1:0]           fetch_bank;
  logic [BIN_W-1:0]     fetch_bin;
  logic [COUNT_W-1:0]   fetch_count;

  assign fetch_hist = fetch_addr[15:9] == 7'h08;
  assign fetch_status = fetch_addr == 16'h4003;
  assign fetch_allowed = cfg_hist_freeze & ~sweep_active & ~sweep_start & ~bist_active;
  assign fetch_refused = fetch_status ? fetch_write : ~fetch_allowed;
  assign fetch_bank = fetch_addr[8:7];
  assign fetch_bin = fetch_addr[6:0];

  always_ff @(posedge clk) begin
    if (fetch_req) begin
      fetch_count <= fetch_wdata;
    end
  end

  // Accepted operations
  logic                  count_enable;
  logic [BANKS-1:0]      fetch_here;
  logic [BANKS-1:0]      accept_hit;
  logic [BANKS-1:0]      accept_read;
  logic [BANKS-1:0]      accept_write;
  logic [BANKS-1:0][BIN_W-1:0] accept_bin;

  assign count_enable = ~cfg_hist_freeze & ~sweep_active & ~bist_active;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      fetch_here[b] = fetch_req & fetch_hist & fetch_allowed & (fetch_bank == 2'(b));
      accept_hit[b] = hit_valid[b] & count_enable;
      accept_read[b] = fetch_here[b] & ~fetch_write;
      accept_write[b] = fetch_here[b] & fetch_write;
      accept_bin[b] = fetch_here[b] ? fetch_bin : hit_bin[BIN_W*b +: BIN_W];
    end
  end

  // Read request stage
  logic [BANKS-1:0]              read_enable;
  logic [BANKS-1:0][ADDR_W-1:0]  read_addr;
  logic [BANKS-1:0]              hit_1;
  logic [BANKS-1:0]              read_1;
  logic [BANKS-1:0]              write_1;
  logic [BANKS-1:0][BIN_W-1:0]   bin_1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable <= '0;
      read_addr <= '0;
      hit_1 <= '0;
      read_1 <= '0;
      write_1 <= '0;
    end else begin
      read_enable <= accept_hit | accept_read;
      for (int b = 0; b < BANKS; b++) begin
        read_addr[b] <= accept_bin[b][BIN_W-1:1];
      end
      hit_1 <= accept_hit;
      read_1 <= accept_read;
      write_1 <= accept_write;
    end
  end

  always_ff @(posedge clk) begin
    bin_1 <= accept_bin;
  end

  // Read data stage
  logic [BANKS-1:0]              hit_2;
  logic [BANKS-1:0]              read_2;
  logic [BANKS-1:0]              write_2;
  logic [BANKS-1:0][BIN_W-1:0]   bin_2;
  logic [BANKS-1:0]              forward_newer;
  logic [BANKS-1:0]              forward_older;

  // Write request and forward registers
  logic [BANKS-1:0]               write_enable;
  logic [BANKS-1:0][ADDR_W-1:0]   write_addr;
  logic [BANKS-1:0][63:0]         write_data;
  logic [BANKS-1:0][63:0]         write_mask;
  logic [BANKS-1:0]               newer_valid;
  logic [BANKS-1:0][BIN_W-1:0]    newer_bin;
  logic [BANKS-1:0][COUNT_W-1:0]  older_count;
  logic [BANKS-1:0]               write_next;

  assign write_next = (hit_2 | write_2) & {BANKS{~sweep_active}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_2 <= '0;
      read_2 <= '0;
      write_2 <= '0;
      forward_newer <= '0;
      forward_older <= '0;
    end else begin
      hit_2 <= hit_1;
      read_2 <= read_1;
      write_2 <= write_1;
      for (int b = 0; b < BANKS; b++) begin
        forward_newer[b] <= write_next[b] & (bin_1[b] == bin_2[b]);
        forward_older[b] <= newer_valid[b] & (bin_1[b] == newer_bin[b]);
      end
    end
  end

  always_ff @(posedge clk) begin
    bin_2 <= bin_1;
  end

  // Increment from the read data
  logic [BANKS-1:0][63:0]        read_data;
  logic [BANKS-1:0][COUNT_W-1:0] read_count;
  logic [BANKS-1:0][COUNT_W-1:0] current_count;
  logic [BANKS-1:0][COUNT_W-1:0] write_count;

  assign read_data[0] = h0_rdata;
  assign read_data[1] = h1_rdata;
  assign read_data[2] = h2_rdata;
  assign read_data[3] = h3_rdata;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      read_count[b] = bin_2[b][0] ? read_data[b][63:32] : read_data[b][31:0];
      if (forward_newer[b]) begin
        current_count[b] = write_data[b][COUNT_W-1:0];
      end else if (forward_older[b]) begin
        current_count[b] = older_count[b];
      end else begin
        current_count[b] = read_count[b];
      end
      if (write_2[b]) begin
        write_count[b] = fetch_count;
      end else begin
        write_count[b] = saturating_increment(current_count[b]);
      end
    end
  end

  // Write request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= '0;
      write_addr <= '0;
      newer_valid <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        if (sweep_active) begin
          write_enable[b] <= 1'b1;
          write_addr[b] <= sweep_addr;
        end else begin
          write_enable[b] <= write_next[b];
          write_addr[b] <= bin_2[b][BIN_W-1:1];
        end
      end
      newer_valid <= write_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (sweep_active) begin
        write_data[b] <= '0;
        write_mask[b] <= '1;
      end else begin
        write_data[b] <= {write_count[b], write_count[b]};
        write_mask[b] <= bin_2[b][0] ? {{COUNT_W{1'b1}}, {COUNT_W{1'b0}}} : {{COUNT_W{1'b0}}, {COUNT_W{1'b1}}};
      end
      older_count[b] <= write_data[b][COUNT_W-1:0];
    end
    newer_bin <= bin_2;
  end

  // Fetch answer
  logic        answer_1;
  logic        answer_2;
  logic        refused_1;
  logic        refused_2;
  logic        status_1;
  logic        status_2;
  logic [1:0]  status_word;
  logic        answer_refused;
  logic [31:0] count_answer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_1 <= 1'b0;
      answer_2 <= 1'b0;
      refused_1 <= 1'b0;
      refused_2 <= 1'b0;
      status_1 <= 1'b0;
      status_2 <= 1'b0;
      status_word <= '0;
    end else begin
      answer_1 <= fetch_req & (fetch_hist | fetch_status);
      refused_1 <= fetch_refused;
      status_1 <= fetch_status;
      if (fetch_req) begin
        status_word <= {cfg_hist_freeze, sweep_active};
      end
      answer_2 <= answer_1;
      refused_2 <= refused_1 | (bist_active & ~status_1);
      status_2 <= status_1;
    end
  end

  assign answer_refused = refused_2 | (bist_active & ~status_2);

  always_comb begin
    count_answer = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (read_2[b]) begin
        count_answer = current_count[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hist_fetch_done <= 1'b0;
      hist_fetch_refused <= 1'b0;
      hist_fetch_rdata <= '0;
    end else begin
      hist_fetch_done <= answer_2;
      hist_fetch_refused <= answer_2 & answer_refused;
      if (answer_2 & ~answer_refused) begin
        hist_fetch_rdata <= status_2 ? {30'd0, status_word} : count_answer;
      end else begin
        hist_fetch_rdata <= '0;
      end
    end
  end

  // Request ports
  assign h0_wen = write_enable[0];
  assign h0_waddr = write_addr[0];
  assign h0_wdata = write_data[0];
  assign h0_wmask = write_mask[0];
  assign h0_ren = read_enable[0];
  assign h0_raddr = read_addr[0];
  assign h1_wen = write_enable[1];
  assign h1_waddr = write_addr[1];
  assign h1_wdata = write_data[1];
  assign h1_wmask = write_mask[1];
  assign h1_ren = read_enable[1];
  assign h1_raddr = read_addr[1];
  assign h2_wen = write_enable[2];
  assign h2_waddr = write_addr[2];
  assign h2_wdata = write_data[2];
  assign h2_wmask = write_mask[2];
  assign h2_ren = read_enable[2];
  assign h2_raddr = read_addr[2];
  assign h3_wen = write_enable[3];
  assign h3_waddr = write_addr[3];
  assign h3_wdata = write_data[3];
  assign h3_wmask = write_mask[3];
  assign h3_ren = read_enable[3];
  assign h3_raddr = read_addr[3];

endmodule
