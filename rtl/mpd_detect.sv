// Detection path of the top: combiner, metric, sequencer and frequency offset.
module mpd_detect
  import mpd_pkg::*;
(
  input  logic                         clk,
  input  logic                         core_rst_n,
  input  logic                         ingest_rst_n,
  input  logic                         scan_en,
  input  logic                         frame_go,
  input  logic                         cfg_enable,
  input  logic [23:0]                  cfg_threshold,
  input  logic [7:0]                   cfg_rho,
  input  logic [SLICES-1:0]            cs_valid,
  input  logic [SLICES-1:0][2:0]       cs_hyp,
  input  logic [SLICES-1:0][SUM_W-1:0] cs_corr_i,
  input  logic [SLICES-1:0][SUM_W-1:0] cs_corr_q,
  input  logic [SLICES-1:0][SUM_W-1:0] cs_energy,
  input  logic                         sr_cca_hold,
  output logic                         sr_detect,
  output logic [2:0]                   sr_hyp,
  output logic [9:0]                   sr_timing,
  output logic                         conf_valid,
  output logic [2:0]                   conf_hyp,
  output logic [9:0]                   conf_timing,
  output logic [31:0]                  conf_peak,
  output logic                         phase_valid,
  output logic [15:0]                  phase
);


  // Counted in edges after the slices sample fr_go, h0 reaches the combiner's
  // output register at 10 and the metric register at 12. The sequencer reads
  // its state for h0 at 13 and decides at 14.
  localparam int VECTOR_STAGE = CS_LATENCY + 4;
  localparam int READ_STAGE = CS_LATENCY + 6;
  localparam int PIPE_DEPTH = READ_STAGE + HYPS + 2;

  logic search_rst_n;

  assign search_rst_n = core_rst_n && ingest_rst_n;

  // FRAME TIMING
  // Bit k is high in the cycle that starts k edges after the slices sample fr_go.
  logic [PIPE_DEPTH-1:0] frame_pipe;

  always_ff @(posedge clk) begin
    if (!search_rst_n) begin
      frame_pipe <= '0;
    end else begin
      frame_pipe <= {frame_pipe[PIPE_DEPTH-2:0], frame_go};
    end
  end

  // CCA HOLD PIN
  logic cca_hold_q;

  always_ff @(posedge clk) begin
    if (!search_rst_n) begin
      cca_hold_q <= 1'b0;
    end else begin
      cca_hold_q <= sr_cca_hold;
    end
  end

  // FRAME CONFIGURATION
  // A frame keeps the enable, threshold and rho of the cycle in which
  // frame_go is high. The copies below move with the frame, because the next
  // frame can start before this one reaches the metric. Each copy is taken
  // at most six edges after the one before it, while that still holds the
  // same frame.
  typedef struct packed {
    logic        enable;
    logic [23:0] threshold;
    logic [7:0]  rho;
  } frame_config_t;

  frame_config_t go_config;
  frame_config_t early_config;
  logic [7:0]    metric_rho;
  logic          read_restart;
  logic [23:0]   read_threshold;
  logic          go_config_clk;
  logic          early_config_clk;
  logic          metric_config_clk;
  logic          read_config_clk;

  mpd_clock_gate u_go_config_gate (
    .clk         (clk),
    .enable      (frame_go),
    .test_enable (scan_en),
    .gclk        (go_config_clk)
  );

  mpd_clock_gate u_early_config_gate (
    .clk         (clk),
    .enable      (frame_pipe[FRAME_CYCLES - 1]),
    .test_enable (scan_en),
    .gclk        (early_config_clk)
  );

  mpd_clock_gate u_metric_config_gate (
    .clk         (clk),
    .enable      (frame_pipe[VECTOR_STAGE - 1]),
    .test_enable (scan_en),
    .gclk        (metric_config_clk)
  );

  mpd_clock_gate u_read_config_gate (
    .clk         (clk),
    .enable      (frame_pipe[READ_STAGE - 1]),
    .test_enable (scan_en),
    .gclk        (read_config_clk)
  );

  always_ff @(posedge go_config_clk) begin
    go_config <= '{enable: cfg_enable, threshold: cfg_threshold, rho: cfg_rho};
  end

  always_ff @(posedge early_config_clk) begin
    early_config <= go_config;
  end

  always_ff @(posedge metric_config_clk) begin
    metric_rho <= early_config.rho;
  end

  // The hold level is the pin's value at the eleventh edge after the slices
  // sample fr_go, three to seven edges before an indication of the frame
  // would leave, so that the hold stops indications as late as it can.
  always_ff @(posedge read_config_clk) begin
    read_restart <= !early_config.enable || cca_hold_q;
    read_threshold <= early_config.threshold;
  end

  // COMBINER
  logic [TOTAL_W-1:0] total_corr_i;
  logic [TOTAL_W-1:0] total_corr_q;
  logic [TOTAL_W-1:0] total_energy;

  mpd_combiner u_combiner (
    .clk          (clk),
    .cs_corr_i    (cs_corr_i),
    .cs_corr_q    (cs_corr_q),
    .cs_energy    (cs_energy),
    .total_corr_i (total_corr_i),
    .total_corr_q (total_corr_q),
    .total_energy (total_energy)
  );

  // METRIC
  logic signed [ROUNDED_W-1:0] rounded;

  mpd_metric u_metric (
    .clk          (clk),
    .rho          (metric_rho),
    .total_corr_i (total_corr_i),
    .total_corr_q (total_corr_q),
    .total_energy (total_energy),
    .rounded      (rounded)
  );

  // SEQUENCER
  logic        vector_load;
  logic        vector_capture;
  logic        indicate;
  logic [2:0]  indicate_hyp;
  logic [9:0]  indicate_timing;
  logic [31:0] indicate_peak;

  mpd_sequencer u_sequencer (
    .clk             (clk),
    .rst_n           (search_rst_n),
    .scan_en         (scan_en),
    .slot_read       (frame_pipe[READ_STAGE + HYPS:READ_STAGE]),
    .slot_decide     (frame_pipe[READ_STAGE + HYPS + 1:READ_STAGE + 1]),
    .slot_vector     (frame_pipe[VECTOR_STAGE + HYPS - 1:VECTOR_STAGE]),
    .frame_restart   (read_restart),
    .threshold       (read_threshold),
    .rounded         (rounded),
    .vector_load     (vector_load),
    .vector_capture  (vector_capture),
    .indicate        (indicate),
    .indicate_hyp    (indicate_hyp),
    .indicate_timing (indicate_timing),
    .indicate_peak   (indicate_peak)
  );

  // FREQUENCY OFFSET
  mpd_cordic u_cordic (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .vector_load    (vector_load),
    .vector_i       (total_corr_i),
    .vector_q       (total_corr_q),
    .vector_capture (vector_capture),
    .start          (indicate && search_rst_n),
    .phase_valid    (phase_valid),
    .phase          (phase)
  );

  // INDICATION
  always_ff @(posedge clk) begin
    if (!search_rst_n) begin
      sr_detect <= 1'b0;
      conf_valid <= 1'b0;
    end else begin
      sr_detect <= indicate;
      conf_valid <= indicate;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      sr_hyp <= '0;
      sr_timing <= '0;
      conf_hyp <= '0;
      conf_timing <= '0;
      conf_peak <= '0;
    end else if (indicate && ingest_rst_n) begin
      sr_hyp <= indicate_hyp;
      sr_timing <= indicate_timing;
      conf_hyp <= indicate_hyp;
      conf_timing <= indicate_timing;
      conf_peak <= indicate_peak;
    end
  end

  // SLICE TIMING
  // Every slice drives h0 to h4 in the seventh to eleventh cycle after frame_go.
  logic [HYPS-1:0] expected_slots;
  logic            expected_valid;
  logic [2:0]      expected_hyp;

  assign expected_slots = frame_pipe[CS_LATENCY + HYPS - 1:CS_LATENCY];
  assign expected_valid = |expected_slots;

  always_comb begin
    expected_hyp = '0;
    for (int h = 0; h < HYPS; h++) begin
      if (expected_slots[h]) expected_hyp = expected_hyp | 3'(h);
    end
  end

  frame_spacing: assert property (@(posedge clk) disable iff (!search_rst_n)
    $past(1'b1, RESET_SETTLE) |-> (!frame_go || frame_pipe[FRAME_CYCLES - 2:0] == '0));

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice_check
    slice_valid: assert property (@(posedge clk) disable iff (!search_rst_n)
      $past(1'b1, RESET_SETTLE) |-> (cs_valid[slice] == expected_valid));
    slice_hyp: assert property (@(posedge clk) disable iff (!search_rst_n)
      $past(1'b1, RESET_SETTLE) |-> (!expected_valid || cs_hyp[slice] == expected_hyp));
  end

endmodule
