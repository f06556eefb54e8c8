// Credit FIFO at the east edge for the sample beats returned by the slices.
module mpd_replay_fifo #(
  parameter int DEPTH = 9,
  parameter int WIDTH = 256
) (
  input  logic             clk,
  input  logic             core_rst_n,
  input  logic             scan_en,
  input  logic             flush,
  input  logic             write,
  input  logic [WIDTH-1:0] write_data,
  input  logic             read,
  output logic             not_empty,
  output logic [WIDTH-1:0] head
);

  localparam int PTR_W = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);
  localparam logic [PTR_W-1:0] LAST = PTR_W'(DEPTH - 1);

  // POINTERS
  logic [PTR_W-1:0]   write_ptr;
  logic [PTR_W-1:0]   read_ptr;
  logic [COUNT_W-1:0] count;

  always_ff @(posedge clk) begin
    if (!core_rst_n || flush) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      if (write) begin
        write_ptr <= (write_ptr == LAST) ? '0 : write_ptr + 1'b1;
      end
      if (read) begin
        read_ptr <= (read_ptr == LAST) ? '0 : read_ptr + 1'b1;
      end
      if (write && !read) begin
        count <= count + 1'b1;
      end else if (read && !write) begin
        count <= count - 1'b1;
      end
    end
  end

  assign not_empty = count != '0;

  // ENTRIES
  // Each entry has its own clock gate, so a 256-bit word is clocked only in
  // the cycle in which it is written.
  logic [DEPTH-1:0][WIDTH-1:0] entry;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             gclk;
    logic [WIDTH-1:0] data;

    mpd_clock_gate u_gate (
      .clk         (clk),
      .enable      (write && (write_ptr == PTR_W'(i))),
      .test_enable (scan_en),
      .gclk        (gclk)
    );

    always_ff @(posedge gclk) begin
      data <= write_data;
    end

    assign entry[i] = data;
  end

  assign head = entry[read_ptr];

  // ASSERTIONS
  fifo_no_overflow : assert property (
    @(posedge clk) disable iff ((core_rst_n !== 1'b1) || (flush !== 1'b0))
    $past(1'b1, mpd_pkg::RESET_SETTLE) |-> (write |-> count != COUNT_W'(DEPTH))
  );

  fifo_no_underflow : assert property (
    @(posedge clk) disable iff ((core_rst_n !== 1'b1) || (flush !== 1'b0))
    $past(1'b1, mpd_pkg::RESET_SETTLE) |-> (read |-> not_empty)
  );

endmodule
