# spare cell islands on a staggered grid over the placed logic; the lattice is spare_pitch wide, its rows
# stand half a pitch apart and every other row is offset by half a pitch, so no point of the core is more
# than half a pitch (Manhattan) from a node
# the procedures below read these as globals, and a stage script may run inside a procedure
global rows island_width keepouts islands logic_points
set rows [$block getRows]
set spare_dbu_pitch [expr {round($spare_pitch * $dbu)}]
set spare_dbu_reach [expr {$spare_dbu_pitch / 2}]
set core [$block getCoreArea]

# boxes that islands keep out of
set keepouts {}
set channel_keepouts {}
set macro_boxes {}
foreach {pattern margin} $spare_keepouts {
  set margin_dbu [expr {round($margin * $dbu)}]
  set found 0
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} continue
    set box [$inst getBBox]
    if {!$found} {
      set keep [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      set found 1
    } else {
      lassign $keep x0 y0 x1 y1
      set keep [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                  [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
  }
  if {!$found} {
    error "spare keep-out $pattern matches no instance"
  }
  lassign $keep x0 y0 x1 y1
  lappend keepouts [list [expr {$x0 - $margin_dbu}] [expr {$y0 - $margin_dbu}] \
                      [expr {$x1 + $margin_dbu}] [expr {$y1 + $margin_dbu}]]
}
# macros with their clearance; where the channels beside them carry the level's vertical traffic, the
# keep-out spans the core's width
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [expr {round($spare_macro_clearance * $dbu)}]
    set x0 [expr {$spare_macro_channels ? [$core xMin] : [$box xMin] - $halo}]
    set x1 [expr {$spare_macro_channels ? [$core xMax] : [$box xMax] + $halo}]
    set margin [expr {$spare_macro_channels ? $halo + round($spare_channel_margin * $dbu) : $halo}]
    set keep [list $x0 [expr {[$box yMin] - $margin}] $x1 [expr {[$box yMax] + $margin}]]
    lappend keepouts $keep
    lappend macro_boxes $keep
    if {$spare_macro_channels} {
      lappend channel_keepouts $keep
    }
    # a corridor under a macro carries the level's long wires, and the keep-out reaches down to the core's edge
    foreach pattern $spare_column_keepouts {
      if {[string match $pattern [[$inst getMaster] getName]]} {
        set column [list [expr {[$box xMin] - $halo}] [$core yMin] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
        lappend keepouts $column
        lappend channel_keepouts $column
      }
    }
  }
}

# logic cells that an island must reach; those inside a keep-out are served from its edge and counted apart
set logic_points {}
set kept_points {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isFixed] || [$master getType] ne "CORE"} continue
  lassign [$inst getLocation] x y
  set point [list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]]
  lassign $point px py
  set kept 0
  # a cell that global placement left over a macro is legalized beside it, so it counts with the macro's
  foreach keep [concat [lrange $keepouts 0 [expr {[llength $spare_keepouts] / 2 - 1}]] $channel_keepouts $macro_boxes] {
    lassign $keep x0 y0 x1 y1
    if {$px >= $x0 && $px <= $x1 && $py >= $y0 && $py <= $y1} {
      set kept 1
    }
  }
  if {$kept} {
    lappend kept_points $point
  } else {
    lappend logic_points $point
  }
}
set logic_y_min [lindex [lsort -integer -index 1 $logic_points] 0 1]

proc overlaps {box boxes} {
  lassign $box ax0 ay0 ax1 ay1
  foreach other $boxes {
    lassign $other bx0 by0 bx1 by1
    if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
      return 1
    }
  }
  return 0
}

# the island's cells, flops last so that the row ends on them
set island_masters {}
set island_width 0
foreach {name count} [concat $spare_logic $spare_flops] {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "spare master $name not found"
  }
  for {set i 0} {$i < $count} {incr i} {
    lappend island_masters $master
    incr island_width [$master getWidth]
  }
}
set spare_inputs 0
foreach master $island_masters {
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
      incr spare_inputs
    }
  }
}
set low_master [[ord::get_db] findMaster sg13g2_tielo]
set high_master [[ord::get_db] findMaster sg13g2_tiehi]
set low_ties [expr {($spare_inputs + $spare_tie_fanout - 1) / $spare_tie_fanout}]
for {set i 0} {$i < $low_ties} {incr i} {
  set island_masters [linsert $island_masters 0 $low_master]
  incr island_width [$low_master getWidth]
}
lappend island_masters $high_master
incr island_width [$high_master getWidth]

