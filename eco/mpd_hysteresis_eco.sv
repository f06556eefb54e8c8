// Logic that the hysteresis ECO adds between nets of the routed top.
module mpd_hysteresis_eco (
  input  logic [31:0] decide_metric_n,     // inverted outputs of the registers named on each port
  input  logic [31:0] decide_metric,       // the frozen inverters that drove winner's data inputs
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
  input  logic        take_base_n,         // the frozen take, inverted
  input  logic [1:0]  reply_base,          // the frozen data inputs of reply_word[2:1]
  output logic [31:0] winner_d,
  output logic        winner_carry_d,
  output logic        take_n,
  output logic [1:0]  cfg_hysteresis_d,
  output logic [1:0]  go_hysteresis_d,
  output logic [1:0]  early_hysteresis_d,
  output logic [1:0]  read_hysteresis_d,
  output logic        decide_invert_d,
  output logic [2:0]  decide_shift_d,
  output logic [1:0]  reply_d
);

  logic [1:0]         hysteresis;
  logic [1:0]         field;
  logic [7:0]         head;

  assign hysteresis = ~read_hysteresis_n;
  assign field = ~cfg_hysteresis_n;
  assign head = ~packet_head_n;

  // BIASED WINNER
  // W = m + operand + carry_in, built from kit cells so that the cells and
  // their order are as planned: a ripple of full adders over bits 0 to 10,
  // and two ripples each over bits 11 to 21 and 22 to 31, one for either
  // carry in, chosen by the carry out of the block below. A full adder gives
  // the inverted carry and sum, so even bits take inverted inputs and odd
  // bits true ones, and no inverter stands in the carry chain.
  localparam int LOW_END = 10;
  localparam int MIDDLE_END = 21;

  logic [31:0] shifted_n;                  // inverted bias before the sign is applied
  logic [31:0] augend;                     // metric bit, inverted on even bits
  logic [31:0] addend;                     // operand bit, inverted on even bits
  logic        carry_in_n;
  logic        zero_3_n;                   // metric[2:0] is not zero
  logic        zero_4_n;
  logic        zero_5_n;
  logic        shifted_out_zero_n;

  // OPERAND
  // Bits 28 to 31 all take the metric's sign, so they share one select.
  for (genvar i = 0; i < 28; i++) begin : g_select
    OA222x2_ASAP7_75t_R u_select (
      .A1(decide_shift_n[0]), .A2(decide_metric_n[(i + 5 > 31) ? 31 : i + 5]),
      .B1(decide_shift_n[1]), .B2(decide_metric_n[(i + 4 > 31) ? 31 : i + 4]),
      .C1(decide_shift_n[2]), .C2(decide_metric_n[(i + 3 > 31) ? 31 : i + 3]),
      .Y(shifted_n[i]));
  end
  OA222x2_ASAP7_75t_R u_select_top (
    .A1(decide_shift_n[0]), .A2(decide_metric_n[31]),
    .B1(decide_shift_n[1]), .B2(decide_metric_n[31]),
    .C1(decide_shift_n[2]), .C2(decide_metric_n[31]),
    .Y(shifted_n[28]));
  assign shifted_n[31:29] = {3{shifted_n[28]}};

  for (genvar i = 0; i < 30; i++) begin : g_operand
    if (i % 2 == 0) begin : g_even
      XNOR2xp5_ASAP7_75t_R u_sign (.A(shifted_n[i]), .B(decide_invert_n), .Y(addend[i]));
      assign augend[i] = decide_metric_n[i];
    end else begin : g_odd
      XOR2xp5_ASAP7_75t_R u_sign (.A(shifted_n[i]), .B(decide_invert_n), .Y(addend[i]));
      assign augend[i] = decide_metric[i];
    end
  end
  assign addend[30] = addend[28];
  assign addend[31] = addend[29];
  assign augend[30] = decide_metric_n[30];
  assign augend[31] = decide_metric[31];

  // CARRY IN
  // A negative metric adds one when the bits shifted out are all zero.
  NAND3xp33_ASAP7_75t_R u_zero_3 (.A(decide_metric_n[0]), .B(decide_metric_n[1]), .C(decide_metric_n[2]), .Y(zero_3_n));
  NAND4xp25_ASAP7_75t_R u_zero_4 (.A(decide_metric_n[0]), .B(decide_metric_n[1]), .C(decide_metric_n[2]),
                                  .D(decide_metric_n[3]), .Y(zero_4_n));
  NAND5xp2_ASAP7_75t_R u_zero_5 (.A(decide_metric_n[0]), .B(decide_metric_n[1]), .C(decide_metric_n[2]),
                                 .D(decide_metric_n[3]), .E(decide_metric_n[4]), .Y(zero_5_n));
  OA222x2_ASAP7_75t_R u_shifted_out (
    .A1(decide_shift_n[0]), .A2(zero_5_n), .B1(decide_shift_n[1]), .B2(zero_4_n),
    .C1(decide_shift_n[2]), .C2(zero_3_n), .Y(shifted_out_zero_n));
  OR2x2_ASAP7_75t_R u_carry_in (.A(decide_invert_n), .B(shifted_out_zero_n), .Y(carry_in_n));

  // LOW BLOCK
  logic [LOW_END + 1:0] low_carry;         // inverted into even bits
  logic [LOW_END:0]     low_sum;           // inverted on odd bits

  assign low_carry[0] = carry_in_n;
  for (genvar i = 0; i <= LOW_END; i++) begin : g_low
    FAx1_ASAP7_75t_R u_adder (.A(augend[i]), .B(addend[i]), .CI(low_carry[i]), .CON(low_carry[i + 1]), .SN(low_sum[i]));
    if (i % 2 == 0) begin : g_even
      assign winner_d[i] = low_sum[i];
    end else begin : g_odd
      INVx1_ASAP7_75t_R u_sum (.A(low_sum[i]), .Y(winner_d[i]));
    end
  end

  // UPPER BLOCKS
  // Each is added twice, for a carry in of 0 and of 1.
  logic [31:LOW_END + 1] upper_sum [2];    // inverted on odd bits
  logic [32:LOW_END + 1] upper_carry [2];  // inverted into even bits
  logic [1:0]            middle_carry_out_n;

  for (genvar carry = 0; carry < 2; carry++) begin : g_case
    assign upper_carry[carry][LOW_END + 1] = (carry == 1);                 // bit 11 is odd: a true carry
    assign upper_carry[carry][MIDDLE_END + 1] = (carry == 0);              // bit 22 is even: an inverted carry
    for (genvar i = LOW_END + 1; i <= 31; i++) begin : g_bit
      logic carry_out;

      FAx1_ASAP7_75t_R u_adder (.A(augend[i]), .B(addend[i]), .CI(upper_carry[carry][i]), .CON(carry_out),
                                .SN(upper_sum[carry][i]));
      if (i != MIDDLE_END) begin : g_chain
        assign upper_carry[carry][i + 1] = carry_out;
      end else begin : g_block_out
        assign middle_carry_out_n[carry] = carry_out;
      end
    end
  end

  // BLOCK CARRIES
  logic middle_select;                     // carry into bit 11
  logic middle_select_n;
  logic high_select;                       // carry into bit 22
  logic high_select_n;

  assign middle_select = low_carry[LOW_END + 1];
  INVx1_ASAP7_75t_R u_middle_select (.A(middle_select), .Y(middle_select_n));
  OA21x2_ASAP7_75t_R u_high_select (.A1(middle_select_n), .A2(middle_carry_out_n[1]), .B(middle_carry_out_n[0]),
                                    .Y(high_select_n));
  INVx1_ASAP7_75t_R u_high_select_inv (.A(high_select_n), .Y(high_select));

  // SUM SELECT
  for (genvar i = LOW_END + 1; i <= 31; i++) begin : g_sum
    logic select;
    logic select_n;

    assign select = (i <= MIDDLE_END) ? middle_select : high_select;
    assign select_n = (i <= MIDDLE_END) ? middle_select_n : high_select_n;
    if (i % 2 == 0) begin : g_even
      AO22x1_ASAP7_75t_R u_select (.A1(select), .A2(upper_sum[1][i]), .B1(select_n), .B2(upper_sum[0][i]), .Y(winner_d[i]));
    end else begin : g_odd
      AOI22xp5_ASAP7_75t_R u_select (.A1(select), .A2(upper_sum[1][i]), .B1(select_n), .B2(upper_sum[0][i]), .Y(winner_d[i]));
    end
  end

  // CARRY BIT
  // The biased value passed the largest metric when the carries into and out
  // of bit 31 differ. Bit 30 gives the first true and bit 31 the second
  // inverted.
  logic [1:0] overflow;

  for (genvar carry = 0; carry < 2; carry++) begin : g_overflow
    XNOR2xp5_ASAP7_75t_R u_compare (.A(upper_carry[carry][32]), .B(upper_carry[carry][31]), .Y(overflow[carry]));
  end
  AO22x1_ASAP7_75t_R u_carry_select (.A1(high_select), .A2(overflow[1]), .B1(high_select_n), .B2(overflow[0]),
                                     .Y(winner_carry_d));

  // ADDER CONTROLS FOR THE NEXT SLOT
  assign decide_invert_d = metric_sign && (hysteresis != 2'd0);
  assign decide_shift_d = {hysteresis == 2'd3, hysteresis == 2'd2, hysteresis == 2'd1};

  // TAKE
  // A carry blocks a challenger, which the frozen compare does not see.
  logic is_winner_slot;

  assign is_winner_slot = |(~winner_hyp_n & ~slot_decide_n);
  assign take_n = take_base_n || (!winner_carry_n && !winner_valid_n && !is_winner_slot);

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
