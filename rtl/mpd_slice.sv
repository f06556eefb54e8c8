// Hardened antenna slice of the mid-packet detector.
module mpd_slice
  import mpd_pkg::*;
(
  input  logic                    clk,
  input  logic                    fe_clk,
  input  logic                    rst_n,
  input  logic                    fe_rst_n,
  input  logic [SAMPLE_W-1:0]     rx_data,
  input  logic                    rx_valid,
  input  logic                    rx_tag,
  output logic                    fr_new,
  input  logic                    fr_go,
  output logic                    cs_valid,
  output logic [2:0]              cs_hyp,
  output logic [SUM_W-1:0]        cs_corr_i,
  output logic [SUM_W-1:0]        cs_corr_q,
  output logic [SUM_W-1:0]        cs_energy,
  input  logic                    hr_req,
  input  logic [HIST_ADDR_W-1:0]  hr_addr,
  output logic                    hr_valid,
  output logic [SAMPLE_W-1:0]     hr_data,
  output logic                    cfg_valid,
  output logic [CFG_W-1:0]        cfg_word,
  output logic                    st_overrun,
  input  logic                    scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SLICE_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SLICE_CHAINS-1:0] scan_out
);

  localparam int TERM_W = SAMPLE_W - 2;
  localparam int PHASES = CS_LATENCY + HYPS - 1;

  // STREAMS, IN FETCH PRIORITY
  // Each delay is that of the stream's current sample. Leaving terms are
  // formed a frame ahead, so their streams run one sample short of the
  // window. The lag-512 stream also gives h4's leaving sample (delay 511)
  // from the next word.
  localparam int STREAMS = 10;
  localparam int STREAM_DELAY [STREAMS] = '{512, 63, 127, 255, 575, 639, 2175, 2303, 2559, 2048};

  // JOBS OF THE MULTIPLY PIPELINES
  localparam int JOB_SHORT = 0;             // entering term, lag 512
  localparam int JOB_LONG = 1;              // entering term, lag 2048
  localparam int JOB_LEAVE = 2;             // leaving term of hypothesis h is JOB_LEAVE + h
  localparam int JOB_NONE = JOB_LEAVE + HYPS;
  localparam int NEW_SAMPLE = -1;

  // Operands are taken at edge E + cycle, where E samples fr_go, and the
  // result is in the last stage three edges later. Entering terms must be
  // ready for the sums at E + 5 (lag 512) and E + 7 (lag 2048 into h2).
  // Leaving terms are for the next frame and must land between this
  // frame's sum update and E + 10.
  function automatic int slot_job(input int pipe, input int cycle);
    int job;
    job = JOB_NONE;
    if (MUL_PIPES == 1) begin
      if (cycle == 1) begin
        job = JOB_SHORT;
      end else if (cycle == 2) begin
        job = JOB_LONG;
      end else if (cycle <= FRAME_CYCLES) begin
        job = JOB_LEAVE + cycle - 2;
      end
    end else if (pipe == 0) begin
      if (cycle == 1) begin
        job = JOB_SHORT;
      end else if (cycle <= 3) begin
        job = JOB_LEAVE + cycle - 2;
      end
    end else if (pipe == 1) begin
      if (cycle == 1) begin
        job = JOB_LONG;
      end else if (cycle <= 3) begin
        job = JOB_LEAVE + cycle;
      end else if (cycle == 4 && MUL_PIPES == 2) begin
        job = JOB_LEAVE + 4;
      end
    end else if (pipe == 2) begin
      if (cycle == 2) begin
        job = JOB_LEAVE + 4;
      end
    end
    return job;
  endfunction

  function automatic int job_pipe(input int job);
    int found;
    found = -1;
    for (int pipe = 0; pipe < MUL_PIPES; pipe++) begin
      for (int cycle = 1; cycle <= FRAME_CYCLES; cycle++) begin
        if (slot_job(pipe, cycle) == job) begin
          found = pipe;
        end
      end
    end
    return found;
  endfunction

  function automatic int job_cycle(input int job);
    int found;
    found = 0;
    for (int pipe = 0; pipe < MUL_PIPES; pipe++) begin
      for (int cycle = 1; cycle <= FRAME_CYCLES; cycle++) begin
        if (slot_job(pipe, cycle) == job) begin
          found = cycle;
        end
      end
    end
    return found;
  endfunction

  // Delay of operand a (0) or b (1) of a job, in samples behind the frame's
  // new sample, counting the leaving terms from the next frame's sample.
  function automatic int operand_delay(input int job, input int operand);
    int delay;
    delay = 0;
    if (job == JOB_SHORT) begin
      delay = operand == 0 ? NEW_SAMPLE : LAG[0];
    end else if (job == JOB_LONG) begin
      delay = operand == 0 ? NEW_SAMPLE : LAG[HYPS-1];
    end else if (job < JOB_NONE) begin
      delay = WINDOW[job-JOB_LEAVE] - 1;
      if (operand == 1) begin
        delay += LAG[job-JOB_LEAVE];
      end
    end
    return delay;
  endfunction

  function automatic int stream_of(input int delay);
    int found;
    found = -1;
    for (int stream = STREAMS - 1; stream >= 0; stream--) begin
      if (STREAM_DELAY[stream] == delay + 1) begin
        found = stream;
      end
    end
    for (int stream = STREAMS - 1; stream >= 0; stream--) begin
      if (STREAM_DELAY[stream] == delay) begin
        found = stream;
      end
    end
    return found;
  endfunction

  function automatic logic [STREAMS-1:0] streams_used();
    logic [STREAMS-1:0] used;
    used = '0;
    for (int job = 0; job < JOB_NONE; job++) begin
      if (job_pipe(job) >= 0) begin
        for (int operand = 0; operand < 2; operand++) begin
          if (operand_delay(job, operand) != NEW_SAMPLE) begin
            used[stream_of(operand_delay(job, operand))] = 1'b1;
          end
        end
      end
    end
    return used;
  endfunction

  function automatic logic [HYPS-1:0] hyps_active();
    logic [HYPS-1:0] active;
    for (int hyp = 0; hyp < HYPS; hyp++) begin
      active[hyp] = job_pipe(JOB_LEAVE + hyp) >= 0;
    end
    return active;
  endfunction

  function automatic logic [2:0] window_index(input logic [1:0] lane_now, input logic [1:0] delay_lane,
                                              input logic [2:0] offset);
    logic [1:0] lane_base;
    lane_base = lane_now - delay_lane;
    return 3'(lane_base) + offset;
  endfunction

  // RESET REGISTER
  // The top's reset reaches several hundred flops here, so it is registered
  // at the edge like every other slice port and fans out from inside.
  logic core_rst_n;

  always_ff @(posedge clk) begin
    core_rst_n <= rst_n;
  end

  // FRAME CONTROL
  logic [PHASES-1:0]      phase;          // bit k is high in cycle E + k
  logic                   pop;
  logic [HIST_ADDR_W-1:0] position;       // sample index modulo 4096
  logic [HIST_ADDR_W-1:0] fill;           // samples since the restart, saturating

  assign pop = phase[0];

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      phase <= '0;
      position <= '1;
      fill <= '0;
    end else begin
      phase <= {phase[PHASES-2:0], fr_go};
      if (pop) begin
        position <= position + 1'b1;
        if (fill != '1) begin
          fill <= fill + 1'b1;
        end
      end
    end
  end

  // INGRESS
  logic [SAMPLE_W-1:0] head_data;
  logic                head_tag;
  logic                head_ready;
  logic [SAMPLE_W-1:0] head_sample;

  mpd_slice_ingress u_ingress (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .fe_clk     (fe_clk),
    .fe_rst_n   (fe_rst_n),
    .scan_en    (scan_en),
    .rx_data    (rx_data),
    .rx_valid   (rx_valid),
    .rx_tag     (rx_tag),
    .pop        (pop),
    .head_data  (head_data),
    .head_tag   (head_tag),
    .head_ready (head_ready),
    .fr_new     (fr_new),
    .st_overrun (st_overrun)
  );

  assign head_sample = head_tag ? '0 : head_data;

  // SAMPLE REGISTER
  logic                sample_clk;
  logic [SAMPLE_W-1:0] sample_data;
  logic                sample_tag;
  logic [SAMPLE_W-1:0] sample;

  mpd_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (pop && head_ready),
    .test_enable (scan_en),
    .gclk        (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    sample_data <= head_data;
    sample_tag <= head_tag;
  end

  assign sample = sample_tag ? '0 : sample_data;

  // CONFIGURATION PACKETS
  logic cfg_clk;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      cfg_valid <= 1'b0;
    end else begin
      cfg_valid <= phase[1] && sample_tag;
    end
  end

  mpd_clock_gate u_cfg_gate (
    .clk         (clk),
    .enable      ((phase[1] && sample_tag) || !core_rst_n),
    .test_enable (scan_en),
    .gclk        (cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    if (!core_rst_n) begin
      cfg_word <= '0;
    end else begin
      cfg_word <= sample_data;
    end
  end

  // HISTORY
  logic                   replay_read;
  logic [9:0]             replay_word;
  logic                   write_grant;
  logic [9:0]             write_word;
  logic [127:0]           bank_data [4];
  logic [159:0]           stream_window [STREAMS];
  logic [STREAMS-1:0]     stream_current_valid;
  logic [STREAMS-1:0]     stream_next_valid;

  mpd_slice_history #(
    .STREAMS      (STREAMS),
    .STREAM_DELAY (STREAM_DELAY),
    .STREAM_USED  (streams_used())
  ) u_history (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .pop                  (pop),
    .position             (position),
    .sample_valid         (phase[1]),
    .sample               (sample),
    .replay_read          (replay_read),
    .replay_word          (replay_word),
    .write_grant          (write_grant),
    .write_word           (write_word),
    .bank_data            (bank_data),
    .stream_window        (stream_window),
    .stream_current_valid (stream_current_valid),
    .stream_next_valid    (stream_next_valid)
  );

  // REPLAY READ PATH
  mpd_slice_replay u_replay (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .hr_req      (hr_req),
    .hr_addr     (hr_addr),
    .hr_valid    (hr_valid),
    .hr_data     (hr_data),
    .read        (replay_read),
    .read_word   (replay_word),
    .write_grant (write_grant),
    .write_word  (write_word),
    .bank_data   (bank_data)
  );

  // OPERAND TAPS
  // A slot in cycle 1 reads the streams before they move on at the pop, so
  // its lane index is one further on. A sample older than the fill count
  // reads zero.
  logic [SAMPLE_W-1:0] slot_operand [MUL_PIPES][FRAME_CYCLES][2];

  for (genvar pipe = 0; pipe < MUL_PIPES; pipe++) begin : g_pipe
    for (genvar slot = 0; slot < FRAME_CYCLES; slot++) begin : g_slot
      localparam int CYCLE = slot + 1;
      localparam int JOB = slot_job(pipe, CYCLE);

      for (genvar operand = 0; operand < 2; operand++) begin : g_operand
        if (JOB == JOB_NONE) begin : g_idle
          assign slot_operand[pipe][slot][operand] = '0;
        end else if (operand_delay(JOB, operand) == NEW_SAMPLE) begin : g_new
          assign slot_operand[pipe][slot][operand] = CYCLE == 1 ? head_sample : sample;
        end else begin : g_tap
          localparam int DELAY = operand_delay(JOB, operand);
          localparam int STREAM = stream_of(DELAY);
          localparam int OFFSET = (CYCLE == 1 ? 1 : 0) + STREAM_DELAY[STREAM] - DELAY;
          logic [2:0] index;
          logic       live;

          assign index = window_index(position[1:0], 2'(STREAM_DELAY[STREAM]), 3'(OFFSET));
          assign live = fill >= HIST_ADDR_W'(DELAY + (CYCLE == 1 ? 0 : 1));
          assign slot_operand[pipe][slot][operand] = live ? stream_window[STREAM][index * SAMPLE_W +: SAMPLE_W] : '0;

          a_stream_ready: assert property (@(posedge clk) disable iff (core_rst_n !== 1'b1)
            $past(1'b1, RESET_SETTLE) |-> (!(phase[slot] && live) || (index[2] ? stream_next_valid[STREAM] : stream_current_valid[STREAM])));
        end
      end
    end
  end

  // MULTIPLY PIPELINES
  logic [MUL_PIPES-1:0]     pipe_load;
  logic [SAMPLE_W-1:0]      pipe_a [MUL_PIPES];
  logic [SAMPLE_W-1:0]      pipe_b [MUL_PIPES];
  logic signed [TERM_W-1:0] pipe_i [MUL_PIPES];
  logic signed [TERM_W-1:0] pipe_q [MUL_PIPES];
  logic [TERM_W-1:0]        pipe_e [MUL_PIPES];

  always_comb begin
    for (int pipe = 0; pipe < MUL_PIPES; pipe++) begin
      pipe_load[pipe] = 1'b0;
      pipe_a[pipe] = '0;
      pipe_b[pipe] = '0;
      for (int slot = 0; slot < FRAME_CYCLES; slot++) begin
        if (phase[slot] && slot_job(pipe, slot + 1) != JOB_NONE) begin
          pipe_load[pipe] = 1'b1;
          pipe_a[pipe] |= slot_operand[pipe][slot][0];
          pipe_b[pipe] |= slot_operand[pipe][slot][1];
        end
      end
    end
  end

  for (genvar pipe = 0; pipe < MUL_PIPES; pipe++) begin : g_mult
    mpd_slice_mult u_mult (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .scan_en   (scan_en),
      .load      (pipe_load[pipe]),
      .a_next    (pipe_a[pipe]),
      .b_next    (pipe_b[pipe]),
      .product_i (pipe_i[pipe]),
      .product_q (pipe_q[pipe]),
      .energy    (pipe_e[pipe])
    );
  end

  // WINDOW SUMS
  logic [HYPS-1:0]          update;
  logic [HYPS-1:0]          leave_load;
  logic [HYPS-1:0]          send;
  logic signed [TERM_W-1:0] enter_i [HYPS];
  logic signed [TERM_W-1:0] enter_q [HYPS];
  logic [TERM_W-1:0]        enter_e [HYPS];
  logic signed [TERM_W-1:0] leave_i [HYPS];
  logic signed [TERM_W-1:0] leave_q [HYPS];
  logic [TERM_W-1:0]        leave_e [HYPS];

  for (genvar hyp = 0; hyp < HYPS; hyp++) begin : g_hyp
    localparam int ENTER_JOB = LAG[hyp] == LAG[0] ? JOB_SHORT : JOB_LONG;
    localparam int ENTER_PIPE = job_pipe(ENTER_JOB);
    localparam int ENTER_CYCLE = job_cycle(ENTER_JOB);

    assign update[hyp] = phase[ENTER_CYCLE + 3];
    assign enter_i[hyp] = pipe_i[ENTER_PIPE];
    assign enter_q[hyp] = pipe_q[ENTER_PIPE];
    assign enter_e[hyp] = pipe_e[ENTER_PIPE];
    assign send[hyp] = phase[CS_LATENCY - 1 + hyp];

    if (job_pipe(JOB_LEAVE + hyp) >= 0) begin : g_leave
      localparam int LEAVE_PIPE = job_pipe(JOB_LEAVE + hyp);
      localparam int LEAVE_CYCLE = job_cycle(JOB_LEAVE + hyp);

      assign leave_load[hyp] = phase[LEAVE_CYCLE + 3];
      assign leave_i[hyp] = pipe_i[LEAVE_PIPE];
      assign leave_q[hyp] = pipe_q[LEAVE_PIPE];
      assign leave_e[hyp] = pipe_e[LEAVE_PIPE];
    end else begin : g_none
      assign leave_load[hyp] = 1'b0;
      assign leave_i[hyp] = '0;
      assign leave_q[hyp] = '0;
      assign leave_e[hyp] = '0;
    end
  end

  mpd_slice_sums #(
    .ACTIVE (hyps_active())
  ) u_sums (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .update     (update),
    .enter_i    (enter_i),
    .enter_q    (enter_q),
    .enter_e    (enter_e),
    .leave_load (leave_load),
    .leave_i    (leave_i),
    .leave_q    (leave_q),
    .leave_e    (leave_e),
    .send       (send),
    .cs_valid   (cs_valid),
    .cs_hyp     (cs_hyp),
    .cs_corr_i  (cs_corr_i),
    .cs_corr_q  (cs_corr_q),
    .cs_energy  (cs_energy)
  );

  // SCAN
  // The chains are stitched after placement.
  assign scan_out = '0;

  // CHECKS
  a_frame_spacing: assert property (@(posedge clk) disable iff (core_rst_n !== 1'b1) $past(1'b1, RESET_SETTLE) |-> (!(pop && |phase[FRAME_CYCLES-1:1])));

endmodule
