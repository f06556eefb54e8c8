// Adds the eight slices' window sums of one hypothesis in a three-level tree.
module mpd_combiner
  import mpd_pkg::*;
(
  input  logic                         clk,
  input  logic [SLICES-1:0][SUM_W-1:0] cs_corr_i,
  input  logic [SLICES-1:0][SUM_W-1:0] cs_corr_q,
  input  logic [SLICES-1:0][SUM_W-1:0] cs_energy,
  output logic [TOTAL_W-1:0]           total_corr_i,
  output logic [TOTAL_W-1:0]           total_corr_q,
  output logic [TOTAL_W-1:0]           total_energy
);

  localparam int COLUMNS = SLICES / 2;

  logic [COLUMNS-1:0][SUM_W:0] column_corr_i;
  logic [COLUMNS-1:0][SUM_W:0] column_corr_q;
  logic [COLUMNS-1:0][SUM_W:0] column_energy;

  // FIRST LEVEL, ONE PER COLUMN
  // Column c holds slice c in the north row and slice c+4 in the south row.
  for (genvar column = 0; column < COLUMNS; column++) begin : g_column
    mpd_detect_column u_column (
      .clk           (clk),
      .north_corr_i  (cs_corr_i[column]),
      .north_corr_q  (cs_corr_q[column]),
      .north_energy  (cs_energy[column]),
      .south_corr_i  (cs_corr_i[column + COLUMNS]),
      .south_corr_q  (cs_corr_q[column + COLUMNS]),
      .south_energy  (cs_energy[column + COLUMNS]),
      .column_corr_i (column_corr_i[column]),
      .column_corr_q (column_corr_q[column]),
      .column_energy (column_energy[column])
    );
  end

  // SECOND LEVEL, WEST AND EAST PAIRS OF COLUMNS
  // The column sums cross half the strip to reach these adders, so the
  // pairs are added here and the total one stage later.
  localparam int PAIR_W = SUM_W + 2;

  logic [PAIR_W-1:0] west_corr_i;
  logic [PAIR_W-1:0] west_corr_q;
  logic [PAIR_W-1:0] west_energy;
  logic [PAIR_W-1:0] east_corr_i;
  logic [PAIR_W-1:0] east_corr_q;
  logic [PAIR_W-1:0] east_energy;

  function automatic logic [PAIR_W-1:0] add_pair(input logic [SUM_W:0] first, input logic [SUM_W:0] second);
    return PAIR_W'($signed(first)) + PAIR_W'($signed(second));
  endfunction

  always_ff @(posedge clk) begin
    west_corr_i <= add_pair(column_corr_i[0], column_corr_i[1]);
    west_corr_q <= add_pair(column_corr_q[0], column_corr_q[1]);
    west_energy <= add_pair(column_energy[0], column_energy[1]);
    east_corr_i <= add_pair(column_corr_i[2], column_corr_i[3]);
    east_corr_q <= add_pair(column_corr_q[2], column_corr_q[3]);
    east_energy <= add_pair(column_energy[2], column_energy[3]);
  end

  // THIRD LEVEL
  always_ff @(posedge clk) begin
    total_corr_i <= TOTAL_W'($signed(west_corr_i)) + TOTAL_W'($signed(east_corr_i));
    total_corr_q <= TOTAL_W'($signed(west_corr_q)) + TOTAL_W'($signed(east_corr_q));
    total_energy <= TOTAL_W'($signed(west_energy)) + TOTAL_W'($signed(east_energy));
  end

endmodule
