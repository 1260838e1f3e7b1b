# a stage script may run inside a procedure, and the procedures below read these as globals
global rows obstacles islands points island_kinds spare_dbu_reach spare_dbu_budget macro_boxes need_registers \
  beside_kinds
set beside_kinds $spare_beside_macros
set rows [$block getRows]
# legalization still moves cells after the islands go in, so they are placed for a shorter reach than the
# budget, and the staggered lattice is laid at twice that reach
set spare_dbu_budget [expr {round($spare_pitch * $dbu) / 2}]
set spare_dbu_reach [expr {$spare_dbu_budget - round($spare_reach_margin * $dbu)}]
set spare_dbu_pitch [expr {2 * $spare_dbu_reach}]
set core [$block getCoreArea]

proc box_of {pattern} {
  set keep {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $pattern [$inst getName]]} continue
    set box [$inst getBBox]
    if {$keep eq {}} {
      set keep [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lassign $keep x0 y0 x1 y1
      set keep [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                  [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
  }
  if {$keep eq {}} {
    error "spare keep-out $pattern matches no instance"
  }
  return $keep
}

# keep-outs
set keepouts {}
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [expr {round($spare_macro_clearance * $dbu)}]
    set keep [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    lappend keepouts $keep
    lappend macro_boxes $keep
  }
}
foreach {pattern margins} $spare_keepouts {
  lassign [box_of $pattern] x0 y0 x1 y1
  lassign [lmap margin $margins {expr {round($margin * $dbu)}}] west south east north
  lappend keepouts [list [expr {$x0 - $west}] [expr {$y0 - $south}] [expr {$x1 + $east}] [expr {$y1 + $north}]]
}

# guards; a port's guard covers the first row inside the core, where its buffer will stand
set guards {}
set guard_margin [expr {round($spare_guard_margin * $dbu)}]
foreach pattern $spare_guard_cells {
  set found 0
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} continue
    set box [$inst getBBox]
    lappend guards [list [expr {[$box xMin] - $guard_margin}] [$box yMin] [expr {[$box xMax] + $guard_margin}] [$box yMax]]
    incr found
  }
  if {!$found} {
    error "spare guard $pattern matches no instance"
  }
}
set row_dbu [[[lindex $rows 0] getSite] getHeight]
foreach pattern $spare_guard_ports {
  set found 0
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]]} continue
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - $row_dbu)}]
    lappend guards [list [expr {$x - $guard_margin}] $y [expr {$x + $guard_margin}] [expr {$y + $row_dbu}]]
    incr found
  }
  if {!$found} {
    error "spare guard $pattern matches no port"
  }
}

set obstacles [concat $keepouts $guards]

proc inside {point boxes} {
  lassign $point px py
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$px >= $x0 && $px <= $x1 && $py >= $y0 && $py <= $y1} {
      return $box
    }
  }
  return {}
}

# a point over a macro counts at the nearest free edge, where legalization or the port buffer puts it
proc outside_macros {point} {
  global macro_boxes
  set core [[ord::get_db_block] getCoreArea]
  for {set round 0} {$round < 4} {incr round} {
    set box [inside $point $macro_boxes]
    if {$box eq {}} {
      return $point
    }
    lassign $point px py
    lassign $box x0 y0 x1 y1
    set moves [lsort -integer -index 0 [list [list [expr {$px - $x0}] [list [expr {$x0 - 1}] $py]] \
      [list [expr {$x1 - $px}] [list [expr {$x1 + 1}] $py]] [list [expr {$py - $y0}] [list $px [expr {$y0 - 1}]]] \
      [list [expr {$y1 - $py}] [list $px [expr {$y1 + 1}]]]]]
    set moves [lmap move $moves {
      lassign [lindex $move 1] mx my
      expr {$mx < [$core xMin] || $mx > [$core xMax] || $my < [$core yMin] || $my > [$core yMax] ? [continue] : $move}
    }]
    set point [lindex $moves 0 1]
    foreach move $moves {
      if {[inside [lindex $move 1] $macro_boxes] eq {}} {
        set point [lindex $move 1]
        break
      }
    }
  }
  return $point
}

