// Forms the timing metric 2|G| - rho*S of one hypothesis in two stages.
module mpd_metric
  import mpd_pkg::*;
(
  input  logic                      clk,
  input  logic [7:0]                rho,
  input  logic [TOTAL_W-1:0]        total_corr_i,
  input  logic [TOTAL_W-1:0]        total_corr_q,
  input  logic [TOTAL_W-1:0]        total_energy,
  output logic signed [ROUNDED_W-1:0] rounded   // (raw + 32) >>> 6, not yet saturated
);

  localparam int PRODUCT_W = TOTAL_W + 9;
  localparam int RAW_W = TOTAL_W + 4;
  localparam int ROUND_SHIFT = RAW_W - ROUNDED_W;

  // MAGNITUDES
  // The larger magnitude is found from one sum of the signed parts, beside
  // the two negations, so the stage has one carry chain before the select.
  logic               negative_i;
  logic               negative_q;
  logic [TOTAL_W:0]   wide_i;
  logic [TOTAL_W:0]   wide_q;
  logic [TOTAL_W:0]   difference;   // |G_i| - |G_q|
  logic [TOTAL_W-1:0] abs_i;
  logic [TOTAL_W-1:0] abs_q;
  logic               i_larger;

  assign negative_i = total_corr_i[TOTAL_W-1];
  assign negative_q = total_corr_q[TOTAL_W-1];
  assign wide_i = {negative_i, total_corr_i};
  assign wide_q = {negative_q, total_corr_q};
  assign difference = (negative_i ? ~wide_i : wide_i) + (negative_q ? wide_q : ~wide_q)
                    + (TOTAL_W + 1)'(negative_i) + (TOTAL_W + 1)'(!negative_q);
  assign i_larger = !difference[TOTAL_W];
  assign abs_i = negative_i ? -total_corr_i : total_corr_i;
  assign abs_q = negative_q ? -total_corr_q : total_corr_q;

  // ENERGY PENALTY
  logic signed [PRODUCT_W-1:0] product;

  assign product = $signed({1'b0, rho}) * $signed(total_energy);

  // STAGE ONE
  logic [TOTAL_W-1:0]        major_q;
  logic [TOTAL_W-1:2]        minor_q;
  logic signed [TOTAL_W-1:0] penalty_q;

  always_ff @(posedge clk) begin
    major_q <= i_larger ? abs_i : abs_q;
    minor_q <= i_larger ? abs_q[TOTAL_W-1:2] : abs_i[TOTAL_W-1:2];
    penalty_q <= TOTAL_W'(product >>> 8);
  end

  // RAW METRIC
  logic [TOTAL_W:0]        magnitude;
  logic signed [RAW_W-1:0] raw;

  assign magnitude = {1'b0, major_q} + {3'b0, minor_q} + {4'b0, minor_q[TOTAL_W-1:3]};
  assign raw = $signed({2'b0, magnitude, 1'b0}) - RAW_W'(penalty_q) + RAW_W'(32);

  // STAGE TWO
  always_ff @(posedge clk) begin
    rounded <= ROUNDED_W'(raw >>> ROUND_SHIFT);
  end

endmodule
