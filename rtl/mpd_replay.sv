// Replay of a confirmed symbol from all eight histories to the east port.
module mpd_replay
  import mpd_pkg::*;
(
  input  logic                                clk,
  input  logic                                core_rst_n,
  input  logic                                ingest_rst_n,
  input  logic                                scan_en,
  input  logic                                frame_go,
  input  logic                                conf_valid,
  input  logic [2:0]                          conf_hyp,
  input  logic [9:0]                          conf_timing,
  input  logic [31:0]                         conf_peak,
  input  logic                                phase_valid,
  input  logic [15:0]                         phase,
  input  logic                                reply_push,
  input  logic [CFG_W-1:0]                    reply_word,
  output logic                                reply_drop,
  output logic                                missed,
  output logic                                aborted,
  output logic [SLICES-1:0]                   hr_req,
  output logic [SLICES-1:0][HIST_ADDR_W-1:0]  hr_addr,
  input  logic [SLICES-1:0]                   hr_valid,
  input  logic [SLICES-1:0][SAMPLE_W-1:0]     hr_data,
  output logic [SLICES*SAMPLE_W-1:0]          rp_data,
  output logic [1:0]                          rp_tag,
  output logic                                rp_last,
  output logic                                rp_valid,
  input  logic                                rp_ready
);

  localparam int BEAT_W = SLICES * SAMPLE_W;
  localparam int LENGTH_W = 12;

  // A request is registered here and in the relay, answered HR_LATENCY edges
  // after the slice samples it, and registered again in the relay and the
  // FIFO. One credit more than that round trip keeps sample beats back to back.
  localparam int ROUND_TRIP = 2 + HR_LATENCY + 2;
  localparam int CREDITS = ROUND_TRIP + 1;
  localparam int CREDIT_W = $clog2(CREDITS + 1);
  localparam int DRAIN_W = $clog2(ROUND_TRIP + 1);

  // The oldest sample not yet requested is peak + 1 - requests_left, and
  // sample_count is one past the newest popped sample, so that sample is
  // older than OVERWRITE_AGE when (sample_count - peak) + requests_left
  // exceeds OVERWRITE_AGE + 2.
  localparam logic [32:0] AGE_LIMIT = 33'(OVERWRITE_AGE + 2);

  function automatic logic [LENGTH_W-1:0] symbol_length(input logic [2:0] hypothesis);
    symbol_length = '0;
    for (int h = 0; h < HYPS; h++) begin
      if (hypothesis == 3'(h)) begin
        symbol_length = LENGTH_W'(LAG[h] + WINDOW[h]);
      end
    end
  endfunction

  // SAMPLE COUNT
  logic [31:0] sample_count;   // frames since the ingest restart

  always_ff @(posedge clk) begin
    if (!ingest_rst_n) begin
      sample_count <= '0;
    end else if (frame_go) begin
      sample_count <= sample_count + 1'b1;
    end
  end

  // REPLAY STATE
  logic                   busy;
  logic                   phase_ready;
  logic                   header_sent;
  logic                   abort_pending;
  logic                   abort_sent;
  logic [DRAIN_W-1:0]     drain;
  logic [2:0]             hyp;
  logic [9:0]             timing;
  logic [31:0]            peak;
  logic [15:0]            phase_value;
  logic [LENGTH_W-1:0]    length;
  logic [HIST_ADDR_W-1:0] next_address;
  logic [LENGTH_W-1:0]    requests_left;
  logic [LENGTH_W-1:0]    beats_sent;
  logic [CREDIT_W-1:0]    credits_used;
  logic                   stale;

  // BEAT SELECTION
  logic                push_ready;
  logic                reply_waiting;
  logic [CFG_W-1:0]    reply_head;
  logic                fifo_not_empty;
  logic [BEAT_W-1:0]   fifo_head;
  logic                send_reply;
  logic                send_header;
  logic                send_sample;
  logic                send_abort;
  logic                last_beat;
  logic                finish;
  logic                accept;
  logic                abort_start;
  logic                abort_done;
  logic                issue;

  assign send_reply = push_ready && reply_waiting;
  assign send_header = push_ready && !reply_waiting && busy && !abort_pending && phase_ready && !header_sent;
  assign send_sample = push_ready && !reply_waiting && busy && !abort_pending && header_sent && fifo_not_empty;
  assign send_abort = push_ready && !reply_waiting && abort_pending && !abort_sent;

  assign last_beat = beats_sent == (length - 1'b1);
  assign finish = send_sample && last_beat;
  assign accept = conf_valid && !busy;
  assign abort_start = busy && !abort_pending && !finish && (!ingest_rst_n || stale);
  assign abort_done = abort_pending && abort_sent && (drain == '0);

  // CONTROL
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      busy <= 1'b0;
      phase_ready <= 1'b0;
      header_sent <= 1'b0;
      abort_pending <= 1'b0;
      abort_sent <= 1'b0;
      drain <= '0;
      hyp <= '0;
      timing <= '0;
      peak <= '0;
      phase_value <= '0;
      length <= '0;
      next_address <= '0;
      requests_left <= '0;
      beats_sent <= '0;
    end else if (accept) begin
      busy <= 1'b1;
      phase_ready <= 1'b0;
      header_sent <= 1'b0;
      abort_pending <= 1'b0;
      abort_sent <= 1'b0;
      hyp <= conf_hyp;
      timing <= conf_timing;
      peak <= conf_peak;
      length <= symbol_length(conf_hyp);
      next_address <= conf_peak[HIST_ADDR_W-1:0] - HIST_ADDR_W'(symbol_length(conf_hyp)) + 1'b1;
      requests_left <= symbol_length(conf_hyp);
      beats_sent <= '0;
    end else begin
      if (busy && phase_valid && !phase_ready) begin
        phase_ready <= 1'b1;
        phase_value <= phase;
      end
      if (send_header) begin
        header_sent <= 1'b1;
      end
      if (issue) begin
        next_address <= next_address + 1'b1;
        requests_left <= requests_left - 1'b1;
      end
      if (send_sample) begin
        beats_sent <= beats_sent + 1'b1;
      end
      if (abort_start) begin
        abort_pending <= 1'b1;
        drain <= DRAIN_W'(ROUND_TRIP);
      end else if (drain != '0) begin
        drain <= drain - 1'b1;
      end
      if (send_abort) begin
        abort_sent <= 1'b1;
      end
      if (finish || abort_done) begin
        busy <= 1'b0;
        abort_pending <= 1'b0;
        abort_sent <= 1'b0;
      end
    end
  end

  // OVERWRITE CHECK
  // The 32-bit counts keep the difference exact however long rp_ready stays
  // low. The check takes two registered steps, and checking keeps it off
  // until both hold values of this replay.
  logic [31:0] since_peak;
  logic        checking;

  always_ff @(posedge clk) begin
    since_peak <= sample_count - peak;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      checking <= 1'b0;
      stale <= 1'b0;
    end else begin
      checking <= busy;
      stale <= busy && checking && !abort_pending && (requests_left != '0) && (({1'b0, since_peak} + 33'(requests_left)) > AGE_LIMIT);
    end
  end

  // EVENTS
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      missed <= 1'b0;
      aborted <= 1'b0;
    end else begin
      missed <= conf_valid && busy;
      aborted <= abort_start;
    end
  end

  // REQUESTS
  logic                   request;
  logic [HIST_ADDR_W-1:0] request_address;

  assign issue = busy && !abort_pending && (requests_left != '0) && ((credits_used != CREDIT_W'(CREDITS)) || send_sample);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      request <= 1'b0;
      request_address <= '0;
    end else begin
      request <= issue;
      request_address <= next_address;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n || abort_done) begin
      credits_used <= '0;
    end else if (issue && !send_sample) begin
      credits_used <= credits_used + 1'b1;
    end else if (send_sample && !issue) begin
      credits_used <= credits_used - 1'b1;
    end
  end

  // RELAYS
  logic [SLICES-1:0]               return_valid;
  logic [SLICES-1:0][SAMPLE_W-1:0] return_data;

  for (genvar s = 0; s < SLICES; s++) begin : g_relay
    mpd_replay_relay u_relay (
      .clk          (clk),
      .core_rst_n   (core_rst_n),
      .scan_en      (scan_en),
      .request      (request),
      .address      (request_address),
      .hr_req       (hr_req[s]),
      .hr_addr      (hr_addr[s]),
      .hr_valid     (hr_valid[s]),
      .hr_data      (hr_data[s]),
      .return_valid (return_valid[s]),
      .return_data  (return_data[s])
    );
  end

  // CREDIT FIFO
  mpd_replay_fifo #(
    .DEPTH (CREDITS),
    .WIDTH (BEAT_W)
  ) u_fifo (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .scan_en    (scan_en),
    .flush      (abort_done),
    .write      (return_valid[0] && !abort_pending),
    .write_data (return_data),
    .read       (send_sample),
    .not_empty  (fifo_not_empty),
    .head       (fifo_head)
  );

  // REPLY QUEUE
  mpd_replay_queue u_queue (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .push       (reply_push),
    .push_word  (reply_word),
    .pop        (send_reply),
    .not_empty  (reply_waiting),
    .head       (reply_head),
    .drop       (reply_drop)
  );

  // BEATS
  logic              push;
  logic [1:0]        push_tag;
  logic              push_last;
  logic [BEAT_W-1:0] push_data;
  logic [BEAT_W-1:0] header_data;
  logic [BEAT_W-1:0] reply_data;
  logic [BEAT_W-1:0] abort_data;

  assign header_data = {160'b0, peak, 4'b0, length, phase_value, 6'b0, timing, 13'b0, hyp};
  assign reply_data = {{(BEAT_W - CFG_W){1'b0}}, reply_head};
  assign abort_data = {{(BEAT_W - 16){1'b0}}, 4'b0, beats_sent};
  assign push = send_reply || send_header || send_sample || send_abort;

  always_comb begin
    if (send_reply) begin
      push_tag = TAG_REPLY;
      push_last = 1'b1;
      push_data = reply_data;
    end else if (send_header) begin
      push_tag = TAG_HEADER;
      push_last = 1'b0;
      push_data = header_data;
    end else if (send_abort) begin
      push_tag = TAG_ABORT;
      push_last = 1'b1;
      push_data = abort_data;
    end else begin
      push_tag = TAG_SAMPLE;
      push_last = last_beat;
      push_data = fifo_head;
    end
  end

  // OUTPUT STAGE
  mpd_replay_skid u_skid (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .scan_en    (scan_en),
    .push       (push),
    .push_tag   (push_tag),
    .push_last  (push_last),
    .push_data  (push_data),
    .push_ready (push_ready),
    .rp_data    (rp_data),
    .rp_tag     (rp_tag),
    .rp_last    (rp_last),
    .rp_valid   (rp_valid),
    .rp_ready   (rp_ready)
  );

  // ASSERTIONS
  slices_return_in_step : assert property (
    @(posedge clk) disable iff (core_rst_n !== 1'b1)
    $past(1'b1, RESET_SETTLE) |-> ((return_valid == '0) || (return_valid == '1))
  );

  return_follows_request : assert property (
    @(posedge clk) disable iff (core_rst_n !== 1'b1)
    $past(1'b1, RESET_SETTLE) |-> (return_valid[0] |-> $past(issue, ROUND_TRIP))
  );

  request_returns : assert property (
    @(posedge clk) disable iff ((core_rst_n !== 1'b1) || (ingest_rst_n !== 1'b1))
    $past(1'b1, RESET_SETTLE) |-> ($past(issue, ROUND_TRIP) |-> return_valid[0])
  );

  credits_bounded : assert property (
    @(posedge clk) disable iff (core_rst_n !== 1'b1)
    $past(1'b1, RESET_SETTLE) |-> (credits_used <= CREDIT_W'(CREDITS))
  );

endmodule
