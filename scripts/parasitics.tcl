source flow/common.tcl

set stage $::env(STAGE)
set spef $::env(SPEF)

read_views slow
read_db [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$build_dir/$stage.odb"}]

# extraction once the level is routed, else the placement estimate
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement -spef_file $spef
}
puts "parasitics of $level at $stage: [expr {$routed ? "extracted" : "estimated from the placement"}], $spef"
