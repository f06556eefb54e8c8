// Reset controller with the ingest restart handshake between the two clock domains.
module mpd_reset_ctrl
  import mpd_pkg::*;
(
  input  logic              clk,
  input  logic              fe_clk,
  input  logic              rst_n,
  input  logic              fe_rst_n,
  output logic              core_rst_n,      // configuration and port logic
  output logic              ingest_rst_n,    // core side of the ingest path in the top
  output logic [SLICES-1:0] slice_rst_n,
  output logic [SLICES-1:0] slice_fe_rst_n
);

  // Hold the front-end side for at least 32 core cycles, so that an
  // acknowledge left from an earlier request can never release it. A fresh
  // acknowledge takes at most 28 cycles to come back.
  localparam int HOLD_CYCLES = 32;
  localparam int HOLD_W = $clog2(HOLD_CYCLES);

  // PIN SYNCHRONIZERS
  logic fe_pin_rst_n;

  mpd_reset_sync u_core_sync (
    .clk    (clk),
    .arst_n (rst_n),
    .rst_n  (core_rst_n)
  );

  mpd_reset_sync u_fe_sync (
    .clk    (fe_clk),
    .arst_n (fe_rst_n),
    .rst_n  (fe_pin_rst_n)
  );

  // CROSSINGS
  logic fe_pin_seen;    // front-end pin released, in clk
  logic fe_ack;         // front-end side held in reset
  logic fe_ack_seen;
  logic hold;           // core asks the front-end side to stay in reset
  logic hold_seen;

  mpd_sync u_pin_to_core (
    .clk (clk),
    .d   (fe_pin_rst_n),
    .q   (fe_pin_seen)
  );

  mpd_sync u_ack_to_core (
    .clk (clk),
    .d   (fe_ack),
    .q   (fe_ack_seen)
  );

  mpd_sync u_hold_to_fe (
    .clk (fe_clk),
    .d   (hold),
    .q   (hold_seen)
  );

  // HANDSHAKE
  // hold = 1, run = 0: core side in reset, front-end side asked into reset
  // hold = 0, run = 0: front-end side released, core side waits for it
  // hold = 0, run = 1: ingest runs
  logic              run;
  logic [HOLD_W-1:0] hold_count;
  logic              hold_done;

  assign hold_done = &hold_count;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      hold <= 1'b1;
      run <= 1'b0;
      hold_count <= '0;
    end else if (!fe_pin_seen) begin
      hold <= 1'b1;
      run <= 1'b0;
      if (!hold) begin
        hold_count <= '0;
      end else if (!hold_done) begin
        hold_count <= hold_count + 1'b1;
      end
    end else if (hold) begin
      if (!hold_done) begin
        hold_count <= hold_count + 1'b1;
      end else if (fe_ack_seen) begin
        hold <= 1'b0;
      end
    end else if (!run) begin
      if (!fe_ack_seen) begin
        run <= 1'b1;
      end
    end
  end

  // CORE DISTRIBUTION
  // One register to every slice and one to the top's own ingest logic, so all
  // of them enter and leave reset on the same edge.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      slice_rst_n <= '0;
      ingest_rst_n <= 1'b0;
    end else begin
      slice_rst_n <= {SLICES{run}};
      ingest_rst_n <= run;
    end
  end

  // FRONT-END DISTRIBUTION
  always_ff @(posedge fe_clk) begin
    slice_fe_rst_n <= {SLICES{!hold_seen}};
  end

  // The acknowledge samples the distributed value on the same edge as the
  // slices, so it shows what every front-end side has already taken.
  always_ff @(posedge fe_clk) begin
    fe_ack <= !slice_fe_rst_n[0];
  end

endmodule
