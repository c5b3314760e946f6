# psv_warp flow settings

# floorplan
# Utilization counts the routed database's cells, taps and macros over the
# core. The clock tree, repair and hold buffers grew the scan netlist's 4,337.3 um2
# of cells by 12.0% to 4,859.4 um2 in the last routed trial of this flow
# (runs/hold_buffers.rst).
set utilization 0.52
set routed_growth 0.120
set site_name asap7sc7p5t
set macro_master fakeram_256x128
# Each pin channel carries the 534 signal pins of its pair north on M3 and M5
# (about 48 tracks a micron), so 21.6 um keeps those escapes near half of its
# tracks. The rows left inside it after the keep-out are long enough for taps.
set pin_channel 21.600
set macro_halo 2.160
# The channels keep 20% of their area for the choice logic and the hold buffers
# that the macro inputs will need (about five an input, 140 um2 a channel).
set channel_density 20
set tap_clearance 0.216
set core_margin 2.160
# The macros stand on the die's south edge, because a margin under them became
# the only horizontal path between the pin channels and overflowed there.
set south_margin 0.000
set macro_grid 0.432

# pins west to east along the hub edge
set pin_edge top
set pin_layer_ver M5
set pin_layer_hor M4
set pin_spacing 0.240
set pin_groups {
  config  {cfg_valid cfg_write cfg_addr* cfg_wdata* cfg_rdata*}
  issue   {iss_valid iss_plane_first iss_row_first iss_row_last iss_strip iss_prep iss_prep_*}
  control {rst_n hold clk}
  feature {feat_valid feat_data* feat_ready}
  result  {res_valid res_data*}
  status  {sts_*}
  scan    {scan_en scan_in* scan_out*}
}

# The 1p1 clock plan puts the clock pin at the middle of the edge, between the
# two halves of the result bus, so that the tree's root at the pin is equally
# far from both ends of the partition.
if {$::env(CLOCK_PLAN) eq "1p1"} {
  set pin_groups {
    config  {cfg_valid cfg_write cfg_addr* cfg_wdata* cfg_rdata*}
    issue   {iss_valid iss_plane_first iss_row_first iss_row_last iss_strip iss_prep iss_prep_*}
    control {rst_n hold}
    feature {feat_valid feat_data* feat_ready}
    result_west {res_valid {res_data\[?\]} {res_data\[??\]} {res_data\[1[0-2]?\]} {res_data\[13[0-5]\]}}
    clock   {clk}
    result_east {{res_data\[13[6-9]\]} {res_data\[1[4-9]?\]} {res_data\[[2-4]??\]}}
    status  {sts_*}
    scan    {scan_en scan_in* scan_out*}
  }
}

# power grid
set supply_pin_layer M5
set rail_width 0.018
set strap_width 0.120
set strap_spacing 0.072
# M5 straps repeat nine times over each pair and its channel (55.296 um), and
# the offset keeps every strap clear of a macro edge, where pdngen drops the
# M4 to M5 vias of the macro's rails.
set strap_pitch 6.144
set strap_offset 2.880
set tap_distance 25

# spare cells
# A grid of 10 by 3 groups over the logic band and two groups down each pin
# channel put every logic cell within about 20 um of a group. The config block
# gets three of its own. The 37 groups are about 2% of the partition's cells.
set spare_band_columns 10
set spare_band_rows 3
set spare_channel_rows 2
set spare_config_groups 3

# Setup margin of repair on the routes. Release 1.2's base layers ask for no
# less sign-off setup than release 1.1's +56.0 ps, which its first spare run
# missed (the flow read +29.1 ps at SS where release 1.1's read +49.2 ps).
set route_setup_margin 5
if {$::env(BASE_PLAN) eq "1p2"} {
  set route_setup_margin 50
}

# scan
set scan_chains 24
set scan_chain_limit 300
set scan_enable scan_en
set clock_gate_master ICG*
set clock_gate_test_pin SE
set scan_in_port scan_in
set scan_out_port scan_out

# Slew limit of the kit's cells at SS in ps, which sign-off's electrical
# check holds every pin to
set slew_limit 320.0

# placement and routing
set min_routing_layer M2
set max_routing_layer M5
set place_density 0.60

# clock tree of the 1p1 plan
# A leaf drives at most 32 flops within 30 um, which keeps its wire under half
# of its load. A branch drives at most 16 gates within 50 um. Leaves are sized for their load (pins and a wire estimated at
# 0.25 fF/um over their box), so that every edge stays under the clock slew
# limit.
set tree_pin_cap 0.5
set tree_macro_pin_cap 25.0
set tree_wire_cap 0.25
set tree_leaf_fanout 32
set tree_leaf_span 30.0
set tree_leaf_masters {10 BUFx4_ASAP7_75t_L 20 BUFx8_ASAP7_75t_L 30 BUFx12f_ASAP7_75t_L 1e9 BUFx16f_ASAP7_75t_L}
set tree_branch_master BUFx16f_ASAP7_75t_L
set tree_trunk_master BUFx16f_ASAP7_75t_L
set tree_branch_fanout 16
set tree_branch_span 50.0
set tree_leaf_slew 50.0
set tree_quarter_levels 2
set tree_match_master BUFx2_ASAP7_75t_R
# Each gate drives its own cluster, sized for the load from the LVT gates, so
# that a gate stands at the depth of a free flops' leaf and the tree has no
# leaf behind a gate.
set tree_gate_masters {5 ICGx1_ASAP7_75t_L 10 ICGx2_ASAP7_75t_L 15 ICGx3_ASAP7_75t_L 20 ICGx4_ASAP7_75t_L 1e9 ICGx5_ASAP7_75t_L}
