source flow/common.tcl

read_views slow
read_db $build_dir/pdn.odb
read_sdc constraints/${level}_func.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

if {[info exists port_register_rows]} {
  source flow/top_placement.tcl
}
if {[info exists sampler_columns]} {
  source flow/sampler_placement.tcl
}

# side channels
# every wire between the south band and the north edge runs beside the ring and the record store. With the
# window selector's logic placed there too, the route overflowed by 1 to 20 tracks in the east channel (run
# R050), so the channels beside the macros take no cells.
if {[info exists clear_side_channels]} {
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getBBox]
    }
  }
  set bottom [tcl::mathfunc::min {*}[lmap box $macros {$box yMin}]]
  set top [tcl::mathfunc::max {*}[lmap box $macros {$box yMax}]]
  set west [tcl::mathfunc::min {*}[lmap box $macros {$box xMin}]]
  set east [tcl::mathfunc::max {*}[lmap box $macros {$box xMax}]]
  set core [$block getCoreArea]
  set channel_blockages [list \
    [odb::dbBlockage_create $block [$core xMin] $bottom $west $top] \
    [odb::dbBlockage_create $block $east $bottom [$core xMax] $top]]
}

# global placement; the netlist is left as it is, so that its area is that of the scan netlist
global_placement -timing_driven -routability_driven -density $place_density -keep_resize_below_overflow 0
if {[info exists port_register_rows]} {
  free_port_registers
}

# utilization of the scan netlist after global placement
set cells 0
set flops 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    incr cells
  }
}
foreach inst [all_registers -edge_triggered -cells] {
  if {![[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
    incr flops
  }
}
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set free_area [expr {$core_area - [blocked_area]}]
set placed_area [cell_area]
write_figures $report_dir/place_utilization.txt [list \
  cells $cells \
  flops $flops \
  flop_share_cells [expr {double($flops) / $cells}] \
  cell_area_um2 $placed_area \
  core_area_um2 $core_area \
  macro_area_um2 $macro_area \
  free_area_um2 $free_area \
  utilization_free [expr {$placed_area / $free_area}] \
  utilization_core [expr {($placed_area + $macro_area) / $core_area}]]

source flow/scan_stitch.tcl

# constant pins of the SRAMs: one tie cell for each group of up to eight neighbouring pins of one macro,
# in place of the one tie net that synthesis gives and the tie cell a pin that repair would make of it
set tie_group 8
set tie_span [expr {round(40.0 * $dbu)}]
set tie_cells 0
set tied_pins 0
foreach tie [$block getInsts] {
  set master [$tie getMaster]
  if {![string match sg13g2_tie* [$master getName]]} continue
  set net [[$tie getFirstOutput] getNet]
  if {$net eq "NULL"} continue
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      lassign [$iterm getAvgXY] found x y
      lappend pins [list [[$iterm getInst] getName] $x $y $iterm]
    }
  }
  set groups {}
  set group {}
  foreach pin [lsort -index 0 [lsort -integer -index 1 $pins]] {
    if {$group ne {} && ([llength $group] == $tie_group || [lindex $pin 0] ne [lindex $group 0 0]
                         || [lindex $pin 1] - [lindex $group 0 1] > $tie_span)} {
      lappend groups $group
      set group {}
    }
    lappend group $pin
  }
  if {$group ne {}} {
    lappend groups $group
  }
  foreach group $groups {
    set group_net [odb::dbNet_create $block [$tie getName]_net_$tie_cells]
    set group_tie [odb::dbInst_create $block $master [$tie getName]_$tie_cells]
    [$group_tie getFirstOutput] connect $group_net
    set x 0
    set y 0
    foreach pin $group {
      set iterm [lindex $pin 3]
      $iterm disconnect
      $iterm connect $group_net
      incr x [lindex $pin 1]
      incr y [lindex $pin 2]
    }
    $group_tie setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $group_tie setPlacementStatus PLACED
    # repair would otherwise give each pin of a block a tie cell of its own again
    $group_net setDoNotTouch 1
    incr tie_cells
    incr tied_pins [llength $group]
  }
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}
global_connect
puts "tie cells: $tie_cells for $tied_pins constant pins of the SRAMs"

