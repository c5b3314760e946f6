diff --git a/rtl/common/psv_pkg.sv b/rtl/common/psv_pkg.sv
index 95e37cb..c423f24 100644
--- a/rtl/common/psv_pkg.sv
+++ b/rtl/common/psv_pkg.sv
@@ -25,7 +25,7 @@ package psv_pkg;
 
   // identification
   localparam logic [15:0] ID_PART = 16'h5053;
-  localparam logic [7:0] ID_VERSION = 8'h01;
+  localparam logic [7:0] ID_VERSION = 8'h02;
 
   // register map, as word addresses (byte address bits [11:2])
   localparam logic [9:0] WORD_ID = 10'h000;
diff --git a/rtl/top/hub_ahb.sv b/rtl/top/hub_ahb.sv
index 90c6bf3..bb1af5f 100644
--- a/rtl/top/hub_ahb.sv
+++ b/rtl/top/hub_ahb.sv
@@ -38,7 +38,9 @@ module hub_ahb (
 
   state_t state;
   logic irq_enable;
+  logic irq_enable_error;
   logic irq_enable_now;
+  logic error_status;
   logic reset_seen;
   logic write_irq_enable;
   logic core_write;
@@ -79,8 +81,8 @@ module hub_ahb (
     fabric_rdata = 32'd0;
     case (word)
       WORD_ID: fabric_rdata = {ID_PART, ID_VERSION, 8'(LANES)};
-      WORD_FSTATUS: fabric_rdata = {29'd0, done_status, bridge_ready, core_reset};
-      WORD_IRQ_ENABLE: fabric_rdata = {31'd0, irq_enable_now};
+      WORD_FSTATUS: fabric_rdata = {28'd0, error_status, done_status, bridge_ready, core_reset};
+      WORD_IRQ_ENABLE: fabric_rdata = {30'd0, irq_enable_error, irq_enable_now};
       default: fabric_rdata = 32'd0;
     endcase
   end
@@ -184,8 +186,23 @@ module hub_ahb (
   always_ff @(posedge hclk) begin
     if (state == FABRIC_WRITE && write_irq_enable) begin
       irq_enable <= hwdata[0];
+      irq_enable_error <= hwdata[1];
     end else if (!reset_n) begin
       irq_enable <= 1'b0;
+      irq_enable_error <= 1'b0;
+    end
+  end
+
+  // Set ERR in the first cycle of every ERROR response, ahead of the reset, so that a
+  // transfer refused in the last cycles of a fabric reset is recorded as well. The
+  // held word address tells a write to FSTATUS from one to ID or IRQ_ENABLE by bit 0.
+  always_ff @(posedge hclk) begin
+    if (state == ERROR_FIRST) begin
+      error_status <= 1'b1;
+    end else if (!reset_n) begin
+      error_status <= 1'b0;
+    end else if (state == FABRIC_WRITE && core_address[0] && hwdata[3]) begin
+      error_status <= 1'b0;
     end
   end
 
@@ -194,7 +211,7 @@ module hub_ahb (
     if (!reset_n) begin
       hirq <= 1'b0;
     end else begin
-      hirq <= irq_enable && done_status;
+      hirq <= (irq_enable && done_status) || (irq_enable_error && error_status);
     end
   end
 
diff --git a/rtl/top/hub_registers.sv b/rtl/top/hub_registers.sv
index 988840c..fe50cf4 100644
--- a/rtl/top/hub_registers.sv
+++ b/rtl/top/hub_registers.sv
@@ -142,7 +142,7 @@ module hub_registers (
       cfg_valid <= 8'd0;
     end else begin
       cfg_valid <= 8'd0;
-      if (access && hit_view && !local_error && !(access_write && view_word == 5'(CFG_CLAMPS))) begin
+      if (access && hit_view && !local_error) begin
         cfg_valid[view_index] <= 1'b1;
       end
     end
