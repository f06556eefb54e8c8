// Sample history of one antenna: four banks, their arbiter and the delay streams.
module mpd_slice_history
  import mpd_pkg::*;
#(
  parameter int STREAMS = 10,
  parameter int STREAM_DELAY [STREAMS] = '{default: 0},  // delay of each stream's current sample, in samples
  parameter logic [STREAMS-1:0] STREAM_USED = '1
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   pop,            // sample position + 1 is popped at the next edge
  input  logic [HIST_ADDR_W-1:0] position,       // position of the newest sample
  input  logic                   sample_valid,   // sample at position is new in this cycle
  input  logic [SAMPLE_W-1:0]    sample,
  input  logic                   replay_read,
  input  logic [9:0]             replay_word,
  output logic                   write_grant,
  output logic [9:0]             write_word,
  output logic [127:0]           bank_data [4],
  output logic [159:0]           stream_window [STREAMS],
  output logic [STREAMS-1:0]     stream_current_valid,
  output logic [STREAMS-1:0]     stream_next_valid
);

  localparam int BANKS = 4;
  localparam int STREAM_INDEX_W = 4;

  logic [1:0] pop_lane;

  assign pop_lane = 2'(position + 1'b1);

  // GATHER AND WRITE BUFFER
  logic [SAMPLE_W-1:0] gather [3];
  logic [127:0]        write_data;
  logic                write_pending;
  logic                write_load;

  for (genvar lane = 0; lane < 3; lane++) begin : g_gather
    logic                lane_clk;
    logic [SAMPLE_W-1:0] lane_sample;

    mpd_clock_gate u_gate (
      .clk         (clk),
      .enable      (sample_valid && position[1:0] == 2'(lane)),
      .test_enable (scan_en),
      .gclk        (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      lane_sample <= sample;
    end

    assign gather[lane] = lane_sample;
  end

  logic write_clk;

  assign write_load = sample_valid && position[1:0] == 2'd3;

  mpd_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_load),
    .test_enable (scan_en),
    .gclk        (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data <= {sample, gather[2], gather[1], gather[0]};
    write_word <= position[HIST_ADDR_W-1:2];
  end

  // STREAMS
  logic [STREAMS-1:0]        stream_pending;
  logic [9:0]                stream_word [STREAMS];
  /* verilator lint_off UNUSEDSIGNAL */
  logic [STREAMS-1:0]        stream_grant;
  logic [STREAMS-1:0]        stream_fill;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [127:0]              fill_data;

  for (genvar stream = 0; stream < STREAMS; stream++) begin : g_stream
    if (STREAM_USED[stream]) begin : g_used
      localparam int DELAY = STREAM_DELAY[stream];

      mpd_slice_stream #(
        .START_WORD   (10'(((4095 - DELAY) >> 2) + 1)),
        .ADVANCE_LANE (2'(DELAY))
      ) u_stream (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .pop           (pop),
        .pop_lane      (pop_lane),
        .grant         (stream_grant[stream]),
        .fill          (stream_fill[stream]),
        .fill_data     (fill_data),
        .pending       (stream_pending[stream]),
        .next_word     (stream_word[stream]),
        .window        (stream_window[stream]),
        .current_valid (stream_current_valid[stream]),
        .next_valid    (stream_next_valid[stream])
      );
    end else begin : g_unused
      assign stream_pending[stream] = 1'b0;
      assign stream_word[stream] = '0;
      assign stream_window[stream] = '0;
      assign stream_current_valid[stream] = 1'b0;
      assign stream_next_valid[stream] = 1'b0;
    end
  end

  // BANK ARBITER
  // Per bank the replay goes first, then the write, then one prefetch a
  // cycle in stream order. Every stream delay is a multiple of 16 samples
  // (less one for the leaving streams), so the ten prefetches of a group of
  // four frames all fall into one bank within 22 cycles, while the write of
  // that group goes to another. A sequential replay misses its word cache
  // once per word, which is at most 2 of those 22 cycles in one bank (3
  // where it jumps), so 13 of 22 slots are enough.
  logic [BANKS-1:0]          bank_busy;
  logic                      fetch_go;
  logic [STREAM_INDEX_W-1:0] fetch_stream;
  logic [9:0]                fetch_word;

  assign write_grant = write_pending && !(replay_read && replay_word[1:0] == write_word[1:0]);

  always_comb begin
    bank_busy = '0;
    if (replay_read) begin
      bank_busy[replay_word[1:0]] = 1'b1;
    end
    if (write_grant) begin
      bank_busy[write_word[1:0]] = 1'b1;
    end
    fetch_go = 1'b0;
    fetch_stream = '0;
    for (int stream = STREAMS - 1; stream >= 0; stream--) begin
      if (stream_pending[stream] && !bank_busy[stream_word[stream][1:0]]) begin
        fetch_go = 1'b1;
        fetch_stream = STREAM_INDEX_W'(stream);
      end
    end
    fetch_word = stream_word[fetch_stream];
    for (int stream = 0; stream < STREAMS; stream++) begin
      stream_grant[stream] = fetch_go && fetch_stream == STREAM_INDEX_W'(stream);
    end
  end

  // BANK COMMANDS
  logic [BANKS-1:0]          bank_enable;
  logic [BANKS-1:0]          bank_write;
  logic [7:0]                bank_address [BANKS];
  logic                      return_issued;
  logic [STREAM_INDEX_W-1:0] return_issued_stream;
  logic [1:0]                return_issued_bank;
  logic                      return_ready;
  logic [STREAM_INDEX_W-1:0] return_stream;
  logic [1:0]                return_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_enable <= '0;
      bank_write <= '0;
      write_pending <= 1'b0;
      return_issued <= 1'b0;
      return_ready <= 1'b0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        bank_enable[bank] <= (replay_read && replay_word[1:0] == 2'(bank))
                          || (write_grant && write_word[1:0] == 2'(bank))
                          || (fetch_go && fetch_word[1:0] == 2'(bank));
        bank_write[bank] <= write_grant && write_word[1:0] == 2'(bank);
      end
      if (write_load) begin
        write_pending <= 1'b1;
      end else if (write_grant) begin
        write_pending <= 1'b0;
      end
      return_issued <= fetch_go;
      return_ready <= return_issued;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (replay_read && replay_word[1:0] == 2'(bank)) begin
        bank_address[bank] <= replay_word[9:2];
      end else if (write_grant && write_word[1:0] == 2'(bank)) begin
        bank_address[bank] <= write_word[9:2];
      end else begin
        bank_address[bank] <= fetch_word[9:2];
      end
    end
    return_issued_stream <= fetch_stream;
    return_issued_bank <= fetch_word[1:0];
    return_stream <= return_issued_stream;
    return_bank <= return_issued_bank;
  end

  // BANKS
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    mpd_sram u_sram (
      .clk   (clk),
      .ce    (bank_enable[bank]),
      .we    (bank_write[bank]),
      .addr  (bank_address[bank]),
      .wdata (write_data),
      .rdata (bank_data[bank])
    );
  end

  // PREFETCH RETURN
  assign fill_data = bank_data[return_bank];

  always_comb begin
    for (int stream = 0; stream < STREAMS; stream++) begin
      stream_fill[stream] = return_ready && return_stream == STREAM_INDEX_W'(stream);
    end
  end

  // CHECKS
  a_write_in_time: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $past(1'b1, RESET_SETTLE) |-> (!write_load || !write_pending));

endmodule
