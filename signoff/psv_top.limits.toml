# psv_top: plane sequencer, AHB-Lite registers and reduction, with eight psv_warp partitions
kind = "block"
kit = "asap7"

# planned size of the top's own logic 18,000 cells; the ceiling is twice that
cells = 36000

[limits]
# 2.5% per rail in all, shared as 1.0% in the partition and 1.5% at the top
ir_drop_pct = 1.5

[routing]
top_layer = "M7"

# core clock, 0.9 GHz at SS 0.63 V 100 C
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.030]

# AHB-Lite fabric clock, asynchronous to the core clock
[[timing.clock]]
name = ["fabric_clk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

# scan shift at 100 MHz
[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["fabric_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

# feature streams from the abutting feature buffer
[[timing.port]]
name = ["feat*"]
modes = ["func"]
input_ns = [0.0, 0.390]
output_ns = [0.0, 0.390]

# voxel link to the regularization engine
[[timing.port]]
name = ["vox_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

# AHB-Lite slave
[[timing.port]]
name = ["h*"]
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

# scan ports in every mode
[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

# outside drivers and loads
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# sustained output at 16 lanes, in proportion at fewer, on an 8-row strip over 24 planes
[[goal]]
figure = "voxels_per_cycle_at_16_lanes"
value = "bench_voxels_per_cycle * 16 / bench_lanes"
min = 0.75

# outline at RTL freeze: bounding box of the notched top around eight partitions at
# 52% utilization, with channels of at most 12 um and the hub strip
[[goal]]
figure = "die_area_um2"
max = 362000
