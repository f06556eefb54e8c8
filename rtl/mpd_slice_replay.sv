// Replay read path of the history, with a fixed latency and a one-word cache.
module mpd_slice_replay
  import mpd_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   hr_req,
  input  logic [HIST_ADDR_W-1:0] hr_addr,
  output logic                   hr_valid,
  output logic [SAMPLE_W-1:0]    hr_data,
  output logic                   read,          // the bank of read_word is read at the next edge
  output logic [9:0]             read_word,
  input  logic                   write_grant,
  input  logic [9:0]             write_word,
  input  logic [127:0]           bank_data [4]
);

  // REQUEST REGISTER
  logic                   request;
  logic [HIST_ADDR_W-1:0] address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else begin
      request <= hr_req;
    end
  end

  always_ff @(posedge clk) begin
    address <= hr_addr;
  end

  // WORD CACHE TAG
  // Consecutive requests to one word read the bank once, which leaves the
  // banks free for the prefetches. A write to the cached word drops the tag.
  logic       cache_valid;
  logic [9:0] cache_word;
  logic       hit;

  assign read_word = address[HIST_ADDR_W-1:2];
  assign hit = cache_valid && cache_word == read_word;
  assign read = request && !hit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cache_valid <= 1'b0;
    end else if (read) begin
      cache_valid <= 1'b1;
    end else if (write_grant && write_word == cache_word) begin
      cache_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      cache_word <= read_word;
    end
  end

  // BANK ACCESS
  logic       issued;
  logic       issued_hit;
  logic [1:0] issued_bank;
  logic [1:0] issued_lane;
  logic       returned;
  logic       returned_hit;
  logic [1:0] returned_bank;
  logic [1:0] returned_lane;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued <= 1'b0;
      returned <= 1'b0;
    end else begin
      issued <= request;
      returned <= issued;
    end
  end

  always_ff @(posedge clk) begin
    issued_hit <= hit;
    issued_bank <= read_word[1:0];
    issued_lane <= address[1:0];
    returned_hit <= issued_hit;
    returned_bank <= issued_bank;
    returned_lane <= issued_lane;
  end

  // LANE SELECT
  logic [127:0]        cache_data;
  logic [127:0]        source;
  logic [SAMPLE_W-1:0] selected;
  logic                cache_clk;
  logic                select_clk;
  logic                output_clk;
  logic                selected_valid;

  assign source = returned_hit ? cache_data : bank_data[returned_bank];
  assign selected = source[returned_lane * SAMPLE_W +: SAMPLE_W];

  mpd_clock_gate u_cache_gate (
    .clk         (clk),
    .enable      (returned && !returned_hit),
    .test_enable (scan_en),
    .gclk        (cache_clk)
  );

  always_ff @(posedge cache_clk) begin
    cache_data <= bank_data[returned_bank];
  end

  mpd_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (returned),
    .test_enable (scan_en),
    .gclk        (select_clk)
  );

  logic [SAMPLE_W-1:0] selected_data;

  always_ff @(posedge select_clk) begin
    selected_data <= selected;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      selected_valid <= 1'b0;
      hr_valid <= 1'b0;
    end else begin
      selected_valid <= returned;
      hr_valid <= selected_valid;
    end
  end

  // OUTPUT REGISTER
  mpd_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (selected_valid || !rst_n),
    .test_enable (scan_en),
    .gclk        (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (!rst_n) begin
      hr_data <= '0;
    end else begin
      hr_data <= selected_data;
    end
  end

endmodule
