`timescale 1ns / 1ps

module mpd_tb;

  import mpd_pkg::*;

  // CASE FILES
  localparam int MAX_LINES = 24576;
  localparam int MAX_EXPECT = 1024;
  localparam int LINE_W = 280;
  localparam int EXPECT_W = 192;
  localparam real FE_PERIOD_NS = 6.25;
  localparam int LATENCY_LIMIT = 30;
  localparam int DRAIN_LINES = 4000;
  localparam int TAIL_CYCLES = 400;
  localparam int REPLY_LIMIT = 200;

  logic [LINE_W-1:0] stim [MAX_LINES];
  logic [EXPECT_W-1:0] expect_mem [MAX_EXPECT];
  logic [31:0] params [17];

  string test_name;
  real period_ns;
  int lines;
  int expect_count;
  bit ready_random;
  int stall_count;
  int stall_replay [4];
  int stall_beat [4];
  int stall_release [4];

  // EXPECTED TRANSACTIONS
  int ind_count;
  int ind_hyp [MAX_EXPECT];
  int ind_timing [MAX_EXPECT];
  int ind_peak [MAX_EXPECT];
  int ind_line [MAX_EXPECT];

  int rep_count;
  logic [95:0] rep_header [MAX_EXPECT];
  int rep_first [MAX_EXPECT];
  int rep_length [MAX_EXPECT];
  int rep_abort_min [MAX_EXPECT];
  int rep_abort_max [MAX_EXPECT];
  int rep_ending [MAX_EXPECT];
  bit rep_figure [MAX_EXPECT];

  int reply_count;
  logic [31:0] reply_word [MAX_EXPECT];
  logic [31:0] reply_alternative [MAX_EXPECT];
  int reply_class [MAX_EXPECT];
  int reply_line [MAX_EXPECT];
  int group_min;
  int group_max;

  // DUT PORTS
  logic clk = 1'b0;
  logic fe_clk = 1'b0;
  logic rst_n = 1'b0;
  logic fe_rst_n = 1'b0;
  logic [255:0] rx_data = '0;
  logic [7:0] rx_valid = '0;
  logic [7:0] rx_tag = '0;
  logic [255:0] rp_data;
  logic [1:0] rp_tag;
  logic rp_last;
  logic rp_valid;
  logic rp_ready = 1'b0;
  logic sr_detect;
  logic [2:0] sr_hyp;
  logic [9:0] sr_timing;
  logic sr_cca_hold = 1'b0;
  logic scan_en = 1'b0;
  logic [TOP_CHAINS-1:0] scan_in = '0;
  logic [TOP_CHAINS-1:0] scan_out;

  mpd_top dut (
    .clk         (clk),
    .fe_clk      (fe_clk),
    .rst_n       (rst_n),
    .fe_rst_n    (fe_rst_n),
    .rx_data     (rx_data),
    .rx_valid    (rx_valid),
    .rx_tag      (rx_tag),
    .rp_data     (rp_data),
    .rp_tag      (rp_tag),
    .rp_last     (rp_last),
    .rp_valid    (rp_valid),
    .rp_ready    (rp_ready),
    .sr_detect   (sr_detect),
    .sr_hyp      (sr_hyp),
    .sr_timing   (sr_timing),
    .sr_cca_hold (sr_cca_hold),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ERRORS
  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL: %s (at %0t)", message, $realtime);
    $error("%s", message);
  endfunction

  // SETUP
  initial begin
    string path;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    path = {"tests/cases/", test_name, "/"};
    for (int i = 0; i < 17; i++) params[i] = 'x;
    $readmemh({path, "params.hex"}, params);
    // A missing file leaves the words unknown, or zero in a two-state
    // simulator, and either must end the run as a failure.
    if ($isunknown(params[0]) || $isunknown(params[16]) || params[0] == 0) begin
      fail({"cannot read the case files of ", test_name});
      $finish;
    end
    lines = int'(params[0]);
    ready_random = params[1][0];
    stall_count = int'(params[2]);
    for (int i = 0; i < 4; i++) begin
      stall_replay[i] = int'(params[4 + 3 * i]);
      stall_beat[i] = int'(params[5 + 3 * i]);
      stall_release[i] = int'(params[6 + 3 * i]);
    end
    expect_count = int'(params[16]);
    if (lines > MAX_LINES || expect_count > MAX_EXPECT || stall_count > 4) begin
      fail("case is larger than the bench arrays");
      $finish;
    end
    $readmemh({path, "stim.hex"}, stim, 0, lines - 1);
    if (expect_count > 0) $readmemh({path, "expect.hex"}, expect_mem, 0, expect_count - 1);
    split_expectations();
    $display("case %s: %0d lines, %0d indications, %0d replays, %0d replies, core period %0.3f ns",
             test_name, lines, ind_count, rep_count, reply_count, period_ns);
  end

  function automatic void split_expectations();
    ind_count = 0;
    rep_count = 0;
    reply_count = 0;
    group_min = 0;
    group_max = 0;
    for (int i = 0; i < expect_count; i++) begin
      logic [EXPECT_W-1:0] e;
      e = expect_mem[i];
      case (e[191:188])
        4'd1: begin
          ind_hyp[ind_count] = int'(e[2:0]);
          ind_timing[ind_count] = int'(e[25:16]);
          ind_peak[ind_count] = int'(e[95:64]);
          ind_line[ind_count] = int'(e[127:96]);
          ind_count++;
        end
        4'd2: begin
          rep_header[rep_count] = e[95:0];
          rep_length[rep_count] = int'(e[63:48]);
          rep_first[rep_count] = int'(e[127:96]);
          rep_abort_min[rep_count] = int'(e[143:128]);
          rep_abort_max[rep_count] = int'(e[159:144]);
          rep_ending[rep_count] = int'(e[163:160]);
          rep_figure[rep_count] = e[164];
          rep_count++;
        end
        4'd3: begin
          reply_word[reply_count] = e[31:0];
          reply_alternative[reply_count] = e[95:64];
          reply_class[reply_count] = int'(e[35:32]);
          reply_line[reply_count] = int'(e[127:96]);
          if (e[35:32] == 4'd1) begin
            group_min = int'(e[143:128]);
            group_max = int'(e[159:144]);
          end
          reply_count++;
        end
        default: fail($sformatf("unknown transaction kind in line %0d of expect.hex", i));
      endcase
    end
  endfunction

  // CLOCKS
  // The front-end clock starts 0.3 core periods late, so its edges fall at
  // 0.05, 0.3, 0.55 and 0.8 of a core period and never meet a core edge.
  initial begin
    #0.001;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #0.001;
    #(0.3 * period_ns);
    forever begin
      fe_clk = 1'b1;
      #(FE_PERIOD_NS / 2.0);
      fe_clk = 1'b0;
      #(FE_PERIOD_NS / 2.0);
    end
  end

  // CORE CYCLE COUNT
  longint cycle = 0;

  // STIMULUS
  int line_index = 0;
  longint edge_cycle [MAX_LINES];
  logic [LINE_W-1:0] current_line;

  task automatic drive_line(input int index);
    if (index < lines) current_line = stim[index];
    else begin
      current_line = '0;
      current_line[279:272] = stim[lines - 1][279:272] & 8'h03;
    end
    // The words change by non-blocking assignment, after every process of
    // the falling edge has read them, so that a register clocked on the
    // falling edge holds the previous line.
    rx_data <= current_line[255:0];
    rx_valid <= current_line[263:256];
    rx_tag <= current_line[271:264];
    rst_n = current_line[272];
    fe_rst_n = current_line[273];
    sr_cca_hold = current_line[274];
  endtask

  initial begin
    #0.0005;
    drive_line(0);
  end

  always @(posedge fe_clk) begin
    if (line_index < MAX_LINES) edge_cycle[line_index] = cycle;
    line_index = line_index + 1;
  end

  always @(negedge fe_clk) drive_line(line_index);

  // READY
  logic [15:0] lfsr = 16'hACE1;
  bit stall_active = 1'b0;
  int stall_until = 0;

  always @(negedge clk) begin
    logic ready;
    lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    if (stall_active && line_index >= stall_until) stall_active = 1'b0;
    ready = ready_random ? (lfsr[0] | lfsr[1]) : 1'b1;
    if (stall_active) ready = 1'b0;
    rp_ready = ready;
  end

  // RESET TRACKING
  int core_low_cycles = 0;
  int any_low_cycles = 0;
  int core_high_cycles = 0;
  bit reset_acted = 1'b0;

  task automatic track_resets();
    core_low_cycles = rst_n ? 0 : core_low_cycles + 1;
    core_high_cycles = rst_n ? core_high_cycles + 1 : 0;
    any_low_cycles = (rst_n && fe_rst_n) ? 0 : any_low_cycles + 1;
    if (core_low_cycles >= 16) reset_acted = 1'b1;
  endtask

  // UNKNOWN OUTPUTS
  // Only a four-state simulator can see these, and only from a start with
  // every register unknown. The first ten are printed, the rest counted.
  int unknown_seen = 0;

  task automatic report_unknown(input string message);
    if (unknown_seen < 10) fail(message);
    else errors++;
    unknown_seen++;
  endtask

  task automatic check_unknown();
    if (reset_acted) begin
      if ($isunknown({rp_valid, rp_tag, rp_last, sr_detect, sr_hyp, sr_timing, scan_out}))
        report_unknown($sformatf("unknown control output after reset: rp_valid %b rp_tag %b rp_last %b sr_detect %b sr_hyp %b sr_timing %b scan_out %b",
                                 rp_valid, rp_tag, rp_last, sr_detect, sr_hyp, sr_timing, scan_out));
      if (rp_valid === 1'b1 && $isunknown(rp_data))
        report_unknown("unknown value on an offered replay beat");
    end
  endtask

  // RESET BEHAVIOUR AT THE PORTS
  task automatic check_reset_outputs();
    if (!reset_acted) return;
    if (core_low_cycles >= 2 && rp_valid !== 1'b0) fail("rp_valid high under core reset");
    if (core_low_cycles >= 3 && (sr_hyp !== 3'd0 || sr_timing !== 10'd0))
      fail("sr_hyp or sr_timing not cleared by core reset");
    if (any_low_cycles >= 4 && sr_detect !== 1'b0) fail("sr_detect high while a reset pin is low");
  endtask

  // PORT BETWEEN BEATS
  // While rp_valid is low the port shows the last beat offered. A core reset
  // sets rp_tag and rp_last to 0 and leaves rp_data free until the next beat.
  // A falling rst_n can cut a beat that no edge has sampled yet, so nothing
  // is checked while the pin is low.
  logic [1:0] idle_tag = TAG_SAMPLE;
  logic idle_last = 1'b0;
  logic [255:0] idle_data;
  bit idle_data_known = 1'b0;

  task automatic check_idle_port();
    if (reset_acted && rst_n === 1'b1 && rp_valid === 1'b0) begin
      if (rp_tag !== idle_tag || rp_last !== idle_last)
        fail($sformatf("rp_tag %0d rp_last %b between beats, expected %0d %b", rp_tag, rp_last, idle_tag,
                       idle_last));
      if (idle_data_known && rp_data !== idle_data) fail("rp_data changed between beats");
    end
    if (rp_valid === 1'b1) begin
      idle_tag = rp_tag;
      idle_last = rp_last;
      idle_data = rp_data;
      idle_data_known = 1'b1;
    end
    if (rst_n !== 1'b1) begin
      idle_tag = TAG_SAMPLE;
      idle_last = 1'b0;
      idle_data_known = 1'b0;
    end
  endtask

  // VALID/READY RULE
  property beat_holds;
    @(posedge clk) disable iff (!rst_n)
    (rp_valid && !rp_ready) |=> (rp_valid && $stable(rp_data) && $stable(rp_tag) && $stable(rp_last));
  endproperty

  assert property (beat_holds)
    else fail("an offered beat changed or left before it was taken");

  // INDICATIONS
  int ind_seen = 0;
  int latency_max = -1;
  logic [2:0] last_hyp = '0;
  logic [9:0] last_timing = '0;
  bit last_detect = 1'b0;

  task automatic check_indication();
    if (reset_acted && core_low_cycles == 0 && core_high_cycles > 4) begin
      if (sr_detect === 1'b1) begin
        if (last_detect) fail("sr_detect high for more than one cycle");
        if (ind_seen >= ind_count) begin
          fail($sformatf("unexpected indication h%0d timing %0d", sr_hyp, sr_timing));
        end else begin
          int latency;
          if (sr_hyp !== ind_hyp[ind_seen][2:0] || sr_timing !== ind_timing[ind_seen][9:0])
            fail($sformatf("indication %0d: h%0d timing %0d, expected h%0d timing %0d (peak %0d)",
                           ind_seen, sr_hyp, sr_timing, ind_hyp[ind_seen], ind_timing[ind_seen],
                           ind_peak[ind_seen]));
          // The pointer shows the word at the second core edge after the
          // front-end edge that wrote it. cycle still holds the count of the
          // previous edge, the one that set sr_detect.
          latency = int'(cycle - (edge_cycle[ind_line[ind_seen]] + 2));
          if (latency > latency_max) latency_max = latency;
          if (latency > LATENCY_LIMIT)
            fail($sformatf("indication %0d after %0d core cycles", ind_seen, latency));
        end
        ind_seen++;
      end else if (sr_hyp !== last_hyp || sr_timing !== last_timing) begin
        fail("sr_hyp or sr_timing changed without sr_detect");
      end
    end
    last_detect = (sr_detect === 1'b1);
    last_hyp = sr_hyp;
    last_timing = sr_timing;
  endtask

  // REPLAY AND REPLY BEATS
  int rep_seen = 0;
  bit in_replay = 1'b0;
  bit vanished = 1'b0;
  int vanished_samples = 0;
  int samples = 0;
  int sample_line = 0;
  longint first_sample_cycle = 0;
  longint last_sample_cycle = 0;
  int replies_between = 0;
  bit ready_steady = 1'b1;
  int replay_cycles = -1;

  int reply_seen = 0;
  int group_taken = 0;
  int group_dropped = 0;
  bit group_closed = 1'b0;

  function automatic logic [255:0] sample_beat(input int index);
    logic [255:0] beat;
    beat = stim[index][255:0];
    for (int a = 0; a < 8; a++)
      if (stim[index][264 + a]) beat[32 * a +: 32] = 32'd0;
    return beat;
  endfunction

  function automatic int next_valid(input int index);
    int j;
    j = index;
    while (j < lines && stim[j][263:256] == 8'd0) j++;
    return j;
  endfunction

  task automatic end_replay();
    in_replay = 1'b0;
    rep_seen++;
  endtask

  task automatic take_reply(input logic [31:0] word);
    logic [31:0] expected;
    while (reply_seen < reply_count && reply_class[reply_seen] == 1 &&
           (group_closed || word !== reply_word[reply_seen])) begin
      group_closed = 1'b1;
      group_dropped++;
      reply_seen++;
    end
    if (reply_seen >= reply_count) begin
      fail($sformatf("unexpected reply %08h", word));
      return;
    end
    expected = reply_word[reply_seen];
    case (reply_class[reply_seen])
      1: group_taken++;
      2: expected[15:8] = (int'(expected[15:8]) + group_dropped > 255) ? 8'hFF : expected[15:8] + 8'(group_dropped);
      3: if (group_dropped > 0) expected[3] = 1'b1;
      4: if (word === reply_alternative[reply_seen]) expected = reply_alternative[reply_seen];
      default: ;
    endcase
    if (word !== expected)
      fail($sformatf("reply %0d (read on line %0d): %08h, expected %08h", reply_seen,
                     reply_line[reply_seen], word, expected));
    // A reply goes before the next header or sample beat, so without a stall
    // it leaves within a few frames of its read.
    if (stall_count == 0 && cycle - edge_cycle[reply_line[reply_seen]] > REPLY_LIMIT)
      fail($sformatf("reply %0d left %0d cycles after its read", reply_seen,
                     cycle - edge_cycle[reply_line[reply_seen]]));
    reply_seen++;
  endtask

  task automatic take_sample(input logic [255:0] data, input logic last);
    logic [255:0] expected;
    if (!in_replay) begin
      fail("sample beat outside a replay");
      return;
    end
    sample_line = next_valid(sample_line);
    expected = sample_beat(sample_line);
    if (data !== expected)
      fail($sformatf("replay %0d sample %0d (line %0d): got %064h, expected %064h", rep_seen, samples,
                     sample_line, data, expected));
    if (last !== (samples == rep_length[rep_seen] - 1))
      fail($sformatf("replay %0d sample %0d: rp_last %b", rep_seen, samples, last));
    if (samples > 0 && !ready_random && ready_steady && cycle - last_sample_cycle - 1 != longint'(replies_between))
      fail($sformatf("replay %0d sample %0d: gap of %0d cycles with rp_ready high and %0d replies",
                     rep_seen, samples, cycle - last_sample_cycle - 1, replies_between));
    if (samples == 0) first_sample_cycle = cycle;
    last_sample_cycle = cycle;
    replies_between = 0;
    ready_steady = 1'b1;
    sample_line++;
    samples++;
    for (int i = 0; i < stall_count; i++)
      if (stall_replay[i] == rep_seen && stall_beat[i] == samples) begin
        stall_active = 1'b1;
        stall_until = stall_release[i];
      end
    if (samples == rep_length[rep_seen]) begin
      if (rep_ending[rep_seen] == 1)
        fail($sformatf("replay %0d completed where an abort was required", rep_seen));
      if (rep_figure[rep_seen]) replay_cycles = int'(last_sample_cycle - first_sample_cycle + 1);
      end_replay();
    end
  endtask

  task automatic check_beats();
    if (in_replay && rp_ready !== 1'b1) ready_steady = 1'b0;
    if (core_low_cycles > 0 && in_replay) begin
      if (rep_ending[rep_seen] != 2)
        fail($sformatf("core reset cut replay %0d, which the model expected to end otherwise", rep_seen));
      vanished = 1'b1;
      vanished_samples = samples;
      end_replay();
    end
    if (core_low_cycles == 0 && rp_valid === 1'b1 && rp_ready === 1'b1) begin
      case (rp_tag)
        TAG_REPLY: begin
          if (rp_last !== 1'b1 || rp_data[255:32] !== '0) fail("malformed reply beat");
          take_reply(rp_data[31:0]);
          if (in_replay) replies_between++;
        end
        TAG_HEADER: begin
          if (in_replay) fail($sformatf("header while replay %0d still runs", rep_seen));
          vanished = 1'b0;
          if (rep_seen >= rep_count) begin
            fail($sformatf("unexpected replay header %024h", rp_data[95:0]));
          end else begin
            if (rp_data[95:0] !== rep_header[rep_seen] || rp_data[255:96] !== '0 || rp_last !== 1'b0)
              fail($sformatf("replay %0d header %024h, expected %024h", rep_seen, rp_data[95:0],
                             rep_header[rep_seen]));
            in_replay = 1'b1;
            samples = 0;
            sample_line = rep_first[rep_seen];
            replies_between = 0;
          end
        end
        TAG_SAMPLE: take_sample(rp_data, rp_last);
        TAG_ABORT: begin
          if (rp_last !== 1'b1 || rp_data[255:16] !== '0) fail("malformed abort beat");
          if (in_replay) begin
            if (rep_ending[rep_seen] == 0)
              fail($sformatf("replay %0d aborted after %0d samples", rep_seen, samples));
            else if (int'(rp_data[15:0]) != samples || samples < rep_abort_min[rep_seen] ||
                     samples > rep_abort_max[rep_seen])
              fail($sformatf("replay %0d abort counts %0d after %0d samples, allowed %0d to %0d", rep_seen,
                             rp_data[15:0], samples, rep_abort_min[rep_seen], rep_abort_max[rep_seen]));
            end_replay();
          end else if (vanished) begin
            if (int'(rp_data[15:0]) != vanished_samples)
              fail($sformatf("abort after a core reset counts %0d, %0d samples were sent", rp_data[15:0],
                             vanished_samples));
            vanished = 1'b0;
          end else begin
            fail("abort beat outside a replay");
          end
        end
        default: fail("unknown rp_tag");
      endcase
    end
  endtask

  // A stall with a count of zero lowers rp_ready at the indication that
  // opens its replay, so the header waits on the port behind it.
  task automatic stall_at_indication();
    for (int i = 0; i < stall_count; i++)
      if (stall_replay[i] == rep_seen && stall_beat[i] == 0 && !stall_active) begin
        stall_active = 1'b1;
        stall_until = stall_release[i];
      end
  endtask

  // MONITOR
  // One process samples every output at the core edge, so the checks see
  // the reset counters of this edge and the count of the previous one.
  always @(posedge clk) begin
    track_resets();
    check_unknown();
    check_reset_outputs();
    check_idle_port();
    check_indication();
    check_beats();
    if (last_detect && !in_replay) stall_at_indication();
    cycle = cycle + 1;
  end

  // END OF RUN
  function automatic bit all_seen();
    int pending;
    pending = 0;
    for (int i = reply_seen; i < reply_count; i++)
      if (reply_class[i] != 1) pending++;
    return ind_seen >= ind_count && rep_seen >= rep_count && !in_replay && pending == 0;
  endfunction

  task automatic finish_run();
    while (reply_seen < reply_count && reply_class[reply_seen] == 1) begin
      group_dropped++;
      reply_seen++;
    end
    if (ind_seen != ind_count) fail($sformatf("%0d of %0d indications seen", ind_seen, ind_count));
    if (rep_seen != rep_count || in_replay) fail($sformatf("%0d of %0d replays finished", rep_seen, rep_count));
    if (reply_seen != reply_count) fail($sformatf("%0d of %0d replies seen", reply_seen, reply_count));
    if (group_max > 0 && (group_taken < group_min || group_taken > group_max))
      fail($sformatf("%0d replies of the full-queue group arrived, allowed %0d to %0d", group_taken, group_min,
                     group_max));
    if (replay_cycles >= 0) $display("FIGURE replay_cycles %0d", replay_cycles);
    if (latency_max >= 0) $display("FIGURE indication_latency %0d", latency_max);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  initial begin
    longint deadline;
    wait (lines > 0);
    wait (line_index >= lines);
    deadline = cycle + longint'(real'(DRAIN_LINES) * FE_PERIOD_NS / period_ns);
    while (!all_seen() && cycle < deadline) @(posedge clk);
    repeat (TAIL_CYCLES) @(posedge clk);
    finish_run();
  end

  // WATCHDOG
  initial begin
    wait (lines > 0);
    #(real'(lines + DRAIN_LINES + 2000) * FE_PERIOD_NS);
    fail("watchdog expired");
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
