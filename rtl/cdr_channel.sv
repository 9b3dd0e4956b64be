// Channel partition: edge finding, capture and edge buffers, delay match,
// jitter-transfer filter, TIE records and histograms for one digitizer channel.
// The broadcast phase, frequency, deviation, delay and restart are registered
// at the pins, the edge word leaves through the edge_out register, and the register
// ring node answers fetches from the units that own each core address.
module cdr_channel
  import cdr_pkg::*;
(
  input  logic                  clk_core,
  input  logic                  clk_ring,
  input  logic                  rst_core_sync_n,
  input  logic                  rst_ring_sync_n,

  input  logic [8*SAMPLES-1:0]  smp_data,
  input  logic                  smp_valid,
  output logic [EDGE_W:0]       edge_out,

  input  logic [PHASE_W-1:0]    bc_phase,
  input  logic [PHASE_W-1:0]    bc_freq,
  input  logic [PHASE_W-1:0]    bc_dev,
  input  logic [DELAY_W-1:0]    bc_delay,
  input  logic                  bc_restart,

  output logic [REC_W-1:0]      tie_rec,
  output logic                  tie_rec_valid,

  input  logic [BIST_CMD_W-1:0] bist_cmd,
  output logic [15:0]           bist_err,

  input  logic [15:0]           ring_in,
  input  logic                  ring_in_frame,
  output logic [15:0]           ring_out,
  output logic                  ring_out_frame,

  input  logic                  test_mode,
  // Scan chains are stitched in the flow.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                  scan_en,
  input  logic [3:0]            scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]            scan_out
);

  logic clk;
  logic rst_n;

  assign clk = clk_core;
  assign rst_n = rst_core_sync_n;

  // Broadcast, second stage at the pins
  // This stage belongs to the top's broadcast tree; it sits here to keep the
  // top's scan chains as long as the partition's.
  logic [PHASE_W-1:0]    phase_pin_q;
  logic [PHASE_W-1:0]    freq_pin_q;
  logic [PHASE_W-1:0]    dev_pin_q;
  logic [DELAY_W-1:0]    delay_pin_q;
  logic                  restart_pin_q;
  logic [BIST_CMD_W-1:0] bist_cmd_pin_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_pin_q <= DELAY_RESET;
      restart_pin_q <= 1'b0;
      bist_cmd_pin_q[13:11] <= '0;
    end else begin
      delay_pin_q <= bc_delay;
      restart_pin_q <= bc_restart;
      bist_cmd_pin_q[13:11] <= bist_cmd[13:11];
    end
    phase_pin_q <= bc_phase;
    freq_pin_q <= bc_freq;
    dev_pin_q <= bc_dev;
    bist_cmd_pin_q[10:0] <= bist_cmd[10:0];
  end

  // Broadcast, phase input register
  logic [PHASE_W-1:0] ph_q;
  logic [PHASE_W-1:0] fr_q;
  logic [PHASE_W-1:0] dev_q;
  logic [DELAY_W-1:0] dly_q;
  logic               restart_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ph_q <= '0;
      fr_q <= '0;
      dev_q <= '0;
      dly_q <= DELAY_RESET;
      restart_q <= 1'b0;
    end else begin
      ph_q <= phase_pin_q;
      fr_q <= freq_pin_q;
      dev_q <= dev_pin_q;
      dly_q <= delay_pin_q;
      restart_q <= restart_pin_q;
    end
  end

  // Configuration and fetch bus
  logic                      cfg_valid;
  logic                      cfg_restart;
  logic [7:0]                cfg_thr_rise;
  logic [7:0]                cfg_thr_fall;
  logic [PHASE_W-1:0]        cfg_offset;
  logic [COEF_W*(TAPS-1)-1:0] cfg_coef;
  logic                      cfg_hist_freeze;
  logic                      cfg_cap_arm;
  logic                      cfg_edge_freeze;
  logic                      cmd_hist_clear;
  logic                      cmd_cap_release0;
  logic                      cmd_cap_release1;

  logic        fetch_req;
  logic        fetch_write;
  logic [15:0] fetch_addr;
  logic [31:0] fetch_wdata;
  logic        fetch_done;
  logic        fetch_refused;
  logic [31:0] fetch_rdata;

  logic        edge_fetch_done;
  logic        edge_fetch_refused;
  logic [31:0] edge_fetch_rdata;
  logic        store_fetch_done;
  logic        store_fetch_refused;
  logic [31:0] store_fetch_rdata;
  logic        cap_fetch_done;
  logic        cap_fetch_refused;
  logic [31:0] cap_fetch_rdata;
  logic        hist_fetch_done;
  logic        hist_fetch_refused;
  logic [31:0] hist_fetch_rdata;
  logic        fetch_owned;
  logic        unowned_done;

  chan_regs u_regs (
    .clk_ring         (clk_ring),
    .rst_ring_n       (rst_ring_sync_n),
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_sync_n),
    .ring_in          (ring_in),
    .ring_in_frame    (ring_in_frame),
    .ring_out         (ring_out),
    .ring_out_frame   (ring_out_frame),
    .cfg_valid        (cfg_valid),
    .cfg_restart      (cfg_restart),
    .cfg_thr_rise     (cfg_thr_rise),
    .cfg_thr_fall     (cfg_thr_fall),
    .cfg_offset       (cfg_offset),
    .cfg_coef         (cfg_coef),
    .cfg_hist_freeze  (cfg_hist_freeze),
    .cfg_cap_arm      (cfg_cap_arm),
    .cfg_edge_freeze  (cfg_edge_freeze),
    .cmd_hist_clear   (cmd_hist_clear),
    .cmd_cap_release0 (cmd_cap_release0),
    .cmd_cap_release1 (cmd_cap_release1),
    .fetch_req        (fetch_req),
    .fetch_write      (fetch_write),
    .fetch_addr       (fetch_addr),
    .fetch_wdata      (fetch_wdata),
    .fetch_done       (fetch_done),
    .fetch_refused    (fetch_refused),
    .fetch_rdata      (fetch_rdata)
  );

  // Fetch address ranges of the units
  assign fetch_owned = (fetch_addr[15:9] == 7'h08)
                    || (fetch_addr[15:11] == 5'h04)
                    || (fetch_addr[15:9] == 7'h18)
                    || (fetch_addr[15:2] == 14'h1000);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unowned_done <= 1'b0;
    end else begin
      unowned_done <= fetch_req && !fetch_owned;
    end
  end

  // Fetch answers
  assign fetch_done = edge_fetch_done
                   || store_fetch_done
                   || cap_fetch_done
                   || hist_fetch_done
                   || unowned_done;
  assign fetch_refused = edge_fetch_refused
                      || store_fetch_refused
                      || cap_fetch_refused
                      || hist_fetch_refused
                      || unowned_done;
  assign fetch_rdata = edge_fetch_rdata
                     | store_fetch_rdata
                     | cap_fetch_rdata
                     | hist_fetch_rdata;

  // BIST
  logic bist_active;
  logic bist_select;
  logic bist_end;

  logic         bist_cap0_ce;
  logic         bist_cap0_we;
  logic [7:0]   bist_cap0_addr;
  logic [127:0] bist_cap0_wd;
  logic         bist_cap1_ce;
  logic         bist_cap1_we;
  logic [7:0]   bist_cap1_addr;
  logic [127:0] bist_cap1_wd;
  logic         bist_eb_ce;
  logic         bist_eb_we;
  logic [7:0]   bist_eb_addr;
  logic [63:0]  bist_eb_wd;
  logic         bist_dl_wen;
  logic         bist_dl_ren;
  logic [6:0]   bist_dl_addr;
  logic [63:0]  bist_dl_wdata;
  logic         bist_h0_wen;
  logic         bist_h0_ren;
  logic [5:0]   bist_h0_addr;
  logic [63:0]  bist_h0_wdata;
  logic         bist_h1_wen;
  logic         bist_h1_ren;
  logic [5:0]   bist_h1_addr;
  logic [63:0]  bist_h1_wdata;
  logic         bist_h2_wen;
  logic         bist_h2_ren;
  logic [5:0]   bist_h2_addr;
  logic [63:0]  bist_h2_wdata;
  logic         bist_h3_wen;
  logic         bist_h3_ren;
  logic [5:0]   bist_h3_addr;
  logic [63:0]  bist_h3_wdata;

  // Macro ports, functional side
  logic         cap0_ce;
  logic         cap0_we;
  logic [7:0]   cap0_addr;
  logic [127:0] cap0_wd;
  logic [127:0] cap0_rd;
  logic         cap1_ce;
  logic         cap1_we;
  logic [7:0]   cap1_addr;
  logic [127:0] cap1_wd;
  logic [127:0] cap1_rd;
  logic         eb_ce;
  logic         eb_we;
  logic [7:0]   eb_addr;
  logic [63:0]  eb_wd;
  logic [63:0]  eb_rd;
  logic         dl_wen;
  logic [6:0]   dl_waddr;
  logic [63:0]  dl_wdata;
  logic [63:0]  dl_wmask;
  logic         dl_ren;
  logic [6:0]   dl_raddr;
  logic [63:0]  dl_rdata;
  logic         h0_wen;
  logic [5:0]   h0_waddr;
  logic [63:0]  h0_wdata;
  logic [63:0]  h0_wmask;
  logic         h0_ren;
  logic [5:0]   h0_raddr;
  logic [63:0]  h0_rdata;
  logic         h1_wen;
  logic [5:0]   h1_waddr;
  logic [63:0]  h1_wdata;
  logic [63:0]  h1_wmask;
  logic         h1_ren;
  logic [5:0]   h1_raddr;
  logic [63:0]  h1_rdata;
  logic         h2_wen;
  logic [5:0]   h2_waddr;
  logic [63:0]  h2_wdata;
  logic [63:0]  h2_wmask;
  logic         h2_ren;
  logic [5:0]   h2_raddr;
  logic [63:0]  h2_rdata;
  logic         h3_wen;
  logic [5:0]   h3_waddr;
  logic [63:0]  h3_wdata;
  logic [63:0]  h3_wmask;
  logic         h3_ren;
  logic [5:0]   h3_raddr;
  logic [63:0]  h3_rdata;

  chan_bist u_bist (
    .clk         (clk),
    .rst_n       (rst_n),
    .bist_cmd    (bist_cmd_pin_q),
    .bist_active (bist_active),
    .bist_select (bist_select),
    .bist_end    (bist_end),
    .bist_err    (bist_err),
    .cap0_ce     (bist_cap0_ce),
    .cap0_we     (bist_cap0_we),
    .cap0_addr   (bist_cap0_addr),
    .cap0_wd     (bist_cap0_wd),
    .cap0_rd     (cap0_rd),
    .cap1_ce     (bist_cap1_ce),
    .cap1_we     (bist_cap1_we),
    .cap1_addr   (bist_cap1_addr),
    .cap1_wd     (bist_cap1_wd),
    .cap1_rd     (cap1_rd),
    .eb_ce       (bist_eb_ce),
    .eb_we       (bist_eb_we),
    .eb_addr     (bist_eb_addr),
    .eb_wd       (bist_eb_wd),
    .eb_rd       (eb_rd),
    .dl_wen      (bist_dl_wen),
    .dl_ren      (bist_dl_ren),
    .dl_addr     (bist_dl_addr),
    .dl_wdata    (bist_dl_wdata),
    .dl_rdata    (dl_rdata),
    .h0_wen      (bist_h0_wen),
    .h0_ren      (bist_h0_ren),
    .h0_addr     (bist_h0_addr),
    .h0_wdata    (bist_h0_wdata),
    .h0_rdata    (h0_rdata),
    .h1_wen      (bist_h1_wen),
    .h1_ren      (bist_h1_ren),
    .h1_addr     (bist_h1_addr),
    .h1_wdata    (bist_h1_wdata),
    .h1_rdata    (h1_rdata),
    .h2_wen      (bist_h2_wen),
    .h2_ren      (bist_h2_ren),
    .h2_addr     (bist_h2_addr),
    .h2_wdata    (bist_h2_wdata),
    .h2_rdata    (h2_rdata),
    .h3_wen      (bist_h3_wen),
    .h3_ren      (bist_h3_ren),
    .h3_addr     (bist_h3_addr),
    .h3_wdata    (bist_h3_wdata),
    .h3_rdata    (h3_rdata)
  );

  // Input and edge finding
  logic [8*SAMPLES-1:0] blk_data;
  logic                 blk_valid;
  logic                 event_valid;
  logic                 event_kept;
  logic [SAMPLES-1:0]   event_high;
  logic [SAMPLES-1:0]   event_low;
  logic [8*SAMPLES-1:0] event_samples;
  logic [7:0]           event_previous;
  logic [7:0]           event_thr_high;
  logic [7:0]           event_thr_low;

  logic                 select_valid;
  logic [SLOTS-1:0]     slot_valid;
  logic [SLOTS-1:0]     slot_rise;
  logic [4*SLOTS-1:0]   slot_index;
  logic [8*SLOTS-1:0]   slot_a;
  logic [8*SLOTS-1:0]   slot_b;
  logic [8*SLOTS-1:0]   slot_thr;

  logic [EDGE_W-1:0]    edge_word;
  logic                 edge_valid;

  chan_input u_input (
    .clk            (clk),
    .rst_n          (rst_n),
    .smp_data       (smp_data),
    .smp_valid      (smp_valid),
    .cfg_thr_rise   (cfg_thr_rise),
    .cfg_thr_fall   (cfg_thr_fall),
    .blk_data       (blk_data),
    .blk_valid      (blk_valid),
    .event_valid    (event_valid),
    .event_kept     (event_kept),
    .event_high     (event_high),
    .event_low      (event_low),
    .event_samples  (event_samples),
    .event_previous (event_previous),
    .event_thr_high (event_thr_high),
    .event_thr_low  (event_thr_low)
  );

  edge_select u_select (
    .clk                (clk),
    .rst_n              (rst_n),
    .event_valid        (event_valid),
    .event_kept         (event_kept),
    .event_high         (event_high),
    .event_low          (event_low),
    .event_samples      (event_samples),
    .event_previous     (event_previous),
    .event_thr_high     (event_thr_high),
    .event_thr_low      (event_thr_low),
    .fetch_req          (fetch_req),
    .fetch_write        (fetch_write),
    .fetch_addr         (fetch_addr),
    .fetch_wdata        (fetch_wdata),
    .edge_fetch_done    (edge_fetch_done),
    .edge_fetch_refused (edge_fetch_refused),
    .edge_fetch_rdata   (edge_fetch_rdata),
    .select_valid       (select_valid),
    .slot_valid         (slot_valid),
    .slot_rise          (slot_rise),
    .slot_index         (slot_index),
    .slot_a             (slot_a),
    .slot_b             (slot_b),
    .slot_thr           (slot_thr)
  );

  edge_interp u_interp (
    .clk          (clk),
    .rst_n        (rst_n),
    .select_valid (select_valid),
    .slot_valid   (slot_valid),
    .slot_rise    (slot_rise),
    .slot_index   (slot_index),
    .slot_a       (slot_a),
    .slot_b       (slot_b),
    .slot_thr     (slot_thr),
    .edge_word    (edge_word),
    .edge_valid   (edge_valid)
  );

  // Edge output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      edge_out <= '0;
    end else begin
      edge_out <= {edge_valid, edge_word};
    end
  end

  // Edge-time buffer
  edge_store u_store (
    .clk                 (clk),
    .rst_n               (rst_n),
    .edge_word           (edge_word),
    .edge_valid          (edge_valid),
    .cfg_edge_freeze     (cfg_edge_freeze),
    .bist_active         (bist_active),
    .fetch_req           (fetch_req),
    .fetch_write         (fetch_write),
    .fetch_addr          (fetch_addr),
    .fetch_wdata         (fetch_wdata),
    .eb_ce               (eb_ce),
    .eb_we               (eb_we),
    .eb_addr             (eb_addr),
    .eb_wd               (eb_wd),
    .eb_rd               (eb_rd),
    .store_fetch_done    (store_fetch_done),
    .store_fetch_refused (store_fetch_refused),
    .store_fetch_rdata   (store_fetch_rdata)
  );

  mem_collar_1rw #(
    .WIDTH (64)
  ) u_edgebuf (
    .clk         (clk),
    .test_mode   (test_mode),
    .bist_select (bist_select),
    .ce          (eb_ce),
    .we          (eb_we),
    .addr        (eb_addr),
    .wd          (eb_wd),
    .bist_ce     (bist_eb_ce),
    .bist_we     (bist_eb_we),
    .bist_addr   (bist_eb_addr),
    .bist_wd     (bist_eb_wd),
    .rd          (eb_rd)
  );

  // Capture buffers
  capture_ctrl u_capture (
    .clk               (clk),
    .rst_n             (rst_n),
    .blk_data          (blk_data),
    .blk_valid         (blk_valid),
    .cfg_cap_arm       (cfg_cap_arm),
    .cmd_cap_release0  (cmd_cap_release0),
    .cmd_cap_release1  (cmd_cap_release1),
    .bist_active       (bist_active),
    .fetch_req         (fetch_req),
    .fetch_write       (fetch_write),
    .fetch_addr        (fetch_addr),
    .fetch_wdata       (fetch_wdata),
    .cap0_ce           (cap0_ce),
    .cap0_we           (cap0_we),
    .cap0_addr         (cap0_addr),
    .cap0_wd           (cap0_wd),
    .cap0_rd           (cap0_rd),
    .cap1_ce           (cap1_ce),
    .cap1_we           (cap1_we),
    .cap1_addr         (cap1_addr),
    .cap1_wd           (cap1_wd),
    .cap1_rd           (cap1_rd),
    .cap_fetch_done    (cap_fetch_done),
    .cap_fetch_refused (cap_fetch_refused),
    .cap_fetch_rdata   (cap_fetch_rdata)
  );

  mem_collar_1rw #(
    .WIDTH (128)
  ) u_cap0 (
    .clk         (clk),
    .test_mode   (test_mode),
    .bist_select (bist_select),
    .ce          (cap0_ce),
    .we          (cap0_we),
    .addr        (cap0_addr),
    .wd          (cap0_wd),
    .bist_ce     (bist_cap0_ce),
    .bist_we     (bist_cap0_we),
    .bist_addr   (bist_cap0_addr),
    .bist_wd     (bist_cap0_wd),
    .rd          (cap0_rd)
  );

  mem_collar_1rw #(
    .WIDTH (128)
  ) u_cap1 (
    .clk         (clk),
    .test_mode   (test_mode),
    .bist_select (bist_select),
    .ce          (cap1_ce),
    .we          (cap1_we),
    .addr        (cap1_addr),
    .wd          (cap1_wd),
    .bist_ce     (bist_cap1_ce),
    .bist_we     (bist_cap1_we),
    .bist_addr   (bist_cap1_addr),
    .bist_wd     (bist_cap1_wd),
    .rd          (cap1_rd)
  );

  // Delay-match line
  logic [EDGE_W-1:0] dly_word;
  logic              dly_fresh;

  delay_match u_delay (
    .clk         (clk),
    .rst_n       (rst_n),
    .edge_word   (edge_word),
    .edge_valid  (edge_valid),
    .dly_q       (dly_q),
    .top_restart (restart_q),
    .cfg_restart (cfg_restart),
    .bist_end    (bist_end),
    .dl_wen      (dl_wen),
    .dl_waddr    (dl_waddr),
    .dl_wdata    (dl_wdata),
    .dl_wmask    (dl_wmask),
    .dl_ren      (dl_ren),
    .dl_raddr    (dl_raddr),
    .dl_rdata    (dl_rdata),
    .dly_word    (dly_word),
    .dly_fresh   (dly_fresh)
  );

  mem_collar_1r1w #(
    .DEPTH (128)
  ) u_dly (
    .clk         (clk),
    .test_mode   (test_mode),
    .bist_select (bist_select),
    .wen         (dl_wen),
    .waddr       (dl_waddr),
    .wdata       (dl_wdata),
    .wmask       (dl_wmask),
    .ren         (dl_ren),
    .raddr       (dl_raddr),
    .bist_wen    (bist_dl_wen),
    .bist_ren    (bist_dl_ren),
    .bist_addr   (bist_dl_addr),
    .bist_wdata  (bist_dl_wdata),
    .rdata       (dl_rdata)
  );

  // Channel phase
  logic [PHASE_W-1:0] fir_corr;
  logic [PHASE_W-1:0] psi;
  logic [PHASE_W-1:0] psi_freq;

  jtf_fir u_fir (
    .clk      (clk),
    .rst_n    (rst_n),
    .dev_q    (dev_q),
    .cfg_coef (cfg_coef),
    .fir_corr (fir_corr)
  );

  chan_phase u_phase (
    .clk        (clk),
    .rst_n      (rst_n),
    .ph_q       (ph_q),
    .fr_q       (fr_q),
    .fir_corr   (fir_corr),
    .cfg_offset (cfg_offset),
    .psi        (psi),
    .psi_freq   (psi_freq)
  );

  // TIE records
  logic [SLOTS-1:0]   hit_valid;
  logic [7*SLOTS-1:0] hit_bin;

  tie_calc u_tie (
    .clk           (clk),
    .rst_n         (rst_n),
    .psi           (psi),
    .psi_freq      (psi_freq),
    .dly_word      (dly_word),
    .dly_fresh     (dly_fresh),
    .cfg_valid     (cfg_valid),
    .bist_active   (bist_active),
    .tie_rec       (tie_rec),
    .tie_rec_valid (tie_rec_valid),
    .hit_valid     (hit_valid),
    .hit_bin       (hit_bin)
  );

  // Histograms
  hist_update u_hist (
    .clk                (clk),
    .rst_n              (rst_n),
    .hit_valid          (hit_valid),
    .hit_bin            (hit_bin),
    .cfg_hist_freeze    (cfg_hist_freeze),
    .cmd_hist_clear     (cmd_hist_clear),
    .bist_active        (bist_active),
    .bist_end           (bist_end),
    .fetch_req          (fetch_req),
    .fetch_write        (fetch_write),
    .fetch_addr         (fetch_addr),
    .fetch_wdata        (fetch_wdata),
    .hist_fetch_done    (hist_fetch_done),
    .hist_fetch_refused (hist_fetch_refused),
    .hist_fetch_rdata   (hist_fetch_rdata),
    .h0_wen             (h0_wen),
    .h0_waddr           (h0_waddr),
    .h0_wdata           (h0_wdata),
    .h0_wmask           (h0_wmask),
    .h0_ren             (h0_ren),
    .h0_raddr           (h0_raddr),
    .h0_rdata           (h0_rdata),
    .h1_wen             (h1_wen),
    .h1_waddr           (h1_waddr),
    .h1_wdata           (h1_wdata),
    .h1_wmask           (h1_wmask),
    .h1_ren             (h1_ren),
    .h1_raddr           (h1_raddr),
    .h1_rdata           (h1_rdata),
    .h2_wen             (h2_wen),
    .h2_waddr           (h2_waddr),
    .h2_wdata           (h2_wdata),
    .h2_wmask           (h2_wmask),
    .h2_ren             (h2_ren),
    .h2_raddr           (h2_raddr),
    .h2_rdata           (h2_rdata),
    .h3_wen             (h3_wen),
    .h3_waddr           (h3_waddr),
    .h3_wdata           (h3_wdata),
    .h3_wmask           (h3_wmask),
    .h3_ren             (h3_ren),
    .h3_raddr           (h3_raddr),
    .h3_rdata           (h3_rdata)
  );

  mem_collar_1r1w #(
    .DEPTH (64)
  ) u_hist0 (
    .clk         (clk),
    .test_mode   (test_mode),
    .bist_select (bist_select),
    .wen         (h0_wen),
    .waddr       (h0_waddr),
    .wdata       (h0_wdata),
    .wmask       (h0_wmask),
    .ren         (h0_ren),
    .raddr       (h0_raddr),
    .bist_wen    (bist_h0_wen),
    .bist_ren    (bist_h0_ren),
    .bist_addr   (bist_h0_addr),
    .bist_wdata  (bist_h0_wdata),
    .rdata       (h0_rdata)
  );

  mem_collar_1r1w #(
    .DEPTH (64)
  ) u_hist1 (
    .clk         (clk),
    .test_mode   (test_mode),
    .bist_select (bist_select),
    .wen         (h1_wen),
    .waddr       (h1_waddr),
    .wdata       (h1_wdata),
    .wmask       (h1_wmask),
    .ren         (h1_ren),
    .raddr       (h1_raddr),
    .bist_wen    (bist_h1_wen),
    .bist_ren    (bist_h1_ren),
    .bist_addr   (bist_h1_addr),
    .bist_wdata  (bist_h1_wdata),
    .rdata       (h1_rdata)
  );

  mem_collar_1r1w #(
    .DEPTH (64)
  ) u_hist2 (
    .clk         (clk),
    .test_mode   (test_mode),
    .bist_select (bist_select),
    .wen         (h2_wen),
    .waddr       (h2_waddr),
    .wdata       (h2_wdata),
    .wmask       (h2_wmask),
    .ren         (h2_ren),
    .raddr       (h2_raddr),
    .bist_wen    (bist_h2_wen),
    .bist_ren    (bist_h2_ren),
    .bist_addr   (bist_h2_addr),
    .bist_wdata  (bist_h2_wdata),
    .rdata       (h2_rdata)
  );

  mem_collar_1r1w #(
    .DEPTH (64)
  ) u_hist3 (
    .clk         (clk),
    .test_mode   (test_mode),
    .bist_select (bist_select),
    .wen         (h3_wen),
    .waddr       (h3_waddr),
    .wdata       (h3_wdata),
    .wmask       (h3_wmask),
    .ren         (h3_ren),
    .raddr       (h3_raddr),
    .bist_wen    (bist_h3_wen),
    .bist_ren    (bist_h3_ren),
    .bist_addr   (bist_h3_addr),
    .bist_wdata  (bist_h3_wdata),
    .rdata       (h3_rdata)
  );

  assign scan_out = '0;

endmodule