# points to reach: logic cells, and ports, whose buffers come later
set points {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isFixed] || [$master getType] ne "CORE"} continue
  lassign [$inst getLocation] x y
  lappend points [outside_macros [list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]]]
}
set logic_cells [llength $points]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $row_dbu / 2), [$core yMax] - $row_dbu / 2)}]
  lappend points [outside_macros [list $x $y]]
}
set logic_y_min [lindex [lsort -integer -index 1 $points] 0 1]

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

# island kinds, flops last
proc island_kind {logic flops high fanout} {
  set masters {}
  foreach {name count} [concat $logic $flops] {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
      error "spare master $name not found"
    }
    for {set i 0} {$i < $count} {incr i} {
      lappend masters $master
    }
  }
  set inputs 0
  foreach master $masters {
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
        incr inputs
      }
    }
  }
  set low [[ord::get_db] findMaster sg13g2_tielo]
  for {set i 0} {$i < ($inputs + $fanout - 1) / $fanout} {incr i} {
    set masters [linsert $masters 0 $low]
  }
  if {$high} {
    lappend masters [[ord::get_db] findMaster sg13g2_tiehi]
  }
  set width 0
  foreach master $masters {
    incr width [$master getWidth]
  }
  list $masters $width
}
set island_kinds [dict create full [island_kind $spare_logic $spare_flops 1 $spare_tie_fanout]]
if {$spare_small_logic ne {}} {
  dict set island_kinds small [island_kind $spare_small_logic {} 0 $spare_tie_fanout]
}

# nearest free row segment for an island of the kind
proc island_spot_of {kind x y limit {beside_too 0}} {
  global rows obstacles islands island_kinds macro_boxes beside_kinds
  set width [lindex [dict get $island_kinds $kind] 1]
  set best {}
  set best_cost 0
  foreach row $rows {
    set box [$row getBBox]
    set step [[$row getSite] getWidth]
    if {abs([$box yMin] - $y) > $limit} continue
    if {[$box xMax] - [$box xMin] < $width} continue
    if {!$beside_too && $kind ni $beside_kinds} {
      set beside 0
      foreach macro $macro_boxes {
        if {[lindex $macro 1] < [$box yMax] && [$box yMin] < [lindex $macro 3]} {
          set beside 1
        }
      }
      if {$beside} continue
    }
    set near {}
    foreach other [concat $obstacles $islands] {
      lassign $other bx0 by0 bx1 by1
      if {$by0 < [$box yMax] && [$box yMin] < $by1 && $bx1 > $x - $limit - $width && $bx0 < $x + $limit + $width} {
        lappend near $other
      }
    }
    set ideal [expr {min(max([$box xMin], $x - $width / 2), [$box xMax] - $width)}]
    set ideal [expr {[$box xMin] + (($ideal - [$box xMin]) / $step) * $step}]
    # site by site where something stands near, since a small island fits between two strip buffers
    set stride [expr {[llength $near] ? $step : $step * 10}]
    set x0 {}
    for {set shift 0} {$shift <= $limit} {incr shift $stride} {
      foreach candidate_x [list [expr {$ideal - $shift}] [expr {$ideal + $shift}]] {
        if {$candidate_x < [$box xMin] || $candidate_x + $width > [$box xMax]} continue
        set candidate [list $candidate_x [$box yMin] [expr {$candidate_x + $width}] [$box yMax]]
        if {![overlaps $candidate $near]} {
          set x0 $candidate_x
          break
        }
      }
      if {$x0 ne {}} break
    }
    if {$x0 eq {}} continue
    set cost [expr {abs($x0 + $width / 2 - $x) + abs([$box yMin] - $y)}]
    if {$cost <= $limit && ($best eq {} || $cost < $best_cost)} {
      set best [list $x0 [$box yMin] [expr {$x0 + $width}] [$box yMax] $row $kind]
      set best_cost $cost
    }
  }
  return $best
}

