include = "signoff/psv_warp.limits.toml"
name = "psv_warp"

# The patched RTL, testbench, cases and model come from the description that
# make eco1-synth writes (scripts/eco1_design.py), under build/eco1/source.
design = "build/eco1/synth/psv_warp/psv_warp.json"

[files]
synth = "build/eco1/synth/psv_warp/psv_warp.v"
def = "build/psv_warp_eco1/final.def"
gds = "build/psv_warp_eco1/final.gds"

# ECO-1 is made in metal only on release 1.2's spare cells
[frozen]
start = "build/psv_warp/final.def"
keep = ["base_layers", "placement", "pins", "outline"]

[[mode]]
name = "func"
sdc = ["constraints/psv_warp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/psv_warp_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

# Scan ports run straight to top ports, whose own budget is 20% of the period, so the
# partition keeps the rest for the wire from its chain ends to its pins.
[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

# The top takes 75% of the period on each side of every other port, so each first and
# last register has 25% between it and its pin.
[[timing.port]]
name = ["*"]
input_pct = [0.0, 75.0]
output_pct = [0.0, 75.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
