# psv_warp scan shift constraints

# core clock
set period 10000
create_clock -name core_clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the band macros by 10%, because their Liberty has a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Hold scan_en high, so that every chain shifts and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# Drive every input from the hub's buffers. Timing views are written without the
# drivers, because write_timing_model would count the clock port's driver into every arc.
if {![info exists ::timing_views] || !$::timing_views} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# The top takes 75% of the period on each side of every port. Minimum delays are 0,
# because the hub's registers sit on the same tree and their clock-to-output covers the
# skew between them. The top times its half of each hold check from this block's views.
set budget [expr {0.75 * $period}]

# reset and hold trees
set_input_delay {*}$outside -max $budget [get_ports {rst_n hold}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n hold}]

# issue bus
set_input_delay {*}$outside -max $budget [get_ports {iss_*}]
set_input_delay {*}$outside -min 0 [get_ports {iss_*}]

# configuration bus
set_input_delay {*}$outside -max $budget [get_ports {cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$outside -min 0 [get_ports {cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]}]
set_output_delay {*}$outside -max $budget [get_ports {cfg_rdata[*]}]
set_output_delay {*}$outside -min 0 [get_ports {cfg_rdata[*]}]

# feature stream
set_input_delay {*}$outside -max $budget [get_ports {feat_valid feat_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {feat_valid feat_data[*]}]
set_output_delay {*}$outside -max $budget [get_ports feat_ready]
set_output_delay {*}$outside -min 0 [get_ports feat_ready]

# results and status
set_output_delay {*}$outside -max $budget [get_ports {res_valid res_data[*] sts_*}]
set_output_delay {*}$outside -min 0 [get_ports {res_valid res_data[*] sts_*}]

# Scan ports run straight to top ports, which take 20% of the period, so the chain
# ends keep the rest for the wire to the pins.
set scan_budget [expr {0.20 * $period}]
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
