# psv_warp: one view's warp partition, eight instances in psv_top
kind = "block"
kit = "asap7"

# planned size 28,000 cells; the ceiling is twice that
cells = 56000

[limits]
# 2.5% per rail in all, shared as 1.0% in the partition and 1.5% at the top
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
# each SRAM taken at 2 mW
macro_mw = { fakeram_256x128 = 2.0 }

# core clock, 0.9 GHz at SS 0.63 V 100 C
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.030]

# scan shift at 100 MHz
[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# outline at RTL freeze: 52% utilization of the routed partition (cells, taps and
# macros over the core), about 225.5 um wide for the four macro pairs
[[goal]]
figure = "die_area_um2"
max = 33000
