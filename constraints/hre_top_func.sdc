source /opt/signoff/sdc.tcl
if {![info exists ::clock_tree_built]} { set ::clock_tree_built 0 }
if {![info exists ::timing_views]} { set ::timing_views 0 }

# clk_lhc
set lhc_period 8.3167
create_clock -name clk_lhc -period $lhc_period [get_ports clk_lhc]
set_clock_uncertainty -setup 0.25 [get_clocks clk_lhc]
set_clock_uncertainty -hold 0.05 [get_clocks clk_lhc]

# clk_cfg, divided from clk_lhc and taken at its clock mux
set cfg_mux [get_cells -hierarchical -filter "ref_name =~ sg13g2_mux2_*" *u_cfg_mux*]
create_generated_clock -name clk_cfg -source [get_ports clk_lhc] -divide_by 2 \
  [get_pins -of_objects $cfg_mux -filter "direction == output"]
set_clock_uncertainty -setup 0.5 [get_clocks clk_cfg]
set_clock_uncertainty -hold 0.05 [get_clocks clk_cfg]

# clk_cfg forwarded to the AXI master
create_generated_clock -name clk_cfg_out -divide_by 1 -master_clock clk_cfg \
  -source [get_pins -of_objects $cfg_mux -filter "direction == output"] [get_ports clk_cfg_out]
set_clock_uncertainty -setup 0.5 [get_clocks clk_cfg_out]
set_clock_uncertainty -hold 0.05 [get_clocks clk_cfg_out]

# clk_ro
create_clock -name clk_ro -period 10.0 [get_ports clk_ro]
set_clock_uncertainty -setup 0.3 [get_clocks clk_ro]
set_clock_uncertainty -hold 0.05 [get_clocks clk_ro]

if {$::clock_tree_built} { set_propagated_clock [all_clocks] }

# mode
# functional mode: scan shift is off
set_case_analysis 0 [get_ports scan_en]
# functional mode: every clock mux takes its functional clock
set_case_analysis 0 [get_ports scan_mode]

# scan data
# scan_en is held low in this mode, so the scan data pins take no part and their checks are left out
set_disable_timing -from CLK -to SCD [get_lib_cells */sg13g2_sdfrbp*]

# crossings between clk_lhc and clk_ro
# Gray pointers and synchronized levels: the skew of each crossing stays within one cycle
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_lhc] -to [get_clocks clk_ro]
# Gray pointers and synchronized levels: the skew of each crossing stays within one cycle
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_ro] -to [get_clocks clk_lhc]
# a synchronizer's first stage has no hold requirement across asynchronous clocks
set_false_path -hold -from [get_clocks clk_lhc] -to [get_clocks clk_ro]
# a synchronizer's first stage has no hold requirement across asynchronous clocks
set_false_path -hold -from [get_clocks clk_ro] -to [get_clocks clk_lhc]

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

# coincidence and accepts, north edge
set lhc [at_mean_arrival clk_lhc]
set_input_delay {*}$lhc -max 3.7 [get_ports coin_*]
set_input_delay {*}$lhc -min 0.0 [get_ports coin_*]
set_input_delay {*}$lhc -max 3.3 [get_ports acc_*]
set_input_delay {*}$lhc -min 0.0 [get_ports acc_*]

# readout stream, east edge
set ro [at_mean_arrival clk_ro]
set_input_delay {*}$ro -max 4.5 [get_ports ro_ready]
set_input_delay {*}$ro -min 0.0 [get_ports ro_ready]
set_output_delay {*}$ro -max 5.0 [get_ports {ro_data* ro_valid}]
set_output_delay {*}$ro -min 0.0 [get_ports {ro_data* ro_valid}]

# AXI4-Lite slave, west edge
set cfg [at_mean_arrival clk_cfg]
set_input_delay {*}$cfg -max 6.6 [get_ports -filter "direction == input" s_axi_*]
set_input_delay {*}$cfg -min 0.0 [get_ports -filter "direction == input" s_axi_*]
set_output_delay {*}$cfg -max 6.6 [get_ports -filter "direction == output" s_axi_*]
set_output_delay {*}$cfg -min 0.0 [get_ports -filter "direction == output" s_axi_*]

# scan ports, which carry no data in this mode
set_input_delay {*}$lhc -max [expr {0.4 * $lhc_period}] [get_ports scan_in*]
set_input_delay {*}$lhc -min 0.0 [get_ports scan_in*]
set_output_delay {*}$lhc -max [expr {0.4 * $lhc_period}] [get_ports scan_out*]
set_output_delay {*}$lhc -min 0.0 [get_ports scan_out*]

# asynchronous inputs
# strip levels are asynchronous: bound the block pin to the lane's first sampling stage
set_max_delay 2.5 -ignore_clock_latency -from [get_ports strip*]
# an asynchronous level has no hold requirement
set_false_path -hold -from [get_ports strip*]
# resets are asserted asynchronously and released through their synchronizers
set_max_delay 4.0 -ignore_clock_latency -from [get_ports rst_*]
# an asynchronous reset has no removal requirement at its synchronizer
set_false_path -hold -from [get_ports rst_*]
# stop requests are asynchronous levels, each taken by a synchronizer
set_max_delay 4.0 -ignore_clock_latency -from [get_ports stop_*]
# an asynchronous level has no hold requirement
set_false_path -hold -from [get_ports stop_*]
