// Window sums of the five hypotheses and the slice's sum output register.
module mpd_slice_sums
  import mpd_pkg::*;
#(
  parameter logic [HYPS-1:0] ACTIVE = '1,  // hypotheses whose sums are kept, the others read zero
  localparam int TERM_W = SAMPLE_W - 2
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [HYPS-1:0]          update,       // entering and leaving terms are added at the next edge
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic signed [TERM_W-1:0] enter_i [HYPS],
  input  logic signed [TERM_W-1:0] enter_q [HYPS],
  input  logic [TERM_W-1:0]        enter_e [HYPS],
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [HYPS-1:0]          leave_load,   // the leaving terms of the next frame are taken
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic signed [TERM_W-1:0] leave_i [HYPS],
  input  logic signed [TERM_W-1:0] leave_q [HYPS],
  input  logic [TERM_W-1:0]        leave_e [HYPS],
  input  logic [HYPS-1:0]          send,         // one-hot, hypothesis placed on cs_ at the next edge
  output logic                     cs_valid,
  output logic [2:0]               cs_hyp,
  output logic [SUM_W-1:0]         cs_corr_i,
  output logic [SUM_W-1:0]         cs_corr_q,
  output logic [SUM_W-1:0]         cs_energy
);

  logic [SUM_W-1:0] corr_i [HYPS];
  logic [SUM_W-1:0] corr_q [HYPS];
  logic [SUM_W-1:0] energy [HYPS];

  for (genvar hyp = 0; hyp < HYPS; hyp++) begin : g_hyp
    if (ACTIVE[hyp]) begin : g_active
      logic                     leave_clk;
      logic                     sum_clk;
      logic signed [TERM_W-1:0] old_i;
      logic signed [TERM_W-1:0] old_q;
      logic [TERM_W-1:0]        old_e;
      logic [SUM_W-1:0]         sum_i;
      logic [SUM_W-1:0]         sum_q;
      logic [SUM_W-1:0]         sum_e;

      // LEAVING TERMS
      // These hold the terms of the sample that leaves the window in the
      // next frame, and read zero after a restart like every sample before 0.
      mpd_clock_gate u_leave_gate (
        .clk         (clk),
        .enable      (leave_load[hyp] || !rst_n),
        .test_enable (scan_en),
        .gclk        (leave_clk)
      );

      always_ff @(posedge leave_clk) begin
        if (!rst_n) begin
          old_i <= '0;
          old_q <= '0;
          old_e <= '0;
        end else begin
          old_i <= leave_i[hyp];
          old_q <= leave_q[hyp];
          old_e <= leave_e[hyp];
        end
      end

      // SUMS
      // Two's complement wraps, so the sums stay exact whatever they carry.
      mpd_clock_gate u_sum_gate (
        .clk         (clk),
        .enable      (update[hyp] || !rst_n),
        .test_enable (scan_en),
        .gclk        (sum_clk)
      );

      always_ff @(posedge sum_clk) begin
        if (!rst_n) begin
          sum_i <= '0;
          sum_q <= '0;
          sum_e <= '0;
        end else begin
          sum_i <= sum_i + SUM_W'(enter_i[hyp]) - SUM_W'(old_i);
          sum_q <= sum_q + SUM_W'(enter_q[hyp]) - SUM_W'(old_q);
          sum_e <= sum_e + SUM_W'(enter_e[hyp]) - SUM_W'(old_e);
        end
      end

      assign corr_i[hyp] = sum_i;
      assign corr_q[hyp] = sum_q;
      assign energy[hyp] = sum_e;
    end else begin : g_idle
      assign corr_i[hyp] = '0;
      assign corr_q[hyp] = '0;
      assign energy[hyp] = '0;
    end
  end

  // OUTPUT REGISTER
  logic             output_clk;
  logic [2:0]       send_hyp;
  logic [SUM_W-1:0] send_i;
  logic [SUM_W-1:0] send_q;
  logic [SUM_W-1:0] send_e;

  always_comb begin
    send_hyp = '0;
    send_i = '0;
    send_q = '0;
    send_e = '0;
    for (int hyp = 0; hyp < HYPS; hyp++) begin
      if (send[hyp]) begin
        send_hyp |= 3'(hyp);
        send_i |= corr_i[hyp];
        send_q |= corr_q[hyp];
        send_e |= energy[hyp];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cs_valid <= 1'b0;
    end else begin
      cs_valid <= |send;
    end
  end

  mpd_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (|send || !rst_n),
    .test_enable (scan_en),
    .gclk        (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (!rst_n) begin
      cs_hyp <= '0;
      cs_corr_i <= '0;
      cs_corr_q <= '0;
      cs_energy <= '0;
    end else begin
      cs_hyp <= send_hyp;
      cs_corr_i <= send_i;
      cs_corr_q <= send_q;
      cs_energy <= send_e;
    end
  end

endmodule
