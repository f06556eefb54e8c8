// Computes the phase of the summed correlation at a confirmed peak with a vectoring CORDIC.
module mpd_cordic
  import mpd_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,            // core reset
  input  logic               scan_en,
  input  logic               vector_load,      // take the combiner's sums as the pending vector
  input  logic [TOTAL_W-1:0] vector_i,
  input  logic [TOTAL_W-1:0] vector_q,
  input  logic               vector_capture,   // the pending vector becomes the candidate's peak vector
  input  logic               start,
  output logic               phase_valid,
  output logic [15:0]        phase             // units of pi/32768, held until the next start
);

  localparam int VECTOR_W = TOTAL_W + 3;
  localparam int STEPS = 16;

  function automatic logic [15:0] angle_of(input logic [3:0] step);
    case (step)
      4'd0:    return 16'd8192;
      4'd1:    return 16'd4836;
      4'd2:    return 16'd2555;
      4'd3:    return 16'd1297;
      4'd4:    return 16'd651;
      4'd5:    return 16'd326;
      4'd6:    return 16'd163;
      4'd7:    return 16'd81;
      4'd8:    return 16'd41;
      4'd9:    return 16'd20;
      4'd10:   return 16'd10;
      4'd11:   return 16'd5;
      4'd12:   return 16'd3;
      4'd13:   return 16'd1;
      4'd14:   return 16'd1;
      default: return 16'd0;
    endcase
  endfunction

  // PENDING VECTOR
  logic               pending_clk;
  logic [TOTAL_W-1:0] pending_i;
  logic [TOTAL_W-1:0] pending_q;

  mpd_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (vector_load),
    .test_enable (scan_en),
    .gclk        (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_i <= vector_i;
    pending_q <= vector_q;
  end

  // CONTROL
  logic       busy;
  logic [3:0] step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= '0;
      phase_valid <= 1'b0;
    end else begin
      phase_valid <= busy && (step == 4'(STEPS - 1));
      if (start) begin
        busy <= 1'b1;
        step <= '0;
      end else if (busy) begin
        busy <= step != 4'(STEPS - 1);
        step <= step + 4'd1;
      end
    end
  end

  // VECTOR
  // A vector in the left half-plane is turned by pi when it is captured, so
  // the iterations only have to cover plus or minus pi/2.
  logic                       vector_clk;
  logic                       flipped;
  logic signed [VECTOR_W-1:0] x;
  logic signed [VECTOR_W-1:0] y;
  logic signed [VECTOR_W-1:0] start_x;
  logic signed [VECTOR_W-1:0] start_y;
  logic signed [VECTOR_W-1:0] x_shifted;
  logic signed [VECTOR_W-1:0] y_shifted;

  assign start_x = pending_i[TOTAL_W-1] ? -VECTOR_W'($signed(pending_i)) : VECTOR_W'($signed(pending_i));
  assign start_y = pending_i[TOTAL_W-1] ? -VECTOR_W'($signed(pending_q)) : VECTOR_W'($signed(pending_q));
  assign x_shifted = x >>> step;
  assign y_shifted = y >>> step;

  mpd_clock_gate u_vector_gate (
    .clk         (clk),
    .enable      (vector_capture || busy),
    .test_enable (scan_en),
    .gclk        (vector_clk)
  );

  always_ff @(posedge vector_clk) begin
    if (vector_capture) begin
      flipped <= pending_i[TOTAL_W-1];
      x <= start_x;
      y <= start_y;
    end else if (y < 0) begin
      x <= x - y_shifted;
      y <= y + x_shifted;
    end else begin
      x <= x + y_shifted;
      y <= y - x_shifted;
    end
  end

  // ANGLE
  logic angle_clk;

  mpd_clock_gate u_angle_gate (
    .clk         (clk),
    .enable      (start || busy),
    .test_enable (scan_en),
    .gclk        (angle_clk)
  );

  always_ff @(posedge angle_clk) begin
    if (start) begin
      phase <= flipped ? 16'h8000 : 16'h0000;
    end else if (y < 0) begin
      phase <= phase - angle_of(step);
    end else begin
      phase <= phase + angle_of(step);
    end
  end

  // CHECKS
  // Confirmations are at least a symbol apart, far longer than an iteration.
  start_when_idle: assert property (@(posedge clk) disable iff (!rst_n)
    $past(1'b1, RESET_SETTLE) |-> (!(busy && (start || vector_capture))));

endmodule
