include = "signoff/psv_top.common.toml"
name = "psv_top"

# ECO-1 at the top, made in metal only on release 1.2's spare cells, with the
# partition's ECO-1 views. The patched RTL, testbench, cases and model come
# from the description that make eco1-synth writes (scripts/eco1_design.py),
# under build/eco1/source. Run it with its own --out.
design = "build/eco1/synth/psv_top/psv_top.json"

[vars]
warp_views = "build/psv_warp_eco1/views"
warp_report = "build/signoff/psv_warp_eco1/report.json"

[files]
synth = "build/eco1/synth/psv_top/psv_top.v"
def = "build/psv_top_eco1/final.def"
gds = "build/psv_top_eco1/final.gds"

[frozen]
start = "build/psv_top/final.def"
keep = ["base_layers", "placement", "pins", "outline"]
