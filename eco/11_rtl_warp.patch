diff --git a/rtl/warp/psv_warp.sv b/rtl/warp/psv_warp.sv
index 78881a5..08940e6 100644
--- a/rtl/warp/psv_warp.sv
+++ b/rtl/warp/psv_warp.sv
@@ -137,7 +137,6 @@ module psv_warp #(
     .address     (config_address),
     .write_data  (config_data),
     .clamp_count (clamp_event),
-    .clamp_clear (strip_start),
     .read_data   (cfg_rdata),
     .coef_a      (coef_a),
     .coef_b      (coef_b),
diff --git a/rtl/warp/warp_config.sv b/rtl/warp/warp_config.sv
index a0cd074..8400d17 100644
--- a/rtl/warp/warp_config.sv
+++ b/rtl/warp/warp_config.sv
@@ -7,7 +7,6 @@ module warp_config (
   input  logic [4:0]         address,
   input  logic [31:0]        write_data,
   input  logic               clamp_count,
-  input  logic               clamp_clear,
   output logic [31:0]        read_data,
   output logic signed [31:0] coef_a [9],
   output logic signed [31:0] coef_b [9],
@@ -37,11 +36,11 @@ module warp_config (
     end
   end
 
-  // Count clamped samples per strip
+  // Count clamped samples since the last write, holding at the top
   always_ff @(posedge clk) begin
-    if (!rst_n || clamp_clear)
+    if (!rst_n || (access && write && address == 5'd19))
       clamps <= '0;
-    else if (clamp_count)
+    else if (clamp_count && clamps != 16'hFFFF)
       clamps <= clamps + 16'd1;
   end
 
