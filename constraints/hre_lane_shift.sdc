source /opt/signoff/sdc.tcl
if {![info exists ::clock_tree_built]} { set ::clock_tree_built 0 }
if {![info exists ::timing_views]} { set ::timing_views 0 }

# clk_scan on the lane clock pin
set period 40.0
create_clock -name clk_scan -period $period [get_ports clk_lhc]
set_clock_uncertainty -setup 0.5 [get_clocks clk_scan]
set_clock_uncertainty -hold 0.05 [get_clocks clk_scan]
if {$::clock_tree_built} { set_propagated_clock [all_clocks] }

# mode
# shift mode: every flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# shift mode: test mode is on
set_case_analysis 1 [get_ports scan_mode]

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
set outside [at_mean_arrival clk_scan]
set inputs [get_ports -filter "direction == input" {rst_lhc_n acc_* cfg_* frag_* scan_in*}]
set outputs [get_ports -filter "direction == output" {cfg_* frag_* stat_* scan_out*}]
set_input_delay {*}$outside -max 10.0 $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max 10.0 $outputs
set_output_delay {*}$outside -min 0.0 $outputs

# strips
# strip levels are asynchronous, so only their wire to the first sampling stage is bounded
set_max_delay 1.5 -ignore_clock_latency -from [get_ports strip*]
# an asynchronous level has no hold requirement
set_false_path -hold -from [get_ports strip*]
