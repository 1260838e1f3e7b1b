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
set rounds 0
file delete $report_dir/eco_drc.rpt

# scan clock balance on the extracted wires
# the balance at the clock tree stage rests on estimated wires, and the trunk from the scan clock port to
# the muxes changes most once it is routed. Each round measures the trees on the routed wires, adds or takes
# out delay cells in front of the muxes, and routes the nets in front of them again.
if {$scan_clock ne ""} {
  source flow/shift_clock.tcl
  set muxes [scan_muxes $scan_clock]
  for {set round 1} {$round <= $eco_rounds} {incr round} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $build_dir/eco.spef
    read_spef $build_dir/eco.spef

    set before [dict create]
    foreach inst [$block getInsts] {
      dict set before [$inst getName] 1
    }
    global_route -start_incremental
    lassign [shift_step $muxes $scan_clock shift_slow $shift_delay_cell $shift_delay_step $eco_shift_tolerance] \
      means added removed
    if {$added + $removed == 0} {
      global_route -end_incremental
      break
    }
    incr rounds
    puts "eco round $round: $added delay cells added, $removed taken out"

    # only the new cells move into legal sites
    set held {}
    foreach inst [$block getInsts] {
      if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
      }
    }
    detailed_placement
    foreach inst $held {
      $inst setPlacementStatus PLACED
    }

    # the nets in front of the muxes are routed again
    foreach mux [dict keys $muxes] {
      foreach net [mux_scan_nets $mux] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
        }
      }
    }
    global_route -end_incremental
    detailed_route -output_drc $report_dir/eco_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
  }
  if {$round > $eco_rounds} {
    error "the scan clock trees are still apart after $eco_rounds routed rounds"
  }
  set figures [list eco_rounds $rounds]
  dict for {mux mean} $means {
    lappend figures shift_arrival_${mux}_ns [format %.3f $mean]
  }
  write_figures $report_dir/eco_shift_clock.txt $figures
}

set antenna_violations [check_antennas -report_file $report_dir/eco_antenna.rpt]
check_placement -verbose
save_stage eco

# figures on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco.spef
read_spef $build_dir/eco.spef
write_figures $report_dir/eco_checks.txt [list antenna_violations $antenna_violations \
  router_violations [expr {[file exists $report_dir/eco_drc.rpt] ? [violations $report_dir/eco_drc.rpt] : 0}]]
stage_figures eco $repair_corners $clocks
