// Reply queue of four configuration read results waiting for the east port.
module mpd_replay_queue
  import mpd_pkg::*;
(
  input  logic             clk,
  input  logic             core_rst_n,
  input  logic             push,
  input  logic [CFG_W-1:0] push_word,
  input  logic             pop,
  output logic             not_empty,
  output logic [CFG_W-1:0] head,
  output logic             drop          // a read found the queue full
);

  localparam int PTR_W = $clog2(REPLY_QUEUE);
  localparam int COUNT_W = PTR_W + 1;

  logic [PTR_W-1:0]   write_ptr;
  logic [PTR_W-1:0]   read_ptr;
  logic [COUNT_W-1:0] count;
  logic               full;
  logic               write;
  logic [CFG_W-1:0]   entry [REPLY_QUEUE];

  // Fullness is taken from the count before this cycle's pop, so a read
  // that meets a full queue is dropped whatever the port does.
  assign full = count == COUNT_W'(REPLY_QUEUE);
  assign write = push && !full;
  assign not_empty = count != '0;
  assign head = entry[read_ptr];

  // POINTERS
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
      drop <= 1'b0;
    end else begin
      if (write) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
      if (write && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !write) begin
        count <= count - 1'b1;
      end
      drop <= push && full;
    end
  end

  // ENTRIES
  always_ff @(posedge clk) begin
    if (write) begin
      entry[write_ptr] <= push_word;
    end
  end

  // ASSERTIONS
  queue_no_underflow : assert property (
    @(posedge clk) disable iff (core_rst_n !== 1'b1)
    $past(1'b1, RESET_SETTLE) |-> (pop |-> not_empty)
  );

endmodule
