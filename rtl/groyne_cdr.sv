// groyne-cdr top: eight channel partitions, the clock recovery loop, BIST and the register ring.
// Each reset passes a synchronizer and then a tree of two register stages, one shared and one
// copy per partition and for the top, so the partitions and the top leave reset in the same cycle.
// The ring runs from ring_in through the top node and partitions 0 to 7 to ring_out.
module groyne_cdr
  import cdr_pkg::*;
(
  input  logic                        clk_core,
  input  logic                        clk_ring,
  input  logic                        rst_core_n,
  input  logic                        rst_ring_n,
  input  logic [CHANNELS*128-1:0]     smp_data,
  input  logic [CHANNELS-1:0]         smp_valid,
  output logic [CHANNELS*REC_W-1:0]   tie_data,
  output logic                        tie_valid,
  input  logic [15:0]                 ring_in,
  input  logic                        ring_in_frame,
  output logic [15:0]                 ring_out,
  output logic                        ring_out_frame,
  output logic                        bist_done,
  output logic                        bist_fail,
  input  logic                        test_mode,
  input  logic                        scan_en,
  // Chains 32 and 33 at the top are not stitched yet.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [33:0]                 scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [33:0]                 scan_out
);

  // Reset synchronizers
  logic core_reset_sync_n;
  logic ring_reset_sync_n;

  reset_sync u_core_reset_sync (
    .clk         (clk_core),
    .rst_async_n (rst_core_n),
    .rst_sync_n  (core_reset_sync_n)
  );

  reset_sync u_ring_reset_sync (
    .clk         (clk_ring),
    .rst_async_n (rst_ring_n),
    .rst_sync_n  (ring_reset_sync_n)
  );

  // Reset tree
  logic                core_reset_shared_q;
  logic                ring_reset_shared_q;
  logic [CHANNELS-1:0] rst_core_sync_n;
  logic [CHANNELS-1:0] rst_ring_sync_n;
  logic                rst_n;
  logic                rst_ring_top_n;

  always_ff @(posedge clk_core) begin
    core_reset_shared_q <= core_reset_sync_n;
    rst_core_sync_n <= {CHANNELS{core_reset_shared_q}};
    rst_n <= core_reset_shared_q;
  end

  always_ff @(posedge clk_ring) begin
    ring_reset_shared_q <= ring_reset_sync_n;
    rst_ring_sync_n <= {CHANNELS{ring_reset_shared_q}};
    rst_ring_top_n <= ring_reset_shared_q;
  end

  // Top register node
  logic [15:0]        ring_link [CHANNELS+1];
  logic               ring_link_frame [CHANNELS+1];
  logic               cfg_valid;
  logic               cfg_restart;
  logic [2:0]         cfg_lane;
  logic [3:0]         cfg_kp;
  logic [3:0]         cfg_ki;
  logic [PHASE_W-1:0] cfg_load_phase;
  logic [PHASE_W-1:0] cfg_load_freq;
  logic [DELAY_W-1:0] cfg_delay;
  logic               cmd_nco_load;
  logic               cmd_bist_start;
  logic               fetch_req;
  logic               fetch_write;
  logic [15:0]        fetch_addr;
  // Every top core address is read-only.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]        fetch_wdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic               fetch_done;
  logic               fetch_refused;
  logic [31:0]        fetch_rdata;
  logic               bist_done_core;
  logic               bist_fail_core;

  top_regs u_regs (
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_top_n),
    .clk_core       (clk_core),
    .rst_core_n     (rst_n),
    .ring_in        (ring_in),
    .ring_in_frame  (ring_in_frame),
    .ring_out       (ring_link[0]),
    .ring_out_frame (ring_link_frame[0]),
    .cfg_valid      (cfg_valid),
    .cfg_restart    (cfg_restart),
    .cfg_lane       (cfg_lane),
    .cfg_kp         (cfg_kp),
    .cfg_ki         (cfg_ki),
    .cfg_load_phase (cfg_load_phase),
    .cfg_load_freq  (cfg_load_freq),
    .cfg_delay      (cfg_delay),
    .cmd_nco_load   (cmd_nco_load),
    .cmd_bist_start (cmd_bist_start),
    .fetch_req      (fetch_req),
    .fetch_write    (fetch_write),
    .fetch_addr     (fetch_addr),
    .fetch_wdata    (fetch_wdata),
    .fetch_done     (fetch_done),
    .fetch_refused  (fetch_refused),
    .fetch_rdata    (fetch_rdata),
    .bist_done_core (bist_done_core),
    .bist_fail_core (bist_fail_core),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail)
  );

  assign ring_out = ring_link[CHANNELS];
  assign ring_out_frame = ring_link_frame[CHANNELS];

  // Channel partitions
  logic [CHANNELS*(EDGE_W+1)-1:0]  chan_edge;
  logic [CHANNELS*PHASE_W-1:0]     bc_phase;
  logic [CHANNELS*PHASE_W-1:0]     bc_freq;
  logic [CHANNELS*PHASE_W-1:0]     bc_dev;
  logic [CHANNELS*DELAY_W-1:0]     bc_delay;
  logic [CHANNELS-1:0]             bc_restart;
  logic [CHANNELS*REC_W-1:0]       chan_tie_rec;
  logic [CHANNELS-1:0]             chan_tie_rec_valid;
  logic [CHANNELS*BIST_CMD_W-1:0]  bist_cmd;
  logic [CHANNELS*16-1:0]          chan_bist_err;

  cdr_channel u_chan0 (
    .clk_core        (clk_core),
    .clk_ring        (clk_ring),
    .rst_core_sync_n (rst_core_sync_n[0]),
    .rst_ring_sync_n (rst_ring_sync_n[0]),
    .smp_data        (smp_data[128*0 +: 128]),
    .smp_valid       (smp_valid[0]),
    .edge_out        (chan_edge[(EDGE_W+1)*0 +: EDGE_W+1]),
    .bc_phase        (bc_phase[PHASE_W*0 +: PHASE_W]),
    .bc_freq         (bc_freq[PHASE_W*0 +: PHASE_W]),
    .bc_dev          (bc_dev[PHASE_W*0 +: PHASE_W]),
    .bc_delay        (bc_delay[DELAY_W*0 +: DELAY_W]),
    .bc_restart      (bc_restart[0]),
    .tie_rec         (chan_tie_rec[REC_W*0 +: REC_W]),
    .tie_rec_valid   (chan_tie_rec_valid[0]),
    .bist_cmd        (bist_cmd[BIST_CMD_W*0 +: BIST_CMD_W]),
    .bist_err        (chan_bist_err[16*0 +: 16]),
    .ring_in         (ring_link[0]),
    .ring_in_frame   (ring_link_frame[0]),
    .ring_out        (ring_link[1]),
    .ring_out_frame  (ring_link_frame[1]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[4*0 +: 4]),
    .scan_out        (scan_out[4*0 +: 4])
  );

  cdr_channel u_chan1 (
    .clk_core        (clk_core),
    .clk_ring        (clk_ring),
    .rst_core_sync_n (rst_core_sync_n[1]),
    .rst_ring_sync_n (rst_ring_sync_n[1]),
    .smp_data        (smp_data[128*1 +: 128]),
    .smp_valid       (smp_valid[1]),
    .edge_out        (chan_edge[(EDGE_W+1)*1 +: EDGE_W+1]),
    .bc_phase        (bc_phase[PHASE_W*1 +: PHASE_W]),
    .bc_freq         (bc_freq[PHASE_W*1 +: PHASE_W]),
    .bc_dev          (bc_dev[PHASE_W*1 +: PHASE_W]),
    .bc_delay        (bc_delay[DELAY_W*1 +: DELAY_W]),
    .bc_restart      (bc_restart[1]),
    .tie_rec         (chan_tie_rec[REC_W*1 +: REC_W]),
    .tie_rec_valid   (chan_tie_rec_valid[1]),
    .bist_cmd        (bist_cmd[BIST_CMD_W*1 +: BIST_CMD_W]),
    .bist_err        (chan_bist_err[16*1 +: 16]),
    .ring_in         (ring_link[1]),
    .ring_in_frame   (ring_link_frame[1]),
    .ring_out        (ring_link[2]),
    .ring_out_frame  (ring_link_frame[2]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[4*1 +: 4]),
    .scan_out        (scan_out[4*1 +: 4])
  );

  cdr_channel u_chan2 (
    .clk_core        (clk_core),
    .clk_ring        (clk_ring),
    .rst_core_sync_n (rst_core_sync_n[2]),
    .rst_ring_sync_n (rst_ring_sync_n[2]),
    .smp_data        (smp_data[128*2 +: 128]),
    .smp_valid       (smp_valid[2]),
    .edge_out        (chan_edge[(EDGE_W+1)*2 +: EDGE_W+1]),
    .bc_phase        (bc_phase[PHASE_W*2 +: PHASE_W]),
    .bc_freq         (bc_freq[PHASE_W*2 +: PHASE_W]),
    .bc_dev          (bc_dev[PHASE_W*2 +: PHASE_W]),
    .bc_delay        (bc_delay[DELAY_W*2 +: DELAY_W]),
    .bc_restart      (bc_restart[2]),
    .tie_rec         (chan_tie_rec[REC_W*2 +: REC_W]),
    .tie_rec_valid   (chan_tie_rec_valid[2]),
    .bist_cmd        (bist_cmd[BIST_CMD_W*2 +: BIST_CMD_W]),
    .bist_err        (chan_bist_err[16*2 +: 16]),
    .ring_in         (ring_link[2]),
    .ring_in_frame   (ring_link_frame[2]),
    .ring_out        (ring_link[3]),
    .ring_out_frame  (ring_link_frame[3]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[4*2 +: 4]),
    .scan_out        (scan_out[4*2 +: 4])
  );

  cdr_channel u_chan3 (
    .clk_core        (clk_core),
    .clk_ring        (clk_ring),
    .rst_core_sync_n (rst_core_sync_n[3]),
    .rst_ring_sync_n (rst_ring_sync_n[3]),
    .smp_data        (smp_data[128*3 +: 128]),
    .smp_valid       (smp_valid[3]),
    .edge_out        (chan_edge[(EDGE_W+1)*3 +: EDGE_W+1]),
    .bc_phase        (bc_phase[PHASE_W*3 +: PHASE_W]),
    .bc_freq         (bc_freq[PHASE_W*3 +: PHASE_W]),
    .bc_dev          (bc_dev[PHASE_W*3 +: PHASE_W]),
    .bc_delay        (bc_delay[DELAY_W*3 +: DELAY_W]),
    .bc_restart      (bc_restart[3]),
    .tie_rec         (chan_tie_rec[REC_W*3 +: REC_W]),
    .tie_rec_valid   (chan_tie_rec_valid[3]),
    .bist_cmd        (bist_cmd[BIST_CMD_W*3 +: BIST_CMD_W]),
    .bist_err        (chan_bist_err[16*3 +: 16]),
    .ring_in         (ring_link[3]),
    .ring_in_frame   (ring_link_frame[3]),
    .ring_out        (ring_link[4]),
    .ring_out_frame  (ring_link_frame[4]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[4*3 +: 4]),
    .scan_out        (scan_out[4*3 +: 4])
  );

  cdr_channel u_chan4 (
    .clk_core        (clk_core),
    .clk_ring        (clk_ring),
    .rst_core_sync_n (rst_core_sync_n[4]),
    .rst_ring_sync_n (rst_ring_sync_n[4]),
    .smp_data        (smp_data[128*4 +: 128]),
    .smp_valid       (smp_valid[4]),
    .edge_out        (chan_edge[(EDGE_W+1)*4 +: EDGE_W+1]),
    .bc_phase        (bc_phase[PHASE_W*4 +: PHASE_W]),
    .bc_freq         (bc_freq[PHASE_W*4 +: PHASE_W]),
    .bc_dev          (bc_dev[PHASE_W*4 +: PHASE_W]),
    .bc_delay        (bc_delay[DELAY_W*4 +: DELAY_W]),
    .bc_restart      (bc_restart[4]),
    .tie_rec         (chan_tie_rec[REC_W*4 +: REC_W]),
    .tie_rec_valid   (chan_tie_rec_valid[4]),
    .bist_cmd        (bist_cmd[BIST_CMD_W*4 +: BIST_CMD_W]),
    .bist_err        (chan_bist_err[16*4 +: 16]),
    .ring_in         (ring_link[4]),
    .ring_in_frame   (ring_link_frame[4]),
    .ring_out        (ring_link[5]),
    .ring_out_frame  (ring_link_frame[5]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[4*4 +: 4]),
    .scan_out        (scan_out[4*4 +: 4])
  );

  cdr_channel u_chan5 (
    .clk_core        (clk_core),
    .clk_ring        (clk_ring),
    .rst_core_sync_n (rst_core_sync_n[5]),
    .rst_ring_sync_n (rst_ring_sync_n[5]),
    .smp_data        (smp_data[128*5 +: 128]),
    .smp_valid       (smp_valid[5]),
    .edge_out        (chan_edge[(EDGE_W+1)*5 +: EDGE_W+1]),
    .bc_phase        (bc_phase[PHASE_W*5 +: PHASE_W]),
    .bc_freq         (bc_freq[PHASE_W*5 +: PHASE_W]),
    .bc_dev          (bc_dev[PHASE_W*5 +: PHASE_W]),
    .bc_delay        (bc_delay[DELAY_W*5 +: DELAY_W]),
    .bc_restart      (bc_restart[5]),
    .tie_rec         (chan_tie_rec[REC_W*5 +: REC_W]),
    .tie_rec_valid   (chan_tie_rec_valid[5]),
    .bist_cmd        (bist_cmd[BIST_CMD_W*5 +: BIST_CMD_W]),
    .bist_err        (chan_bist_err[16*5 +: 16]),
    .ring_in         (ring_link[5]),
    .ring_in_frame   (ring_link_frame[5]),
    .ring_out        (ring_link[6]),
    .ring_out_frame  (ring_link_frame[6]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[4*5 +: 4]),
    .scan_out        (scan_out[4*5 +: 4])
  );

  cdr_channel u_chan6 (
    .clk_core        (clk_core),
    .clk_ring        (clk_ring),
    .rst_core_sync_n (rst_core_sync_n[6]),
    .rst_ring_sync_n (rst_ring_sync_n[6]),
    .smp_data        (smp_data[128*6 +: 128]),
    .smp_valid       (smp_valid[6]),
    .edge_out        (chan_edge[(EDGE_W+1)*6 +: EDGE_W+1]),
    .bc_phase        (bc_phase[PHASE_W*6 +: PHASE_W]),
    .bc_freq         (bc_freq[PHASE_W*6 +: PHASE_W]),
    .bc_dev          (bc_dev[PHASE_W*6 +: PHASE_W]),
    .bc_delay        (bc_delay[DELAY_W*6 +: DELAY_W]),
    .bc_restart      (bc_restart[6]),
    .tie_rec         (chan_tie_rec[REC_W*6 +: REC_W]),
    .tie_rec_valid   (chan_tie_rec_valid[6]),
    .bist_cmd        (bist_cmd[BIST_CMD_W*6 +: BIST_CMD_W]),
    .bist_err        (chan_bist_err[16*6 +: 16]),
    .ring_in         (ring_link[6]),
    .ring_in_frame   (ring_link_frame[6]),
    .ring_out        (ring_link[7]),
    .ring_out_frame  (ring_link_frame[7]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[4*6 +: 4]),
    .scan_out        (scan_out[4*6 +: 4])
  );

  cdr_channel u_chan7 (
    .clk_core        (clk_core),
    .clk_ring        (clk_ring),
    .rst_core_sync_n (rst_core_sync_n[7]),
    .rst_ring_sync_n (rst_ring_sync_n[7]),
    .smp_data        (smp_data[128*7 +: 128]),
    .smp_valid       (smp_valid[7]),
    .edge_out        (chan_edge[(EDGE_W+1)*7 +: EDGE_W+1]),
    .bc_phase        (bc_phase[PHASE_W*7 +: PHASE_W]),
    .bc_freq         (bc_freq[PHASE_W*7 +: PHASE_W]),
    .bc_dev          (bc_dev[PHASE_W*7 +: PHASE_W]),
    .bc_delay        (bc_delay[DELAY_W*7 +: DELAY_W]),
    .bc_restart      (bc_restart[7]),
    .tie_rec         (chan_tie_rec[REC_W*7 +: REC_W]),
    .tie_rec_valid   (chan_tie_rec_valid[7]),
    .bist_cmd        (bist_cmd[BIST_CMD_W*7 +: BIST_CMD_W]),
    .bist_err        (chan_bist_err[16*7 +: 16]),
    .ring_in         (ring_link[7]),
    .ring_in_frame   (ring_link_frame[7]),
    .ring_out        (ring_link[8]),
    .ring_out_frame  (ring_link_frame[8]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[4*7 +: 4]),
    .scan_out        (scan_out[4*7 +: 4])
  );

  assign scan_out[33:32] = 2'b00;

  // Clock-lane loop
  logic [SLOTS-1:0]          lane_rise;
  logic [SLOTS*12-1:0]       lane_pos;
  logic                      nco_load;
  logic signed [PHASE_W-1:0] mean;
  logic                      mean_valid;
  logic [PHASE_W-1:0]        loop_freq;
  logic signed [PHASE_W:0]   loop_prop;
  logic [PHASE_W-1:0]        nco_step;
  logic signed [PHASE_W+1:0] freq_offset;
  logic [PHASE_W-1:0]        nco_phase;
  logic [PHASE_W-1:0]        nco_dev;

  assign nco_load = cmd_nco_load | cfg_restart;

  lane_select u_lane_select (
    .clk       (clk_core),
    .rst_n     (rst_n),
    .rst_lane_n(rst_core_sync_n),
    .cfg_lane  (cfg_lane),
    .edge_in   (chan_edge),
    .lane_rise (lane_rise),
    .lane_pos  (lane_pos)
  );

  phase_detect u_phase_detect (
    .clk        (clk_core),
    .rst_n      (rst_n),
    .flush      (nco_load),
    .lane_rise  (lane_rise),
    .lane_pos   (lane_pos),
    .nco_phase  (nco_phase),
    .loop_freq  (loop_freq),
    .mean       (mean),
    .mean_valid (mean_valid)
  );

  loop_filter u_loop_filter (
    .clk           (clk_core),
    .rst_n         (rst_n),
    .load          (nco_load),
    .cfg_load_freq (cfg_load_freq),
    .cfg_kp        (cfg_kp),
    .cfg_ki        (cfg_ki),
    .mean          (mean),
    .mean_valid    (mean_valid),
    .loop_freq     (loop_freq),
    .loop_prop     (loop_prop),
    .nco_step      (nco_step),
    .freq_offset   (freq_offset)
  );

  nco u_nco (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .load           (nco_load),
    .cfg_load_phase (cfg_load_phase),
    .nco_step       (nco_step),
    .loop_prop      (loop_prop),
    .freq_offset    (freq_offset),
    .nco_phase      (nco_phase),
    .nco_dev        (nco_dev)
  );

  phase_bcast u_phase_bcast (
    .clk         (clk_core),
    .rst_n       (rst_n),
    .nco_phase   (nco_phase),
    .loop_freq   (loop_freq),
    .nco_dev     (nco_dev),
    .cfg_delay   (cfg_delay),
    .cfg_restart (cfg_restart),
    .bc_phase    (bc_phase),
    .bc_freq     (bc_freq),
    .bc_dev      (bc_dev),
    .bc_delay    (bc_delay),
    .bc_restart  (bc_restart)
  );

  // Memory self-test
  logic        bist_running;
  logic        bist_fetch_done;
  logic        bist_fetch_refused;
  logic [31:0] bist_fetch_rdata;

  bist_ctrl u_bist_ctrl (
    .clk                (clk_core),
    .rst_n              (rst_n),
    .cmd_bist_start     (cmd_bist_start),
    .bist_err           (chan_bist_err),
    .fetch_req          (fetch_req),
    .fetch_write        (fetch_write),
    .fetch_addr         (fetch_addr),
    .bist_cmd           (bist_cmd),
    .bist_running       (bist_running),
    .bist_done_core     (bist_done_core),
    .bist_fail_core     (bist_fail_core),
    .bist_fetch_done    (bist_fetch_done),
    .bist_fetch_refused (bist_fetch_refused),
    .bist_fetch_rdata   (bist_fetch_rdata)
  );

  // Record merge
  tie_merge u_tie_merge (
    .clk           (clk_core),
    .rst_n         (rst_n),
    .tie_rec       (chan_tie_rec),
    .tie_rec_valid (chan_tie_rec_valid),
    .cfg_valid     (cfg_valid),
    .bist_running  (bist_running),
    .tie_data      (tie_data),
    .tie_valid     (tie_valid)
  );

  // Top fetch decoder
  logic        fetch_bist;
  logic        fetch_loop;
  logic [31:0] loop_word;
  logic        loop_fetch_done;
  logic        loop_fetch_refused;
  logic [31:0] loop_fetch_rdata;

  assign fetch_bist = fetch_addr[15:4] == 12'h500 && fetch_addr[3:0] <= 4'hA;
  assign fetch_loop = fetch_addr[15:2] == 14'h1800 && fetch_addr[1:0] != 2'd3;

  always_comb begin
    case (fetch_addr[1:0])
      2'd0: loop_word = 32'(nco_phase);
      2'd1: loop_word = 32'(loop_freq);
      default: loop_word = 32'(signed'(nco_dev));
    endcase
  end

  // Every address outside the BIST range is answered here, refused unless it is loop state.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      loop_fetch_done <= 1'b0;
      loop_fetch_refused <= 1'b0;
      loop_fetch_rdata <= '0;
    end else begin
      loop_fetch_done <= fetch_req && !fetch_bist;
      loop_fetch_refused <= fetch_req && !fetch_bist && (!fetch_loop || fetch_write);
      loop_fetch_rdata <= (fetch_req && fetch_loop && !fetch_write) ? loop_word : '0;
    end
  end

  assign fetch_done = bist_fetch_done | loop_fetch_done;
  assign fetch_refused = bist_fetch_refused | loop_fetch_refused;
  assign fetch_rdata = bist_fetch_rdata | loop_fetch_rdata;

endmodule