# the legal row segment nearest to a point that holds an island clear of the keep-outs and of the other
# islands, within a Manhattan distance of limit
proc island_spot {x y limit} {
  global rows island_width keepouts islands
  set best {}
  set best_cost 0
  foreach row $rows {
    set box [$row getBBox]
    set step [[$row getSite] getWidth]
    if {abs([$box yMin] - $y) > $limit} continue
    if {[$box xMax] - [$box xMin] < $island_width} continue
    set ideal [expr {min(max([$box xMin], $x - $island_width / 2), [$box xMax] - $island_width)}]
    set ideal [expr {[$box xMin] + (($ideal - [$box xMin]) / $step) * $step}]
    set x0 {}
    # candidates step outwards from the ideal place, ten sites at a time
    for {set shift 0} {$shift <= $limit} {incr shift [expr {$step * 10}]} {
      foreach candidate_x [list [expr {$ideal - $shift}] [expr {$ideal + $shift}]] {
        if {$candidate_x < [$box xMin] || $candidate_x + $island_width > [$box xMax]} continue
        set candidate [list $candidate_x [$box yMin] [expr {$candidate_x + $island_width}] [$box yMax]]
        if {![overlaps $candidate [concat $keepouts $islands]]} {
          set x0 $candidate_x
          break
        }
      }
      if {$x0 ne {}} break
    }
    if {$x0 eq {}} continue
    set cost [expr {abs($x0 + $island_width / 2 - $x) + abs([$box yMin] - $y)}]
    if {$cost <= $limit && ($best eq {} || $cost < $best_cost)} {
      set best [list $x0 [$box yMin] [expr {$x0 + $island_width}] [$box yMax] $row]
      set best_cost $cost
    }
  }
  return $best
}

