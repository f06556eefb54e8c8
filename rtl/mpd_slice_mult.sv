// Complex multiply pipeline: a times conj(b) and the energy of both, three stages.
module mpd_slice_mult
  import mpd_pkg::*;
#(
  localparam int PART_W = SAMPLE_W / 2,
  localparam int TERM_W = 2 * PART_W - 2
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     load,        // operands are taken at the next edge
  input  logic [SAMPLE_W-1:0]      a_next,
  input  logic [SAMPLE_W-1:0]      b_next,
  output logic signed [TERM_W-1:0] product_i,
  output logic signed [TERM_W-1:0] product_q,
  output logic [TERM_W-1:0]        energy
);

  // STAGE VALIDS
  logic [2:0] stage_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[1:0], load};
    end
  end

  // OPERANDS
  logic                     operand_clk;
  logic signed [PART_W-1:0] a_i;
  logic signed [PART_W-1:0] a_q;
  logic signed [PART_W-1:0] b_i;
  logic signed [PART_W-1:0] b_q;

  mpd_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gclk        (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    a_i <= a_next[SAMPLE_W-1:PART_W];
    a_q <= a_next[PART_W-1:0];
    b_i <= b_next[SAMPLE_W-1:PART_W];
    b_q <= b_next[PART_W-1:0];
  end

  // SQUARES
  // Bit 1 of a square is always zero, so it is not stored. Bit 0 equals
  // bit 0 of the root.
  function automatic logic [2*PART_W-3:0] pack_square(input logic signed [PART_W-1:0] root);
    return {(2*PART_W-3)'((2*PART_W-1)'(root * root) >> 2), root[0]};
  endfunction

  function automatic logic [2*PART_W-1:0] unpack_square(input logic [2*PART_W-3:0] packed_square);
    return {1'b0, packed_square[2*PART_W-3:1], 1'b0, packed_square[0]};
  endfunction

  // STAGE 1, PRODUCTS
  // The multipliers alone fill this stage at the slow corner, so the adds
  // start in the next one.
  logic                         product_clk;
  logic signed [2*PART_W-1:0]   ii;
  logic signed [2*PART_W-1:0]   qq;
  logic signed [2*PART_W-1:0]   qi;
  logic signed [2*PART_W-1:0]   iq;
  logic        [2*PART_W-3:0]   a_ii;             // squares without bit 1
  logic        [2*PART_W-3:0]   a_qq;
  logic        [2*PART_W-3:0]   b_ii;
  logic        [2*PART_W-3:0]   b_qq;

  mpd_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (stage_valid[0]),
    .test_enable (scan_en),
    .gclk        (product_clk)
  );

  always_ff @(posedge product_clk) begin
    ii <= a_i * b_i;
    qq <= a_q * b_q;
    qi <= a_q * b_i;
    iq <= a_i * b_q;
    a_ii <= pack_square(a_i);
    a_qq <= pack_square(a_q);
    b_ii <= pack_square(b_i);
    b_qq <= pack_square(b_q);
  end

  // STAGE 2, PAIR SUMS
  logic                       pair_clk;
  logic signed [2*PART_W:0]   sum_i;
  logic signed [2*PART_W:0]   sum_q;
  logic signed [TERM_W-1:0]   pair_i;
  logic signed [TERM_W-1:0]   pair_q;
  logic        [2*PART_W-1:0] energy_a;
  logic        [2*PART_W-1:0] energy_b;

  mpd_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (stage_valid[1]),
    .test_enable (scan_en),
    .gclk        (pair_clk)
  );

  assign sum_i = (2*PART_W+1)'(ii) + (2*PART_W+1)'(qq);
  assign sum_q = (2*PART_W+1)'(qi) - (2*PART_W+1)'(iq);

  always_ff @(posedge pair_clk) begin
    pair_i <= TERM_W'(sum_i >>> 3);
    pair_q <= TERM_W'(sum_q >>> 3);
    energy_a <= unpack_square(a_ii) + unpack_square(a_qq);
    energy_b <= unpack_square(b_ii) + unpack_square(b_qq);
  end

  // STAGE 3, ENERGY
  logic              term_clk;
  logic [2*PART_W:0] energy_sum;

  assign energy_sum = (2*PART_W+1)'(energy_a) + (2*PART_W+1)'(energy_b);

  mpd_clock_gate u_term_gate (
    .clk         (clk),
    .enable      (stage_valid[2]),
    .test_enable (scan_en),
    .gclk        (term_clk)
  );

  always_ff @(posedge term_clk) begin
    product_i <= pair_i;
    product_q <= pair_q;
    energy <= TERM_W'(energy_sum >> 3);
  end

endmodule
