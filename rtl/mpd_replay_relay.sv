// Halfway register stage between the replay at the east edge and one slice.
module mpd_replay_relay
  import mpd_pkg::*;
(
  input  logic                   clk,
  input  logic                   core_rst_n,
  input  logic                   scan_en,
  input  logic                   request,
  input  logic [HIST_ADDR_W-1:0] address,
  output logic                   hr_req,          // to the slice
  output logic [HIST_ADDR_W-1:0] hr_addr,         // to the slice
  input  logic                   hr_valid,        // from the slice
  input  logic [SAMPLE_W-1:0]    hr_data,         // from the slice
  output logic                   return_valid,
  output logic [SAMPLE_W-1:0]    return_data
);

  logic data_gclk;

  // REQUEST
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      hr_req <= 1'b0;
      hr_addr <= '0;
    end else begin
      hr_req <= request;
      hr_addr <= address;
    end
  end

  // RETURN
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= hr_valid;
    end
  end

  mpd_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (hr_valid),
    .test_enable (scan_en),
    .gclk        (data_gclk)
  );

  always_ff @(posedge data_gclk) begin
    return_data <= hr_data;
  end

endmodule