# the logic cell farthest from its nearest island, and that distance
proc farthest_logic {points} {
  global islands
  set farthest {}
  set distance_max -1
  foreach point $points {
    lassign $point px py
    set nearest -1
    foreach island $islands {
      lassign $island x0 y0 x1 y1
      set distance [expr {abs($px - ($x0 + $x1) / 2) + abs($py - ($y0 + $y1) / 2)}]
      if {$nearest < 0 || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > $distance_max} {
      set distance_max $nearest
      set farthest $point
    }
  }
  return [list $farthest $distance_max]
}

# a lattice node gets an island where logic lies within reach of it and a legal spot lies within a quarter
# pitch of it; where macros break the lattice, islands are added at the farthest logic until every logic
# cell is within reach
set islands {}
set lattice_islands 0
set lattice_row 0
for {set y $logic_y_min} {$y <= [$core yMax]} {incr y $spare_dbu_reach} {
  set offset [expr {($lattice_row % 2) * $spare_dbu_reach}]
  incr lattice_row
  for {set x [expr {[$core xMin] + $offset}]} {$x <= [$core xMax]} {incr x $spare_dbu_pitch} {
    set served 0
    foreach point $logic_points {
      lassign $point px py
      if {abs($px - $x) + abs($py - $y) <= $spare_dbu_reach} {
        set served 1
        break
      }
    }
    if {!$served} continue
    set spot [island_spot $x $y [expr {$spare_dbu_pitch / 4}]]
    if {$spot ne {}} {
      lappend islands $spot
      incr lattice_islands
    }
  }
}
set added_islands 0
while 1 {
  lassign [farthest_logic $logic_points] point distance
  if {$distance <= $spare_dbu_reach} break
  lassign $point fx fy
  # the island goes towards the middle of the logic left out near the farthest cell, as far as it can
  # while it still reaches that cell
  set cluster_x 0
  set cluster_y 0
  set cluster 0
  foreach other $logic_points {
    lassign $other px py
    if {abs($px - $fx) + abs($py - $fy) > 2 * $spare_dbu_reach} continue
    set nearest -1
    foreach island $islands {
      lassign $island x0 y0 x1 y1
      set d [expr {abs($px - ($x0 + $x1) / 2) + abs($py - ($y0 + $y1) / 2)}]
      if {$nearest < 0 || $d < $nearest} {
        set nearest $d
      }
    }
    if {$nearest >= 0 && $nearest <= $spare_dbu_reach} continue
    incr cluster_x $px
    incr cluster_y $py
    incr cluster
  }
  set cx [expr {$cluster_x / $cluster}]
  set cy [expr {$cluster_y / $cluster}]
  set spot {}
  foreach share {0.0 0.25 0.5 0.75 1.0} {
    set tx [expr {round($cx + $share * ($fx - $cx))}]
    set ty [expr {round($cy + $share * ($fy - $cy))}]
    set candidate [island_spot $tx $ty [expr {$spare_dbu_reach / 2}]]
    if {$candidate eq {}} continue
    lassign $candidate x0 y0 x1 y1
    if {abs($fx - ($x0 + $x1) / 2) + abs($fy - ($y0 + $y1) / 2) <= $spare_dbu_reach} {
      set spot $candidate
      break
    }
  }
  if {$spot eq {}} {
    set spot [island_spot $fx $fy $spare_dbu_reach]
  }
  if {$spot eq {}} {
    error "no room for a spare island within reach of the logic cell at $fx $fy"
  }
  lappend islands $spot
  incr added_islands
  puts "spare island added at [lrange $spot 0 1] for the logic cell at $fx $fy ($cluster left out near it)"
}
puts "spare islands: $lattice_islands on the lattice, $added_islands added where macros break it"

# cells, tie nets and marks; every input is tied low, up to spare_tie_fanout pins a tie cell, and the
# island's high tie is left open for a later change; flops are held in reset with their clock tied low
set spare_cells 0
set spare_instances {}
set spare_nets {}
set island_index 0
set spare_area 0.0
foreach island [lsort -integer -index 0 [lsort -integer -index 1 $islands]] {
  lassign $island x0 y0 x1 y1 row
  set name [format "%s%02d" $spare_prefix $island_index]
  incr island_index
  set x $x0
  set cell_index 0
  set ties {}
  set spares {}
  foreach master $island_masters {
    set inst [odb::dbInst_create $block $master [format "%s_%02d" $name $cell_index]]
    incr cell_index
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y0
    $inst setPlacementStatus FIRM
    lappend spare_instances $inst
    incr x [$master getWidth]
    incr spare_cells
    set spare_area [expr {$spare_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {$master eq $low_master} {
      set net [odb::dbNet_create $block [format "%s_low%d" $name [llength $ties]]]
      [$inst getFirstOutput] connect $net
      lappend ties $net
    } elseif {$master ne $high_master} {
      lappend spares $inst
    }
  }
  set tied 0
  foreach inst $spares {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
      set net [lindex $ties [expr {$tied / $spare_tie_fanout}]]
      $iterm connect $net
      incr tied
    }
  }
  lappend spare_nets {*}$ties
}
global_connect

# no later stage sizes, moves, buffers or removes them
foreach inst $spare_instances {
  $inst setDoNotTouch 1
}
foreach net $spare_nets {
  $net setDoNotTouch 1
}

set farthest [lindex [farthest_logic $logic_points] 1]
set farthest_kept [expr {$kept_points eq {} ? 0 : [lindex [farthest_logic $kept_points] 1]}]
set spare_mix {}
foreach master $island_masters {
  dict incr spare_mix [$master getName]
}
set figures [list \
  spare_islands [llength $islands] \
  spare_islands_on_lattice $lattice_islands \
  spare_islands_added $added_islands \
  spare_cells $spare_cells \
  spare_cells_per_island [llength $island_masters] \
  spare_area_um2 $spare_area \
  spare_pitch_um $spare_pitch \
  spare_farthest_logic_um [expr {$farthest / double($dbu)}] \
  spare_cells_in_keepouts [llength $kept_points] \
  spare_farthest_in_keepouts_um [expr {$farthest_kept / double($dbu)}] \
  utilization_free_with_spares [expr {($placed_area + $spare_area) / $free_area}]]
foreach {master count} $spare_mix {
  lappend figures island_$master $count
}
write_figures $report_dir/spare_figures.txt $figures
puts "spare islands: [llength $islands], $spare_cells cells"
