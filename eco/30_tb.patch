diff --git a/tb/psv_tb.sv b/tb/psv_tb.sv
index 11c0b2f..e03b7e2 100644
--- a/tb/psv_tb.sv
+++ b/tb/psv_tb.sv
@@ -193,6 +193,16 @@ module psv_tb;
 
   always @(posedge hresetn) fabric_rise_t = $realtime;
 
+  // Expected FSTATUS.ERR and clamp counts
+  logic error_flag = 1'b0;
+  int clamps_count [VIEWS];
+
+  always @(negedge hresetn) error_flag = 1'b0;
+
+  always @(negedge rst_n) begin
+    for (int v = 0; v < VIEWS; v++) clamps_count[v] = 0;
+  end
+
   task automatic pulse_core_reset(input real length);
     rst_n = 1'b0;
     #(length);
@@ -524,6 +534,13 @@ module psv_tb;
     return -1;
   endfunction
 
+  // Follow ERR and the clamp counts through a finished transfer
+  task automatic note_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata, input transfer_t x);
+    if (x.resp == OKAY && write && addr == FSTATUS && wdata[3]) error_flag = 1'b0;
+    if (x.resp == OKAY && write && addr >= VIEW && addr[6:2] == 5'd19) clamps_count[addr[9:7]] = 0;
+    if (x.resp == ERROR) error_flag = 1'b1;
+  endtask
+
   // Access a register and hold its response to the rules
   task automatic access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                         input logic [2:0] size, input int expect_resp, output transfer_t x);
@@ -531,6 +548,7 @@ module psv_tb;
     int rule;
     ahb(write, addr, wdata, size, x);
     if (x.resp == ABANDONED) return;
+    note_transfer(write, addr, wdata, x);
     rule = reset_rule(x, addr, why);
 
     // Check the ERROR timing when the core reset falls in wait states
@@ -567,6 +585,50 @@ module psv_tb;
       fail($sformatf("read 0x%03h %s: expected 0x%08h got 0x%08h", addr, what, expected, x.rdata));
   endtask
 
