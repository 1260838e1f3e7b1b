source flow/common.tcl
source flow/figures.tcl

read_corners $repair_corners
read_db $build_dir/route.odb
set ::clock_tree_built 1
read_modes $repair_corners
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set block [ord::get_db_block]
lassign [split $signal_layers -] bottom_layer top_layer
file delete $report_dir/eco_drc.rpt

# each net's pins, to find the nets that an edit changed
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [[[$iterm getInst] getMaster] getName]
    }]]
  }
  return $pins
}

# routes again every net whose pins changed since BEFORE, with the cells that are not in KEPT placed anew
proc route_changes {before kept} {
  global report_dir bottom_layer top_layer
  set block [ord::get_db_block]
  set held {}
  foreach inst [$block getInsts] {
    if {[dict exists $kept [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  set changed 0
  dict for {name pins} [net_pins] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
      continue
    }
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
  global_route -end_incremental
  detailed_route -output_drc $report_dir/eco_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
  return $changed
}

proc cell_names {} {
  set names [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

# scan clock balance on the extracted wires
# the balance at the clock tree stage rests on estimated wires, and the trunk from the scan clock port to
# the muxes changes most once it is routed. Each round measures the trees on the routed wires, adds or takes
# out delay cells in front of the muxes, and routes the changed nets again.
set figures {}
set rounds 0
if {$scan_clock ne ""} {
  source flow/shift_clock.tcl
  set muxes [scan_muxes $scan_clock]
  for {set round 1} {$round <= $eco_rounds} {incr round} {
    read_extracted eco
    set before [net_pins]
    set kept [cell_names]
    global_route -start_incremental
    lassign [shift_step $muxes $scan_clock shift_slow $shift_delay_cell $eco_shift_delay_step $eco_shift_tolerance] \
      means added removed
    if {$added + $removed == 0} {
      global_route -end_incremental
      break
    }
    incr rounds
    puts "eco round $round: $added delay cells added, $removed taken out, [route_changes $before $kept] nets routed again"
  }
  if {$round > $eco_rounds} {
    error "the scan clock trees are still apart after $eco_rounds routed rounds"
  }
  dict for {mux mean} $means {
    lappend figures shift_arrival_${mux}_ns [format %.3f $mean]
  }
}
lappend figures shift_rounds $rounds

# timing repair on the extracted wires
# the repair at global route rests on estimated wires; the last misses are mended here on the routed wires,
# with each corner's factor
read_extracted eco
set before [net_pins]
set kept [cell_names]
global_route -start_incremental
if {$eco_slew_margin > 0} {
  repair_design_scan_free -slew_margin $eco_slew_margin
}
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
set added [expr {[dict size [cell_names]] - [dict size $kept]}]
puts "eco repair: $added cells added, [route_changes $before $kept] nets routed again"
lappend figures repair_cells $added
write_figures $report_dir/eco_changes.txt $figures

set antenna_violations [check_antennas -report_file $report_dir/eco_antenna.rpt]
check_placement -verbose
save_stage eco

# figures on extracted wires
read_extracted eco
write_figures $report_dir/eco_checks.txt [list antenna_violations $antenna_violations \
  router_violations [expr {[file exists $report_dir/eco_drc.rpt] ? [violations $report_dir/eco_drc.rpt] : 0}]]
stage_figures eco $repair_corners $clocks
