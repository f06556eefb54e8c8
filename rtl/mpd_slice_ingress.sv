// Ingress FIFO of one antenna, from the front-end clock into the core clock.
module mpd_slice_ingress
  import mpd_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                fe_clk,
  input  logic                fe_rst_n,
  input  logic                scan_en,
  input  logic [SAMPLE_W-1:0] rx_data,
  input  logic                rx_valid,
  input  logic                rx_tag,
  input  logic                pop,
  output logic [SAMPLE_W-1:0] head_data,
  output logic                head_tag,
  output logic                head_ready,     // the head entry has been announced
  output logic                fr_new,
  output logic                st_overrun
);

  localparam int INDEX_W = 3;
  localparam int POINTER_W = INDEX_W + 1;

  logic [SAMPLE_W:0] memory [FIFO_DEPTH];

  // WRITE SIDE
  logic [POINTER_W-1:0] write_bin;
  logic [POINTER_W-1:0] write_bin_next;
  logic [POINTER_W-1:0] write_gray;
  logic [POINTER_W-1:0] read_gray;
  logic [POINTER_W-1:0] read_gray_fe;
  logic                 full;
  logic                 write;
  logic                 overrun_fe;

  mpd_sync #(
    .WIDTH (POINTER_W)
  ) u_read_sync (
    .clk (fe_clk),
    .d   (read_gray),
    .q   (read_gray_fe)
  );

  assign full = write_gray == {~read_gray_fe[POINTER_W-1:POINTER_W-2], read_gray_fe[POINTER_W-3:0]};
  assign write = fe_rst_n && rx_valid && !full;
  assign write_bin_next = write_bin + 1'b1;

  always_ff @(posedge fe_clk) begin
    if (!fe_rst_n) begin
      write_bin <= '0;
      write_gray <= '0;
      overrun_fe <= 1'b0;
    end else begin
      if (write) begin
        write_bin <= write_bin_next;
        write_gray <= write_bin_next ^ (write_bin_next >> 1);
      end
      if (rx_valid && full) begin
        overrun_fe <= 1'b1;
      end
    end
  end

  // ENTRIES
  for (genvar entry = 0; entry < FIFO_DEPTH; entry++) begin : g_entry
    logic              entry_clk;
    logic [SAMPLE_W:0] word;

    mpd_clock_gate u_gate (
      .clk         (fe_clk),
      .enable      (write && write_bin[INDEX_W-1:0] == INDEX_W'(entry)),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= {rx_tag, rx_data};
    end

    assign memory[entry] = word;
  end

  // READ SIDE
  logic [POINTER_W-1:0] write_gray_core;
  logic [POINTER_W-1:0] read_bin;
  logic [POINTER_W-1:0] read_bin_next;
  logic [POINTER_W-1:0] announced_bin;
  logic [POINTER_W-1:0] announced_gray;
  logic                 announce;
  logic                 overrun_core;

  mpd_sync #(
    .WIDTH (POINTER_W)
  ) u_write_sync (
    .clk (clk),
    .d   (write_gray),
    .q   (write_gray_core)
  );

  mpd_sync u_overrun_sync (
    .clk (clk),
    .d   (overrun_fe),
    .q   (overrun_core)
  );

  // A counter of announced words, not an edge detect, so words that arrive
  // while the core side is in reset are still announced one by one.
  assign announced_gray = announced_bin ^ (announced_bin >> 1);
  assign announce = announced_gray != write_gray_core;
  assign read_bin_next = read_bin + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      announced_bin <= '0;
      read_bin <= '0;
      read_gray <= '0;
      fr_new <= 1'b0;
      st_overrun <= 1'b0;
    end else begin
      fr_new <= announce;
      if (announce) begin
        announced_bin <= announced_bin + 1'b1;
      end
      if (pop && head_ready) begin
        read_bin <= read_bin_next;
        read_gray <= read_bin_next ^ (read_bin_next >> 1);
      end
      if (overrun_core) begin
        st_overrun <= 1'b1;
      end
    end
  end

  // The head is taken only once announced, so the FIFO words are read under
  // the synchronized write pointer and never ahead of it.
  assign head_ready = read_bin != announced_bin;
  assign {head_tag, head_data} = memory[read_bin[INDEX_W-1:0]];

  // CHECKS
  a_pop_announced: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $past(1'b1, RESET_SETTLE) |-> (!pop || read_bin != announced_bin));

endmodule