+  task automatic expect_fstatus(input logic [2:0] status, input string what);
+    transfer_t x;
+    access(1'b0, FSTATUS, '0, 3'd2, OKAY, x);
+    if (x.resp != OKAY) return;
+    if (x.rdata !== {28'd0, error_flag, status})
+      fail($sformatf("read FSTATUS %s: expected 0x%08h got 0x%08h", what, {28'd0, error_flag, status}, x.rdata));
+  endtask
+
+  // Take a read in the data phase of a fabric access, whose response it waits out
+  task automatic ahb_pair(input bit write, input logic [11:0] first_addr, input logic [31:0] wdata,
+                          input logic [11:0] read_addr, output transfer_t first, output transfer_t x);
+    #(0.2);
+    hsel = 1'b1;
+    htrans = 2'b10;
+    haddr = first_addr;
+    hwrite = write;
+    hsize = 3'd2;
+    do @(posedge hclk); while (sample_hreadyout !== 1'b1);
+    #(0.2);
+    haddr = read_addr;
+    hwrite = 1'b0;
+    hwdata = wdata;
+    first.waits = 0;
+    do begin
+      @(posedge hclk);
+      first.waits++;
+    end while (sample_hreadyout !== 1'b1 && first.waits < 4);
+    first.resp = sample_hreadyout !== 1'b1 ? ABANDONED : sample_hresp === 1'b1 ? ERROR : OKAY;
+    note_transfer(write, first_addr, wdata, first);
+    x.start_t = $realtime;
+    #(0.2);
+    hsel = 1'b0;
+    htrans = 2'b00;
+    x.waits = 0;
+    do begin
+      @(posedge hclk);
+      x.waits++;
+    end while (sample_hreadyout !== 1'b1 && x.waits < 4);
+    x.resp = sample_hreadyout !== 1'b1 ? ABANDONED : sample_hresp === 1'b1 ? ERROR : OKAY;
+    x.rdata = sample_hrdata;
+    x.end_t = $realtime;
+    note_transfer(1'b0, read_addr, '0, x);
+  endtask
+
   function automatic logic [11:0] view_word(input int view, input int word);
     return VIEW + 12'(128 * view + 4 * word);
   endfunction
@@ -636,14 +698,13 @@ module psv_tb;
   // Check the registers that a finished strip leaves
   task automatic finish_strip();
     logic [31:0] data;
-    int clamps;
     wait_hclk(2);
     expect_read(STATUS, 32'h2, "after the last voxel");
     expect_read(VOXELS, 32'(vox_total), "after the last voxel");
     for (int v = 0; v < VIEWS; v++) begin
-      clamps = 0;
-      for (int p = 0; p < run_planes; p++) clamps += int'(clamps_mem[v * MAX_PLANES + p]);
-      expect_read(view_word(v, 19), 32'(clamps), $sformatf("CLAMPS of view %0d", v));
+      for (int p = 0; p < run_planes; p++) clamps_count[v] += int'(clamps_mem[v * MAX_PLANES + p]);
+      if (clamps_count[v] > 16'hFFFF) clamps_count[v] = 16'hFFFF;
+      expect_read(view_word(v, 19), 32'(clamps_count[v]), $sformatf("CLAMPS of view %0d", v));
       if (beats[v] != BEATS) fail($sformatf("view %0d loaded %0d beats", v, beats[v]));
     end
     wait_hclk(4);
@@ -671,9 +732,9 @@ module psv_tb;
     checks_on = 1'b1;
     reg_read(ID, data);
     lanes = int'(data[7:0]);
-    if (data[31:8] !== 24'h505301 || !(lanes == 8 || lanes == 16))
+    if (data[31:8] !== 24'h505302 || !(lanes == 8 || lanes == 16))
       fail($sformatf("ID reads 0x%08h", data));
-    expect_read(FSTATUS, 32'h2, "after power-on");
+    expect_fstatus(3'h2, "after power-on");
   endtask
 
   // Check that a core reset left every core register at 0
@@ -808,6 +869,14 @@ module psv_tb;
     load_case("octaves", "feat_random", BEATS);
     program_case(case_planes, 1'b0);
     run_strip(case_planes, 1'b0);
+
+    // Clear the clamp count of view 0, which clamps on plane 1, and count over two strips
+    reg_write(view_word(0, 19), 32'hFFFF_FFFF);
+    expect_read(view_word(0, 19), 0, "CLAMPS of view 0 after a write");
+    expect_read(view_word(1, 19), 32'(clamps_count[1]), "CLAMPS of view 1 after a write to view 0");
+    reg_write(PLANES, 2);
+    run_strip(2, 1'b0);
+    run_strip(2, 1'b0);
   endtask
 
   // Register map and responses
@@ -827,7 +896,7 @@ module psv_tb;
     // Read back every writable field
     $display("[%0t ps] read-back", $time);
     reg_write(IRQ_ENABLE, 32'hFFFF_FFFF);
-    expect_read(IRQ_ENABLE, 32'h1, "unused bits");
+    expect_read(IRQ_ENABLE, 32'h3, "unused bits");
     reg_write(IRQ_ENABLE, 0);
     reg_write(STRIP, 32'hFFFF_FFFF);
     expect_read(STRIP, 32'h3FF, "unused bits");
@@ -850,9 +919,9 @@ module psv_tb;
     $display("[%0t ps] read-only and unmapped", $time);
     reg_write(ID, 32'h0);
     reg_read(ID, data);
-    if (data[31:8] !== 24'h505301) fail("ID changed by a write");
+    if (data[31:8] !== 24'h505302) fail("ID changed by a write");
     reg_write(FSTATUS, 32'hFFFF_FFFF);
-    expect_read(FSTATUS, 32'h2, "after a write");
+    expect_fstatus(3'h2, "after a write");
     reg_write(VOXELS, 32'h1234);
     expect_read(VOXELS, 0, "after a write");
     reg_write(view_word(2, 19), 32'h55);
@@ -917,6 +986,7 @@ module psv_tb;
     reg_write(DEPTH + 4, 32'h77, ERROR);
     reg_write(view_word(1, 2), 32'h1234_5678, ERROR);
     reg_write(view_word(6, 18), 32'h3, ERROR);
+    reg_write(view_word(2, 19), 32'h0, ERROR);
     reg_write(STATUS, 32'h3);
     expect_read(STATUS, 32'h1, "after W1C while busy");
     expect_read(STRIP, regs_value(STRIP), "after a refused write");
@@ -945,7 +1015,7 @@ module psv_tb;
     #(0.2);
     if (hirq !== 1'b0) fail("hirq still high 3 fabric cycles after DONE was cleared");
     expect_read(STATUS, 0, "after W1C");
-    expect_read(FSTATUS, 32'h2, "after W1C");
+    expect_fstatus(3'h2, "after W1C");
     expect_read(VOXELS, 32'(2 * PLANE_VOXELS), "after W1C");
 
     // Restart and see START clear DONE
@@ -955,6 +1025,68 @@ module psv_tb;
     expect_read(STATUS, 32'h1, "after START");
     wait_strip(1'b0);
     finish_strip();
+    check_error_flag();
+  endtask
+
+  // ERR, its interrupt and back-to-back accesses, with DONE set
+  task automatic check_error_flag();
+    transfer_t first;
+    transfer_t x;
+    logic [31:0] data;
+    $display("[%0t ps] FSTATUS.ERR and hirq", $time);
+    expect_fstatus(3'h6, "after the strips");
+    reg_write(IRQ_ENABLE, 2);
+    wait_hclk(2);
+    if (hirq !== 1'b1) fail("hirq low with ERR and IRQ_ENABLE[1] set");
+    reg_write(FSTATUS, 32'h7);
+    expect_fstatus(3'h6, "after writing 0 to ERR");
+    reg_write(FSTATUS, 32'h8);
+    wait_hclk(1);
+    #(0.2);
+    if (hirq !== 1'b0) fail("hirq still high 1 fabric cycle after ERR was cleared");
+    expect_fstatus(3'h6, "after W1C of ERR");
+    reg_write(IRQ_ENABLE, 1);
+    wait_hclk(2);
+    if (hirq !== 1'b1) fail("hirq low with DONE and IRQ_ENABLE[0] set");
+    reg_write(IRQ_ENABLE, 2);
+    wait_hclk(2);
+    if (hirq !== 1'b0) fail("hirq high with DONE and only IRQ_ENABLE[1] set");
+    reg_read(12'h00C, data, ERROR);
+    #(0.2);
+    if (hirq !== 1'b1) fail("hirq low after an ERROR response with IRQ_ENABLE[1] set");
+    reg_write(ID, 32'hFFFF_FFFF);
+    reg_write(IRQ_ENABLE, 32'hA);
+    wait_hclk(2);
+    if (hirq !== 1'b1) fail("hirq low after writes of ERR's bit to ID and IRQ_ENABLE");
+    expect_fstatus(3'h6, "after writes of ERR's bit to ID and IRQ_ENABLE");
+    reg_write(IRQ_ENABLE, 0);
+    wait_hclk(2);
+    if (hirq !== 1'b0) fail("hirq high with ERR and IRQ_ENABLE clear");
+
+    // Read in the data phase of the write, which returns ERR and IRQ_ENABLE[1] from before it
+    ahb_pair(1'b1, FSTATUS, 32'h8, FSTATUS, first, x);
+    if (x.resp != OKAY || x.rdata !== 32'hE)
+      fail($sformatf("FSTATUS read in the data phase of its W1C got 0x%08h", x.rdata));
+    expect_fstatus(3'h6, "after a W1C of ERR read back to back");
+    ahb_pair(1'b1, IRQ_ENABLE, 32'h3, IRQ_ENABLE, first, x);
+    if (x.resp != OKAY || x.rdata !== 32'h1)
+      fail($sformatf("IRQ_ENABLE read in the data phase of a write of 3 over 0 got 0x%08h", x.rdata));
+    expect_read(IRQ_ENABLE, 32'h3, "after a write of 3");
+    ahb_pair(1'b1, IRQ_ENABLE, 32'h1, IRQ_ENABLE, first, x);
+    if (x.resp != OKAY || x.rdata !== 32'h3)
+      fail($sformatf("IRQ_ENABLE read in the data phase of a write of 1 over 3 got 0x%08h", x.rdata));
+    expect_read(IRQ_ENABLE, 32'h1, "after a write of 1");
+
+    // Set and clear ERR in the same cycle
+    ahb_pair(1'b1, FSTATUS, 32'h8, 12'h00C, first, x);
+    if (first.resp != OKAY || x.resp != ERROR) fail("unmapped read in the data phase of a write did not get ERROR");
+    expect_fstatus(3'h6, "after a W1C of ERR and an ERROR back to back");
+
+    // Read ERR in the second cycle of the ERROR response that sets it
+    reg_write(FSTATUS, 32'h8);
+    ahb_pair(1'b0, 12'h00C, 32'h0, FSTATUS, first, x);
+    if (first.resp != ERROR || x.resp != OKAY || x.rdata !== 32'hE)
+      fail($sformatf("FSTATUS read in the second cycle of an ERROR response got 0x%08h", x.rdata));
   endtask
 
   function automatic logic [31:0] sext5(input logic [31:0] value);
@@ -1019,7 +1151,7 @@ module psv_tb;
     join
     if (x.resp != ERROR) fail("core read in flight during the core reset did not end with ERROR");
     wait_hclk(12);
-    expect_read(FSTATUS, 32'h2, "after core reset");
+    expect_fstatus(3'h2, "after core reset");
     expect_read(IRQ_ENABLE, 1, "after core reset");
     if (hirq !== 1'b0) fail("hirq high after core reset");
     expect_core_cleared(3);
@@ -1045,7 +1177,7 @@ module psv_tb;
       pulse_core_reset(2.0 * RESET_NS);
       begin
         #(8.0);
-        expect_read(FSTATUS, 32'h1, "during core reset");
+        expect_fstatus(3'h1, "during core reset");
         access(1'b1, STRIP, 32'h5, 3'd2, ERROR, x);
       end
     join
@@ -1069,7 +1201,7 @@ module psv_tb;
     // Reset while idle, then a fabric register in the first cycle
     #(0.6);
     pulse_core_reset(RESET_NS);
-    expect_read(ID, {24'h505301, 8'(lanes)}, "first cycle after core reset");
+    expect_read(ID, {24'h505302, 8'(lanes)}, "first cycle after core reset");
     wait_hclk(12);
 
     // Run a whole strip after the resets
@@ -1107,7 +1239,7 @@ module psv_tb;
     #(1.1);
     $display("[%0t ps] fabric reset at voxel %0d", $time, vox_count);
     pulse_fabric_reset(RESET_NS);
-    expect_read(ID, {24'h505301, 8'(lanes)}, "first cycle after fabric reset");
+    expect_read(ID, {24'h505302, 8'(lanes)}, "first cycle after fabric reset");
     expect_read(IRQ_ENABLE, 0, "after fabric reset");
     wait_hclk(12);
     reg_read(STATUS, data);
@@ -1120,6 +1252,7 @@ module psv_tb;
     pulse_fabric_reset(RESET_NS);
     access(1'b0, STATUS, '0, 3'd2, ERROR, x);
     wait_hclk(12);
+    expect_fstatus(3'h2, "after an ERROR in the first cycle after the fabric reset");
 
     // Reset, then a core read in the third cycle, the last one that must get ERROR
     while (vox_count < 2500) wait_clk(1);
@@ -1129,6 +1262,7 @@ module psv_tb;
     wait_hclk(2);
     access(1'b0, VOXELS, '0, 3'd2, ERROR, x);
     wait_hclk(12);
+    expect_fstatus(3'h2, "after an ERROR in the third cycle after the fabric reset");
 
     // Reset during a write while busy, which is refused either way
     while (vox_count < 3000) wait_clk(1);
@@ -1178,7 +1312,7 @@ module psv_tb;
     access(1'b0, STATUS, '0, 3'd2, ERROR, x);
     wait_hclk(12);
     expect_read(IRQ_ENABLE, 0, "after both resets");
-    expect_read(FSTATUS, 32'h2, "after both resets");
+    expect_fstatus(3'h2, "after both resets");
     expect_core_cleared(2);
 
     // Overlap the other way round
@@ -1192,7 +1326,7 @@ module psv_tb;
         pulse_core_reset(RESET_NS);
       end
     join
-    expect_read(ID, {24'h505301, 8'(lanes)}, "first cycle after both resets");
+    expect_read(ID, {24'h505302, 8'(lanes)}, "first cycle after both resets");
     wait_hclk(12);
     expect_core_cleared(1);
 
@@ -1239,9 +1373,9 @@ module psv_tb;
       // Access in one of the first three cycles after the reset ends
       wait_hclk(step / 3 % 3);
       if (step % 4 < 2) access(1'b0, target, '0, 3'd2, ERROR, x);
-      else expect_read(ID, {24'h505301, 8'(lanes)}, "early after a reset");
+      else expect_read(ID, {24'h505302, 8'(lanes)}, "early after a reset");
       wait_hclk(11);
-      expect_read(FSTATUS, 32'h2, "after a reset");
+      expect_fstatus(3'h2, "after a reset");
 
       // Check the old or new value, then a clean write and read
       reg_read(target, data);
