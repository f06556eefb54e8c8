// Simulation model of the 256x128 single-port SRAM macro.
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] mem [256];

  // A write replaces the word, and the read port shows the old word in the
  // same cycle. The read port is unknown after a cycle without ce_in, as in
  // the macro's own view, so the design may not rely on it holding.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if ($isunknown({we_in, addr_in})) begin
        rd_out <= 'x;
      end else begin
        rd_out <= mem[addr_in];
        if (we_in) mem[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
