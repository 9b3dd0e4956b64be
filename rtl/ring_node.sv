// Register ring node. Every word passes through one register stage, and every
// header leaves with its hop count decremented. A header that arrives with hop
// count 0 is executed here: the register block may refuse it on the header, a
// read replaces the two data words with the register value, low half first, and
// a write reaches the register block together with the second data word.
module ring_node (
  input  logic        clk_ring,
  input  logic        rst_ring_n,
  input  logic [15:0] ring_in,
  input  logic        ring_in_frame,
  output logic [15:0] ring_out,
  output logic        ring_out_frame,
  output logic [8:0]  check_addr,
  output logic        check_write,
  input  logic        check_refuse,
  output logic [8:0]  bus_addr,
  input  logic [31:0] bus_rdata,
  output logic        bus_write,
  output logic [31:0] bus_wdata
);

  localparam logic [1:0] WORD_IDLE = 2'd0;
  localparam logic [1:0] WORD_LOW = 2'd1;
  localparam logic [1:0] WORD_HIGH = 2'd2;

  logic [1:0]  word_q;
  logic        execute_q;
  logic        write_q;
  logic        refused_q;
  logic [8:0]  addr_q;
  logic [15:0] hold_q;
  logic        execute;
  logic        refuse;
  logic        data_word;
  logic        read_low;
  logic        read_high;
  logic        write_low;
  logic [15:0] header;
  logic [15:0] word;

  // Header decode
  assign check_addr = ring_in[8:0];
  assign check_write = ring_in[11];
  assign execute = ring_in_frame && ring_in[15:12] == 4'd0;
  assign refuse = execute && check_refuse;

  assign header[15:12] = ring_in[15:12] - 4'd1;
  assign header[11] = ring_in[11];
  assign header[10] = ring_in[10] || execute;
  assign header[9] = ring_in[9] || refuse;
  assign header[8:0] = ring_in[8:0];

  // Packet position
  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      word_q <= WORD_IDLE;
      execute_q <= 1'b0;
      write_q <= 1'b0;
      refused_q <= 1'b0;
    end else if (ring_in_frame) begin
      word_q <= WORD_LOW;
      execute_q <= execute;
      write_q <= ring_in[11];
      refused_q <= refuse;
    end else if (word_q == WORD_LOW) begin
      word_q <= WORD_HIGH;
    end else begin
      word_q <= WORD_IDLE;
      execute_q <= 1'b0;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (ring_in_frame) begin
      addr_q <= ring_in[8:0];
    end
  end

  // Accepted access
  assign data_word = !ring_in_frame && execute_q && !refused_q;
  assign read_low = data_word && !write_q && word_q == WORD_LOW;
  assign read_high = data_word && !write_q && word_q == WORD_HIGH;
  assign write_low = data_word && write_q && word_q == WORD_LOW;

  assign bus_addr = addr_q;
  assign bus_write = data_word && write_q && word_q == WORD_HIGH;
  assign bus_wdata = {ring_in, hold_q};

  // The read value is taken whole with the low word, so both halves match
  always_ff @(posedge clk_ring) begin
    if (read_low) begin
      hold_q <= bus_rdata[31:16];
    end else if (write_low) begin
      hold_q <= ring_in;
    end
  end

  // Output word
  always_comb begin
    if (ring_in_frame) begin
      word = header;
    end else if (read_low) begin
      word = bus_rdata[15:0];
    end else if (read_high) begin
      word = hold_q;
    end else begin
      word = ring_in;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      ring_out <= '0;
      ring_out_frame <= 1'b0;
    end else begin
      ring_out <= word;
      ring_out_frame <= ring_in_frame;
    end
  end

endmodule
