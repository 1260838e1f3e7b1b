source flow/common.tcl

read_views slow
read_db $build_dir/floorplan.odb

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# core grid
define_pdn_grid -name core -voltage_domains Core -pins $supply_pin_layers
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset -extend_to_core_ring
add_pdn_connect -grid core -layers [list Metal1 $strap_layer]
if {[info exists top_strap_layer]} {
  add_pdn_stripe -grid core -layer $top_strap_layer -width $top_strap_width -spacing $top_strap_spacing \
    -pitch $top_strap_pitch -offset $top_strap_offset -extend_to_core_ring
  add_pdn_connect -grid core -layers [list $strap_layer $top_strap_layer]
}

# sram grid: straps across the Metal4 supply pins
foreach master $macros {
  define_pdn_grid -name sram_$master -macro -cells $master -grid_over_boundary \
    -halo $sram_grid_halo
  add_pdn_stripe -grid sram_$master -layer $macro_strap_layer -width $macro_strap_width \
    -spacing $macro_strap_spacing -pitch $macro_strap_pitch -offset $macro_strap_offset
  add_pdn_connect -grid sram_$master -layers [list Metal4 $macro_strap_layer]
  add_pdn_connect -grid sram_$master -layers [list $macro_strap_layer $strap_layer]
}

# partitions: their supply pins join the top straps
foreach partition $partitions {
  define_pdn_grid -name block_$partition -macro -cells $partition -grid_over_boundary \
    -halo $partition_grid_halo
  add_pdn_connect -grid block_$partition -layers [list $strap_layer $top_strap_layer]
}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
