// Finds the metric's peaks, confirms them one symbol later and raises the indication.
module mpd_sequencer
  import mpd_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,            // search reset, low on an ingest or core reset
  input  logic                        scan_en,
  input  logic [HYPS:0]               slot_read,        // one-hot slot in the read stage, bit HYPS is the end of the frame
  input  logic [HYPS:0]               slot_decide,      // one-hot slot in the decision stage
  input  logic [HYPS-1:0]             slot_vector,      // slot held in the combiner's output register
  input  logic                        frame_restart,    // the read stage's frame is disabled or held
  input  logic [23:0]                 threshold,        // THRESHOLD of that frame
  input  logic signed [ROUNDED_W-1:0] rounded,
  output logic                        vector_load,
  output logic                        vector_capture,
  output logic                        indicate,
  output logic [2:0]                  indicate_hyp,
  output logic [9:0]                  indicate_timing,
  output logic [31:0]                 indicate_peak
);

  localparam logic signed [METRIC_W-1:0] METRIC_MAX = {1'b0, {(METRIC_W - 1){1'b1}}};
  localparam logic signed [METRIC_W-1:0] METRIC_MIN = {1'b1, {(METRIC_W - 1){1'b0}}};

  // HYPOTHESIS CONSTANTS
  // The first peak is declared in the frame that is L frames after it, so
  // the age counted before that frame reaches L - 1.
  function automatic logic [8:0] declare_age_of(input logic [HYPS-1:0] hyp);
    logic [8:0] value;
    value = '0;
    for (int h = 0; h < HYPS; h++) begin
      if (hyp[h]) value = value | 9'(WINDOW[h] - 1);
    end
    return value;
  endfunction

  function automatic logic [8:0] half_window_of(input logic [HYPS-1:0] hyp);
    logic [8:0] value;
    value = '0;
    for (int h = 0; h < HYPS; h++) begin
      if (hyp[h]) value = value | 9'(WINDOW[h] / 2);
    end
    return value;
  endfunction

  // Frames from the one after a first peak is declared to the last of its
  // window. The first peak lies exactly L frames before its declaration, so
  // the window's last frame is N + L/4 frames after it.
  function automatic logic [11:0] window_length_of(input logic [HYPS-1:0] hyp);
    logic [11:0] value;
    value = '0;
    for (int h = 0; h < HYPS; h++) begin
      if (hyp[h]) value = value | 12'(LAG[h] + WINDOW[h] / 4 - 1);
    end
    return value;
  endfunction

  function automatic logic [2:0] encode(input logic [HYPS-1:0] hyp);
    logic [2:0] value;
    value = '0;
    for (int h = 0; h < HYPS; h++) begin
      if (hyp[h]) value = value | 3'(h);
    end
    return value;
  endfunction

  // SEARCH STATE
  logic                       winner_valid;
  logic [HYPS-1:0]            winner_hyp;
  logic signed [METRIC_W-1:0] winner;
  logic [HYPS-1:0]            armed;
  logic                       took;             // a take in the frame now being decided
  logic [8:0]                 winner_age;       // frames after the last take, up to the frame before the read stage's

  // PEAK AND CONFIRMATION STATE
  logic                       searching;
  logic [HYPS-1:0]            candidate;
  logic [11:0]                window_count;     // frames from the read stage's frame to the window's last
  logic signed [METRIC_W-1:0] peak_value;       // the winner's peak, or the candidate's in a window
  logic [31:0]                peak_sample;
  logic [8:0]                 peak_timing;      // window_count at the candidate's peak
  logic [31:0]                frame_count;      // sample index of the frame in the read stage

  // DECISION STAGE REGISTERS
  logic signed [METRIC_W-1:0] decide_metric;
  logic                       decide_challenge;
  logic                       decide_defend;
  logic                       decide_update;
  logic                       decide_close;
  logic                       decide_confirmed;
  logic                       decide_declare;

  logic declaring;
  logic take;

  // SATURATION
  logic                       overflow;
  logic signed [METRIC_W-1:0] metric;

  assign overflow = rounded[ROUNDED_W-1:METRIC_W-1] != {(ROUNDED_W - METRIC_W + 1){rounded[METRIC_W-1]}};
  assign metric = overflow ? (rounded[ROUNDED_W-1] ? METRIC_MIN : METRIC_MAX) : rounded[METRIC_W-1:0];

  // COMPARES
  // They use the unsaturated value, which gives the same result as the
  // saturated one once a compare with the largest value is excluded.
  logic signed [METRIC_W-1:0] threshold_value;
  logic                       above_threshold;
  logic                       below_threshold;
  logic                       above_peak;
  logic                       peak_above_threshold;

  assign threshold_value = {threshold, 8'hFF};
  assign above_threshold = (rounded > ROUNDED_W'(threshold_value)) && (threshold_value != METRIC_MAX);
  assign below_threshold = rounded < ROUNDED_W'(threshold_value);
  assign above_peak = (rounded > ROUNDED_W'(peak_value)) && (peak_value != METRIC_MAX);
  assign peak_above_threshold = peak_value > threshold_value;

  // SLOT STATE
  logic [HYPS-1:0] read_hyp;
  logic            read_end;
  logic            restart;
  logic            search_slot;
  logic            slot_armed;
  logic            arm;
  logic            contend;
  logic            confirm_slot;

  assign read_hyp = slot_read[HYPS-1:0];
  assign read_end = slot_read[HYPS];
  assign restart = frame_restart && (|slot_read);

  // A window closing in the decision stage restarts the search before this
  // slot, and a first peak being declared there leaves this slot idle.
  assign search_slot = (|read_hyp) && !frame_restart && (searching || decide_close) && !declaring;
  assign slot_armed = (|(armed & read_hyp)) && !decide_close;
  assign arm = search_slot && !slot_armed && below_threshold;
  assign contend = search_slot && slot_armed;
  assign confirm_slot = (|(candidate & read_hyp)) && !frame_restart && !searching && !decide_close && !declaring;

  // CONFIRMATION WINDOW
  logic [8:0] half_window;
  logic       peak_inside;
  logic       update;
  logic       close;
  logic       confirmed;

  assign half_window = half_window_of(candidate);
  assign peak_inside = (peak_timing != '0) && (peak_timing < half_window);
  assign update = confirm_slot && (window_count <= 12'(half_window)) && above_peak;
  assign close = confirm_slot && (window_count == '0);
  assign confirmed = close && !above_peak && peak_above_threshold && peak_inside;

  // FIRST PEAK
  logic declare_ready;

  assign declare_ready = read_end && !frame_restart && searching && (winner_age >= declare_age_of(winner_hyp));

  // READ STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decide_challenge <= 1'b0;
      decide_defend <= 1'b0;
      decide_update <= 1'b0;
      decide_close <= 1'b0;
      decide_confirmed <= 1'b0;
      decide_declare <= 1'b0;
    end else begin
      decide_challenge <= contend && above_threshold;
      decide_defend <= contend && above_peak;
      decide_update <= update;
      decide_close <= close;
      decide_confirmed <= confirmed;
      decide_declare <= declare_ready;
    end
  end

  always_ff @(posedge clk) begin
    decide_metric <= metric;
  end

  // WINNER LOOP
  // The winner's value feeds this compare and nothing else, and the metric
  // register feeds its data input directly, so the loop is one compare deep.
  logic is_winner;
  logic beats_winner;
  logic winner_clk;

  assign is_winner = winner_valid && (|(winner_hyp & slot_decide[HYPS-1:0]));
  assign beats_winner = decide_metric > winner;
  assign take = is_winner ? decide_defend : (decide_challenge && (!winner_valid || beats_winner));

  mpd_clock_gate u_winner_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gclk        (winner_clk)
  );

  always_ff @(posedge winner_clk) begin
    winner <= decide_metric;
  end

  // FRAME END
  assign declaring = slot_decide[HYPS] && decide_declare && winner_valid && !took;

  // SEARCH AND CONFIRMATION CONTROL
  logic clear;

  assign clear = restart || decide_close;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      winner_valid <= 1'b0;
      winner_hyp <= '0;
      armed <= '0;
      took <= 1'b0;
      searching <= 1'b1;
      candidate <= '0;
      frame_count <= '0;
      winner_age <= '0;
      window_count <= '0;
    end else begin
      if (clear) begin
        winner_valid <= 1'b0;
      end else if (take) begin
        winner_valid <= 1'b1;
      end

      if (take) begin
        winner_hyp <= slot_decide[HYPS-1:0];
      end

      for (int h = 0; h < HYPS; h++) begin
        if (arm && read_hyp[h]) begin
          armed[h] <= 1'b1;
        end else if (clear) begin
          armed[h] <= 1'b0;
        end
      end

      if (slot_decide[HYPS]) begin
        took <= 1'b0;
      end else if (take) begin
        took <= 1'b1;
      end

      if (clear) begin
        searching <= 1'b1;
      end else if (declaring) begin
        searching <= 1'b0;
      end

      if (declaring) begin
        candidate <= winner_hyp;
      end

      if (read_end) begin
        frame_count <= frame_count + 32'd1;
      end

      if (slot_decide[HYPS]) begin
        if (took) begin
          winner_age <= '0;
        end else if (winner_age != '1) begin
          winner_age <= winner_age + 9'd1;
        end
      end

      if (declaring) begin
        window_count <= window_length_of(winner_hyp);
      end else if (read_end && !searching) begin
        window_count <= window_count - 12'd1;
      end
    end
  end

  // PEAK
  logic peak_enable;
  logic peak_clk;

  assign peak_enable = take || decide_update || declaring || !rst_n;

  mpd_clock_gate u_peak_gate (
    .clk         (clk),
    .enable      (peak_enable),
    .test_enable (scan_en),
    .gclk        (peak_clk)
  );

  always_ff @(posedge peak_clk) begin
    if (declaring || !rst_n) begin
      peak_value <= METRIC_MIN;
    end else begin
      peak_value <= decide_metric;
    end
    peak_sample <= frame_count;
    peak_timing <= window_count[8:0];
  end

  // OUTPUTS
  assign vector_load = !searching && (|(candidate & slot_vector));
  assign vector_capture = decide_update;
  assign indicate = decide_confirmed;
  assign indicate_hyp = encode(candidate);
  assign indicate_timing = {1'b0, peak_timing};
  assign indicate_peak = peak_sample;

endmodule
