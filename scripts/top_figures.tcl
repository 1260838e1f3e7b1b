source flow/common.tcl

# another build of the block, such as a released one, with its own lane views
set top_dir [expr {[info exists ::env(TOP_DIR)] ? $::env(TOP_DIR) : $build_dir}]
set lane_dir [expr {[info exists ::env(LANE_DIR)] ? $::env(LANE_DIR) : "build/hre_lane"}]
# a placed stage has no wires and no extraction: its lengths and power are left out
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
set out [expr {[info exists ::env(FIGURES)] ? $::env(FIGURES) : "$report_dir/top_figures_$stage.txt"}]
set units_file [expr {[info exists ::env(UNITS)] ? $::env(UNITS) : "[file rootname $out]_units.txt"}]
set inputs [list $top_dir/$stage.odb $lane_dir/hre_lane_typ.lib]
if {$stage eq "final"} {
  lappend inputs $top_dir/final.spef
}
foreach file $inputs {
  if {![file exists $file]} {
    error "no $file"
  }
}

read_liberty $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner(typ).lib
foreach master $macros {
  read_liberty $kit_dir/sg13g2_sram/lib/${master}_$sram_corner(typ).lib
}
read_liberty $lane_dir/hre_lane_typ.lib
read_db $top_dir/$stage.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set figures {}

proc um {value} {
  format %.1f [expr {$value / double($::dbu)}]
}

proc signal_net {net} {
  expr {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}}
}

proc routed_length {net} {
  set wire [$net getWire]
  expr {$wire eq "NULL" ? 0 : [$wire getLength]}
}

# lanes and macros
set lanes {}
set derands {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "hre_lane"} {
    lappend lanes $inst
  } elseif {$master eq $derand_master} {
    lappend derands $inst
  }
}
set lanes [lsort -command compare_names $lanes]
if {[llength $lanes] != 4 || [llength $derands] != 2} {
  error "found [llength $lanes] lanes and [llength $derands] derandomizers, not 4 and 2"
}
set lane_top [tcl::mathfunc::max {*}[lmap lane $lanes {[$lane getBBox] yMax}]]
set lane_bottom [tcl::mathfunc::min {*}[lmap lane $lanes {[$lane getBBox] yMin}]]
set core [$block getCoreArea]

# the corridor: under the derandomizers, from their west end to the core's east edge, down to the lanes
set corridor [list [tcl::mathfunc::min {*}[lmap inst $derands {[$inst getBBox] xMin}]] $lane_top \
  [$core xMax] [tcl::mathfunc::min {*}[lmap inst $derands {[$inst getBBox] yMin}]]]
lassign $corridor corridor_x0 corridor_y0 corridor_x1 corridor_y1
puts "corridor x [um $corridor_x0] to [um $corridor_x1] um, y [um $corridor_y0] to [um $corridor_y1] um"

# nets from the lanes' north pins to the top's cells, each followed through buffers and delay cells up to
# the logic, a port or another lane
proc is_repeater {inst} {
  set master [$inst getMaster]
  expr {![$master isBlock] && [regexp {^sg13g2_(buf|dlygate|dlyb)} [$master getName]]}
}

proc connection {net} {
  set seen [dict create $net 1]
  set todo [list $net]
  set length 0
  while {$todo ne {}} {
    set todo [lassign $todo net]
    incr length [routed_length $net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![is_repeater $inst]} {
        continue
      }
      foreach other [$inst getITerms] {
        set next [$other getNet]
        if {[signal_net $next] && ![dict exists $seen $next]} {
          dict set seen $next 1
          lappend todo $next
        }
      }
    }
  }
  return [list $length [dict keys $seen]]
}

if {$stage eq "final"} {
  set groups {
    fragment {frag_*}
    configuration {cfg_*}
    accept {acc_* stat_*}
    reset {rst_lhc_n}
  }
  set all_total 0
  set all_longest {0 ""}
  set all_pins 0
  set fragment_total 0
  set fragment_longest {0 ""}
  foreach lane $lanes {
    set name [$lane getName]
    set lane_total 0
    set lane_longest {0 ""}
    set pins 0
    foreach iterm [$lane getITerms] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {![signal_net $net]} {
        continue
      }
      set group ""
      foreach {candidate patterns} $groups {
        foreach pattern $patterns {
          if {[string match $pattern $pin]} {
            set group $candidate
          }
        }
      }
      # strips, the clock and the scan ports are no part of the interface to the top's logic
      if {$group eq ""} {
        continue
      }
      lassign [connection $net] length nets
      incr pins
      incr lane_total $length
      if {$length > [lindex $lane_longest 0]} {
        set lane_longest [list $length $pin]
      }
      if {$group eq "fragment"} {
        incr fragment_total $length
        if {$length > [lindex $fragment_longest 0]} {
          set fragment_longest [list $length "$name/$pin"]
        }
      }
    }
    incr all_total $lane_total
    incr all_pins $pins
    if {[lindex $lane_longest 0] > [lindex $all_longest 0]} {
      set all_longest [list [lindex $lane_longest 0] "$name/[lindex $lane_longest 1]"]
    }
    lappend figures ${name}_pins $pins ${name}_routed_total_um [um $lane_total] \
      ${name}_routed_longest_um [um [lindex $lane_longest 0]] ${name}_longest_pin [lindex $lane_longest 1]
  }
  set figures [concat [list lane_pins $all_pins lane_routed_total_um [um $all_total] \
    lane_routed_longest_um [um [lindex $all_longest 0]] lane_longest_pin [lindex $all_longest 1] \
    fragment_routed_total_um [um $fragment_total] fragment_routed_longest_um [um [lindex $fragment_longest 0]] \
    fragment_longest_pin [lindex $fragment_longest 1]] $figures]
}

