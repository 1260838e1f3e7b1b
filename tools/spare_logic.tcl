# a small piece of logic for an ECO, mapped to the kinds of cell that the spare islands hold and one flop kind,
# which the ECO script turns into the lane's scan flop
# gatesyn tools/spare_logic.tcl TOP NETLIST PARAMETERS SOURCES..; PARAMETERS is a list of name=value
lassign $argv top netlist parameters
set sources [lrange $argv 3 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set stdcell $kit/sg13g2_stdcell
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set_thread_count $threads

read_liberty $stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_lef -tech $stdcell/lef/sg13g2_tech.lef
read_lef $stdcell/lef/sg13g2_stdcell.lef

# the spare islands' kinds (flow/hre_lane.tcl, spare_logic) and the plain flop with reset
set kinds {
  sg13g2_buf_2 sg13g2_nand2b_1 sg13g2_nand3_1 sg13g2_nand2_1 sg13g2_and2_1 sg13g2_a21o_1 sg13g2_inv_2
  sg13g2_dfrbpq_1
}
set barred {}
foreach cell [get_lib_cells *] {
  set name [get_name $cell]
  if {$name ni $kinds} {
    lappend barred $name
  }
}
set_dont_use $barred

set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_clock_gating -off
set_reset_inputs rst_n

set parameter_options {}
foreach parameter $parameters {
  lappend parameter_options -parameter $parameter
}
read_rtl -top $top {*}$parameter_options {*}$sources
synthesize -effort high
write_netlist $netlist
report_cell_usage
