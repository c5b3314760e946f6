// Plane-sweep top testbench

`timescale 1ns/1ps

module psv_tb;

  localparam int VIEWS = 8;
  localparam int BEATS = 2880;
  localparam int PLANE_VOXELS = 1280;
  localparam int MAX_VOXELS = 30720;
  localparam int MAX_PLANES = 24;
  localparam real FABRIC_PERIOD = 2.5;
  localparam real RESET_NS = 10.0;
  localparam int ISSUE_TO_VALID = 25;
  localparam int HOLD_THRESHOLD = 5;

  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int ABANDONED = 2;
  localparam int EITHER = 3;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] FSTATUS = 12'h004;
  localparam logic [11:0] IRQ_ENABLE = 12'h008;
  localparam logic [11:0] CTRL = 12'h100;
  localparam logic [11:0] STATUS = 12'h104;
  localparam logic [11:0] STRIP = 12'h108;
  localparam logic [11:0] PLANES = 12'h10C;
  localparam logic [11:0] VOXELS = 12'h110;
  localparam logic [11:0] DEPTH = 12'h140;
  localparam logic [11:0] VIEW = 12'h400;

  // Run settings
  string test = "workload";
  int seed = 1;
  real core_period = 1.111;
  real limit_us = 150.0;

  // Clocks, resets and test inputs
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic scan_en = 1'b0;
  logic [215:0] scan_in = '0;
  wire [215:0] scan_out;

  // AHB-Lite
  logic hsel = 1'b0;
  logic hwrite = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = '0;
  logic [2:0] hsize = 3'd2;
  logic [2:0] hburst = '0;
  logic [3:0] hprot = '0;
  logic [31:0] hwdata = '0;
  wire hready;
  wire [31:0] hrdata;
  wire hreadyout;
  wire hresp;
  wire hirq;

  // Streams
  logic [7:0] feat_valid = '0;
  logic [127:0] feat_data [VIEWS];
  wire [7:0] feat_ready;
  wire vox_valid;
  wire [255:0] vox_data;
  logic vox_ready = 1'b0;

  // The only slave on the bus
  assign hready = hreadyout;

  // Sample outputs half a cycle before each edge, the same in every simulator
  int core_resets = 0;
  logic sample_hreadyout = 1'b1;
  logic sample_hresp = 1'b0;
  logic [31:0] sample_hrdata = '0;
  logic [7:0] sample_feat_ready = '0;
  logic sample_vox_valid = 1'b0;
  logic [255:0] sample_vox_data = '0;

  always @(negedge hclk) begin
    sample_hreadyout = hreadyout;
    sample_hresp = hresp;
    sample_hrdata = hrdata;
  end

  int sample_core_resets = 0;

  always @(negedge clk) begin
    sample_core_resets = core_resets;
    sample_feat_ready = feat_ready;
    sample_vox_valid = vox_valid;
    sample_vox_data = vox_data;
  end

  psv_top dut (
    .clk(clk), .hclk(hclk), .rst_n(rst_n), .hresetn(hresetn),
    .hsel(hsel), .hwrite(hwrite), .hready(hready), .haddr(haddr), .htrans(htrans),
    .hsize(hsize), .hburst(hburst), .hprot(hprot), .hwdata(hwdata),
    .hrdata(hrdata), .hreadyout(hreadyout), .hresp(hresp), .hirq(hirq),
    .feat0_valid(feat_valid[0]), .feat0_data(feat_data[0]), .feat0_ready(feat_ready[0]),
    .feat1_valid(feat_valid[1]), .feat1_data(feat_data[1]), .feat1_ready(feat_ready[1]),
    .feat2_valid(feat_valid[2]), .feat2_data(feat_data[2]), .feat2_ready(feat_ready[2]),
    .feat3_valid(feat_valid[3]), .feat3_data(feat_data[3]), .feat3_ready(feat_ready[3]),
    .feat4_valid(feat_valid[4]), .feat4_data(feat_data[4]), .feat4_ready(feat_ready[4]),
    .feat5_valid(feat_valid[5]), .feat5_data(feat_data[5]), .feat5_ready(feat_ready[5]),
    .feat6_valid(feat_valid[6]), .feat6_data(feat_data[6]), .feat6_ready(feat_ready[6]),
    .feat7_valid(feat_valid[7]), .feat7_data(feat_data[7]), .feat7_ready(feat_ready[7]),
    .vox_valid(vox_valid), .vox_data(vox_data), .vox_ready(vox_ready),
    .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

  // Failure reporting
  int failures = 0;
  bit checks_on = 1'b0;

  task automatic fail(input string message);
    failures++;
    $display("BENCH FAIL [%0t ps] %s: %s", $time, test, message);
    if (failures >= 20) begin
      $display("BENCH FAIL %s: too many failures", test);
      $finish;
    end
  endtask

  // Case data
  logic [127:0] feat_mem [VIEWS * BEATS];
  logic [255:0] vox_mem [MAX_VOXELS];
  logic [43:0] regs_mem [256];
  logic [15:0] clamps_mem [VIEWS * MAX_PLANES];
  int feat_period = BEATS;
  int case_planes = 0;
  int run_planes = 0;
  string case_name = "";

  task automatic load_case(input string name, input string features, input int period);
    for (int i = 0; i < 256; i++) regs_mem[i] = '1;
    $readmemh({"tests/cases/", name, "_regs.hex"}, regs_mem);
    $readmemh({"tests/cases/", name, "_vox.hex"}, vox_mem);
    $readmemh({"tests/cases/", name, "_clamps.hex"}, clamps_mem);
    $readmemh({"tests/cases/", features, ".hex"}, feat_mem);
    feat_period = period;
    case_planes = 0;
    for (int i = 0; i < 256 && regs_mem[i] !== '1; i++)
      if (regs_mem[i][43:32] == PLANES) case_planes = int'(regs_mem[i][4:0]);
    if (case_planes == 0) fail({"case ", name, " has no plane count"});
    case_name = name;
    $display("[%0t ps] loaded case %s, %0d planes", $time, name, case_planes);
  endtask

  // Clocks
  initial begin
    real high;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    high = $rtoi(core_period * 500.0) / 1000.0;
    forever begin
      #(high) clk = 1'b1;
      #(core_period - high) clk = 1'b0;
    end
  end

  initial begin
    #(0.37);
    forever #(FABRIC_PERIOD / 2.0) hclk = ~hclk;
  end

  // Reset events
  int fabric_resets = 0;
  realtime core_fall_t = -1.0e6;
  realtime core_rise_t = -1.0e6;
  realtime fabric_fall_t = -1.0e6;
  realtime fabric_rise_t = -1.0e6;
  logic fall_hreadyout = 1'b1;
  logic fall_hresp = 1'b0;

  always @(negedge rst_n) begin
    core_resets++;
    core_fall_t = $realtime;
    fall_hreadyout = hreadyout;
    fall_hresp = hresp;
  end

  always @(posedge rst_n) core_rise_t = $realtime;

  always @(negedge hresetn) begin
    fabric_resets++;
    fabric_fall_t = $realtime;
  end

  always @(posedge hresetn) fabric_rise_t = $realtime;

  task automatic pulse_core_reset(input real length);
    rst_n = 1'b0;
    #(length);
    rst_n = 1'b1;
  endtask

  task automatic pulse_fabric_reset(input real length);
    hresetn = 1'b0;
    #(length);
    hresetn = 1'b1;
  endtask

  task automatic wait_hclk(input int count);
    repeat (count) @(posedge hclk);
  endtask

  task automatic wait_clk(input int count);
    repeat (count) @(posedge clk);
  endtask

  // AHB state while the fabric reset is active
  int fabric_edges_in_reset = 0;

  always @(posedge hclk) begin
    if (checks_on && !hresetn && fabric_resets > 0) begin
      fabric_edges_in_reset++;
      if (fabric_edges_in_reset > 1 && (sample_hreadyout !== 1'b1 || sample_hresp !== 1'b0))
        fail("hreadyout or hresp not idle while the fabric reset is active");
    end else begin
      fabric_edges_in_reset = 0;
    end
  end

  // Feature stream sources
  int feat_mode = 1;
  int feat_percent = 100;
  int beats [VIEWS];
  bit allow_feat = 1'b0;
  bit core_quiet = 1'b0;
  int seen_core_resets = 0;

  initial begin
    for (int v = 0; v < VIEWS; v++) begin
      beats[v] = 0;
      feat_data[v] = '0;
    end
  end

  always @(posedge clk) begin
    bit fresh;

    // Note each core reset at the first edge after its fall
    fresh = sample_core_resets != core_resets;
    if (seen_core_resets != core_resets) begin
      seen_core_resets = core_resets;
      core_quiet = 1'b1;
      allow_feat = 1'b0;
      for (int v = 0; v < VIEWS; v++) beats[v] = 0;
    end

    for (int v = 0; v < VIEWS; v++) begin
      bit present;

      // Check the loader's ready rules on samples taken after any reset fall
      if (checks_on && !fresh && sample_feat_ready[v] === 1'b1) begin
        if (core_quiet)
          fail($sformatf("feat%0d_ready high during or after a core reset before START", v));
        else if (!allow_feat)
          fail($sformatf("feat%0d_ready high before the strip start", v));
        else if (beats[v] >= BEATS)
          fail($sformatf("feat%0d_ready high after %0d beats", v, beats[v]));
      end

      // Count transfers
      if (!fresh && feat_valid[v] && sample_feat_ready[v] === 1'b1) beats[v]++;

      // Present the next beat unless one is waiting
      if (!(feat_valid[v] && sample_feat_ready[v] !== 1'b1)) begin
        present = (feat_mode == 1) || (feat_mode == 2 && $urandom_range(99) < feat_percent);
        feat_valid[v] <= present;
      end

      // Hold the data of a waiting beat, which only a new case or a reset changes
      feat_data[v] <= feat_mem[v * feat_period + (beats[v] % BEATS) % feat_period];
    end
  end

  // Voxel sink
  int ready_mode = 0;
  int ready_span = 0;
  int end_lead = 0;
  bit ready_level = 1'b1;
  longint core_cycle = 0;
  longint start_cycle = 0;
  longint last_voxel_cycle = 0;
  realtime last_voxel_t = 0;
  int vox_count = 0;
  int vox_total = 0;
  bit vox_open = 1'b0;
  bit strip_finished = 1'b0;
  int idle_cycles = 0;
  bit stall_pending = 1'b0;
  logic [255:0] stall_data = '0;
  int sink_core_resets = 0;

  // Link stall record
  longint transfer_cycle = 0;
  int transfer_spacing = 0;
  int stall_index = -1;
  int stall_spacing = 0;
  int stall_gap = 0;
  int stall_edges = 0;
  bit stall_over = 1'b0;

  function automatic int case_index(input int index);
    int row_voxels = run_planes * 160;
    int j = index / row_voxels;
    int rest = index % row_voxels;
    return j * case_planes * 160 + rest;
  endfunction

  task automatic check_voxel(input int index);
    int position = case_index(index);
    logic [255:0] expected = vox_mem[position];
    int row_voxels = run_planes * 160;
    if (sample_vox_data !== expected) begin
      for (int c = 0; c < 16; c++) begin
        if (sample_vox_data[16 * c +: 16] !== expected[16 * c +: 16]) begin
          fail($sformatf("voxel %0d (row %0d plane %0d x %0d) channel %0d at cycle %0d: expected %0d got %0d",
                         index, index / row_voxels, (index % row_voxels) / 160, index % 160, c,
                         core_cycle - start_cycle, expected[16 * c +: 16], sample_vox_data[16 * c +: 16]));
          break;
        end
      end
    end
  endtask

  function automatic bit next_ready();
    int zone;
    case (ready_mode)
      1: begin
        if (ready_span == 0) begin
          ready_level = !ready_level;
          ready_span = ready_level ? $urandom_range(60, 1) : $urandom_range(40, 1);
        end
        ready_span--;
        return ready_level;
      end
      2: begin
        zone = (vox_count + 24) % (run_planes * 160);
        if (ready_span > 0) begin
          ready_span--;
          return 1'b0;
        end
        if (zone < 32 && $urandom_range(9) == 0) begin
          ready_span = $urandom_range(20, 4);
          return 1'b0;
        end
        return 1'b1;
      end
      3: begin
        if (vox_count >= vox_total - end_lead && ready_span > 0) begin
          ready_span--;
          return 1'b0;
        end
        return 1'b1;
      end
      default: return 1'b1;
    endcase
  endfunction

  always @(posedge clk) begin
    bit reset_seen;
    core_cycle++;
    reset_seen = sink_core_resets != core_resets || !rst_n;
    sink_core_resets = core_resets;
    if (reset_seen) vox_open = 1'b0;

    if (checks_on && sample_core_resets == core_resets) begin
      if ((core_quiet || reset_seen) && sample_vox_valid === 1'b1)
        fail("sample_vox_valid high during or after a core reset before START");
      if (stall_pending && !reset_seen) begin
        if (sample_vox_valid !== 1'b1) fail("sample_vox_valid fell before the voxel was accepted");
        else if (sample_vox_data !== stall_data) fail("sample_vox_data changed while stalled");
      end
    end
    stall_pending = sample_vox_valid === 1'b1 && !vox_ready;
    stall_data = sample_vox_data;

    if (sample_vox_valid === 1'b1 && vox_ready && !reset_seen) begin
      idle_cycles = 0;
      if (!vox_open) begin
        if (checks_on) fail($sformatf("voxel transferred outside a strip (%0d of %0d)", vox_count, vox_total));
      end else begin
        check_voxel(vox_count);
        if (stall_edges > 0) stall_over = 1'b1;
        transfer_spacing = int'(core_cycle - transfer_cycle);
        transfer_cycle = core_cycle;
        vox_count++;
        if (vox_count == vox_total) begin
          vox_open = 1'b0;
          strip_finished = 1'b1;
          last_voxel_cycle = core_cycle;
          last_voxel_t = $realtime;
        end
      end
    end else if (vox_open) begin
      idle_cycles++;
      if (sample_vox_valid === 1'b1 && !reset_seen && !stall_over) begin
        if (stall_edges == 0) begin
          stall_index = vox_count;
          stall_spacing = transfer_spacing;
          stall_gap = int'(core_cycle - transfer_cycle);
        end
        stall_edges++;
      end
      if (idle_cycles == 40000) begin
        fail($sformatf("no voxel for 40000 cycles at voxel %0d of %0d", vox_count, vox_total));
        $finish;
      end
    end

    vox_ready <= next_ready();
  end

  // AHB-Lite master
  typedef struct {
    int resp;
    logic [31:0] rdata;
    realtime start_t;
    realtime end_t;
    realtime error_t;
    int waits;
  } transfer_t;

  int ahb_hangs = 0;

  task automatic ahb(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                     input logic [2:0] size, output transfer_t x);
    int resets_before = fabric_resets;
    bit error_first = 1'b0;
    x.resp = ABANDONED;
    x.rdata = '0;
    x.waits = 0;
    x.error_t = 0;

    // Drive just after the edge, because Verilator lets a task's NBA reach the design at the same edge
    #(0.2);

    // Address phase
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = addr;
    hwrite = write;
    hsize = size;
    hburst = 3'd0;
    hprot = 4'b0011;
    do @(posedge hclk); while (sample_hreadyout !== 1'b1 && hresetn);
    x.start_t = $realtime;
    x.end_t = $realtime;
    #(0.2);
    hsel = 1'b0;
    htrans = 2'b00;
    if (!hresetn || fabric_resets != resets_before) return;
    hwdata = wdata;

    // Data phase
    forever begin
      @(posedge hclk);
      if (fabric_resets != resets_before) begin
        x.resp = ABANDONED;
        x.end_t = $realtime;
        return;
      end
      if (sample_hreadyout === 1'b1) begin
        x.resp = sample_hresp === 1'b1 ? ERROR : OKAY;
        x.rdata = sample_hrdata;
        x.end_t = $realtime;
        if (sample_hresp === 1'b1 && !error_first)
          fail($sformatf("ERROR response to 0x%03h without its first cycle", addr));
        if (sample_hresp !== 1'b1 && error_first)
          fail($sformatf("ERROR first cycle to 0x%03h ended as OKAY", addr));
        break;
      end
      if (sample_hresp === 1'b1) begin
        if (error_first) fail($sformatf("ERROR first cycle to 0x%03h longer than one cycle", addr));
        error_first = 1'b1;
        x.error_t = $realtime;
      end else if (error_first) begin
        fail($sformatf("ERROR response to 0x%03h broken by a wait state", addr));
      end
      x.waits++;
      if (x.waits > 100) begin
        fail($sformatf("AHB transfer to 0x%03h hangs", addr));
        $finish;
      end
    end
  endtask

  // Outcome rules for core registers around resets
  function automatic bit is_core(input logic [11:0] addr);
    return addr >= 12'h100;
  endfunction

  // An access starts with its address phase, one fabric cycle before the edge that takes it
  function automatic int reset_rule(input transfer_t x, input logic [11:0] addr, output string why);
    realtime last_rise;
    realtime began = x.start_t - FABRIC_PERIOD;
    why = "";
    if (!is_core(addr)) return -1;
    if (core_fall_t <= x.start_t && began <= core_rise_t + 2.0 * FABRIC_PERIOD + 0.001 ||
        core_rise_t < core_fall_t && core_fall_t <= x.start_t) begin
      why = "started while the core reset was active or within 2 fabric cycles of its end";
      return ERROR;
    end
    if (fabric_rise_t < x.start_t && began <= fabric_rise_t + 2.0 * FABRIC_PERIOD + 0.001) begin
      why = "started within 2 fabric cycles after the fabric reset";
      return ERROR;
    end
    if (x.start_t < core_fall_t && core_fall_t < x.end_t && fall_hreadyout === 1'b0) begin
      why = "in wait states when the core reset fell";
      return ERROR;
    end
    last_rise = core_rise_t > fabric_rise_t ? core_rise_t : fabric_rise_t;
    if (began < last_rise + 10.0 * FABRIC_PERIOD - 0.001) begin
      why = "started 2 to 10 fabric cycles after a reset";
      return EITHER;
    end
    return -1;
  endfunction

  // Access a register and hold its response to the rules
  task automatic access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                        input logic [2:0] size, input int expect_resp, output transfer_t x);
    string why;
    int rule;
    ahb(write, addr, wdata, size, x);
    if (x.resp == ABANDONED) return;
    rule = reset_rule(x, addr, why);

    // Check the ERROR timing when the core reset falls in wait states
    if (x.start_t < core_fall_t && core_fall_t < x.end_t && fall_hreadyout === 1'b0 && is_core(addr)) begin
      if (x.end_t - core_fall_t > 6.0 * FABRIC_PERIOD + 0.001)
        fail($sformatf("access to 0x%03h ended %.2f ns after the core reset fell", addr, x.end_t - core_fall_t));
    end

    if (rule == ERROR) begin
      if (x.resp != ERROR) fail($sformatf("%s to 0x%03h got OKAY, expected ERROR (%s)", write ? "write" : "read", addr, why));
      return;
    end
    if (rule == EITHER || expect_resp == EITHER) return;
    if (x.resp != expect_resp)
      fail($sformatf("%s to 0x%03h size %0d got %s, expected %s", write ? "write" : "read", addr, size,
                     x.resp == ERROR ? "ERROR" : "OKAY", expect_resp == ERROR ? "ERROR" : "OKAY"));
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data, input int expect_resp = OKAY);
    transfer_t x;
    access(1'b1, addr, data, 3'd2, expect_resp, x);
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data, input int expect_resp = OKAY);
    transfer_t x;
    access(1'b0, addr, '0, 3'd2, expect_resp, x);
    data = x.rdata;
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] expected, input string what = "");
    transfer_t x;
    access(1'b0, addr, '0, 3'd2, OKAY, x);
    if (x.resp == OKAY && x.rdata !== expected)
      fail($sformatf("read 0x%03h %s: expected 0x%08h got 0x%08h", addr, what, expected, x.rdata));
  endtask

  function automatic logic [11:0] view_word(input int view, input int word);
    return VIEW + 12'(128 * view + 4 * word);
  endfunction

  // Strip control
  int lanes = 0;

  task automatic program_case(input int planes, input bit skip_zero);
    logic [11:0] addr;
    logic [31:0] data;
    run_planes = planes;
    for (int i = 0; i < 256 && regs_mem[i] !== '1; i++) begin
      addr = regs_mem[i][43:32];
      data = regs_mem[i][31:0];
      if (addr == PLANES) data = 32'(planes);
      if (addr >= DEPTH && addr < DEPTH + 4 * MAX_PLANES && (addr - DEPTH) / 4 >= 12'(planes)) continue;
      if (skip_zero && data == 0) continue;
      reg_write(addr, data);
    end
  endtask

  task automatic start_strip(input int planes);
    transfer_t x;
    run_planes = planes;
    for (int v = 0; v < VIEWS; v++) beats[v] = 0;
    allow_feat = 1'b1;
    core_quiet = 1'b0;
    vox_count = 0;
    vox_total = planes * PLANE_VOXELS;
    strip_finished = 1'b0;
    idle_cycles = 0;
    stall_index = -1;
    stall_edges = 0;
    stall_over = 1'b0;
    transfer_spacing = 0;
    vox_open = 1'b1;
    access(1'b1, CTRL, 32'h1, 3'd2, OKAY, x);
    start_cycle = core_cycle;
    $display("[%0t ps] START %s with %0d planes", $time, case_name, planes);
  endtask

  // Poll the status registers until the last voxel
  task automatic wait_strip(input bit poll);
    logic [31:0] data;
    transfer_t x;
    int count_before;
    int next_report = 4096;
    while (!strip_finished) begin
      if (poll) begin
        count_before = vox_count;
        access(1'b0, VOXELS, '0, 3'd2, OKAY, x);
        if (x.resp == OKAY && vox_open && (int'(x.rdata) < count_before || int'(x.rdata) > vox_count))
          fail($sformatf("VOXELS read %0d outside %0d to %0d", x.rdata, count_before, vox_count));
        access(1'b0, STATUS, '0, 3'd2, OKAY, x);
        if (x.resp == OKAY && !strip_finished && x.rdata[1:0] !== 2'b01)
          fail($sformatf("STATUS 0x%0h during the strip", x.rdata));
      end else begin
        wait_clk(64);
      end
      if (vox_count >= next_report) begin
        $display("[%0t ps] %0d of %0d voxels", $time, vox_count, vox_total);
        next_report += 4096;
      end
    end
  endtask

  // Check the registers that a finished strip leaves
  task automatic finish_strip();
    logic [31:0] data;
    int clamps;
    wait_hclk(2);
    expect_read(STATUS, 32'h2, "after the last voxel");
    expect_read(VOXELS, 32'(vox_total), "after the last voxel");
    for (int v = 0; v < VIEWS; v++) begin
      clamps = 0;
      for (int p = 0; p < run_planes; p++) clamps += int'(clamps_mem[v * MAX_PLANES + p]);
      expect_read(view_word(v, 19), 32'(clamps), $sformatf("CLAMPS of view %0d", v));
      if (beats[v] != BEATS) fail($sformatf("view %0d loaded %0d beats", v, beats[v]));
    end
    wait_hclk(4);
    reg_read(FSTATUS, data);
    if (data[2] !== 1'b1) fail("FSTATUS.DONE low after the strip");
    $display("[%0t ps] strip done, %0d voxels checked", $time, vox_count);
  endtask

  task automatic run_strip(input int planes, input bit poll);
    start_strip(planes);
    wait_strip(poll);
    finish_strip();
  endtask

  // Power-on reset
  task automatic power_on();
    logic [31:0] data;
    rst_n = 1'b0;
    hresetn = 1'b0;
    #(20.0);
    rst_n = 1'b1;
    #(1.3);
    hresetn = 1'b1;
    wait_hclk(14);
    checks_on = 1'b1;
    reg_read(ID, data);
    lanes = int'(data[7:0]);
    if (data[31:8] !== 24'h505301 || !(lanes == 8 || lanes == 16))
      fail($sformatf("ID reads 0x%08h", data));
    expect_read(FSTATUS, 32'h2, "after power-on");
  endtask

  // Check that a core reset left every core register at 0
  task automatic expect_core_cleared(input int views);
    expect_read(STATUS, 0, "after core reset");
    expect_read(STRIP, 0, "after core reset");
    expect_read(PLANES, 0, "after core reset");
    expect_read(VOXELS, 0, "after core reset");
    for (int p = 0; p < 4; p++) expect_read(DEPTH + 12'(4 * p), 0, "after core reset");
    for (int v = 0; v < views; v++)
      for (int i = 0; i < 20; i++) expect_read(view_word(v, i), 0, "after core reset");
  endtask

  // Workload
  task automatic test_workload();
    real rate;
    load_case("workload", "feat_random", BEATS);
    feat_mode = 1;
    ready_mode = 0;
    program_case(24, 1'b1);
    start_strip(24);
    wait_strip(1'b1);
    rate = real'(vox_total) / real'(last_voxel_cycle - start_cycle);
    $display("FIGURE voxels_per_cycle %.4f", rate);
    $display("FIGURE lanes %0d", lanes);
    $display("FIGURE cycles %0d", last_voxel_cycle - start_cycle);
    finish_strip();
    if (rate * 16.0 / real'(lanes) < 0.75)
      fail($sformatf("throughput %.4f voxels per cycle below the goal at %0d lanes", rate, lanes));
  endtask

  // Backpressure at every alignment
  task automatic test_backpressure();
    load_case("workload", "feat_random", BEATS);
    feat_mode = 2;
    feat_percent = 70;
    ready_mode = 1;
    program_case(6, 1'b1);
    run_strip(6, 1'b1);
    feat_percent = 30;
    reg_write(PLANES, 2);
    run_strip(2, 1'b0);
  endtask

  // Window edges under a random refill
  task automatic test_edges();
    load_case("edges", "feat_random", BEATS);
    feat_mode = 2;
    feat_percent = 45;
    ready_mode = 0;
    program_case(4, 1'b1);
    run_strip(4, 1'b1);
  endtask

  // Row-end clamps with the streams always valid and holds at row ends
  task automatic test_rowend();
    int pixel_cycles;
    int offset;
    bit hold_at = 1'b0;
    bit hold_before = 1'b0;
    bit hold_after = 1'b0;
    load_case("edges", "feat_random", BEATS);
    feat_mode = 1;
    ready_mode = 2;
    program_case(2, 1'b1);
    run_strip(2, 1'b0);

    // Stall the link just before the strip's end, at the leads that raise the early hold
    // within one pixel of the last issue
    ready_mode = 3;
    reg_write(PLANES, 1);
    pixel_cycles = lanes == 8 ? 2 : 1;
    for (int lead = 1; lead <= 64; lead++) begin
      offset = hold_offset(lead, pixel_cycles);
      if (offset > pixel_cycles || offset < -pixel_cycles) continue;
      end_lead = lead;
      ready_span = 24;
      $display("[%0t ps] stall %0d voxels before the strip's end", $time, end_lead);
      run_strip(1, 1'b0);
      check_end_stall(lead, pixel_cycles, hold_at, hold_before, hold_after);
    end

    // With 8 lanes a pixel is issued every second cycle, and the voxels of an output row set
    // the hold only on the cycles between that row's issues, so no stall reaches the last
    // issue itself. The nearest stalls must then raise the hold one cycle before it and one
    // cycle after it.
    if (!(hold_before && hold_after))
      fail($sformatf("no stall raised the early hold at the strip's last issue at %0d lanes", lanes));
    else if (hold_at)
      $display("[%0t ps] early hold reached the last issue at %0d lanes", $time, lanes);
    else
      $display("[%0t ps] early hold reached one cycle either side of the last issue at %0d lanes", $time, lanes);
  endtask

  // Cycles from the strip's last issue to the early hold, for a link stall at the voxel
  // lead places before the strip's end. The write of the fifth voxel behind the stalled one
  // sets the hold source, and the early hold follows two edges later, on the edge at which
  // that voxel would have been transferred without the stall. A voxel is transferred
  // ISSUE_TO_VALID + 1 cycles after its issue at 16 lanes, and one cycle later at 8 lanes,
  // where it leaves after the pixel's second cycle in the lanes.
  function automatic int hold_offset(input int lead, input int pixel_cycles);
    return (HOLD_THRESHOLD + 1 - lead) * pixel_cycles + ISSUE_TO_VALID + pixel_cycles;
  endfunction

  // Check the stall as the link saw it and place the early hold
  task automatic check_end_stall(input int lead, input int pixel_cycles,
                                 inout bit hold_at, inout bit hold_before, inout bit hold_after);
    int offset;
    if (stall_spacing != pixel_cycles)
      fail($sformatf("voxels %0d cycles apart before the stall, %0d lanes in ID", stall_spacing, lanes));
    if (stall_index != vox_total - lead || stall_gap != stall_spacing || stall_edges < HOLD_THRESHOLD * stall_spacing) begin
      fail($sformatf("stall %0d voxels before the end held voxel %0d for %0d cycles, %0d cycles after the last transfer",
                     lead, stall_index, stall_edges, stall_gap));
      return;
    end
    offset = hold_offset(lead, stall_spacing);
    $display("[%0t ps] early hold %0d cycles after the last issue, voxels %0d cycles apart", $time, offset, stall_spacing);
    if (offset == 0) hold_at = 1'b1;
    if (offset >= 0 && offset < stall_spacing) hold_after = 1'b1;
    if (offset <= 0 && offset > -stall_spacing) hold_before = 1'b1;
  endtask

  // Extreme values
  task automatic test_extremes();
    load_case("extremes", "feat_extremes", 160);
    feat_mode = 1;
    ready_mode = 0;
    program_case(2, 1'b1);
    run_strip(2, 1'b0);

    // Sweep W over every leading-one position
    load_case("octaves", "feat_random", BEATS);
    program_case(case_planes, 1'b0);
    run_strip(case_planes, 1'b0);
  endtask

  // Register map and responses
  task automatic test_regs();
    logic [31:0] data;
    transfer_t x;
    logic [11:0] unmapped [12] = '{12'h00C, 12'h0FC, 12'h114, 12'h13C, 12'h1A0, 12'h3FC,
                                   12'h450, 12'h47C, 12'h7D0, 12'h7FC, 12'h800, 12'hFFC};

    // Check reset values
    $display("[%0t ps] reset values", $time);
    expect_read(IRQ_ENABLE, 0, "reset value");
    expect_read(CTRL, 0, "reset value");
    for (int p = 0; p < MAX_PLANES; p++) expect_read(DEPTH + 12'(4 * p), 0, "reset value");
    expect_core_cleared(VIEWS);

    // Read back every writable field
    $display("[%0t ps] read-back", $time);
    reg_write(IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_read(IRQ_ENABLE, 32'h1, "unused bits");
    reg_write(IRQ_ENABLE, 0);
    reg_write(STRIP, 32'hFFFF_FFFF);
    expect_read(STRIP, 32'h3FF, "unused bits");
    reg_write(PLANES, 32'hFFFF_FFE7);
    expect_read(PLANES, 32'h7, "unused bits");
    for (int p = 0; p < MAX_PLANES; p++) reg_write(DEPTH + 12'(4 * p), 32'hA5A5_0000 | 32'(p * 2731));
    for (int p = 0; p < MAX_PLANES; p++) expect_read(DEPTH + 12'(4 * p), 32'(p * 2731), "depth");
    for (int v = 0; v < VIEWS; v++)
      for (int i = 0; i < 18; i++) reg_write(view_word(v, i), $urandom ^ 32'(v * 131 + i));
    for (int v = 0; v < VIEWS; v++) begin
      reg_write(view_word(v, 18), 32'(v * 5 + 1));
      expect_read(view_word(v, 18), sext5(32'(v * 5 + 1)), "offset sign extension");
    end
    reg_write(view_word(3, 4), 32'h8000_0001);
    expect_read(view_word(3, 4), 32'h8000_0001, "coefficient");
    reg_write(view_word(5, 17), 32'h7FFF_FFFE);
    expect_read(view_word(5, 17), 32'h7FFF_FFFE, "coefficient");

    // Write read-only registers
    $display("[%0t ps] read-only and unmapped", $time);
    reg_write(ID, 32'h0);
    reg_read(ID, data);
    if (data[31:8] !== 24'h505301) fail("ID changed by a write");
    reg_write(FSTATUS, 32'hFFFF_FFFF);
    expect_read(FSTATUS, 32'h2, "after a write");
    reg_write(VOXELS, 32'h1234);
    expect_read(VOXELS, 0, "after a write");
    reg_write(view_word(2, 19), 32'h55);
    expect_read(view_word(2, 19), 0, "CLAMPS after a write");
    reg_write(STATUS, 32'h1);
    expect_read(STATUS, 0, "after writing BUSY");
    reg_write(CTRL, 32'h0);
    expect_read(STATUS, 0, "after writing CTRL 0");

    // Unmapped addresses
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hFFFF_FFFF, ERROR);
      reg_read(unmapped[i], data, ERROR);
    end

    // Wrong size or alignment
    $display("[%0t ps] sizes and alignment", $time);
    for (int s = 0; s < 8; s++) begin
      if (s == 2) continue;
      access(1'b0, ID, '0, 3'(s), ERROR, x);
      access(1'b1, STRIP, 32'h155, 3'(s), ERROR, x);
      access(1'b0, DEPTH, '0, 3'(s), ERROR, x);
    end
    for (int a = 1; a < 4; a++) begin
      access(1'b0, 12'(a), '0, 3'd2, ERROR, x);
      access(1'b1, IRQ_ENABLE + 12'(a), 32'h1, 3'd2, ERROR, x);
      access(1'b1, STRIP + 12'(a), 32'h155, 3'd2, ERROR, x);
      access(1'b0, view_word(1, 1) + 12'(a), '0, 3'd2, ERROR, x);
    end
    expect_read(STRIP, 32'h3FF, "after refused writes");
    expect_read(IRQ_ENABLE, 0, "after refused writes");

    // Idle, busy and unselected transfers
    check_idle_transfers();

    // Refuse START with an illegal plane count
    $display("[%0t ps] START rules", $time);
    reg_write(PLANES, 0);
    reg_write(CTRL, 32'h1, ERROR);
    expect_read(STATUS, 0, "after a refused START");
    reg_write(PLANES, 25);
    reg_write(CTRL, 32'h1, ERROR);
    reg_write(PLANES, 31);
    reg_write(CTRL, 32'h1, ERROR);
    expect_read(STATUS, 0, "after a refused START");
    wait_clk(20);
    if (feat_ready !== 8'h00) fail("feat_ready high after a refused START");

    // Run a strip and write while busy
    load_case("workload", "feat_random", BEATS);
    feat_mode = 2;
    feat_percent = 60;
    ready_mode = 1;
    program_case(2, 1'b0);
    reg_write(IRQ_ENABLE, 1);
    start_strip(2);
    $display("[%0t ps] writes while busy", $time);
    expect_read(STATUS, 32'h1, "while busy");
    reg_write(CTRL, 32'h1, ERROR);
    reg_write(STRIP, 32'h3, ERROR);
    reg_write(PLANES, 32'h5, ERROR);
    reg_write(DEPTH + 4, 32'h77, ERROR);
    reg_write(view_word(1, 2), 32'h1234_5678, ERROR);
    reg_write(view_word(6, 18), 32'h3, ERROR);
    reg_write(STATUS, 32'h3);
    expect_read(STATUS, 32'h1, "after W1C while busy");
    expect_read(STRIP, regs_value(STRIP), "after a refused write");
    expect_read(PLANES, 2, "after a refused write");
    expect_read(DEPTH + 4, regs_value(DEPTH + 4), "after a refused write");
    expect_read(view_word(1, 2), regs_value(view_word(1, 2)), "after a refused write");
    expect_read(view_word(6, 18), sext5(regs_value(view_word(6, 18))), "after a refused write");
    if (hirq !== 1'b0) fail("hirq high while busy");
    wait_strip(1'b1);
    finish_strip();

    // Interrupt and W1C
    $display("[%0t ps] DONE and hirq", $time);
    wait_hclk(2);
    if (hirq !== 1'b1) fail("hirq low with DONE and IRQ_ENABLE set");
    reg_write(IRQ_ENABLE, 0);
    wait_hclk(2);
    if (hirq !== 1'b0) fail("hirq high with IRQ_ENABLE clear");
    reg_write(IRQ_ENABLE, 1);
    wait_hclk(2);
    if (hirq !== 1'b1) fail("hirq low after IRQ_ENABLE set");
    reg_write(STATUS, 32'h1);
    expect_read(STATUS, 32'h2, "after writing 1 to BUSY");
    reg_write(STATUS, 32'h2);
    wait_hclk(3);
    #(0.2);
    if (hirq !== 1'b0) fail("hirq still high 3 fabric cycles after DONE was cleared");
    expect_read(STATUS, 0, "after W1C");
    expect_read(FSTATUS, 32'h2, "after W1C");
    expect_read(VOXELS, 32'(2 * PLANE_VOXELS), "after W1C");

    // Restart and see START clear DONE
    reg_write(PLANES, 1);
    run_strip(1, 1'b1);
    start_strip(1);
    expect_read(STATUS, 32'h1, "after START");
    wait_strip(1'b0);
    finish_strip();
  endtask

  function automatic logic [31:0] sext5(input logic [31:0] value);
    return {{27{value[4]}}, value[4:0]};
  endfunction

  function automatic logic [31:0] regs_value(input logic [11:0] addr);
    for (int i = 0; i < 256 && regs_mem[i] !== '1; i++)
      if (regs_mem[i][43:32] == addr) return regs_mem[i][31:0];
    return 0;
  endfunction

  task automatic check_idle_transfers();
    #(0.2);
    hsel = 1'b1;
    haddr = CTRL;
    hwrite = 1'b1;
    hsize = 3'd2;
    for (int t = 0; t < 2; t++) begin
      htrans = t == 0 ? 2'b00 : 2'b01;
      repeat (3) begin
        @(posedge hclk);
        #(0.2);
        if (sample_hreadyout !== 1'b1 || sample_hresp !== 1'b0) fail("IDLE or BUSY transfer not answered with a zero-wait OKAY");
      end
    end
    hsel = 1'b0;
    htrans = 2'b10;
    repeat (3) begin
      @(posedge hclk);
      #(0.2);
      if (sample_hreadyout !== 1'b1 || sample_hresp !== 1'b0) fail("unselected transfer answered");
    end
    htrans = 2'b00;
    @(posedge hclk);
    expect_read(STATUS, 0, "after IDLE and BUSY writes to CTRL");
  endtask

  // Core reset alone
  task automatic test_reset_core();
    transfer_t x;
    logic [31:0] data;
    int stop_at;
    load_case("workload", "feat_random", BEATS);
    feat_mode = 2;
    feat_percent = 80;
    ready_mode = 1;
    program_case(3, 1'b1);
    reg_write(IRQ_ENABLE, 1);

    // Reset in mid-sweep while a core read waits
    start_strip(3);
    stop_at = $urandom_range(2400, 300);
    while (vox_count < stop_at) wait_clk(1);
    fork
      begin
        #($urandom_range(9000, 1000) / 1000.0);
        $display("[%0t ps] core reset at voxel %0d", $time, vox_count);
        pulse_core_reset(RESET_NS);
      end
      access(1'b0, VOXELS, '0, 3'd2, OKAY, x);
    join
    if (x.resp != ERROR) fail("core read in flight during the core reset did not end with ERROR");
    wait_hclk(12);
    expect_read(FSTATUS, 32'h2, "after core reset");
    expect_read(IRQ_ENABLE, 1, "after core reset");
    if (hirq !== 1'b0) fail("hirq high after core reset");
    expect_core_cleared(3);

    // Reset during the band fill while a core write waits, then access in the first cycle after
    program_case(2, 1'b1);
    start_strip(2);
    wait_clk($urandom_range(600, 50));
    fork
      begin
        #($urandom_range(15000, 2000) / 1000.0);
        $display("[%0t ps] core reset during the band fill, %0d beats loaded", $time, beats[3]);
        pulse_core_reset(RESET_NS);
      end
      access(1'b1, view_word(4, 7), 32'h0BAD_0BAD, 3'd2, OKAY, x);
    join
    if (x.resp != ERROR) fail("core write in flight during the core reset did not end with ERROR");
    wait_hclk(12);
    expect_read(view_word(4, 7), 0, "after core reset");

    // Read the fabric status during a longer core reset
    fork
      pulse_core_reset(2.0 * RESET_NS);
      begin
        #(8.0);
        expect_read(FSTATUS, 32'h1, "during core reset");
        access(1'b1, STRIP, 32'h5, 3'd2, ERROR, x);
      end
    join
    wait_hclk(12);
    expect_read(STRIP, 0, "after a write during core reset");

    // Reset while idle, then a core register in the first cycle
    #(1.7);
    pulse_core_reset(RESET_NS);
    access(1'b0, STRIP, '0, 3'd2, ERROR, x);
    wait_hclk(12);

    // Reset while idle, then a core write in the third cycle
    #(1.1);
    pulse_core_reset(RESET_NS);
    wait_hclk(2);
    access(1'b1, STRIP, 32'h7, 3'd2, ERROR, x);
    wait_hclk(12);
    expect_read(STRIP, 0, "after a write in the third cycle");

    // Reset while idle, then a fabric register in the first cycle
    #(0.6);
    pulse_core_reset(RESET_NS);
    expect_read(ID, {24'h505301, 8'(lanes)}, "first cycle after core reset");
    wait_hclk(12);

    // Run a whole strip after the resets
    program_case(2, 1'b1);
    run_strip(2, 1'b1);
  endtask

  // Fabric reset alone during a sweep
  task automatic test_reset_fabric();
    transfer_t x;
    logic [31:0] data;
    load_case("workload", "feat_random", BEATS);
    feat_mode = 2;
    feat_percent = 75;
    ready_mode = 1;
    program_case(3, 1'b1);
    reg_write(IRQ_ENABLE, 1);
    start_strip(3);

    // Reset while a core read waits, then read ID in the first cycle
    while (vox_count < 500) wait_clk(1);
    fork
      begin
        #($urandom_range(12000, 2500) / 1000.0);
        $display("[%0t ps] fabric reset at voxel %0d", $time, vox_count);
        pulse_fabric_reset(RESET_NS);
      end
      access(1'b0, VOXELS, '0, 3'd2, OKAY, x);
    join
    if (x.resp != ABANDONED) fail("core read in flight during the fabric reset not abandoned");
    wait_hclk(12);

    // Reset, then read ID in the first cycle
    while (vox_count < 1200) wait_clk(1);
    #(1.1);
    $display("[%0t ps] fabric reset at voxel %0d", $time, vox_count);
    pulse_fabric_reset(RESET_NS);
    expect_read(ID, {24'h505301, 8'(lanes)}, "first cycle after fabric reset");
    expect_read(IRQ_ENABLE, 0, "after fabric reset");
    wait_hclk(12);
    reg_read(STATUS, data);
    if (data[1:0] !== 2'b01) fail($sformatf("STATUS 0x%0h after a fabric reset in the sweep", data));

    // Reset again, then a core read in the first cycle
    while (vox_count < 2000) wait_clk(1);
    #(0.9);
    $display("[%0t ps] fabric reset at voxel %0d", $time, vox_count);
    pulse_fabric_reset(RESET_NS);
    access(1'b0, STATUS, '0, 3'd2, ERROR, x);
    wait_hclk(12);

    // Reset, then a core read in the third cycle, the last one that must get ERROR
    while (vox_count < 2500) wait_clk(1);
    #(0.7);
    $display("[%0t ps] fabric reset at voxel %0d", $time, vox_count);
    pulse_fabric_reset(RESET_NS);
    wait_hclk(2);
    access(1'b0, VOXELS, '0, 3'd2, ERROR, x);
    wait_hclk(12);

    // Reset during a write while busy, which is refused either way
    while (vox_count < 3000) wait_clk(1);
    fork
      begin
        #($urandom_range(20000, 3000) / 1000.0);
        pulse_fabric_reset(RESET_NS);
      end
      access(1'b1, DEPTH, 32'h4444, 3'd2, ERROR, x);
    join
    wait_hclk(12);
    expect_read(DEPTH, regs_value(DEPTH), "after a fabric reset during a refused write");

    wait_strip(1'b1);
    finish_strip();
    if (hirq !== 1'b0) fail("hirq high after the fabric reset cleared IRQ_ENABLE");
    reg_write(IRQ_ENABLE, 1);
    wait_hclk(2);
    if (hirq !== 1'b1) fail("hirq low after IRQ_ENABLE set with DONE");
  endtask

  // Both resets, from a random start state
  task automatic test_reset_both();
    transfer_t x;
    load_case("workload", "feat_random", BEATS);
    feat_mode = 2;
    feat_percent = 85;
    ready_mode = 1;
    program_case(2, 1'b1);
    reg_write(IRQ_ENABLE, 1);

    // Fall together in mid-sweep, rise apart
    start_strip(2);
    while (vox_count < 1000) wait_clk(1);
    fork
      begin
        #($urandom_range(6000, 500) / 1000.0);
        $display("[%0t ps] both resets at voxel %0d", $time, vox_count);
        fork
          pulse_core_reset(RESET_NS);
          pulse_fabric_reset(RESET_NS + $urandom_range(4000) / 1000.0);
        join
      end
      access(1'b0, view_word(2, 3), '0, 3'd2, OKAY, x);
    join
    if (x.resp == OKAY) fail("core read in flight during both resets ended OKAY");
    access(1'b0, STATUS, '0, 3'd2, ERROR, x);
    wait_hclk(12);
    expect_read(IRQ_ENABLE, 0, "after both resets");
    expect_read(FSTATUS, 32'h2, "after both resets");
    expect_core_cleared(2);

    // Overlap the other way round
    program_case(2, 1'b1);
    start_strip(2);
    wait_clk($urandom_range(1500, 100));
    fork
      pulse_fabric_reset(RESET_NS);
      begin
        #(3.3);
        pulse_core_reset(RESET_NS);
      end
    join
    expect_read(ID, {24'h505301, 8'(lanes)}, "first cycle after both resets");
    wait_hclk(12);
    expect_core_cleared(1);

    // Run a whole strip after the resets
    program_case(1, 1'b1);
    run_strip(1, 1'b1);
  endtask

  // Each reset in each cycle of a bridge transfer
  task automatic test_reset_bridge();
    transfer_t x;
    logic [31:0] data;
    logic [31:0] value = 32'h1000_0000;
    logic [11:0] target;
    int kind;
    real delay;
    int errors_seen = 0;
    load_case("workload", "feat_random", BEATS);
    feat_mode = 0;
    ready_mode = 0;

    for (int step = 0; step < 126; step++) begin
      kind = step % 3;
      delay = (step / 3) * 0.83 + $urandom_range(400) / 1000.0;
      target = view_word(step % 8, step % 18);
      value = value + 32'h0101_0101;

      // Set a known old value, then hit the next transfer with a reset
      reg_write(target, value);
      fork
        begin
          #(delay);
          if (kind == 0) pulse_core_reset(RESET_NS);
          else if (kind == 1) pulse_fabric_reset(RESET_NS);
          else fork
            pulse_core_reset(RESET_NS);
            pulse_fabric_reset(RESET_NS);
          join
        end
        access(step % 2 == 0, target, ~value, 3'd2, OKAY, x);
      join
      if (x.resp == ERROR) errors_seen++;

      // Access in one of the first three cycles after the reset ends
      wait_hclk(step / 3 % 3);
      if (step % 4 < 2) access(1'b0, target, '0, 3'd2, ERROR, x);
      else expect_read(ID, {24'h505301, 8'(lanes)}, "early after a reset");
      wait_hclk(11);
      expect_read(FSTATUS, 32'h2, "after a reset");

      // Check the old or new value, then a clean write and read
      reg_read(target, data);
      if (kind != 1 && data !== 0) fail($sformatf("step %0d: 0x%03h reads 0x%08h after a core reset", step, target, data));
      if (kind == 1 && data !== value && !(step % 2 == 0 && data === ~value))
        fail($sformatf("step %0d: 0x%03h reads 0x%08h after a fabric reset, old 0x%08h", step, target, data, value));
      reg_write(target, value ^ 32'h00FF_FF00);
      expect_read(target, value ^ 32'h00FF_FF00, $sformatf("step %0d after recovery", step));
      reg_write(target, value);
      expect_read(target, value, $sformatf("step %0d second write", step));
      if (step % 12 == 0) $display("[%0t ps] bridge reset step %0d of 126", $time, step);
    end
    $display("[%0t ps] %0d transfers ended with ERROR", $time, errors_seen);
  endtask

  // Watchdog
  initial begin
    void'($value$plusargs("limit_us=%f", limit_us));
    #(limit_us * 1000.0);
    fail($sformatf("watchdog at %.0f us", limit_us));
    $finish;
  end

  // Main sequence
  initial begin
    #(0.01);
    void'($urandom(seed));
    $display("[%0t ps] run %s, seed %0d, core period %.3f ns", $time, test, seed, core_period);
    power_on();
    case (test)
      "workload": test_workload();
      "backpressure": test_backpressure();
      "edges": test_edges();
      "rowend": test_rowend();
      "extremes": test_extremes();
      "regs": test_regs();
      "reset_core": test_reset_core();
      "reset_fabric": test_reset_fabric();
      "reset_both": test_reset_both();
      "reset_bridge": test_reset_bridge();
      default: fail({"unknown test ", test});
    endcase
    wait_clk(50);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d failures", test, failures);
    $finish;
  end

endmodule
