// Delay stream of the history, holding its current word and the next one.
module mpd_slice_stream #(
  parameter logic [9:0] START_WORD = '0,   // next word to fetch after an ingest restart
  parameter logic [1:0] ADVANCE_LANE = '0  // lane of the new sample at which the stream moves on
) (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,
  input  logic           pop,            // a sample is popped at the next edge
  input  logic [1:0]     pop_lane,       // its lane
  input  logic           grant,          // the fetch of next_word is issued at the next edge
  input  logic           fill,           // fill_data holds next_word
  input  logic [127:0]   fill_data,
  output logic           pending,
  output logic [9:0]     next_word,
  output logic [159:0]   window,         // current word, then lane 0 of the next
  output logic           current_valid,
  output logic           next_valid
);

  logic         advance;
  logic         current_clk;
  logic         next_clk;
  logic [127:0] current_word;
  logic [127:0] next_word_data;

  assign advance = pop && pop_lane == ADVANCE_LANE;

  // WORDS
  mpd_clock_gate u_current_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gclk        (current_clk)
  );

  mpd_clock_gate u_next_gate (
    .clk         (clk),
    .enable      (fill),
    .test_enable (scan_en),
    .gclk        (next_clk)
  );

  always_ff @(posedge current_clk) begin
    current_word <= next_word_data;
  end

  always_ff @(posedge next_clk) begin
    next_word_data <= fill_data;
  end

  assign window = {next_word_data[31:0], current_word};

  // FETCH STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b1;
      next_word <= START_WORD;
      current_valid <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      if (advance) begin
        pending <= 1'b1;
        next_word <= next_word + 1'b1;
        current_valid <= next_valid;
        next_valid <= 1'b0;
      end else begin
        if (grant) begin
          pending <= 1'b0;
        end
        if (fill) begin
          next_valid <= 1'b1;
        end
      end
    end
  end

endmodule
