set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc is_repeater {inst} {
  set master [$inst getMaster]
  expr {![$master isBlock] && [regexp {^sg13g2_(buf|dlygate|dlyb)} [$master getName]]}
}

proc is_register {inst} {
  set master [$inst getMaster]
  expr {![$master isBlock] && [$master isSequential] && ![string match *lgcp* [$master getName]]}
}

# the net's loads and drivers past any repeaters, as instance terminals
proc net_ends {net} {
  set ends {}
  set seen [dict create $net 1]
  set todo [list $net]
  while {$todo ne {}} {
    set todo [lassign $todo net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![is_repeater $inst]} {
        lappend ends $iterm
        continue
      }
      foreach other [$inst getITerms] {
        set next [$other getNet]
        if {$next ne "NULL" && [$next getSigType] eq "SIGNAL" && ![dict exists $seen $next]} {
          dict set seen $next 1
          lappend todo $next
        }
      }
    }
  }
  return $ends
}

proc feeds_back {iterm register} {
  for {set level 0} {$level < 3} {incr level} {
    set output [[$iterm getInst] getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      return 0
    }
    set loads [lsearch -all -inline -not -exact [[$output getNet] getITerms] $output]
    if {[llength $loads] != 1} {
      return 0
    }
    set iterm [lindex $loads 0]
    if {[$iterm getInst] eq $register} {
      return 1
    }
  }
  return 0
}

# lane port registers: a flop whose Q reaches the pins of one lane and, besides them, at most its own hold
# multiplexer, or a flop whose D comes from one lane pin and nothing else; a flop that reaches several lanes
# or other logic is left free
set lanes [lsort -command compare_names [instances_of hre_lane]]
set lane_top [tcl::mathfunc::max {*}[lmap lane $lanes {[$lane getBBox] yMax}]]
set port_registers [dict create]
set broadcast 0
set shared 0
foreach lane $lanes {
  foreach iterm [$lane getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] in $port_register_free_pins} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {!$found || $pin_y < [[$lane getBBox] yCenter]} {
      continue
    }
    set ends [net_ends $net]
    set registers {}
    set lanes_reached {}
    set others {}
    foreach end $ends {
      set inst [$end getInst]
      if {[[$inst getMaster] getName] eq "hre_lane"} {
        if {$inst ni $lanes_reached} {
          lappend lanes_reached $inst
        }
      } elseif {[is_register $inst] && [[$end getMTerm] getName] in {Q D}} {
        lappend registers $end
      } else {
        lappend others $end
      }
    }
    if {[llength $registers] != 1} {
      continue
    }
    set register [[lindex $registers 0] getInst]
    if {[llength $lanes_reached] > 1} {
      incr broadcast
      continue
    }
    # the hold multiplexer of an enabled register: a chain of single loads from Q back to its own D
    set extra 0
    foreach end $others {
      if {![feeds_back $end $register]} {
        incr extra
      }
    }
    if {$extra > 0} {
      incr shared
      continue
    }
    dict set port_registers $register [list $lane $pin_x]
  }
}
puts "lane port registers: [dict size $port_registers], broadcast $broadcast, left free with other loads $shared"

# rows of the band just above the lanes' halo
set first_row_y [expr {$lane_top + round($macro_halo * $dbu)}]
set band_rows {}
foreach row [$block getRows] {
  set y [lindex [$row getOrigin] 1]
  if {$y >= $first_row_y} {
    lappend band_rows [list $y $row]
  }
}
set band_rows [lrange [lsort -integer -index 0 [lsort -unique -index 0 $band_rows]] 0 [expr {$port_register_rows - 1}]]
if {[llength $band_rows] < $port_register_rows} {
  error "only [llength $band_rows] rows above the lanes for the port registers"
}

# each lane's registers in the order of its pins, column by column over a few rows and evenly over the span
# of the pins widened by a margin; packed at the pins over 4 to 16 rows, they left 16 to 55 congested gcell
# edges at lane 3's west end, where the corridor has 14 rows
set site [expr {round($site_width * $dbu)}]
set held_registers {}
foreach lane $lanes {
  set members {}
  dict for {register place} $port_registers {
    if {[lindex $place 0] eq $lane} {
      lappend members [list $register [lindex $place 1]]
    }
  }
  set members [lsort -integer -index 1 $members]
  set pins [lmap member $members {lindex $member 1}]
  set box [$lane getBBox]
  set margin [expr {round($port_register_margin * $dbu)}]
  set span_x0 [expr {max([$box xMin], [tcl::mathfunc::min {*}$pins] - $margin)}]
  # the east end stays a quarter margin inside the lane, clear of the channel to the next one
  set span_x1 [expr {min([$box xMax] - $margin / 4, [tcl::mathfunc::max {*}$pins] + $margin)}]
  set columns [expr {([llength $members] + $port_register_rows - 1) / $port_register_rows}]
  set pitch [expr {($span_x1 - $span_x0) / max(1, $columns - 1)}]
  set index 0
  foreach member $members {
    set register [lindex $member 0]
    lassign [lindex $band_rows [expr {$index % $port_register_rows}]] y row
    set origin_x [lindex [$row getOrigin] 0]
    set x [expr {$span_x0 + ($index / $port_register_rows) * $pitch - [[$register getMaster] getWidth] / 2}]
    set x [expr {$origin_x + ($x - $origin_x) / $site * $site}]
    $register setLocation $x $y
    $register setPlacementStatus FIRM
    lappend held_registers $register
    incr index
  }
  puts [format "%s: %d port registers in %d columns of %d rows, x %.1f to %.1f um" [$lane getName] \
    [llength $members] $columns $port_register_rows [expr {$span_x0 / double($dbu)}] [expr {$span_x1 / double($dbu)}]]
}

proc free_port_registers {} {
  foreach register $::held_registers {
    $register setPlacementStatus PLACED
  }
}
