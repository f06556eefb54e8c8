// Top level of the mid-packet detector: eight antenna slices and the strip logic.
module mpd_top
  import mpd_pkg::*;
(
  input  logic                         clk,
  input  logic                         fe_clk,
  input  logic                         rst_n,
  input  logic                         fe_rst_n,
  input  logic [SLICES*SAMPLE_W-1:0]   rx_data,
  input  logic [SLICES-1:0]            rx_valid,
  input  logic [SLICES-1:0]            rx_tag,
  output logic [SLICES*SAMPLE_W-1:0]   rp_data,
  output logic [1:0]                   rp_tag,
  output logic                         rp_last,
  output logic                         rp_valid,
  input  logic                         rp_ready,
  output logic                         sr_detect,
  output logic [2:0]                   sr_hyp,
  output logic [9:0]                   sr_timing,
  input  logic                         sr_cca_hold,
  input  logic                         scan_en,
  input  logic [TOP_CHAINS-1:0]        scan_in,
  output logic [TOP_CHAINS-1:0]        scan_out
);

  // RESETS
  logic              core_rst_n;
  logic              ingest_rst_n;
  logic [SLICES-1:0] slice_rst_n;
  logic [SLICES-1:0] slice_fe_rst_n;

  mpd_reset_ctrl u_reset_ctrl (
    .clk            (clk),
    .fe_clk         (fe_clk),
    .rst_n          (rst_n),
    .fe_rst_n       (fe_rst_n),
    .core_rst_n     (core_rst_n),
    .ingest_rst_n   (ingest_rst_n),
    .slice_rst_n    (slice_rst_n),
    .slice_fe_rst_n (slice_fe_rst_n)
  );

  // SLICE SIGNALS
  logic [SLICES-1:0]                  fr_new;
  logic [SLICES-1:0]                  fr_go;
  logic [SLICES-1:0]                  cs_valid;
  logic [SLICES-1:0][2:0]             cs_hyp;
  logic [SLICES-1:0][SUM_W-1:0]       cs_corr_i;
  logic [SLICES-1:0][SUM_W-1:0]       cs_corr_q;
  logic [SLICES-1:0][SUM_W-1:0]       cs_energy;
  logic [SLICES-1:0]                  hr_req;
  logic [SLICES-1:0][HIST_ADDR_W-1:0] hr_addr;
  logic [SLICES-1:0]                  hr_valid;
  logic [SLICES-1:0][SAMPLE_W-1:0]    hr_data;
  logic [SLICES-1:0]                  cfg_valid;
  logic [SLICES-1:0]                  st_overrun;

  // Only antenna 0 carries configuration packets; the other slices' words
  // are counted as drops and never read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SLICES-1:0][CFG_W-1:0]       cfg_word;
  /* verilator lint_on UNUSEDSIGNAL */

  // SLICES
  mpd_slice u_slice0 (
    .clk        (clk),
    .fe_clk     (fe_clk),
    .rst_n      (slice_rst_n[0]),
    .fe_rst_n   (slice_fe_rst_n[0]),
    .rx_data    (rx_data[31:0]),
    .rx_valid   (rx_valid[0]),
    .rx_tag     (rx_tag[0]),
    .fr_new     (fr_new[0]),
    .fr_go      (fr_go[0]),
    .cs_valid   (cs_valid[0]),
    .cs_hyp     (cs_hyp[0]),
    .cs_corr_i  (cs_corr_i[0]),
    .cs_corr_q  (cs_corr_q[0]),
    .cs_energy  (cs_energy[0]),
    .hr_req     (hr_req[0]),
    .hr_addr    (hr_addr[0]),
    .hr_valid   (hr_valid[0]),
    .hr_data    (hr_data[0]),
    .cfg_valid  (cfg_valid[0]),
    .cfg_word   (cfg_word[0]),
    .st_overrun (st_overrun[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[1:0]),
    .scan_out   (scan_out[1:0])
  );

  mpd_slice u_slice1 (
    .clk        (clk),
    .fe_clk     (fe_clk),
    .rst_n      (slice_rst_n[1]),
    .fe_rst_n   (slice_fe_rst_n[1]),
    .rx_data    (rx_data[63:32]),
    .rx_valid   (rx_valid[1]),
    .rx_tag     (rx_tag[1]),
    .fr_new     (fr_new[1]),
    .fr_go      (fr_go[1]),
    .cs_valid   (cs_valid[1]),
    .cs_hyp     (cs_hyp[1]),
    .cs_corr_i  (cs_corr_i[1]),
    .cs_corr_q  (cs_corr_q[1]),
    .cs_energy  (cs_energy[1]),
    .hr_req     (hr_req[1]),
    .hr_addr    (hr_addr[1]),
    .hr_valid   (hr_valid[1]),
    .hr_data    (hr_data[1]),
    .cfg_valid  (cfg_valid[1]),
    .cfg_word   (cfg_word[1]),
    .st_overrun (st_overrun[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:2]),
    .scan_out   (scan_out[3:2])
  );

  mpd_slice u_slice2 (
    .clk        (clk),
    .fe_clk     (fe_clk),
    .rst_n      (slice_rst_n[2]),
    .fe_rst_n   (slice_fe_rst_n[2]),
    .rx_data    (rx_data[95:64]),
    .rx_valid   (rx_valid[2]),
    .rx_tag     (rx_tag[2]),
    .fr_new     (fr_new[2]),
    .fr_go      (fr_go[2]),
    .cs_valid   (cs_valid[2]),
    .cs_hyp     (cs_hyp[2]),
    .cs_corr_i  (cs_corr_i[2]),
    .cs_corr_q  (cs_corr_q[2]),
    .cs_energy  (cs_energy[2]),
    .hr_req     (hr_req[2]),
    .hr_addr    (hr_addr[2]),
    .hr_valid   (hr_valid[2]),
    .hr_data    (hr_data[2]),
    .cfg_valid  (cfg_valid[2]),
    .cfg_word   (cfg_word[2]),
    .st_overrun (st_overrun[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[5:4]),
    .scan_out   (scan_out[5:4])
  );

  mpd_slice u_slice3 (
    .clk        (clk),
    .fe_clk     (fe_clk),
    .rst_n      (slice_rst_n[3]),
    .fe_rst_n   (slice_fe_rst_n[3]),
    .rx_data    (rx_data[127:96]),
    .rx_valid   (rx_valid[3]),
    .rx_tag     (rx_tag[3]),
    .fr_new     (fr_new[3]),
    .fr_go      (fr_go[3]),
    .cs_valid   (cs_valid[3]),
    .cs_hyp     (cs_hyp[3]),
    .cs_corr_i  (cs_corr_i[3]),
    .cs_corr_q  (cs_corr_q[3]),
    .cs_energy  (cs_energy[3]),
    .hr_req     (hr_req[3]),
    .hr_addr    (hr_addr[3]),
    .hr_valid   (hr_valid[3]),
    .hr_data    (hr_data[3]),
    .cfg_valid  (cfg_valid[3]),
    .cfg_word   (cfg_word[3]),
    .st_overrun (st_overrun[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:6]),
    .scan_out   (scan_out[7:6])
  );

  mpd_slice u_slice4 (
    .clk        (clk),
    .fe_clk     (fe_clk),
    .rst_n      (slice_rst_n[4]),
    .fe_rst_n   (slice_fe_rst_n[4]),
    .rx_data    (rx_data[159:128]),
    .rx_valid   (rx_valid[4]),
    .rx_tag     (rx_tag[4]),
    .fr_new     (fr_new[4]),
    .fr_go      (fr_go[4]),
    .cs_valid   (cs_valid[4]),
    .cs_hyp     (cs_hyp[4]),
    .cs_corr_i  (cs_corr_i[4]),
    .cs_corr_q  (cs_corr_q[4]),
    .cs_energy  (cs_energy[4]),
    .hr_req     (hr_req[4]),
    .hr_addr    (hr_addr[4]),
    .hr_valid   (hr_valid[4]),
    .hr_data    (hr_data[4]),
    .cfg_valid  (cfg_valid[4]),
    .cfg_word   (cfg_word[4]),
    .st_overrun (st_overrun[4]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[9:8]),
    .scan_out   (scan_out[9:8])
  );

  mpd_slice u_slice5 (
    .clk        (clk),
    .fe_clk     (fe_clk),
    .rst_n      (slice_rst_n[5]),
    .fe_rst_n   (slice_fe_rst_n[5]),
    .rx_data    (rx_data[191:160]),
    .rx_valid   (rx_valid[5]),
    .rx_tag     (rx_tag[5]),
    .fr_new     (fr_new[5]),
    .fr_go      (fr_go[5]),
    .cs_valid   (cs_valid[5]),
    .cs_hyp     (cs_hyp[5]),
    .cs_corr_i  (cs_corr_i[5]),
    .cs_corr_q  (cs_corr_q[5]),
    .cs_energy  (cs_energy[5]),
    .hr_req     (hr_req[5]),
    .hr_addr    (hr_addr[5]),
    .hr_valid   (hr_valid[5]),
    .hr_data    (hr_data[5]),
    .cfg_valid  (cfg_valid[5]),
    .cfg_word   (cfg_word[5]),
    .st_overrun (st_overrun[5]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:10]),
    .scan_out   (scan_out[11:10])
  );

  mpd_slice u_slice6 (
    .clk        (clk),
    .fe_clk     (fe_clk),
    .rst_n      (slice_rst_n[6]),
    .fe_rst_n   (slice_fe_rst_n[6]),
    .rx_data    (rx_data[223:192]),
    .rx_valid   (rx_valid[6]),
    .rx_tag     (rx_tag[6]),
    .fr_new     (fr_new[6]),
    .fr_go      (fr_go[6]),
    .cs_valid   (cs_valid[6]),
    .cs_hyp     (cs_hyp[6]),
    .cs_corr_i  (cs_corr_i[6]),
    .cs_corr_q  (cs_corr_q[6]),
    .cs_energy  (cs_energy[6]),
    .hr_req     (hr_req[6]),
    .hr_addr    (hr_addr[6]),
    .hr_valid   (hr_valid[6]),
    .hr_data    (hr_data[6]),
    .cfg_valid  (cfg_valid[6]),
    .cfg_word   (cfg_word[6]),
    .st_overrun (st_overrun[6]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[13:12]),
    .scan_out   (scan_out[13:12])
  );

  mpd_slice u_slice7 (
    .clk        (clk),
    .fe_clk     (fe_clk),
    .rst_n      (slice_rst_n[7]),
    .fe_rst_n   (slice_fe_rst_n[7]),
    .rx_data    (rx_data[255:224]),
    .rx_valid   (rx_valid[7]),
    .rx_tag     (rx_tag[7]),
    .fr_new     (fr_new[7]),
    .fr_go      (fr_go[7]),
    .cs_valid   (cs_valid[7]),
    .cs_hyp     (cs_hyp[7]),
    .cs_corr_i  (cs_corr_i[7]),
    .cs_corr_q  (cs_corr_q[7]),
    .cs_energy  (cs_energy[7]),
    .hr_req     (hr_req[7]),
    .hr_addr    (hr_addr[7]),
    .hr_valid   (hr_valid[7]),
    .hr_data    (hr_data[7]),
    .cfg_valid  (cfg_valid[7]),
    .cfg_word   (cfg_word[7]),
    .st_overrun (st_overrun[7]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:14]),
    .scan_out   (scan_out[15:14])
  );

  // FRAME CONTROLLER
  logic frame_go;
  logic overrun;

  mpd_frame_ctrl u_frame_ctrl (
    .clk          (clk),
    .ingest_rst_n (ingest_rst_n),
    .fr_new       (fr_new),
    .st_overrun   (st_overrun),
    .fr_go        (fr_go),
    .frame_go     (frame_go),
    .overrun      (overrun)
  );

  // DETECTOR
  logic        cfg_enable;
  logic [23:0] cfg_threshold;
  logic [7:0]  cfg_rho;
  logic        conf_valid;
  logic [2:0]  conf_hyp;
  logic [9:0]  conf_timing;
  logic [31:0] conf_peak;
  logic        phase_valid;
  logic [15:0] phase;

  mpd_detect u_detect (
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .ingest_rst_n  (ingest_rst_n),
    .scan_en       (scan_en),
    .frame_go      (frame_go),
    .cfg_enable    (cfg_enable),
    .cfg_threshold (cfg_threshold),
    .cfg_rho       (cfg_rho),
    .cs_valid      (cs_valid),
    .cs_hyp        (cs_hyp),
    .cs_corr_i     (cs_corr_i),
    .cs_corr_q     (cs_corr_q),
    .cs_energy     (cs_energy),
    .sr_cca_hold   (sr_cca_hold),
    .sr_detect     (sr_detect),
    .sr_hyp        (sr_hyp),
    .sr_timing     (sr_timing),
    .conf_valid    (conf_valid),
    .conf_hyp      (conf_hyp),
    .conf_timing   (conf_timing),
    .conf_peak     (conf_peak),
    .phase_valid   (phase_valid),
    .phase         (phase)
  );

  // CONFIGURATION
  logic             reply_push;
  logic [CFG_W-1:0] reply_word;
  logic             reply_drop;
  logic             missed;
  logic             aborted;

  mpd_config u_config (
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .frame_go      (frame_go),
    .cfg_valid     (cfg_valid[0]),
    .cfg_word      (cfg_word[0]),
    .drop_valid    (cfg_valid[SLICES-1:1]),
    .overrun       (overrun),
    .missed        (missed),
    .aborted       (aborted),
    .reply_drop    (reply_drop),
    .conf_valid    (conf_valid),
    .conf_hyp      (conf_hyp),
    .phase_valid   (phase_valid),
    .phase         (phase),
    .cfg_enable    (cfg_enable),
    .cfg_threshold (cfg_threshold),
    .cfg_rho       (cfg_rho),
    .reply_push    (reply_push),
    .reply_word    (reply_word)
  );

  // REPLAY
  mpd_replay u_replay (
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .ingest_rst_n (ingest_rst_n),
    .scan_en      (scan_en),
    .frame_go     (frame_go),
    .conf_valid   (conf_valid),
    .conf_hyp     (conf_hyp),
    .conf_timing  (conf_timing),
    .conf_peak    (conf_peak),
    .phase_valid  (phase_valid),
    .phase        (phase),
    .reply_push   (reply_push),
    .reply_word   (reply_word),
    .reply_drop   (reply_drop),
    .missed       (missed),
    .aborted      (aborted),
    .hr_req       (hr_req),
    .hr_addr      (hr_addr),
    .hr_valid     (hr_valid),
    .hr_data      (hr_data),
    .rp_data      (rp_data),
    .rp_tag       (rp_tag),
    .rp_last      (rp_last),
    .rp_valid     (rp_valid),
    .rp_ready     (rp_ready)
  );

  // TOP SCAN CHAINS
  // The top's own chains are stitched after placement, so their inputs have
  // no load and their outputs are tied off until then.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [TOP_CHAINS-1:2*SLICES] top_scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

  assign top_scan_in = scan_in[TOP_CHAINS-1:2*SLICES];
  assign scan_out[TOP_CHAINS-1:2*SLICES] = '0;

endmodule
