// Frame controller that starts every slice on the same sample.
module mpd_frame_ctrl
  import mpd_pkg::*;
(
  input  logic              clk,
  input  logic              ingest_rst_n,
  input  logic [SLICES-1:0] fr_new,        // from the slices
  input  logic [SLICES-1:0] st_overrun,    // from the slices
  output logic [SLICES-1:0] fr_go,         // to the slices
  output logic              frame_go,      // to the detector, in step with fr_go
  output logic              overrun        // one-cycle STATUS.overrun set
);

  localparam int COUNT_W = $clog2(FIFO_DEPTH) + 1;
  localparam logic [COUNT_W-1:0] COUNT_MAX = '1;
  localparam int SPACING_W = $clog2(FRAME_CYCLES);

  // SLICE INPUT REGISTERS
  logic [SLICES-1:0] new_q;
  logic [SLICES-1:0] overrun_q;
  logic              overrun_seen;

  always_ff @(posedge clk) begin
    if (!ingest_rst_n) begin
      new_q <= '0;
      overrun_q <= '0;
      overrun_seen <= 1'b0;
    end else begin
      new_q <= fr_new;
      overrun_q <= st_overrun;
      overrun_seen <= |overrun_q;
    end
  end

  // SAMPLE COUNTS
  logic [COUNT_W-1:0]   count_q [SLICES];
  logic [SLICES-1:0]    available;
  logic [SLICES-1:0]    too_many;
  logic                 go;
  logic [SPACING_W-1:0] spacing_q;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      available[s] = (count_q[s] != '0) || new_q[s];
      too_many[s] = count_q[s] > COUNT_W'(FIFO_DEPTH);
    end
  end

  assign go = (&available) && (spacing_q == '0);

  always_ff @(posedge clk) begin
    if (!ingest_rst_n) begin
      for (int s = 0; s < SLICES; s++) begin
        count_q[s] <= '0;
      end
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        if (new_q[s] && !go && (count_q[s] != COUNT_MAX)) begin
          count_q[s] <= count_q[s] + 1'b1;
        end else if (!new_q[s] && go) begin
          count_q[s] <= count_q[s] - 1'b1;
        end
      end
    end
  end

  // FRAME START
  always_ff @(posedge clk) begin
    if (!ingest_rst_n) begin
      fr_go <= '0;
      frame_go <= 1'b0;
      spacing_q <= '0;
    end else begin
      fr_go <= {SLICES{go}};
      frame_go <= go;
      if (go) begin
        spacing_q <= SPACING_W'(FRAME_CYCLES - 1);
      end else if (spacing_q != '0) begin
        spacing_q <= spacing_q - 1'b1;
      end
    end
  end

  // OVERRUN
  always_ff @(posedge clk) begin
    if (!ingest_rst_n) begin
      overrun <= 1'b0;
    end else begin
      overrun <= (|too_many) || ((|overrun_q) && !overrun_seen);
    end
  end

  // ASSERTIONS
  frame_pops_every_slice : assert property (
    @(posedge clk) disable iff (ingest_rst_n !== 1'b1)
    $past(1'b1, RESET_SETTLE) |-> (go |-> &available)
  );

  frame_go_in_step : assert property (
    @(posedge clk) disable iff (ingest_rst_n !== 1'b1)
    $past(1'b1, RESET_SETTLE) |-> (fr_go == {SLICES{frame_go}})
  );

  frame_spacing : assert property (
    @(posedge clk) disable iff (ingest_rst_n !== 1'b1)
    $past(1'b1, RESET_SETTLE) |-> (frame_go |-> !($past(frame_go, 1) || $past(frame_go, 2) || $past(frame_go, 3) || $past(frame_go, 4) || $past(frame_go, 5)))
  );

endmodule
