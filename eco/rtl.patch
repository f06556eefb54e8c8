diff --git a/rtl/mpd_config.sv b/rtl/mpd_config.sv
index 44d10d4..59c4aa1 100644
--- a/rtl/mpd_config.sv
+++ b/rtl/mpd_config.sv
@@ -19,6 +19,7 @@ module mpd_config
   output logic              cfg_enable,
   output logic [23:0]       cfg_threshold,
   output logic [7:0]        cfg_rho,
+  output logic [1:0]        cfg_hysteresis,
   output logic              reply_push,
   output logic [CFG_W-1:0]  reply_word
 );
@@ -68,9 +69,10 @@ module mpd_config
       cfg_enable <= 1'b0;
       cfg_threshold <= THRESHOLD_RESET;
       cfg_rho <= '0;
+      cfg_hysteresis <= '0;
     end else if (write) begin
       case (address)
-        REG_CTRL: cfg_enable <= data[0];
+        REG_CTRL: {cfg_hysteresis, cfg_enable} <= data[2:0];
         REG_THRESHOLD: cfg_threshold <= data;
         REG_RHO: cfg_rho <= data[7:0];
         default: ;
@@ -158,7 +160,7 @@ module mpd_config
   always_comb begin
     case (address)
       REG_ID: read_value = ID_VALUE;