# a full island where one fits, else a small one
proc island_spot {x y limit {kinds {full small}}} {
  global island_kinds
  foreach kind $kinds {
    if {![dict exists $island_kinds $kind]} continue
    set spot [island_spot_of $kind $x $y $limit]
    if {$spot ne {}} {
      return $spot
    }
  }
  return {}
}

proc island_centre {island} {
  lassign $island x0 y0 x1 y1
  list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
}

proc nearest_island {point} {
  global islands
  lassign $point px py
  set nearest -1
  foreach island $islands {
    lassign [island_centre $island] ix iy
    set distance [expr {abs($px - $ix) + abs($py - $iy)}]
    if {$nearest < 0 || $distance < $nearest} {
      set nearest $distance
    }
  }
  return $nearest
}

proc farthest_point {points} {
  set farthest {}
  set distance_max -1
  foreach point $points {
    set nearest [nearest_island $point]
    if {$nearest < 0} {
      set nearest 1e12
    }
    if {$nearest > $distance_max} {
      set distance_max $nearest
      set farthest $point
    }
  }
  return [list $farthest $distance_max]
}

# lattice
set islands {}
set lattice_islands 0
set lattice_row 0
for {set y $logic_y_min} {$y <= [$core yMax]} {incr y [expr {$spare_dbu_pitch / 2}]} {
  set offset [expr {($lattice_row % 2) * $spare_dbu_pitch / 2}]
  incr lattice_row
  for {set x [expr {[$core xMin] + $offset}]} {$x <= [$core xMax]} {incr x $spare_dbu_pitch} {
    set served 0
    foreach point $points {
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

# islands added where the lattice is broken
set added_islands 0
while 1 {
  lassign [farthest_point $points] point distance
  if {$distance <= $spare_dbu_reach} break
  lassign $point fx fy
  set cluster_x 0
  set cluster_y 0
  set cluster 0
  foreach other $points {
    lassign $other px py
    if {abs($px - $fx) + abs($py - $fy) > 2 * $spare_dbu_reach} continue
    set nearest [nearest_island $other]
    if {$nearest >= 0 && $nearest <= $spare_dbu_reach} continue
    incr cluster_x $px
    incr cluster_y $py
    incr cluster
  }
  set cx [expr {$cluster_x / $cluster}]
  set cy [expr {$cluster_y / $cluster}]
  set kinds [expr {$cluster < $spare_small_cluster ? {small full} : {full small}}]
  set spot {}
  foreach share {0.0 0.25 0.5 0.75 1.0} {
    set tx [expr {round($cx + $share * ($fx - $cx))}]
    set ty [expr {round($cy + $share * ($fy - $cy))}]
    set candidate [island_spot $tx $ty [expr {$spare_dbu_reach / 2}] $kinds]
    if {$candidate eq {}} continue
    lassign [island_centre $candidate] ix iy
    if {abs($fx - $ix) + abs($fy - $iy) <= $spare_dbu_reach} {
      set spot $candidate
      break
    }
  }
  if {$spot eq {}} {
    set spot [island_spot $fx $fy $spare_dbu_reach $kinds]
  }
  if {$spot eq {}} {
    error "no room for a spare island within reach of the point at $fx $fy"
  }
  lappend islands $spot
  incr added_islands
  puts "spare island ([lindex $spot 5]) added at [lrange $spot 0 1] for the point at $fx $fy ($cluster left out near it)"
}

# islands for the change that the named registers need
set need_registers {}
foreach inst [$block getInsts] {
  foreach pattern $spare_need_cells {
    if {[string match $pattern [$inst getName]] && [string match $spare_need_masters [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      lappend need_registers [list [expr {$x + [[$inst getMaster] getWidth] / 2}] [expr {$y + [[$inst getMaster] getHeight] / 2}]]
      break
    }
  }
}
if {$spare_need ne {} && $need_registers eq {}} {
  error "no register matches $spare_need_cells"
}

proc island_holds {island} {
  global island_kinds
  set holds [dict create]
  foreach master [lindex [dict get $island_kinds [lindex $island 5]] 0] {
    dict incr holds [$master getName]
  }
  return $holds
}

proc reaches {island point} {
  global spare_dbu_budget
  lassign [island_centre $island] ix iy
  lassign $point px py
  expr {abs($px - $ix) + abs($py - $iy) <= $spare_dbu_budget}
}

proc neighbourhood_holds {} {
  global islands need_registers
  set holds [dict create]
  foreach island $islands {
    foreach point $need_registers {
      if {[reaches $island $point]} {
        dict for {name count} [island_holds $island] {
          dict incr holds $name $count
        }
        break
      }
    }
  }
  return $holds
}

proc short_kinds {need} {
  set holds [neighbourhood_holds]
  set short {}
  foreach {name count} $need {
    set held [expr {[dict exists $holds $name] ? [dict get $holds $name] : 0}]
    if {$held < $count} {
      lappend short $name
    }
  }
  return $short
}

set need_islands 0
while {[set short [short_kinds $spare_need]] ne {}} {
  set counted {}
  foreach point $need_registers {
    set cells 0
    foreach island $islands {
      if {[reaches $island $point]} {
        incr cells [llength [lindex [dict get $island_kinds [lindex $island 5]] 0]]
      }
    }
    lappend counted [list $cells $point]
  }
  set spot {}
  foreach entry [lsort -integer -index 0 $counted] {
    lassign [lindex $entry 1] tx ty
    set spot [island_spot_of full $tx $ty $spare_dbu_reach $spare_need_beside_macros]
    if {$spot ne {}} break
  }
  if {$spot eq {}} {
    error "no room for a spare island within reach of the registers of $spare_need_cells, short of $short"
  }
  lappend islands $spot
  incr need_islands
  puts "spare island added at [lrange $spot 0 1] beside the register at $tx $ty, short of $short"
}

# cells, tie nets and marks; a full island's high tie is left open for a later change
set spare_cells 0
set spare_instances {}
set spare_nets {}
set island_index 0
set spare_area 0.0
set small_islands 0
set low_master [[ord::get_db] findMaster sg13g2_tielo]
set high_master [[ord::get_db] findMaster sg13g2_tiehi]
foreach island [lsort -integer -index 0 [lsort -integer -index 1 $islands]] {
  lassign $island x0 y0 x1 y1 row kind
  if {$kind eq "small"} {
    incr small_islands
  }
  set name [format "%s%02d" $spare_prefix $island_index]
  incr island_index
  set x $x0
  set cell_index 0
  set ties {}
  set spares {}
  foreach master [lindex [dict get $island_kinds $kind] 0] {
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

foreach inst $spare_instances {
  $inst setDoNotTouch 1
}
foreach net $spare_nets {
  $net setDoNotTouch 1
}

set farthest [lindex [farthest_point $points] 1]
set figures [list \
  spare_islands [llength $islands] \
  spare_islands_on_lattice $lattice_islands \
  spare_islands_added $added_islands \
  spare_islands_for_need $need_islands \
  spare_islands_small $small_islands \
  spare_cells $spare_cells \
  spare_area_um2 $spare_area \
  spare_pitch_um $spare_pitch \
  spare_farthest_point_um [expr {$farthest / double($dbu)}] \
  spare_logic_cells $logic_cells \
  utilization_free_with_spares [expr {($placed_area + $spare_area) / $free_area}]]
dict for {kind masters} $island_kinds {
  set mix [dict create]
  foreach master [lindex $masters 0] {
    dict incr mix [$master getName]
  }
  dict for {master count} $mix {
    lappend figures island_${kind}_$master $count
  }
}
dict for {master count} [neighbourhood_holds] {
  lappend figures need_held_$master $count
}
write_figures $report_dir/spare_figures.txt $figures
puts "spare islands: [llength $islands], $spare_cells cells"
