include = "signoff/psv_top.common.toml"
design = "designs/psv_top.json"

# the partition's hardened views; -D warp_views=FOLDER points an early run at others
[vars]
warp_views = "build/psv_warp/views"
# the partition's passing sign-off run, on the same GDS and RTL
warp_report = "build/signoff/psv_warp/report.json"
# the top's layout without its suffix; -D top_layout=build/psv_top/6_route judges the routed stage
top_layout = "build/psv_top/final"
# the folder of the synthesized netlist that the layout came from
top_synth = "build/psv_top/synth"

[files]
synth = "$top_synth/psv_top.v"
def = "$top_layout.def"
gds = "$top_layout.gds"