-      REG_CTRL: read_value = {21'b0, 2'b00, cfg_enable};
+      REG_CTRL: read_value = {21'b0, cfg_hysteresis, cfg_enable};
       REG_THRESHOLD: read_value = cfg_threshold;
       REG_RHO: read_value = {16'b0, cfg_rho};
       REG_STATUS: read_value = {20'b0, status};
diff --git a/rtl/mpd_detect.sv b/rtl/mpd_detect.sv
index edc0a82..7f273ea 100644
--- a/rtl/mpd_detect.sv
+++ b/rtl/mpd_detect.sv
@@ -10,6 +10,7 @@ module mpd_detect
   input  logic                         cfg_enable,
   input  logic [23:0]                  cfg_threshold,
   input  logic [7:0]                   cfg_rho,
+  input  logic [1:0]                   cfg_hysteresis,
   input  logic [SLICES-1:0]            cs_valid,
   input  logic [SLICES-1:0][2:0]       cs_hyp,
   input  logic [SLICES-1:0][SUM_W-1:0] cs_corr_i,
@@ -79,6 +80,9 @@ module mpd_detect
   logic [7:0]    metric_rho;
   logic          read_restart;
   logic [23:0]   read_threshold;
+  logic [1:0]    go_hysteresis;    // the hysteresis field's copies, beside the frame's
+  logic [1:0]    early_hysteresis;
+  logic [1:0]    read_hysteresis;
   logic          go_config_clk;
   logic          early_config_clk;
   logic          metric_config_clk;
@@ -114,10 +118,12 @@ module mpd_detect
 
   always_ff @(posedge go_config_clk) begin
     go_config <= '{enable: cfg_enable, threshold: cfg_threshold, rho: cfg_rho};
+    go_hysteresis <= cfg_hysteresis;
   end
 
   always_ff @(posedge early_config_clk) begin
     early_config <= go_config;
+    early_hysteresis <= go_hysteresis;
   end
 
   always_ff @(posedge metric_config_clk) begin
@@ -130,6 +136,7 @@ module mpd_detect
   always_ff @(posedge read_config_clk) begin
     read_restart <= !early_config.enable || cca_hold_q;
     read_threshold <= early_config.threshold;
+    read_hysteresis <= early_hysteresis;
   end
 
   // COMBINER
@@ -176,6 +183,7 @@ module mpd_detect
     .slot_vector     (frame_pipe[VECTOR_STAGE + HYPS - 1:VECTOR_STAGE]),
     .frame_restart   (read_restart),
     .threshold       (read_threshold),
+    .hysteresis      (read_hysteresis),
     .rounded         (rounded),
     .vector_load     (vector_load),
     .vector_capture  (vector_capture),
diff --git a/rtl/mpd_sequencer.sv b/rtl/mpd_sequencer.sv
index d3a193c..720c3fa 100644
--- a/rtl/mpd_sequencer.sv
+++ b/rtl/mpd_sequencer.sv
@@ -10,6 +10,7 @@ module mpd_sequencer
   input  logic [HYPS-1:0]             slot_vector,      // slot held in the combiner's output register
   input  logic                        frame_restart,    // the read stage's frame is disabled or held
   input  logic [23:0]                 threshold,        // THRESHOLD of that frame
+  input  logic [1:0]                  hysteresis,       // CTRL.hysteresis of that frame
   input  logic signed [ROUNDED_W-1:0] rounded,
   output logic                        vector_load,
   output logic                        vector_capture,
@@ -67,7 +68,8 @@ module mpd_sequencer
   // SEARCH STATE
   logic                       winner_valid;
   logic [HYPS-1:0]            winner_hyp;
-  logic signed [METRIC_W-1:0] winner;
+  logic signed [METRIC_W-1:0] winner;           // biased
+  logic                       winner_carry;     // the biased value passed the largest metric
   logic [HYPS-1:0]            armed;
   logic                       took;             // a take in the frame now being decided
   logic [8:0]                 winner_age;       // frames after the last take, up to the frame before the read stage's
@@ -178,15 +180,55 @@ module mpd_sequencer
     decide_metric <= metric;
   end
 
+  // The bias adder's controls are registered beside the metric, so that
+  // they reach its 32 bits early in the decision cycle.
+  logic       decide_invert;                    // the metric is negative and the field is not 0
+  logic [2:0] decide_shift;                     // one-hot: shift by 5, 4 or 3
+
+  always_ff @(posedge clk) begin
+    decide_invert <= metric[METRIC_W-1] && (hysteresis != 2'd0);
+    decide_shift <= {hysteresis == 2'd3, hysteresis == 2'd2, hysteresis == 2'd1};
+  end
+
+  // HYSTERESIS
+  // The stored value is m + (|m| >> s). A single adder forms it for both
+  // signs: a negative m adds the inverted shift of m, with a carry in when
+  // the bits shifted out are all zero. It sits beside the loop and feeds only
+  // the winner register's data input.
+  logic signed [METRIC_W-1:0] shifted;
+  logic                       shifted_out_zero;
+  logic signed [METRIC_W-1:0] bias_operand;
+  logic                       bias_carry;
+  logic signed [METRIC_W:0]   biased;
+
+  logic signed [METRIC_W-1:0] shift_by_5;
+  logic signed [METRIC_W-1:0] shift_by_4;
+  logic signed [METRIC_W-1:0] shift_by_3;
+
+  assign shift_by_5 = decide_metric >>> 5;
+  assign shift_by_4 = decide_metric >>> 4;
+  assign shift_by_3 = decide_metric >>> 3;
+  assign shifted = ({METRIC_W{decide_shift[0]}} & shift_by_5)
+                 | ({METRIC_W{decide_shift[1]}} & shift_by_4)
+                 | ({METRIC_W{decide_shift[2]}} & shift_by_3);
+  assign shifted_out_zero = (decide_shift[0] && decide_metric[4:0] == '0)
+                         || (decide_shift[1] && decide_metric[3:0] == '0)
+                         || (decide_shift[2] && decide_metric[2:0] == '0);
+  assign bias_operand = decide_invert ? ~shifted : shifted;
+  assign bias_carry = decide_invert && shifted_out_zero;
+  assign biased = (METRIC_W + 1)'(decide_metric) + (METRIC_W + 1)'(bias_operand) + (METRIC_W + 1)'(bias_carry);
+
   // WINNER LOOP
   // The winner's value feeds this compare and nothing else, and the metric
-  // register feeds its data input directly, so the loop is one compare deep.
+  // register feeds its data input through the bias adder only, so the loop
+  // is one compare deep. A biased value above the largest metric keeps only
+  // its carry, which no challenger can beat.
   logic is_winner;
   logic beats_winner;
   logic winner_clk;
 
   assign is_winner = winner_valid && (|(winner_hyp & slot_decide[HYPS-1:0]));
-  assign beats_winner = decide_metric > winner;
+  assign beats_winner = (decide_metric > winner) && !winner_carry;
   assign take = is_winner ? decide_defend : (decide_challenge && (!winner_valid || beats_winner));
 
   mpd_clock_gate u_winner_gate (
@@ -197,7 +239,8 @@ module mpd_sequencer
   );
 
   always_ff @(posedge winner_clk) begin
-    winner <= decide_metric;
+    winner <= biased[METRIC_W-1:0];
+    winner_carry <= biased[METRIC_W] != biased[METRIC_W-1];
   end
 
   // FRAME END
diff --git a/rtl/mpd_top.sv b/rtl/mpd_top.sv
index e6033f0..ba40e36 100644
--- a/rtl/mpd_top.sv
+++ b/rtl/mpd_top.sv
@@ -296,6 +296,7 @@ module mpd_top
   logic        cfg_enable;
   logic [23:0] cfg_threshold;
   logic [7:0]  cfg_rho;
+  logic [1:0]  cfg_hysteresis;
   logic        conf_valid;
   logic [2:0]  conf_hyp;
   logic [9:0]  conf_timing;
@@ -312,6 +313,7 @@ module mpd_top
     .cfg_enable    (cfg_enable),
     .cfg_threshold (cfg_threshold),
     .cfg_rho       (cfg_rho),
+    .cfg_hysteresis (cfg_hysteresis),
     .cs_valid      (cs_valid),
     .cs_hyp        (cs_hyp),
     .cs_corr_i     (cs_corr_i),
@@ -354,6 +356,7 @@ module mpd_top
     .cfg_enable    (cfg_enable),
     .cfg_threshold (cfg_threshold),
     .cfg_rho       (cfg_rho),
+    .cfg_hysteresis (cfg_hysteresis),
     .reply_push    (reply_push),
     .reply_word    (reply_word)
   );
