--- a/rtl/mpd_config.sv
+++ b/rtl/mpd_config.sv
@@ -95,6 +95,21 @@
     end
   end
 
+  // DETECTED
+  // A register of its own, so that STATUS[3:0] keep their names in the netlist.
+  logic status_detected;
+  logic detected_clear;
+
+  assign detected_clear = write && (address == REG_STATUS) && data[4];
+
+  always_ff @(posedge clk) begin
+    if (!core_rst_n) begin
+      status_detected <= 1'b0;
+    end else begin
+      status_detected <= (status_detected && !detected_clear) || conf_valid;
+    end
+  end
+
   // PHASE
   logic [2:0]  pending_hyp;
   logic [15:0] phase_value;
@@ -161,7 +176,7 @@
       REG_CTRL: read_value = {21'b0, 2'b00, cfg_enable};
       REG_THRESHOLD: read_value = cfg_threshold;
       REG_RHO: read_value = {16'b0, cfg_rho};
-      REG_STATUS: read_value = {20'b0, status};
+      REG_STATUS: read_value = {19'b0, status_detected, status};
       REG_PHASE: read_value = {5'b0, phase_hyp, phase_value};
       REG_DROPS: read_value = {8'b0, reply_drops, packet_drops};
       REG_DETECTS: read_value = detects;
