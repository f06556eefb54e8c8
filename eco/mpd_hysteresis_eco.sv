// Logic that the hysteresis ECO adds between nets of the routed top.
module mpd_hysteresis_eco (
  input  logic [31:0] decide_metric_n,     // inverted outputs of the registers named on each port
  input  logic [1:0]  cfg_hysteresis_n,
  input  logic [1:0]  go_hysteresis_n,
  input  logic [1:0]  early_hysteresis_n,
  input  logic [1:0]  read_hysteresis_n,
  input  logic        decide_invert_n,
  input  logic [2:0]  decide_shift_n,
  input  logic        metric_sign,         // the frozen data input of decide_metric[31]
  input  logic        winner_carry_n,
  input  logic        winner_valid_n,
  input  logic [4:0]  winner_hyp_n,
  input  logic [4:0]  slot_decide_n,
  input  logic        packet_valid_n,
  input  logic [7:0]  packet_head_n,       // operation and address
  input  logic [1:0]  packet_field_n,      // data bits 2:1
  input  logic        core_rst_n_n,
  input  logic        take_base,           // the frozen take
  input  logic [1:0]  reply_base,          // the frozen data inputs of reply_word[2:1]
  output logic [31:0] winner_d,
  output logic        winner_carry_d,
  output logic        take,
  output logic [1:0]  cfg_hysteresis_d,
  output logic [1:0]  go_hysteresis_d,
  output logic [1:0]  early_hysteresis_d,
  output logic [1:0]  read_hysteresis_d,
  output logic        decide_invert_d,
  output logic [2:0]  decide_shift_d,
  output logic [1:0]  reply_d
);

  logic signed [31:0] metric;
  logic [1:0]         hysteresis;
  logic [1:0]         field;
  logic [7:0]         head;

  assign metric = ~decide_metric_n;
  assign hysteresis = ~read_hysteresis_n;
  assign field = ~cfg_hysteresis_n;
  assign head = ~packet_head_n;

  // BIASED WINNER
  logic               invert;
  logic [2:0]         shift;
  logic signed [31:0] shift_by_5;
  logic signed [31:0] shift_by_4;
  logic signed [31:0] shift_by_3;
  logic signed [31:0] shifted;
  logic               shifted_out_zero;
  logic signed [31:0] operand;
  logic               carry_in;
  logic signed [32:0] biased;

  assign invert = ~decide_invert_n;
  assign shift = ~decide_shift_n;
  assign shift_by_5 = metric >>> 5;
  assign shift_by_4 = metric >>> 4;
  assign shift_by_3 = metric >>> 3;
  assign shifted = ({32{shift[0]}} & shift_by_5) | ({32{shift[1]}} & shift_by_4) | ({32{shift[2]}} & shift_by_3);
  assign shifted_out_zero = (shift[0] && metric[4:0] == '0) || (shift[1] && metric[3:0] == '0)
                         || (shift[2] && metric[2:0] == '0);
  assign operand = invert ? ~shifted : shifted;
  assign carry_in = invert && shifted_out_zero;
  assign biased = 33'(metric) + 33'(operand) + 33'(carry_in);
  assign winner_d = biased[31:0];
  assign winner_carry_d = biased[32] != biased[31];

  // ADDER CONTROLS FOR THE NEXT SLOT
  assign decide_invert_d = metric_sign && (hysteresis != 2'd0);
  assign decide_shift_d = {hysteresis == 2'd3, hysteresis == 2'd2, hysteresis == 2'd1};

  // TAKE
  // A carry blocks a challenger, which the frozen compare does not see.
  logic is_winner_slot;

  assign is_winner_slot = |(~winner_hyp_n & ~slot_decide_n);
  assign take = take_base && !(!winner_carry_n && !winner_valid_n && !is_winner_slot);

  // FIELD AND ITS FRAME COPIES
  logic write_ctrl;
  logic read_ctrl;

  assign write_ctrl = !packet_valid_n && (head[7:6] == 2'd1) && (head[5:0] == 6'h01);
  assign read_ctrl = !packet_valid_n && (head[7:6] == 2'd2) && (head[5:0] == 6'h01);
  assign cfg_hysteresis_d = core_rst_n_n ? 2'b00 : (write_ctrl ? ~packet_field_n : field);
  assign go_hysteresis_d = field;
  assign early_hysteresis_d = ~go_hysteresis_n;
  assign read_hysteresis_d = ~early_hysteresis_n;

  // CTRL READ BACK
  assign reply_d = reply_base | ({2{read_ctrl}} & field);

endmodule
