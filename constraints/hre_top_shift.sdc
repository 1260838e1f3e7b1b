source /opt/signoff/sdc.tcl
if {![info exists ::clock_tree_built]} { set ::clock_tree_built 0 }
if {![info exists ::timing_views]} { set ::timing_views 0 }

# clk_scan, through every clock mux
create_clock -name clk_scan -period 40.0 [get_ports clk_scan]
set_clock_uncertainty -setup 0.5 [get_clocks clk_scan]
set_clock_uncertainty -hold 0.05 [get_clocks clk_scan]

# clk_scan forwarded on clk_cfg_out
set cfg_mux [get_cells -hierarchical -filter "ref_name =~ sg13g2_mux2_*" *u_cfg_mux*]
create_generated_clock -name clk_cfg_out -divide_by 1 -master_clock clk_scan \
  -source [get_pins -of_objects $cfg_mux -filter "direction == output"] [get_ports clk_cfg_out]
set_clock_uncertainty -setup 0.5 [get_clocks clk_cfg_out]
set_clock_uncertainty -hold 0.05 [get_clocks clk_cfg_out]

if {$::clock_tree_built} { set_propagated_clock [all_clocks] }

# mode
# shift mode: every flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# shift mode: every clock mux takes clk_scan and the internal resets are held off
set_case_analysis 1 [get_ports scan_mode]

# functional data
# scan_en is held high in this mode, so every scan flop takes its scan data and the functional data pins take
# no part; their checks are left out (flat timing fails if a scan flop's enable is not held high)
set_disable_timing -from CLK -to D [get_lib_cells */sg13g2_sdfrbp*]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port drivers and loads
if {!$::timing_views} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# ports, driven and sampled by the tester
set scan [at_mean_arrival clk_scan]
set inputs [get_ports -filter "direction == input" {coin_* acc_* ro_* s_axi_* scan_in*}]
set outputs [get_ports -filter "direction == output" {ro_* s_axi_* scan_out*}]
set_input_delay {*}$scan -max 10.0 $inputs
set_input_delay {*}$scan -min 0.0 $inputs
set_output_delay {*}$scan -max 10.0 $outputs
set_output_delay {*}$scan -min 0.0 $outputs

# asynchronous inputs
# strip levels are asynchronous: bound the block pin to the lane's first sampling stage
set_max_delay 2.5 -ignore_clock_latency -from [get_ports strip*]
# an asynchronous level has no hold requirement
set_false_path -hold -from [get_ports strip*]
# stop requests are asynchronous levels, each taken by a synchronizer
set_max_delay 4.0 -ignore_clock_latency -from [get_ports stop_*]
# an asynchronous level has no hold requirement
set_false_path -hold -from [get_ports stop_*]
