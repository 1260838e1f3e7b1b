set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set stage $::env(DECAP_STAGE)
set bottom_layer $::env(DECAP_BOTTOM_LAYER)
set out_dir $::env(DECAP_CASE_DIR)
set decap_cells {sg13g2_decap_8 sg13g2_decap_4}
set fill_cells {sg13g2_fill_2 sg13g2_fill_1}
file mkdir $out_dir

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_liberty $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_verilog tests/decap/chain.v
link_design decap_case
set block [ord::get_db_block]

# five rows of 64 sites
initialize_floorplan -site CoreSite -die_area {0 0 40.32 26.46} -core_area {4.8 3.78 35.52 22.68}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_pitch 0.48 -y_pitch 0.42 -x_offset 0 -y_offset 0
}
place_pins -hor_layers Metal3 -ver_layers Metal4

# rails
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains Core
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
pdngen

# the chain in the middle row, eight free sites after each cell
set row [lindex [$block getRows] 2]
lassign [$row getOrigin] x y
foreach name {u1 u2 u3 u4} {
  set inst [$block findInst $name]
  $inst setOrient [$row getOrient]
  $inst setLocation [expr {$x + 8 * 480}] $y
  $inst setPlacementStatus FIRM
  set x [expr {[lindex [$inst getLocation] 0] + [[$inst getMaster] getWidth]}]
}

set_routing_layers -signal $bottom_layer-Metal5
global_route

# the decaps' sites, taken from a fill of the empty rows; every run of the case uses the same sites
filler_placement [concat $decap_cells $fill_cells]
set decaps {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[lsearch -exact $decap_cells $master] >= 0} {
    lappend decaps [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient]]
  }
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    odb::dbInst_destroy $inst
  }
}

proc add_decaps {decaps} {
  set block [ord::get_db_block]
  foreach decap $decaps {
    lassign $decap name master x y orient
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] DECAP_$name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  global_connect
}

if {$stage eq "before"} {
  add_decaps $decaps
}
detailed_route -output_drc $out_dir/route_drc.rpt
switch $stage {
  after {
    add_decaps $decaps
    filler_placement $fill_cells
  }
  filler {
    filler_placement [concat $decap_cells $fill_cells]
  }
  default {
    filler_placement $fill_cells
  }
}
global_connect
check_placement -verbose
drt::check_drc -output_file $out_dir/check_drc.rpt
write_def $out_dir/case.def

set placed [lmap inst [$block getInsts] {[$inst getMaster] getName}]
puts "decap cells: [llength [lsearch -all $placed sg13g2_decap_*]] of [llength $decaps] sites"