# spare islands among the globally placed cells, which legalization then places around them
if {[info exists spare_pitch]} {
  source flow/spares.tcl
}

# the channels' blockages are cut round the islands that stand in them, so that the islands are legal and every
# other site of the channels stays closed to cells
if {[info exists channel_blockages]} {
  foreach blockage $channel_blockages {
    set box [$blockage getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    set islands {}
    foreach inst [$block getInsts] {
      if {![string match ${spare_prefix}* [$inst getName]]} continue
      set cell [$inst getBBox]
      if {[$cell xMin] >= $x0 && [$cell xMax] <= $x1 && [$cell yMin] >= $y0 && [$cell yMax] <= $y1} {
        dict lappend islands [$cell yMin] [list [$cell xMin] [$cell xMax] [$cell yMax]]
      }
    }
    odb::dbBlockage_destroy $blockage
    set bottom $y0
    foreach row [lsort -integer [dict keys $islands]] {
      set cells [dict get $islands $row]
      set left [tcl::mathfunc::min {*}[lmap cell $cells {lindex $cell 0}]]
      set right [tcl::mathfunc::max {*}[lmap cell $cells {lindex $cell 1}]]
      set top [tcl::mathfunc::max {*}[lmap cell $cells {lindex $cell 2}]]
      if {$row > $bottom} {
        odb::dbBlockage_create $block $x0 $bottom $x1 $row
      }
      if {$left > $x0} {
        odb::dbBlockage_create $block $x0 $row $left $top
      }
      if {$right < $x1} {
        odb::dbBlockage_create $block $right $row $x1 $top
      }
      set bottom $top
    }
    if {$bottom < $y1} {
      odb::dbBlockage_create $block $x0 $bottom $x1 $y1
    }
    puts "channel blockage cut round [dict size $islands] island rows"
  }
}

# electrical repair and legal placement
estimate_parasitics -placement
if {$unbuffered_nets ne {}} {
  set_dont_touch [get_nets $unbuffered_nets]
}
buffer_ports
# the functional mode holds the scan controls at 0, and a held net would keep all its loads
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]
set_repair_margins
repair_timing -setup
unset_repair_margins
detailed_placement
optimize_mirroring
improve_placement
check_placement -verbose

save_stage place

# timing at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > $report_dir/place_timing.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 >> $report_dir/place_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_electrical.rpt
set summary {}
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set worst 1e30
  set total 0.0
  foreach path $paths {
    set end_clock [$path target_clk]
    if {$end_clock eq "NULL" || [get_name $end_clock] ne $name} {
      continue
    }
    set slack [$path slack]
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
    }
  }
  if {$worst == 1e30} {
    lappend summary wns_${name}_ns none tns_${name}_ns none
  } else {
    lappend summary wns_${name}_ns [format %.3f [expr {$worst * 1e9}]] tns_${name}_ns [format %.3f [expr {$total * 1e9}]]
  }
}

# congestion estimate from a global route, which is not kept
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
# the router writes its report only where congestion remains
file delete $report_dir/place_congestion.rpt
global_route -allow_congestion -congestion_report_file $report_dir/place_congestion.rpt
set congested 0
set overflow 0
if {[file exists $report_dir/place_congestion.rpt]} {
  set congestion [open $report_dir/place_congestion.rpt]
  foreach line [split [read $congestion] \n] {
    if {[regexp {congestion:([0-9]+)} $line -> tracks]} {
      incr congested
      incr overflow $tracks
    }
  }
  close $congestion
}
lappend summary congested_gcell_edges $congested overflow_tracks $overflow
write_figures $report_dir/place_timing_summary.txt $summary
