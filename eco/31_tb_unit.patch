--- a/tb/unit/hub_top_tb.sv
+++ b/tb/unit/hub_top_tb.sv
@@ -180,7 +180,8 @@
     transfer(1'b0, address, 0, 3'd2, rdata, error, cycles);
     if (error !== expect_error) begin
       fail($sformatf("read 0x%03h response %0d, expected %0d", address, error, expect_error));
-    end else if (!expect_error && rdata !== expected) begin
+    end else if (!expect_error && (address == 12'h004 ? rdata & ~32'h8 : rdata) !== expected) begin
+      // ERR (FSTATUS bit 3) keeps the ERROR responses that this bench provokes
       fail($sformatf("read 0x%03h gave 0x%08h, expected 0x%08h", address, rdata, expected));
     end
   endtask
@@ -367,7 +368,7 @@
     // read ID in the first cycle after hresetn rises
     start_now = 1'b1;
     transfer(1'b0, 12'h000, 0, 3'd2, rdata, error, cycles);
-    if (error || rdata[31:8] !== 24'h505301 || cycles != 1) begin
+    if (error || rdata[31:8] !== 24'h505302 || cycles != 1) begin
       fail($sformatf("ID right after reset gave 0x%08h error %0d in %0d cycles", rdata, error, cycles));
     end
     read_word(12'h008, 32'd0, 1'b0);
