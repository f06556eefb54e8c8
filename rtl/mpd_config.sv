// Configuration and status registers, written and read by packets on antenna 0.
module mpd_config
  import mpd_pkg::*;
(
  input  logic              clk,
  input  logic              core_rst_n,
  input  logic              frame_go,
  input  logic              cfg_valid,        // from slice 0
  input  logic [CFG_W-1:0]  cfg_word,         // from slice 0
  input  logic [SLICES-1:1] drop_valid,       // cfg_valid of slices 1 to 7
  input  logic              overrun,
  input  logic              missed,
  input  logic              aborted,
  input  logic              reply_drop,
  input  logic              conf_valid,
  input  logic [2:0]        conf_hyp,
  input  logic              phase_valid,
  input  logic [15:0]       phase,
  output logic              cfg_enable,
  output logic [23:0]       cfg_threshold,
  output logic [7:0]        cfg_rho,
  output logic              reply_push,
  output logic [CFG_W-1:0]  reply_word
);

  // A packet popped with frame n must be in the registers before frame n+1
  // is started, which the frame spacing allows five edges after frame n.
  localparam int WRITE_DELAY = CFG_LATENCY + 2;
  localparam int WRITE_LIMIT = FRAME_CYCLES - 1;

  // SLICE INPUT REGISTERS
  logic              packet_valid;
  logic [CFG_W-1:0]  packet;
  logic [SLICES-1:1] drop_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      packet_valid <= 1'b0;
      drop_q <= '0;
    end else begin
      packet_valid <= cfg_valid;
      drop_q <= drop_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_valid) begin
      packet <= cfg_word;
    end
  end

  // DECODE
  logic [1:0]  operation;
  logic [5:0]  address;
  logic [23:0] data;
  logic        write;
  logic        read;

  assign operation = packet[31:30];
  assign address = packet[29:24];
  assign data = packet[23:0];
  assign write = packet_valid && (operation == OP_WRITE);
  assign read = packet_valid && (operation == OP_READ);

  // CONTROL REGISTERS
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      cfg_enable <= 1'b0;
      cfg_threshold <= THRESHOLD_RESET;
      cfg_rho <= '0;
    end else if (write) begin
      case (address)
        REG_CTRL: cfg_enable <= data[0];
        REG_THRESHOLD: cfg_threshold <= data;
        REG_RHO: cfg_rho <= data[7:0];
        default: ;
      endcase
    end
  end

  // STATUS
  logic [3:0] status;
  logic [3:0] status_set;
  logic [3:0] status_clear;

  assign status_set = {reply_drop, aborted, missed, overrun};
  assign status_clear = (write && (address == REG_STATUS)) ? data[3:0] : 4'b0;

  // A bit set in the same cycle as its clear stays set, so no event is lost.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      status <= '0;
    end else begin
      status <= (status & ~status_clear) | status_set;
    end
  end

  // PHASE
  logic [2:0]  pending_hyp;
  logic [15:0] phase_value;
  logic [2:0]  phase_hyp;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      pending_hyp <= '0;
      phase_value <= '0;
      phase_hyp <= '0;
    end else begin
      if (conf_valid) begin
        pending_hyp <= conf_hyp;
      end
      if (phase_valid) begin
        phase_value <= phase;
        phase_hyp <= pending_hyp;
      end
    end
  end

  // COUNTERS
  logic [7:0]  packet_drops;
  logic [7:0]  reply_drops;
  logic [23:0] detects;
  logic [3:0]  drop_sum;
  logic [8:0]  packet_drops_next;

  always_comb begin
    drop_sum = '0;
    for (int s = 1; s < SLICES; s++) begin
      drop_sum = drop_sum + 4'(drop_q[s]);
    end
  end

  assign packet_drops_next = {1'b0, packet_drops} + {5'b0, drop_sum};

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      packet_drops <= '0;
      reply_drops <= '0;
      detects <= '0;
    end else begin
      if (packet_drops_next[8]) begin
        packet_drops <= '1;
      end else begin
        packet_drops <= packet_drops_next[7:0];
      end
      if (reply_drop && (reply_drops != '1)) begin
        reply_drops <= reply_drops + 1'b1;
      end
      if (conf_valid) begin
        detects <= detects + 1'b1;
      end
    end
  end

  // READ REPLIES
  logic [23:0] read_value;

  always_comb begin
    case (address)
      REG_ID: read_value = ID_VALUE;
      REG_CTRL: read_value = {21'b0, 2'b00, cfg_enable};
      REG_THRESHOLD: read_value = cfg_threshold;
      REG_RHO: read_value = {16'b0, cfg_rho};
      REG_STATUS: read_value = {20'b0, status};
      REG_PHASE: read_value = {5'b0, phase_hyp, phase_value};
      REG_DROPS: read_value = {8'b0, reply_drops, packet_drops};
      REG_DETECTS: read_value = detects;
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      reply_push <= 1'b0;
    end else begin
      reply_push <= read;
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      reply_word <= {2'b10, address, read_value};
    end
  end

  // ASSERTIONS
  write_before_next_frame : assert property (
    @(posedge clk) disable iff (core_rst_n !== 1'b1)
    $past(1'b1, RESET_SETTLE) |-> (write |-> $past(frame_go, WRITE_DELAY))
  );

  write_delay_in_frame : assert property (
    @(posedge clk) WRITE_DELAY <= WRITE_LIMIT
  );

endmodule
