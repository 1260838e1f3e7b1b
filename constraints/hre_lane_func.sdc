source /opt/signoff/sdc.tcl
if {![info exists ::clock_tree_built]} { set ::clock_tree_built 0 }
if {![info exists ::timing_views]} { set ::timing_views 0 }

# clk_lhc
set period 8.3167
create_clock -name clk_lhc -period $period [get_ports clk_lhc]
set_clock_uncertainty -setup 0.25 [get_clocks clk_lhc]
set_clock_uncertainty -hold 0.05 [get_clocks clk_lhc]
if {$::clock_tree_built} { set_propagated_clock [all_clocks] }

# mode
# functional mode: scan shift is off
set_case_analysis 0 [get_ports scan_en]
# functional mode: test mode is off
set_case_analysis 0 [get_ports scan_mode]

# scan data
# scan_en is held low in this mode, so the scan data pins take no part and their checks are left out
set_disable_timing -from CLK -to SCD [get_lib_cells */sg13g2_sdfrbp*]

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

# registered ports on the north edge
set outside [at_mean_arrival clk_lhc]
set inputs [get_ports -filter "direction == input" {acc_* cfg_* frag_* scan_in*}]
set outputs [get_ports -filter "direction == output" {cfg_* frag_* stat_* scan_out*}]
set_input_delay {*}$outside -max [expr {0.4 * $period}] $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max [expr {0.4 * $period}] $outputs
set_output_delay {*}$outside -min 0.0 $outputs

# reset release
# the release reaches the falling-edge samplers half a cycle later, so the top keeps a smaller share
set_input_delay {*}$outside -max [expr {0.2 * $period}] [get_ports rst_lhc_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_lhc_n]

# strips
# strip levels are asynchronous, so only their wire to the first sampling stage is bounded
set_max_delay 1.5 -ignore_clock_latency -from [get_ports strip*]
# an asynchronous level has no hold requirement
set_false_path -hold -from [get_ports strip*]