# units: registers and instantiated cells carry their unit's name; other cells take the unit that most
# of their neighbours on nets of up to 16 pins have
set unit_of [dict create]
set neighbours [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$box yMax] <= $lane_bottom} {
    dict set unit_of $inst strips
  } elseif {[regexp {^(u_[a-z]+)\.} $name -> unit] && ![string match u_lane* $unit]} {
    dict set unit_of $inst $unit
  } elseif {[string match sg13g2_antenna* [$master getName]]} {
    dict set unit_of $inst glue
  }
}
foreach net [$block getNets] {
  if {![signal_net $net] || [$net getSigType] in {CLOCK RESET SCAN}} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] > 16} {
    continue
  }
  set on_lane 0
  set insts {}
  foreach iterm $iterms {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      set on_lane [expr {$on_lane || [[$inst getMaster] getName] eq "hre_lane"}]
    } else {
      lappend insts $inst
    }
  }
  foreach inst $insts {
    # a repeater between a lane's pin and the top's logic is the lanes' glue
    if {$on_lane && [is_repeater $inst] && ![dict exists $unit_of $inst]} {
      dict set unit_of $inst glue
    }
    foreach other $insts {
      if {$other ne $inst} {
        dict lappend neighbours $inst $other
      }
    }
  }
}
for {set round 0} {$round < 30} {incr round} {
  set labelled {}
  dict for {inst others} $neighbours {
    if {[dict exists $unit_of $inst]} {
      continue
    }
    set votes [dict create]
    foreach other $others {
      if {[dict exists $unit_of $other] && [dict get $unit_of $other] ni {glue strips}} {
        dict incr votes [dict get $unit_of $other]
      }
    }
    if {[dict size $votes] > 0} {
      lappend labelled $inst [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    }
  }
  if {$labelled eq {}} {
    break
  }
  dict for {inst unit} $labelled {
    dict set unit_of $inst $unit
  }
}
# the clock trees and their gates, where no register named them
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "CORE" || [dict exists $unit_of $inst]} {
    continue
  }
  set unit other
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set unit clock
    }
  }
  dict set unit_of $inst $unit
}

# where each unit sits: cell count and area, centroid and the span of the middle 80% of its cells
set channel [open $units_file w]
set places [dict create]
dict for {inst unit} $unit_of {
  set box [$inst getBBox]
  set master [$inst getMaster]
  puts $channel "[$inst getName] $unit"
  dict lappend places $unit [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
    [expr {[$master getWidth] * double([$master getHeight])}]]
}
close $channel
proc percentile {values fraction} {
  set sorted [lsort -integer $values]
  lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]
}
foreach unit [lsort [dict keys $places]] {
  set cells [dict get $places $unit]
  set xs [lmap cell $cells {lindex $cell 0}]
  set ys [lmap cell $cells {lindex $cell 1}]
  set area [tcl::mathop::+ 0.0 {*}[lmap cell $cells {lindex $cell 2}]]
  lappend figures unit_${unit}_cells [llength $cells] unit_${unit}_area_um2 [format %.0f [expr {$area / $dbu / $dbu}]] \
    unit_${unit}_centre_um "[um [expr {[tcl::mathop::+ 0 {*}$xs] / [llength $xs]}]] [um [expr {[tcl::mathop::+ 0 {*}$ys] / [llength $ys]}]]" \
    unit_${unit}_x_span_um "[um [percentile $xs 0.1]] [um [percentile $xs 0.9]]" \
    unit_${unit}_y_span_um "[um [percentile $ys 0.1]] [um [percentile $ys 0.9]]"
}

