// Two-entry skid buffer that drives the east replay port.
module mpd_replay_skid (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic         push,
  input  logic [1:0]   push_tag,
  input  logic         push_last,
  input  logic [255:0] push_data,
  output logic         push_ready,     // registered, never depends on rp_ready
  output logic [255:0] rp_data,
  output logic [1:0]   rp_tag,
  output logic         rp_last,
  output logic         rp_valid,
  input  logic         rp_ready
);

  // PORT REGISTER
  logic         out_valid;
  logic         out_load;
  logic         out_gclk;
  logic [1:0]   out_tag;
  logic         out_last;
  logic [255:0] out_data;

  // SKID REGISTER
  logic         skid_valid;
  logic         skid_gclk;
  logic [1:0]   skid_tag;
  logic         skid_last;
  logic [255:0] skid_data;

  assign push_ready = !skid_valid;

  // rp_ready reaches only the port register's load enable and valid bit.
  assign out_load = (!out_valid || rp_ready) && (skid_valid || push);

  // CONTROL
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      out_valid <= 1'b0;
      out_tag <= '0;
      out_last <= 1'b0;
      skid_valid <= 1'b0;
      skid_tag <= '0;
      skid_last <= 1'b0;
    end else begin
      if (!out_valid || rp_ready) begin
        out_valid <= skid_valid || push;
        skid_valid <= 1'b0;
      end else if (push) begin
        skid_valid <= 1'b1;
      end
      if (out_load) begin
        out_tag <= skid_valid ? skid_tag : push_tag;
        out_last <= skid_valid ? skid_last : push_last;
      end
      if (push) begin
        skid_tag <= push_tag;
        skid_last <= push_last;
      end
    end
  end

  // DATA
  // The skid register takes every pushed beat and keeps it only when the
  // port register is held, which keeps rp_ready off its enable.
  mpd_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gclk        (out_gclk)
  );

  mpd_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (push),
    .test_enable (scan_en),
    .gclk        (skid_gclk)
  );

  always_ff @(posedge out_gclk) begin
    out_data <= skid_valid ? skid_data : push_data;
  end

  always_ff @(posedge skid_gclk) begin
    skid_data <= push_data;
  end

  // PORT
  // A core reset clears rp_valid through the synchronizer's output at once,
  // not at the next edge, as the port contract asks.
  assign rp_valid = out_valid && core_rst_n;
  assign rp_tag = out_tag;
  assign rp_last = out_last;
  assign rp_data = out_data;

  // ASSERTIONS
  skid_push_when_ready : assert property (
    @(posedge clk) disable iff (core_rst_n !== 1'b1)
    $past(1'b1, mpd_pkg::RESET_SETTLE) |-> (push |-> push_ready)
  );

  skid_beat_held : assert property (
    @(posedge clk) disable iff (core_rst_n !== 1'b1)
    $past(1'b1, mpd_pkg::RESET_SETTLE) |-> ((rp_valid && !rp_ready) |=> rp_valid && $stable(rp_data) && $stable(rp_tag) && $stable(rp_last))
  );

endmodule
