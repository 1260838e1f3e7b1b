source flow/common.tcl
source flow/figures.tcl

read_corners $repair_corners
read_db $build_dir/cts.odb
set ::clock_tree_built 1
read_modes $repair_corners
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# diodes at hardened edges
# a block's abstract carries no antenna areas, so the wire on the other side of its edge is never counted:
# every gate behind an input port, and every gate that a block drives, gets a diode beside it
set guarded {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "INPUT" && [$bterm getSigType] eq "SIGNAL" && [$bterm getNet] ne "NULL"} {
    lappend guarded [$bterm getNet]
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend guarded [$iterm getNet]
    }
  }
}
set diode_master [[ord::get_db] findMaster $diode_cell]
set diodes 0
foreach net [lsort -unique $guarded] {
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {![$iterm isInputSignal] || [[$load getMaster] isBlock] || [[$load getMaster] getName] eq $diode_cell} {
      continue
    }
    set diode [odb::dbInst_create $block $diode_master edge_diode_$diodes]
    lassign [$load getLocation] x y
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr diodes
  }
}
puts "edge diodes: $diodes"
global_connect
detailed_placement
check_placement -verbose

# global route
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $signal_layers
# the router writes its report only where congestion remains
file delete $report_dir/global_route_congestion.rpt
global_route -congestion_report_file $report_dir/global_route_congestion.rpt -allow_congestion -verbose
lassign [congestion $report_dir/global_route_congestion.rpt] edges tracks
if {$edges > 0} {
  error "global route: $tracks tracks over capacity on $edges gcell edges, see $report_dir/global_route_congestion.rpt"
}

# timing on the global routes
estimate_parasitics -global_routing
set figures [list cells [cell_count] overflow_edges $edges overflow_tracks $tracks]
foreach corner $repair_corners {
  lappend figures {*}[slack_figures $corner max] {*}[slack_figures $corner min] \
    {*}[slack_figures shift_$corner max] {*}[slack_figures shift_$corner min]
}
write_figures $report_dir/global_route_figures.txt $figures

# repair on the global routes
global_route -start_incremental
repair_design_scan_free
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
file delete $report_dir/repair_congestion.rpt
global_route -end_incremental -congestion_report_file $report_dir/repair_congestion.rpt
lassign [congestion $report_dir/repair_congestion.rpt] edges tracks
# the incremental route can leave an edge or two over capacity, which a whole route clears
if {$edges > 0} {
  puts "global route after repair: $tracks tracks over capacity on $edges gcell edges, routed again"
  # without -allow_congestion the whole route stops with an error if any overflow is left; its report is
  # not read here, since a route that stores no marker leaves the earlier route's markers in it
  file delete $report_dir/repair_congestion.rpt
  global_route -congestion_report_file $report_dir/repair_congestion.rpt
  set edges 0
  set tracks 0
}

# antennas on the global routes
repair_antennas $diode_cell -ratio_margin $antenna_margin
check_placement -verbose

# decap cells
# they go in ahead of detailed routing, so that the router keeps its Metal1 clear of theirs; placed after it,
# a decap cell can land on a routed Metal1 wire. The target fills decap_share of the free row area with the
# largest cell, and the rest of the free sites is left to fill and to later changes.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set row_area 0.0
foreach row [$block getRows] {
  set site [$row getSite]
  set row_area [expr {$row_area + [$row getSiteCount] * double([$site getWidth]) * [$site getHeight] / $dbu / $dbu}]
}
lassign $decap_cells largest_decap largest_capacitance
set decap_master [[ord::get_db] findMaster $largest_decap]
set largest_area [expr {[$decap_master getWidth] * double([$decap_master getHeight]) / $dbu / $dbu}]
set decap_target [expr {$decap_share * ($row_area - [cell_area]) * $largest_capacitance / $largest_area}]
analyze_power_grid -net VDD -corner [lindex $repair_corners 0]
insert_decap -target_cap $decap_target -cells $decap_cells
global_connect
check_placement -verbose
set decap_count [llength [get_cells -quiet -filter "ref_name =~ sg13g2_decap_*" *]]
puts [format "decap cells: %d, %.1f pF aimed at" $decap_count $decap_target]

# detailed route
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $report_dir/route_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
set antenna_violations [check_antennas -report_file $report_dir/route_antenna.rpt]

save_stage route

# figures on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/route.spef
read_spef $build_dir/route.spef
write_figures $report_dir/route_checks.txt [list router_violations [violations $report_dir/route_drc.rpt] \
  antenna_violations $antenna_violations \
  diodes [llength [get_cells -quiet -hierarchical -filter "ref_name == $diode_cell"]] \
  decap_cells $decap_count]
stage_figures route $repair_corners $clocks
