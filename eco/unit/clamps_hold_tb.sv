// Clamp count hold testbench

`timescale 1ns/1ps

module clamps_hold_tb;

  localparam int COLUMNS = psv_pkg::COLUMNS;
  localparam int ROWS = psv_pkg::STRIP_ROWS;
  localparam int PLANES = 24;
  localparam int CLAMPS = 19;
  localparam int TIMEOUT_CYCLES = 400000;

  real  period_ns = 1.111;
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(period_ns / 2.0) clk = !clk;

  logic                                 scan_en = 1'b0;
  logic [psv_pkg::WARP_SCAN_CHAINS-1:0] scan_in = '0;
  logic [psv_pkg::WARP_SCAN_CHAINS-1:0] scan_out;
  logic                                 hold = 1'b0;
  logic                                 iss_valid = 1'b0;
  logic [7:0]                           iss_x = '0;
  logic                                 iss_plane_first = 1'b0;
  logic                                 iss_row_first = 1'b0;
  logic                                 iss_row_last = 1'b0;
  logic                                 iss_strip = 1'b0;
  logic                                 iss_prep = 1'b0;
  logic [15:0]                          iss_prep_depth = '0;
  logic [10:0]                          iss_prep_row = '0;
  logic [2:0]                           iss_prep_index = '0;
  logic                                 cfg_valid = 1'b0;
  logic                                 cfg_write = 1'b0;
  logic [4:0]                           cfg_addr = '0;
  logic [31:0]                          cfg_wdata = '0;
  logic [31:0]                          cfg_rdata;
  logic                                 feat_valid = 1'b0;
  logic [127:0]                         feat_data = '0;
  logic                                 feat_ready;
  logic                                 res_valid;
  logic [psv_pkg::RESULT_BITS-1:0]      res_data;
  logic                                 sts_band_ready;

  psv_warp dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .hold            (hold),
    .iss_valid       (iss_valid),
    .iss_plane_first (iss_plane_first),
    .iss_row_first   (iss_row_first),
    .iss_row_last    (iss_row_last),
    .iss_strip       (iss_strip),
    .iss_prep        (iss_prep),
    .iss_prep_depth  (iss_prep_depth),
    .iss_prep_row    (iss_prep_row),
    .iss_prep_index  (iss_prep_index),
    .cfg_valid       (cfg_valid),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_rdata       (cfg_rdata),
    .feat_valid      (feat_valid),
    .feat_data       (feat_data),
    .feat_ready      (feat_ready),
    .res_valid       (res_valid),
    .res_data        (res_data),
    .sts_band_ready  (sts_band_ready)
  );

  int errors = 0;
  int results = 0;
  int cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  always @(negedge clk) begin
    if (rst_n && res_valid) results++;
  end

  // Follow the count at the partition's clamp events, where a write in the same cycle wins
  int model_clamps = 0;
  int both = 0;

  always @(posedge clk) begin
    if (!dut.reset_n) begin
      model_clamps <= 0;
    end else if (dut.config_access && dut.config_write && dut.config_address == 5'(CLAMPS)) begin
      model_clamps <= 0;
      if (dut.clamp_event) both <= both + 1;
    end else if (dut.clamp_event && model_clamps != 16'hFFFF) begin
      model_clamps <= model_clamps + 1;
    end
  end

  // Drive every input at the falling edge
  task automatic issue(logic valid, int x, logic plane_first, logic row_first, logic row_last,
                       logic strip, logic prep, int row, int index);
    iss_valid = valid;
    iss_x = 8'(x);
    iss_plane_first = plane_first;
    iss_row_first = row_first;
    iss_row_last = row_last;
    iss_strip = strip;
    iss_prep = prep;
    iss_prep_depth = '0;
    iss_prep_row = 11'(row);
    iss_prep_index = 3'(index);
    @(negedge clk);
  endtask

  task automatic issue_idle();
    issue(1'b0, 0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 0, 0);
  endtask

  task automatic config_write(int address, logic [31:0] data);
    cfg_valid = 1'b1;
    cfg_write = 1'b1;
    cfg_addr = 5'(address);
    cfg_wdata = data;
    @(negedge clk);
    cfg_valid = 1'b0;
    @(negedge clk);
  endtask

  task automatic expect_clamps(int expected, string what);
    cfg_valid = 1'b1;
    cfg_write = 1'b0;
    cfg_addr = 5'(CLAMPS);
    @(negedge clk);
    cfg_valid = 1'b0;
    repeat (2) @(negedge clk);
    if (cfg_rdata !== 32'(expected)) begin
      $display("ERROR: CLAMPS %s reads %0d, expected %0d", what, cfg_rdata, expected);
      errors++;
    end else begin
      $display("CLAMPS %s reads %0d", what, cfg_rdata);
    end
  endtask

  // Send the band of one strip
  task automatic stream_strip();
    for (int beat = 0; beat < psv_pkg::LOAD_ROWS * COLUMNS; beat++) begin
      feat_valid = 1'b1;
      feat_data = {4{32'(beat * 2654435761)}};
      while (!feat_ready) @(negedge clk);
      @(negedge clk);
    end
    feat_valid = 1'b0;
  endtask

  // Sweep one strip as the sequencer does, one pixel a cycle at 16 lanes
  task automatic sweep_strip(int planes);
    int first = results;
    issue(1'b0, 0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0, 0, 0);
    issue(1'b0, 0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 40, 0);
    repeat (16) issue_idle();
    while (!sts_band_ready) issue_idle();
    for (int j = 0; j < ROWS; j++) begin
      for (int p = 0; p < planes; p++) begin
        for (int x = 0; x < COLUMNS; x++) begin
          issue(1'b1, x, x == 0, x == 0 && p == 0, p == planes - 1 && x == COLUMNS - 1, 1'b0, 1'b0, 0, 0);
          if (x == 0 && !(j == ROWS - 1 && p == planes - 1)) begin
            if (p == planes - 1) issue(1'b0, 0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 41 + j, j + 1);
            else issue(1'b0, 0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 40 + j, j);
          end
        end
      end
      issue_idle();
      while (!sts_band_ready && j < ROWS - 1) issue_idle();
    end
    repeat (40) issue_idle();
    if (results - first != ROWS * planes * COLUMNS) begin
      $display("ERROR: %0d results from a strip of %0d planes", results - first, planes);
      errors++;
    end
  endtask

  task automatic run_strip(int planes);
    fork
      stream_strip();
      sweep_strip(planes);
    join
    $display("strip of %0d planes done at cycle %0d", planes, cycle);
  endtask

  initial begin
    int first;
    void'($value$plusargs("period_ns=%f", period_ns));
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    // Every coefficient 0, so W is 0 and every sample is clamped
    for (int i = 0; i < 18; i++) config_write(i, 32'd0);
    config_write(18, 32'd0);
    expect_clamps(0, "after reset");

    // Count across strips, which neither a read nor another word's write clears
    run_strip(PLANES);
    expect_clamps(ROWS * PLANES * COLUMNS, "after one strip");
    config_write(8, 32'd0);
    config_write(18, 32'd0);
    run_strip(PLANES);
    expect_clamps(2 * ROWS * PLANES * COLUMNS, "after two strips");

    // Hold at 0xFFFF past 65,536 samples
    run_strip(PLANES);
    expect_clamps(16'hFFFF, "after three strips");
    run_strip(1);
    expect_clamps(16'hFFFF, "after a fourth strip");

    // Clear on a write of any value, then count again
    config_write(CLAMPS, 32'hDEAD_BEEF);
    expect_clamps(0, "after a write");
    run_strip(1);
    expect_clamps(ROWS * COLUMNS, "after a strip from 0");
    config_write(CLAMPS, 32'h0);
    expect_clamps(0, "after a write of 0");

    // Write in mid-sweep, in a cycle with a clamped sample
    first = results;
    fork
      run_strip(PLANES);
      begin
        while (results < first + 1000) @(negedge clk);
        config_write(CLAMPS, 32'h5A5A);
      end
    join
    if (both != 1) begin
      $display("ERROR: the write met %0d clamped samples, not 1", both);
      errors++;
    end
    expect_clamps(model_clamps, "after a write in mid-sweep");

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #(TIMEOUT_CYCLES * 1.2);
    $display("BENCH FAIL: timeout after %0d cycles", cycle);
    $finish;
  end

endmodule
