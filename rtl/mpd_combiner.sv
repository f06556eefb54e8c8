// Adds the eight slices' window sums of one hypothesis in a two-level tree.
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

  // SECOND LEVEL
  function automatic logic [TOTAL_W-1:0] add_columns(input logic [COLUMNS-1:0][SUM_W:0] columns);
    logic [TOTAL_W-1:0] total;
    total = '0;
    for (int column = 0; column < COLUMNS; column++) begin
      total = total + TOTAL_W'($signed(columns[column]));
    end
    return total;
  endfunction

  always_ff @(posedge clk) begin
    total_corr_i <= add_columns(column_corr_i);
    total_corr_q <= add_columns(column_corr_q);
    total_energy <= add_columns(column_energy);
  end

endmodule
