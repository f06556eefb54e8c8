// Slice ingress FIFO with a slow or held core side, overruns and restarts.
`timescale 1ns / 1ps

module mpd_slice_ingress_tb;

  import mpd_pkg::*;

  localparam real FE_PERIOD_NS = 6.25;
  localparam int  PERIOD_CHOICES = 7;
  localparam real CORE_PERIODS_NS [PERIOD_CHOICES] = '{1.0, 1.0, 1.5, 1.5, 2.0, 2.5, 5.0};
  localparam int  OVERRUN_EDGES = 4;       // core edges from a dropped word to st_overrun
  localparam int  POINTER_FE_EDGES = 3;    // a pop reaches the writer's full flag within these
  localparam longint WATCHDOG_NS = 4_000_000;

  // SETTINGS
  int     seed;
  int     epochs;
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
    if (!$value$plusargs("epochs=%d", epochs)) epochs = 20;
    random_state = seed;
    $display("ingress bench: seed %0d, %0d restarts", seed, epochs);
  end

  // CLOCKS
  // Core edges stay on whole and half nanoseconds and front-end edges on
  // 0.06, 0.31, 0.56 and 0.81, so the two never meet. The core period only
  // changes while a reset pin is low.
  logic clk = 1'b0;
  logic fe_clk = 1'b0;
  real  core_period = 1.0;

  initial begin
    #0.5;
    forever begin
      clk = 1'b1;
      #(core_period / 2.0);
      clk = 1'b0;
      #(core_period / 2.0);
    end
  end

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
  // The reset controller drives the slice's resets as in the top, and the
  // core reset takes the slice's own register.
  logic                rst_n = 1'b0;
  logic                fe_rst_n = 1'b0;
  logic                core_rst_n;
  logic                ingest_rst_n;
  logic [SLICES-1:0]   slice_rst_n;
  logic [SLICES-1:0]   slice_fe_rst_n;
  logic                ingress_rst_n = 1'b0;
  logic [SAMPLE_W-1:0] rx_data = '0;
  logic                rx_valid = 1'b0;
  logic                rx_tag = 1'b0;
  logic                pop = 1'b0;
  logic [SAMPLE_W-1:0] head_data;
  logic                head_tag;
  logic                head_ready;
  logic                fr_new;
  logic                st_overrun;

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

  always @(posedge clk) ingress_rst_n <= slice_rst_n[0];

  mpd_slice_ingress u_ingress (
    .clk        (clk),
    .rst_n      (ingress_rst_n),
    .fe_clk     (fe_clk),
    .fe_rst_n   (slice_fe_rst_n[0]),
    .scan_en    (1'b0),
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

  // WORD RECORD
  // Words are numbered from 1 and carry a scrambled number, so a word that
  // is overwritten or repeated shows in its data. Front-end epochs count
  // the resets of the write side.
  real    sent_time [$];
  int     sent_epoch [$];
  bit     sent_live [$];
  bit     sent_taken [$];
  real    taken_time [$];
  int     word_of_data [int unsigned];
  int     fe_epoch = 0;
  bit     fe_was_running = 1'b0;

  function automatic logic [SAMPLE_W:0] encode(input int word);
    logic [SAMPLE_W-1:0] data;
    data = SAMPLE_W'(word) * 32'h9E37_79B1;
    return {^data, data};
  endfunction

  initial begin
    sent_time.push_back(0.0);
    sent_epoch.push_back(-1);
    sent_live.push_back(1'b0);
    sent_taken.push_back(1'b0);
    taken_time.push_back(0.0);
  end

  // FRONT END
  bit sending = 1'b0;
  int valid_percent = 100;

  always @(negedge fe_clk) begin
    int word;
    if (sending && draw(100) < valid_percent) begin
      word = sent_time.size();
      {rx_tag, rx_data} <= encode(word);
      rx_valid <= 1'b1;
    end else begin
      rx_valid <= 1'b0;
    end
  end

  always @(posedge fe_clk) begin
    if (slice_fe_rst_n[0] === 1'b0 && fe_was_running) fe_epoch++;
    fe_was_running = slice_fe_rst_n[0] === 1'b1;
    if (rx_valid) begin
      word_of_data[rx_data] = sent_time.size();
      sent_time.push_back($realtime);
      sent_epoch.push_back(fe_epoch);
      sent_live.push_back(slice_fe_rst_n[0] === 1'b1);
      sent_taken.push_back(1'b0);
      taken_time.push_back(0.0);
    end
  end

  // READER
  // Like the frame controller and the slice, the reader counts fr_new and
  // pops only announced words, at most one in FRAME_CYCLES edges. It can be
  // held off for a long time.
  bit  hold_off = 1'b1;
  int  waiting = 0;
  int  spacing = 0;
  int  last_taken = 0;
  int  taken_count = 0;
  int  most_waiting = 0;
  real run_start = 0.0;

  always @(posedge clk) begin
    if (ingress_rst_n !== 1'b1) begin
      waiting = 0;
      spacing = 0;
      run_start = $realtime + core_period;
      pop <= 1'b0;
    end else begin
      if (pop) take_head();
      if (fr_new) waiting++;
      if (waiting > most_waiting) most_waiting = waiting;
      if (spacing > 0) spacing--;
      if (!hold_off && waiting > 0 && spacing == 0) begin
        pop <= 1'b1;
        waiting--;
        spacing = FRAME_CYCLES - 1;
      end else begin
        pop <= 1'b0;
      end
    end
  end

  task automatic take_head();
    int word;
    if (head_ready !== 1'b1) begin
      fail("announced word not offered at the head");
      return;
    end
    if ($isunknown({head_tag, head_data}) || !word_of_data.exists(head_data) || encode(word_of_data[head_data]) !== {head_tag, head_data}) begin
      fail($sformatf("head holds %h, tag %b, which the front end never sent", head_data, head_tag));
      return;
    end
    word = word_of_data[head_data];
    if (!sent_live[word]) fail($sformatf("word %0d was sent during a front-end reset and still popped", word));
    if (sent_epoch[word] != fe_epoch) fail($sformatf("word %0d from before a restart popped after it", word));
    if (word <= last_taken) fail($sformatf("word %0d popped after word %0d", word, last_taken));
    sent_taken[word] = 1'b1;
    taken_time[word] = $realtime;
    last_taken = word;
    taken_count++;
  endtask

  // OVERRUN FLAG
  // st_overrun is sticky until the core reset, and clear right after it.
  real overrun_seen = 0.0;
  bit  reset_before = 1'b0;

  always @(posedge clk) begin
    if (reset_before && st_overrun !== 1'b0) fail("st_overrun not cleared by the core reset");
    if (ingress_rst_n === 1'b1 && !reset_before && overrun_seen > 0.0 && st_overrun !== 1'b1) begin
      fail("st_overrun fell without a reset");
    end
    if (ingress_rst_n === 1'b1 && !reset_before && st_overrun === 1'b1 && overrun_seen == 0.0) overrun_seen = $realtime;
    if (ingress_rst_n !== 1'b1) overrun_seen = 0.0;
    reset_before = ingress_rst_n !== 1'b1;
  end

  // FULL AND DROP CHECK
  // After a drain every word of the epoch is either popped or was dropped.
  // The writer sees a pop 2 to 3 front-end periods after it, so its count
  // of words lies between two bounds. A word must be written when even the
  // upper bound shows room, and dropped when even the lower bound is full.
  int  analysed = 1;
  int  accepted_in_epoch = 0;
  int  analysed_epoch = -1;
  real first_drop = 0.0;
  int  dropped_total = 0;
  int  checked_total = 0;
  int  full_total = 0;

  task automatic analyse_drained();
    real pop_times [$];
    for (int word = 1; word < sent_time.size(); word++) begin
      if (sent_epoch[word] == fe_epoch && sent_taken[word]) pop_times.push_back(taken_time[word]);
    end
    pop_times.sort();
    for (int word = analysed; word < sent_time.size(); word++) begin
      int seen_surely;
      int seen_maybe;
      int count_high;
      int count_low;
      if (sent_epoch[word] != analysed_epoch) begin
        analysed_epoch = sent_epoch[word];
        accepted_in_epoch = 0;
        first_drop = 0.0;
      end
      if (!sent_live[word] || sent_epoch[word] != fe_epoch) continue;
      seen_surely = 0;
      seen_maybe = 0;
      foreach (pop_times[i]) begin
        if (pop_times[i] <= sent_time[word] - POINTER_FE_EDGES * FE_PERIOD_NS) seen_surely++;
        if (pop_times[i] <= sent_time[word] - (POINTER_FE_EDGES - 1) * FE_PERIOD_NS) seen_maybe++;
      end
      count_high = accepted_in_epoch - seen_surely;
      count_low = accepted_in_epoch - seen_maybe;
      checked_total++;
      if (count_low >= FIFO_DEPTH) full_total++;
      if (sent_taken[word]) begin
        if (count_low >= FIFO_DEPTH) fail($sformatf("word %0d written into a full FIFO (%0d words held)", word, count_low));
        accepted_in_epoch++;
      end else begin
        if (count_high < FIFO_DEPTH) fail($sformatf("word %0d dropped with at most %0d words held", word, count_high));
        if (first_drop == 0.0) first_drop = sent_time[word];
        dropped_total++;
      end
    end
    analysed = sent_time.size();
    check_overrun_timing();
  endtask

  // The flag may rise only after a drop, and within OVERRUN_EDGES core
  // edges of it, or of the core side leaving reset.
  task automatic check_overrun_timing();
    real limit;
    if (overrun_seen > 0.0 && (first_drop == 0.0 || overrun_seen <= first_drop)) begin
      fail("st_overrun rose before any word was dropped");
    end
    if (first_drop > 0.0) begin
      limit = ((first_drop > run_start) ? first_drop : run_start) + OVERRUN_EDGES * core_period;
      if (overrun_seen == 0.0 && $realtime > limit) fail("a word was dropped and st_overrun stayed low");
      if (overrun_seen > limit) fail($sformatf("st_overrun rose %0.2f ns after the first dropped word", overrun_seen - first_drop));
    end
  endtask

  // STIMULUS
  int core_resets = 0;
  int fe_resets = 0;
  int overflows = 0;
  int first_overflows = 0;

  task automatic wait_fe(input int edges);
    repeat (edges) @(posedge fe_clk);
  endtask

  task automatic drain();
    sending = 1'b0;
    hold_off = 1'b0;
    wait_fe(POINTER_FE_EDGES + 2);
    repeat (OVERRUN_EDGES + 2) @(posedge clk);
    while (waiting > 0 || pop) @(posedge clk);
    repeat (10) @(posedge clk);
    wait_fe(POINTER_FE_EDGES + 2);
    analyse_drained();
  endtask

  // Reader held off and the FIFO empty: the ninth word must be dropped.
  task automatic overflow_then_reset();
    int first;
    real ninth;
    bit overrun_before;
    overrun_before = overrun_seen > 0.0;
    hold_off = 1'b1;
    valid_percent = 100;
    sending = 1'b1;
    first = sent_time.size();
    while (sent_time.size() < first + FIFO_DEPTH + 1) @(posedge fe_clk);
    ninth = sent_time[first + FIFO_DEPTH];
    wait_fe(2 + draw(6));
    while ($realtime < ninth + OVERRUN_EDGES * core_period + 0.1) @(posedge clk);
    if (st_overrun !== 1'b1) fail("FIFO overrun and st_overrun stayed low");
    else if (overrun_before) overflows++;
    else if (overrun_seen <= ninth) fail("st_overrun rose before the FIFO held eight words");
    else first_overflows++;
    hold_off = draw(2);
    restart();
  endtask

  // A pin falls mid-traffic. The core period changes while it is low.
  task automatic restart();
    int kind;
    kind = draw(3);
    if (kind != 1) begin
      #(draw(1000) * 0.0173);
      rst_n = 1'b0;
      core_resets++;
    end
    if (kind != 0) begin
      #(draw(1000) * 0.0119);
      fe_rst_n = 1'b0;
      fe_resets++;
    end
    core_period = CORE_PERIODS_NS[draw(PERIOD_CHOICES)];
    #(10.0 + draw(100) * 0.83);
    rst_n = 1'b1;
    #(draw(100) * 0.29);
    fe_rst_n = 1'b1;
    while (ingress_rst_n === 1'b1) @(posedge clk);
    while (ingress_rst_n !== 1'b1) @(posedge clk);
  endtask

  initial begin
    #(20.0 + draw(100) * 0.1);
    rst_n = 1'b1;
    fe_rst_n = 1'b1;
    while (ingress_rst_n !== 1'b1) @(posedge clk);

    for (int epoch = 0; epoch < epochs; epoch++) begin
      $display("restart %0d: core period %0.1f ns", epoch, core_period);
      drain();
      repeat (draw(2) * (1 + draw(3))) begin
        int segment;
        segment = 100 + draw(300);
        sending = 1'b1;
        valid_percent = (draw(3) == 0) ? 60 + draw(40) : 100;
        while (segment > 0) begin
          int stretch;
          hold_off = !hold_off;
          stretch = hold_off ? 5 + draw(60) : 5 + draw(40);
          segment -= stretch;
          wait_fe(stretch);
        end
        drain();
      end
      overflow_then_reset();
    end
    drain();

    $display("BENCH words %0d, popped %0d, dropped %0d, words sent to a full FIFO %0d of %0d checked",
             sent_time.size() - 1, taken_count, dropped_total, full_total, checked_total);
    $display("BENCH restarts %0d (core pin %0d, front-end pin %0d), overruns %0d after earlier drops and %0d first",
             epochs, core_resets, fe_resets, overflows, first_overflows);
    $display("BENCH most announced words waiting %0d", most_waiting);
    if (dropped_total == 0) fail("no word was dropped");
    if (first_overflows == 0) fail("no overrun came first in its run");
    if (most_waiting < FIFO_DEPTH) fail($sformatf("the reader never saw %0d words waiting", FIFO_DEPTH));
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
