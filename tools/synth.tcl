lassign $argv level out
set sources [lrange $argv 2 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set stdcell $kit/sg13g2_stdcell
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set_thread_count $threads

# macros and resets by level
set macros(hre_lane) {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set macros(hre_top) {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
set resets(hre_lane) {rst_lhc_n}
set resets(hre_top) {rst_lhc_n rst_cfg_n rst_ro_n}

# libraries, macros last
read_liberty $stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros($level) {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
# the hardened lane once its layout has written a view, else a black box without timing
set lane_view build/hre_lane/hre_lane_slow.lib
if {$level eq "hre_top" && [file exists $lane_view]} {
  read_liberty $lane_view
}
read_lef -tech $stdcell/lef/sg13g2_tech.lef
read_lef $stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros($level) {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# cells that must not appear
# scan flops come in at the floorplan and lockup latches at the stitch, so synthesis maps neither
set_dont_use {
  sg13g2_IOPad* sg13g2_Filler*
  sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp sg13g2_sighold
  sg13g2_dlygate4sd*
  sg13g2_sdf* sg13g2_dl*
  sg13g2_lgcp_1 sg13g2_dfrbp_2
  sg13g2_ebufn_* sg13g2_einvn_*
}

# registers as written, for the equivalence check and the rtl check of sign-off
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# clock gates
# only those that the RTL places: the kit bars sg13g2_slgcp_1 from synthesis, and the lane would get
# some 360 gated branches for the tree to balance, against 5% of its cell area saved
set_clock_gating -off

# design
set_reset_inputs $resets($level)
if {$level eq "hre_top"} {
  read_rtl -top hre_top -blackbox hre_lane {*}$sources
} else {
  read_rtl -top $level {*}$sources
}
read_sdc -read_dir /opt/signoff constraints/${level}_func.sdc

file mkdir $out/synth $out/equiv/in
synthesize -effort high -unknowns keep -stages $out/equiv/in/stages
write_netlist $out/synth.v

# reports
report_results > $out/synth/results.txt
report_cell_usage > $out/synth/cells.txt
report_checks -path_count 8 > $out/synth/checks.txt
report_estimate > $out/synth/estimate.txt
report_check_types > $out/synth/electrical.txt
report_self_check > $out/synth/self_check.txt
write_register_record $out/synth/registers.tsv

# equivalence reference
write_reference -findings $out/equiv/in/ref.v.found $out/equiv/in/ref.v
