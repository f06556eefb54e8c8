// Frame controller with skewed slice announcements and restarts from either reset pin.
`timescale 1ns / 1ps

module mpd_frame_ctrl_tb;

  import mpd_pkg::*;

  localparam real CORE_PERIOD_NS = 1.0;
  localparam real FE_PERIOD_NS = 6.25;
  localparam int GO_EDGES = 2;            // fr_new sampled to fr_go sampled
  localparam int LATE_LIMIT = 1;          // edges a frame may wait behind the previous one
  localparam int RESTART_LATE_LIMIT = 7;
  localparam int CATCH_UP_EDGES = 200;
  localparam int SYNC_EDGES = 2;          // write pointer into the core domain
  localparam int IDLE_FE_EDGES = 40;
  localparam longint WATCHDOG_NS = 2_000_000;

  // SETTINGS
  int seed;
  int words;
  int spread;
  integer random_state;

  function automatic int unsigned draw(input int unsigned limit);
    return $unsigned($random(random_state)) % limit;
  endfunction

  int errors = 0;

  // The run stops at the 20th error, since later ones mostly follow from it.
  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL: %s (at %0t)", message, $realtime);
    $error("%s", message);
    if (errors >= 20) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("words=%d", words)) words = 12000;
    if (!$value$plusargs("spread=%d", spread)) spread = 1;
    random_state = seed;
    $display("frame controller bench: seed %0d, %0d words, spread 0 to %0d core cycles", seed, words, spread);
  end

  // CLOCKS
  // Core edges fall at 0.5 ns past the nanosecond and front-end edges at
  // 0.06, 0.31, 0.56 and 0.81, so the two never meet.
  logic clk = 1'b0;
  logic fe_clk = 1'b0;

  initial forever #(CORE_PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #0.06;
    forever begin
      fe_clk = 1'b1;
      #(FE_PERIOD_NS / 2.0);
      fe_clk = 1'b0;
      #(FE_PERIOD_NS / 2.0);
    end
  end

  // DESIGN UNDER TEST
  logic              rst_n = 1'b0;
  logic              fe_rst_n = 1'b0;
  logic              core_rst_n;
  logic              ingest_rst_n;
  logic [SLICES-1:0] slice_rst_n;
  logic [SLICES-1:0] slice_fe_rst_n;
  logic [SLICES-1:0] fr_new = '0;
  logic [SLICES-1:0] st_overrun = '0;
  logic [SLICES-1:0] fr_go;
  logic              frame_go;
  logic              overrun;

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

  mpd_frame_ctrl u_frame_ctrl (
    .clk          (clk),
    .ingest_rst_n (ingest_rst_n),
    .fr_new       (fr_new),
    .st_overrun   (st_overrun),
    .fr_go        (fr_go),
    .frame_go     (frame_go),
    .overrun      (overrun)
  );

  // SLICE STATE
  logic [SLICES-1:0] slice_run = '0;
  logic [SLICES-1:0] pop_next = '0;
  int                announced [SLICES];
  int                taken [SLICES];
  longint            announce_edge [SLICES][$];
  int                popped_word [SLICES];
  longint            popped_announce [SLICES];
  logic [SLICES-1:0] popped;

  // FRONT END
  // Every antenna gets the same valid words. A word is numbered by the front
  // end, and each slice writes it only while its front-end side runs.
  longint edge_index = 0;
  bit     sending = 1'b0;
  int     sent = 0;
  int     valid_percent = 100;

  int     written_word [SLICES][$];
  longint written_visible [SLICES][$];
  longint last_visible [SLICES];
  int     overfull = 0;

  always @(posedge fe_clk) begin
    bit valid;
    valid = sending && (draw(100) < valid_percent);
    if (valid) sent++;
    for (int s = 0; s < SLICES; s++) begin
      if (!slice_fe_rst_n[s]) begin
        if (slice_run[s]) fail($sformatf("slice %0d: front-end side reset while its core side runs", s));
        written_word[s].delete();
        written_visible[s].delete();
      end else if (valid) begin
        // Each slice's synchronizer shows the pointer 0 to spread core
        // cycles late, on its own, and keeps the words in order.
        longint visible;
        visible = edge_index + 1 + SYNC_EDGES + draw(spread + 1);
        if (visible <= last_visible[s]) visible = last_visible[s] + 1;
        last_visible[s] = visible;
        written_word[s].push_back(sent);
        written_visible[s].push_back(visible);
        if (slice_run[s] && written_word[s].size() - taken[s] > FIFO_DEPTH) overfull++;
      end
    end
  end

  // SLICE MODELS
  // The core side follows mpd_slice: one register on the reset, fr_new from
  // a register, and the pop one edge after fr_go is sampled. A pop finds an
  // announced word or the frame started too early.
  always @(posedge clk) begin
    edge_index++;
    popped = '0;
    for (int s = 0; s < SLICES; s++) begin
      if (!slice_run[s]) begin
        announced[s] = 0;
        taken[s] = 0;
        announce_edge[s].delete();
        pop_next[s] = 1'b0;
        fr_new[s] <= 1'b0;
        st_overrun[s] <= 1'b0;
      end else begin
        if (pop_next[s]) begin
          if (taken[s] < announced[s]) begin
            popped[s] = 1'b1;
            popped_word[s] = written_word[s][taken[s]];
            popped_announce[s] = announce_edge[s][taken[s]];
            taken[s]++;
          end else begin
            fail($sformatf("slice %0d: frame started before the slice announced a word", s));
          end
        end
        pop_next[s] = fr_go[s];
        if (announced[s] < written_visible[s].size() && written_visible[s][announced[s]] <= edge_index) begin
          announce_edge[s].push_back(edge_index);
          announced[s]++;
          fr_new[s] <= 1'b1;
        end else begin
          fr_new[s] <= 1'b0;
        end
        if (draw(40000) == 0) st_overrun[s] <= 1'b1;
      end
      slice_run[s] <= slice_rst_n[s];
    end
  end

  // FRAME SCOREBOARD
  // All slices pop in the same edge, the same word, and within an ingest
  // run the words follow each other without a gap.
  int     frames = 0;
  int     last_frame_word = 0;
  bit     restarted = 1'b1;
  int     late_frames = 0;
  longint steady_late_max = 0;
  longint restart_late_max = 0;
  longint run_start_edge = 0;
  int     restarts = 0;

  always @(posedge clk) begin
    #0.01;
    if (popped != '0) begin
      longint last_announce;
      if (popped != '1) fail($sformatf("slices %b popped a word, the others did not", popped));
      last_announce = 0;
      for (int s = 0; s < SLICES; s++) begin
        if (popped[s] && popped_word[s] != popped_word[0]) begin
          fail($sformatf("slice %0d popped word %0d, slice 0 word %0d", s, popped_word[s], popped_word[0]));
        end
        if (popped[s] && popped_announce[s] > last_announce) last_announce = popped_announce[s];
      end
      if (!restarted && popped_word[0] != last_frame_word + 1) begin
        fail($sformatf("frame took word %0d after word %0d", popped_word[0], last_frame_word));
      end
      if (restarted && popped_word[0] <= last_frame_word) begin
        fail($sformatf("first frame after a restart took old word %0d", popped_word[0]));
      end
      // The pop comes one edge after fr_go is sampled, and fr_new is
      // sampled one edge after the slice sets it.
      begin
        longint late;
        bit catching_up;
        late = (edge_index - 1) - (last_announce + 1) - GO_EDGES;
        catching_up = edge_index - run_start_edge < CATCH_UP_EDGES;
        if (late < 0 || late > (catching_up ? RESTART_LATE_LIMIT : LATE_LIMIT)) begin
          fail($sformatf("word %0d: fr_go %0d edges after the last fr_new, %0d edges after the restart",
                         popped_word[0], late + GO_EDGES, edge_index - run_start_edge));
        end
        if (catching_up && late > restart_late_max) restart_late_max = late;
        if (!catching_up && late > steady_late_max) steady_late_max = late;
        if (late == 1) late_frames++;
      end
      last_frame_word = popped_word[0];
      restarted = 1'b0;
      frames++;
    end
  end

  // REFERENCE FRAME CONTROLLER
  // Counts of announced, unpopped words per slice, a frame when all are
  // above zero and six cycles have passed, and the overrun pulse on the
  // first st_overrun of any slice.
  int     reference_count [SLICES];
  longint reference_last_go = -100;
  bit     expect_stage1 = 1'b0;
  bit     expect_stage2 = 1'b0;
  bit     overrun_now = 1'b0;
  bit     overrun_before = 1'b0;
  bit     overrun_stage1 = 1'b0;
  bit     overrun_stage2 = 1'b0;
  int     skewed_cycles = 0;
  int     waiting_cycles = 0;
  int     overrun_pulses = 0;
  int     reset_edges = 0;
  bit     checking = 1'b0;     // outputs are known once a reset has acted

  always @(posedge clk) begin
    bit go;
    bit all_above;
    bit any_above;

    if (checking && (fr_go !== {SLICES{expect_stage2}} || frame_go !== expect_stage2)) begin
      fail($sformatf("fr_go %b frame_go %b, expected %b", fr_go, frame_go, expect_stage2));
    end
    if (checking && overrun !== overrun_stage2) begin
      fail($sformatf("overrun %b, expected %b", overrun, overrun_stage2));
    end
    if (overrun === 1'b1) overrun_pulses++;
    if (ingest_rst_n === 1'b0) reset_edges++;
    checking = reset_edges > GO_EDGES;

    expect_stage2 = ingest_rst_n && expect_stage1;
    overrun_stage2 = ingest_rst_n && overrun_stage1;

    go = 1'b0;
    overrun_before = overrun_now;
    if (!ingest_rst_n) begin
      for (int s = 0; s < SLICES; s++) reference_count[s] = 0;
      reference_last_go = -100;
      overrun_now = 1'b0;
      if (!restarted && frames > 0) restarts++;
      run_start_edge = edge_index + 1;
      restarted = 1'b1;
    end else begin
      all_above = 1'b1;
      any_above = 1'b0;
      for (int s = 0; s < SLICES; s++) begin
        reference_count[s] += fr_new[s];
        if (reference_count[s] == 0) all_above = 1'b0;
        else any_above = 1'b1;
      end
      if (any_above && !all_above) skewed_cycles++;
      if (all_above) begin
        if (edge_index - reference_last_go >= FRAME_CYCLES) begin
          go = 1'b1;
          reference_last_go = edge_index;
          for (int s = 0; s < SLICES; s++) reference_count[s]--;
        end else begin
          waiting_cycles++;
        end
      end
      overrun_now = |st_overrun;
    end
    expect_stage1 = go;
    overrun_stage1 = overrun_now && !overrun_before;
  end

  // IDLE CHECK
  // With the front end quiet, every word has been popped. A count left above
  // zero shows as a frame that the reference does not start.
  task automatic check_idle();
    for (int s = 0; s < SLICES; s++) begin
      if (slice_run[s] && taken[s] != written_word[s].size()) begin
        fail($sformatf("slice %0d: %0d words written, %0d popped after the front end stopped",
                       s, written_word[s].size(), taken[s]));
      end
    end
  endtask

  // RESETS
  // A pin falls at any time, mid-traffic, and rises after a random time.
  task automatic pulse_core_pin();
    #(draw(1000) * 0.0137);
    rst_n = 1'b0;
    #(2.0 + draw(60) * 0.731);
    rst_n = 1'b1;
  endtask

  task automatic pulse_fe_pin();
    #(draw(1000) * 0.0211);
    fe_rst_n = 1'b0;
    #(2.0 + draw(60) * 0.977);
    fe_rst_n = 1'b1;
  endtask

  int core_resets = 0;
  int fe_resets = 0;

  initial begin
    int burst;
    #(20.0 + draw(100) * 0.1);
    rst_n = 1'b1;
    #(draw(100) * 0.1);
    fe_rst_n = 1'b1;
    repeat (120) @(posedge clk);
    sending = 1'b1;

    while (sent < words) begin
      burst = 200 + draw(1200);
      valid_percent = (draw(4) == 0) ? 70 + draw(30) : 100;
      while (sent < words && burst > 0) begin
        @(posedge fe_clk);
        burst--;
      end
      if (draw(3) == 0) begin
        sending = 1'b0;
        repeat (IDLE_FE_EDGES) @(posedge fe_clk);
        check_idle();
        sending = 1'b1;
      end
      case (draw(3))
        0: begin pulse_core_pin(); core_resets++; end
        1: begin pulse_fe_pin(); fe_resets++; end
        default: begin
          fork
            pulse_core_pin();
            pulse_fe_pin();
          join
          core_resets++;
          fe_resets++;
        end
      endcase
    end

    sending = 1'b0;
    repeat (IDLE_FE_EDGES) @(posedge fe_clk);
    check_idle();

    $display("BENCH words %0d, frames %0d, restarts %0d (core pin %0d, front-end pin %0d)",
             sent, frames, restarts, core_resets, fe_resets);
    $display("BENCH cycles with counts skewed %0d, with a frame held by the spacing %0d, overrun pulses %0d",
             skewed_cycles, waiting_cycles, overrun_pulses);
    $display("BENCH frames one edge late %0d, most edges late %0d in a run and %0d in the first %0d edges after a restart",
             late_frames, steady_late_max, restart_late_max, CATCH_UP_EDGES);
    if (overfull != 0) fail($sformatf("the slice model held more than %0d words %0d times", FIFO_DEPTH, overfull));
    if (frames < words / 2) fail($sformatf("only %0d frames for %0d words", frames, sent));
    if (skewed_cycles == 0) fail("no cycle had the counts of the slices apart");
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog");
    $finish;
  end

endmodule
