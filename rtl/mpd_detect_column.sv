// One column of the combiner, which adds the sums of a north and a south slice.
module mpd_detect_column
  import mpd_pkg::*;
(
  input  logic             clk,
  input  logic [SUM_W-1:0] north_corr_i,
  input  logic [SUM_W-1:0] north_corr_q,
  input  logic [SUM_W-1:0] north_energy,
  input  logic [SUM_W-1:0] south_corr_i,
  input  logic [SUM_W-1:0] south_corr_q,
  input  logic [SUM_W-1:0] south_energy,
  output logic [SUM_W:0]   column_corr_i,
  output logic [SUM_W:0]   column_corr_q,
  output logic [SUM_W:0]   column_energy
);

  // SLICE REGISTERS
  logic [SUM_W-1:0] north_corr_i_q;
  logic [SUM_W-1:0] north_corr_q_q;
  logic [SUM_W-1:0] north_energy_q;
  logic [SUM_W-1:0] south_corr_i_q;
  logic [SUM_W-1:0] south_corr_q_q;
  logic [SUM_W-1:0] south_energy_q;

  always_ff @(posedge clk) begin
    north_corr_i_q <= north_corr_i;
    north_corr_q_q <= north_corr_q;
    north_energy_q <= north_energy;
    south_corr_i_q <= south_corr_i;
    south_corr_q_q <= south_corr_q;
    south_energy_q <= south_energy;
  end

  // COLUMN SUMS
  always_ff @(posedge clk) begin
    column_corr_i <= {north_corr_i_q[SUM_W-1], north_corr_i_q} + {south_corr_i_q[SUM_W-1], south_corr_i_q};
    column_corr_q <= {north_corr_q_q[SUM_W-1], north_corr_q_q} + {south_corr_q_q[SUM_W-1], south_corr_q_q};
    column_energy <= {north_energy_q[SUM_W-1], north_energy_q} + {south_energy_q[SUM_W-1], south_energy_q};
  end

endmodule
