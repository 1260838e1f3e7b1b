# mapping: cells with the most joins first, at the median of their joins, then rounds that shorten each
# cell's longest leg
set order [lsort -integer -decreasing -index 0 [lmap entry $cells {list [llength [join_points $entry]] $entry}]]
for {set round 0} {$round < 2} {incr round} {
  foreach item $order {
    set entry [lindex $item 1]
    lassign $entry name master
    if {[dict exists $placed $name]} continue
    set points [join_points $entry]
    if {$points eq {}} {
      if {$round == 0} continue
      set points [list [centre [lindex [dict get $endpoints fresh_d_0] 0]]]
    }
    set point [list [median [lmap point $points {lindex $point 0}]] [median [lmap point $points {lindex $point 1}]]]
    set choice [nearest_spare $master $point]
    if {$choice eq {}} {
      error "no free spare for $name ($master)"
    }
    take $name $master $choice
  }
}
for {set round 0} {$round < 4} {incr round} {
  foreach entry $cells {
    lassign $entry name master
    set points [join_points $entry]
    set point [list [median [lmap point $points {lindex $point 0}]] [median [lmap point $points {lindex $point 1}]]]
    set now [longest_leg [centre [lindex [dict get $placed $name] 0]] $points]
    set choice [nearest_spare $master $point]
    if {$choice eq {}} continue
    if {[longest_leg [centre [lindex $choice 0]] $points] + $dbu < $now} {
      give_back $name
      take $name $master $choice
    }
  }
}

# repeaters on legs beyond the budget, as far as free spares reach; an and2 or a21o repeats with an input on
# its island's high tie. The clock leg of a spare flop gets none.
proc signal_source {signal} {
  if {[dict exists $::joins $signal]} {
    return [source_point [dict get $::joins $signal]]
  }
  foreach entry $::cells {
    lassign $entry name master pins
    foreach {pin net} $pins {
      if {$net eq $signal && $pin in $::outputs} {
        return [centre [lindex [dict get $::placed $name] 0]]
      }
    }
  }
  error "no source of $signal"
}
set budget_dbu [expr {round($budget * $dbu)}]
proc repeat {signal to} {
  set point [signal_source $signal]
  set current $signal
  while {[distance $point $to] > $::budget_dbu} {
    set best {}
    foreach master {sg13g2_buf_2 sg13g2_and2_1 sg13g2_a21o_1} {
      foreach inst [dict get $::free $master] {
        set place [centre $inst]
        if {[distance $point $place] > $::budget_dbu || [distance $place $to] + 10 * $::dbu > [distance $point $to]} continue
        if {$master ne "sg13g2_buf_2" && ![dict exists $::high [dict get $::island_of $inst]]} continue
        if {$best eq {} || [distance $place $to] < [distance [centre $best] $to]} {
          set best $inst
        }
      }
    }
    if {$best eq {}} break
    set name repeater_$::repeaters
    incr ::repeaters
    set master [[$best getMaster] getName]
    set pins [dict get {
      sg13g2_buf_2 {A IN X OUT} sg13g2_and2_1 {A IN B HIGH X OUT} sg13g2_a21o_1 {A1 IN A2 HIGH X OUT}
    } $master]
    lappend ::cells [list $name $master [string map [list IN $current OUT $name HIGH high_[dict get $::island_of $best]] $pins]]
    take $name $master [list $best {}]
    set current $name
    set point [centre $best]
  }
  return $current
}
set count [llength $cells]
for {set index 0} {$index < $count} {incr index} {
  lassign [lindex $cells $index] name master pins
  set load [centre [lindex [dict get $placed $name] 0]]
  set rewired {}
  foreach {pin signal} $pins {
    if {$pin ni $outputs && $signal ne "clock"} {
      set signal [repeat $signal $load]
    }
    lappend rewired $pin $signal
  }
  lset cells $index 2 $rewired
}
foreach label [dict keys $endpoints] {
  set endpoint [dict get $endpoints $label]
  set last [repeat $label [centre [lindex $endpoint 0]]]
  if {$last ne $label} {
    dict unset endpoints $label
    dict set endpoints $last $endpoint
  }
}