# signal nets across the band at the corridor's west end and at x 1,000 and 3,300 um, by their pins
set cuts [list $corridor_x0 [expr {1000 * $dbu}] [expr {3300 * $dbu}]]
set crossings [lmap cut $cuts {expr 0}]
foreach net [$block getNets] {
  if {![signal_net $net] || [$net getSigType] in {CLOCK POWER GROUND}} {
    continue
  }
  set xs {}
  set y_max $lane_bottom
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend xs $x
    set y_max [expr {max($y_max, $y)}]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    set y_max [expr {max($y_max, ([$box yMin] + [$box yMax]) / 2)}]
  }
  if {[llength $xs] < 2 || $y_max < $lane_top} {
    continue
  }
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set index 0
  foreach cut $cuts {
    if {$x0 < $cut && $x1 > $cut} {
      lset crossings $index [expr {[lindex $crossings $index] + 1}]
    }
    incr index
  }
}
lappend figures nets_across_corridor_west_end [lindex $crossings 0] nets_across_x1000 [lindex $crossings 1] \
  nets_across_x3300 [lindex $crossings 2]

# the top's own power, an estimate: typical corner, extracted wires, every input toggling 0.1 times a
# cycle of its clock at a duty of 0.5 and the activity propagated from there; the lanes are left out
if {$stage eq "final"} {
  read_spef $top_dir/final.spef
  set ::clock_tree_built 1
  read_sdc constraints/hre_top_func.sdc
  set_power_activity -input -activity 0.1 -duty 0.5
  with_output_to_variable design_text { report_power -digits 6 }
  if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $design_text -> total]} {
    error "no total in the power report:\n$design_text"
  }
  set sram_names [lmap inst [concat $derands [instances_of $coin_master]] {$inst getName}]
  with_output_to_variable instance_text { report_power -digits 6 -instances [get_cells [concat $sram_names [lmap lane $lanes {$lane getName}]]] }
  set lane_power 0.0
  set macro_power 0.0
  set found 0
  foreach line [split $instance_text \n] {
    if {[regexp {^\s*\S+\s+\S+\s+\S+\s+([0-9.e+-]+)\s+(\S+)$} $line -> power name]} {
      incr found
      if {[string match u_lane* $name]} {
        set lane_power [expr {$lane_power + $power}]
      } else {
        set macro_power [expr {$macro_power + $power}]
      }
    }
  }
  if {$found != [llength $sram_names] + 4} {
    error "power of $found instances read, not [expr {[llength $sram_names] + 4}]:\n$instance_text"
  }
  lappend figures top_power_estimate_mw [format %.3f [expr {($total - $lane_power) * 1e3}]] \
    lane_views_power_mw [format %.3f [expr {$lane_power * 1e3}]] \
    top_power_srams_estimate_mw [format %.3f [expr {$macro_power * 1e3}]] \
    top_power_cells_estimate_mw [format %.3f [expr {($total - $lane_power - $macro_power) * 1e3}]] \
    top_power_basis "typical corner, inputs 0.1 toggles a cycle at duty 0.5, propagated"
}

# the corridor's congestion from a global route of the placement; the routed wires are dropped from this
# session only, and the route stage's layer adjustments apply
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $signal_layers
global_route -allow_congestion
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= 2 && [$layer getName] ne "TopMetal2"} {
    lappend layers $layer
  }
}
foreach direction {HORIZONTAL VERTICAL} {
  set usage 0
  set capacity 0
  set gcells 0
  set full 0
  set worst 0.0
  for {set i 0} {$i < [llength $grid_x] - 1} {incr i} {
    set x [expr {([lindex $grid_x $i] + [lindex $grid_x $i+1]) / 2}]
    if {$x < $corridor_x0 || $x > $corridor_x1} {
      continue
    }
    for {set j 0} {$j < [llength $grid_y] - 1} {incr j} {
      set y [expr {([lindex $grid_y $j] + [lindex $grid_y $j+1]) / 2}]
      if {$y < $corridor_y0 || $y > $corridor_y1} {
        continue
      }
      set used 0
      set tracks 0
      foreach layer $layers {
        if {[$layer getDirection] ne $direction} {
          continue
        }
        incr used [expr {int([$grid getUsage $layer $i $j])}]
        incr tracks [expr {int([$grid getCapacity $layer $i $j])}]
      }
      incr gcells
      incr usage $used
      incr capacity $tracks
      if {$tracks > 0} {
        set worst [expr {max($worst, double($used) / $tracks)}]
      }
      if {$used >= $tracks} {
        incr full
      }
    }
  }
  if {$gcells == 0 || $capacity == 0} {
    error "no gcell with [string tolower $direction] capacity in the corridor"
  }
  set name [string tolower $direction]
  lappend figures corridor_${name}_gcells $gcells corridor_${name}_usage $usage corridor_${name}_capacity $capacity \
    corridor_${name}_ratio [format %.3f [expr {double($usage) / $capacity}]] \
    corridor_${name}_worst_gcell_ratio [format %.3f $worst] corridor_${name}_full_gcells $full
}

puts "figures of $top_dir/$stage.odb"
write_figures $out $figures
