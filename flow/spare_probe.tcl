source flow/common.tcl

set reports [expr {[info exists ::env(REPORTS)] ? $::env(REPORTS) : "build/reports"}]
file mkdir $reports
foreach file [list $build_dir/final.odb $build_dir/final_slow.spef $build_dir/final_fast.spef constraints/${level}_func.sdc] {
  if {![file exists $file]} {
    error "no $file"
  }
}

# the final layout at the slow and fast corners in func, nothing written back
read_corners {slow fast}
read_db $build_dir/final.odb
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/final_$corner.spef
}
set ::clock_tree_built 1
read_sdc constraints/${level}_func.sdc
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/final_$corner.spef
}
source $platform_dir/setRC.tcl
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set budget [expr {$spare_pitch / 2}]

set summary [open $reports/${level}_spare_probe.txt w]
proc say {text} {
  puts $text
  puts $::summary $text
}

proc plain {name} {
  string map {\\ {}} $name
}

proc um {value} {
  format %.1f [expr {$value / double($::dbu)}]
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# instances by their names without escapes or register suffix
array set by_name {}
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  set by_name($name) $inst
  if {[regexp {^(.*)\$_[A-Z0-9_]+_$} $name -> stem]} {
    set by_name($stem) $inst
  }
}
proc instance {name} {
  if {![info exists ::by_name($name)]} {
    error "no instance $name in the lane"
  }
  return $::by_name($name)
}

proc pin_net {name pin} {
  set iterm [[instance $name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "$name/$pin has no net"
  }
  $iterm getNet
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "no port $name"
  }
  $bterm getNet
}

proc source_point {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [centre [$iterm getInst]]
    }
  }
  set box [[lindex [$net getBTerms] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# joins of release 1.5's change (plan, section ECO of release 1.5)
set joins [dict create \
  renumber [pin_net u_window.start_previous D] \
  stream_fresh [pin_net u_window.start_fresh D] \
  previous_fresh [pin_net {u_window.previous_cycles[9]} Q] \
  age_previous [pin_net u_window.age_previous Q] \
  age_fresh [pin_net u_window.age_fresh Q] \
  start_previous [pin_net u_window.start_previous Q] \
  aligned [pin_net u_window.aligned Q] \
  acc_clear [port_net acc_clear] \
  clock [pin_net u_window.chain CLK] \
  reset [pin_net u_window.chain RESET_B]]
set endpoints [dict create]
for {set entry 0} {$entry < 8} {incr entry} {
  dict set joins setup_enable_$entry [pin_net "u_window.g_entry\[$entry\].u_setup_gate.u_cell" GATE]
  dict set joins previous_$entry [pin_net "u_window.g_entry\[$entry\].previous" Q]
  dict set joins fresh_$entry [pin_net "u_window.g_entry\[$entry\].fresh" Q]
  dict set joins fresh_next_$entry [pin_net "u_window.g_entry\[$entry\].fresh" D]
  dict set joins in_range_next_$entry [pin_net "u_window.stage_in_range\[$entry\]" D]
  dict set endpoints fresh_d_$entry [list [instance "u_window.g_entry\[$entry\].fresh"] D]
  dict set endpoints in_range_d_$entry [list [instance "u_window.stage_in_range\[$entry\]"] D]
}

# the change; a signal named in joins is the lane's own net, an endpoint a register pin that the cell's output
# takes over, any other a new net
set cells {}
proc cell {name master pins} {
  lappend ::cells [list $name $master $pins]
}
cell buf_a sg13g2_buf_2 {A renumber X ren_a}
cell buf_b sg13g2_buf_2 {A renumber X ren_b}
cell clear_n sg13g2_inv_2 {A acc_clear Y clear_n}
cell hold sg13g2_and2_1 {A aligned B clear_n X hold}
foreach {register input} {chain stream_fresh lost previous_fresh} {
  cell ${register}_set sg13g2_nand2b_1 [list A_N $input B ren_b Y ${register}_set]
  cell ${register}_keep sg13g2_nand2b_1 [list A_N ren_b B ${register}_q Y ${register}_keep]
  cell ${register}_load sg13g2_nand2_1 [list A ${register}_set B ${register}_keep Y ${register}_load]
  cell ${register}_next sg13g2_and2_1 [list A ${register}_load B hold X ${register}_d]
  cell ${register}_flop sg13g2_sdfrbpq_1 [list D ${register}_d CLK clock RESET_B reset Q ${register}_q]
}
cell twice_next sg13g2_and2_1 {A start_previous B ren_b X twice_d}
cell twice_flop sg13g2_sdfrbpq_1 {D twice_d CLK clock RESET_B reset Q twice_q}
cell previous_n sg13g2_inv_2 {A previous_fresh Y previous_n}
cell lost_n sg13g2_inv_2 {A lost_q Y lost_n}
cell older_or sg13g2_nand2_1 {A previous_n B lost_n Y older_or}
cell chained_n sg13g2_nand2b_1 {A_N stream_fresh B chain_q Y chained_n}
cell chained sg13g2_inv_2 {A chained_n Y chained}
cell older_cut sg13g2_and2_1 {A chained B older_or X older_cut}
cell renumbered_n sg13g2_nand2_1 {A age_previous B ren_a Y renumbered_n}
cell twice_or sg13g2_nand2b_1 {A_N twice_q B renumbered_n Y twice_or}
cell age_fresh_n sg13g2_inv_2 {A age_fresh Y age_fresh_n}
cell twice_or_n sg13g2_inv_2 {A twice_or Y twice_or_n}
cell setup_fresh sg13g2_and2_1 {A age_fresh_n B twice_or_n X setup_fresh}
# half the entries through an a21o, half through nands, near the kinds of release 1.5's mapping
for {set entry 0} {$entry < 8} {incr entry} {
  set ren [expr {$entry < 4 ? "ren_a" : "ren_b"}]
  cell kept_$entry sg13g2_nand2_1 [list A $ren B previous_$entry Y kept_$entry]
  cell held_$entry sg13g2_and2_1 [list A fresh_next_$entry B kept_$entry X held_$entry]
  if {$entry % 2 == 0} {
    cell setup_n_$entry sg13g2_inv_2 [list A setup_enable_$entry Y setup_n_$entry]
    cell unset_$entry sg13g2_and2_1 [list A held_$entry B setup_n_$entry X unset_$entry]
    cell next_fresh_$entry sg13g2_a21o_1 [list A1 setup_enable_$entry A2 setup_fresh B1 unset_$entry X fresh_d_$entry]
  } else {
    cell set_$entry sg13g2_nand2_1 [list A setup_enable_$entry B setup_fresh Y set_$entry]
    cell unset_$entry sg13g2_nand2b_1 [list A_N setup_enable_$entry B held_$entry Y unset_$entry]
    cell next_fresh_$entry sg13g2_nand2_1 [list A set_$entry B unset_$entry Y fresh_d_$entry]
  }
  cell not_cut_$entry sg13g2_nand2b_1 [list A_N fresh_$entry B older_cut Y not_cut_$entry]
  cell next_in_range_$entry sg13g2_and2_1 [list A in_range_next_$entry B not_cut_$entry X in_range_d_$entry]
}
set outputs {X Y Q}
set kinds [dict create]
foreach entry $cells {
  dict incr kinds [lindex $entry 1]
}

# stand-ins, their other pins left on the low tie
set stand_ins {
  sg13g2_and2_1 {sg13g2_a21o_1 {A A1 B A2 X X}}
  sg13g2_inv_2 {sg13g2_nand2b_1 {A B Y Y}}
}

# free spares and open high ties
set free [dict create]
set island_of [dict create]
set high [dict create]
foreach inst [$block getInsts] {
  if {![regexp "^(${spare_prefix}\\d+)_\\d+\$" [$inst getName] -> island]} continue
  set master [[$inst getMaster] getName]
  if {$master eq "sg13g2_tiehi"} {
    dict set high $island $inst
  } elseif {$master ne "sg13g2_tielo"} {
    dict lappend free $master $inst
    dict set island_of $inst $island
  }
}
if {[dict size $free] == 0} {
  error "no spare island in $build_dir/final.odb"
}

set placed [dict create]
proc join_points {entry} {
  lassign $entry name master pins
  set points {}
  foreach {pin signal} $pins {
    if {[dict exists $::joins $signal]} {
      lappend points [source_point [dict get $::joins $signal]]
    } elseif {[dict exists $::endpoints $signal]} {
      lappend points [centre [lindex [dict get $::endpoints $signal] 0]]
    }
    foreach other $::cells {
      if {[lindex $other 0] eq $name || ![dict exists $::placed [lindex $other 0]]} continue
      if {$signal in [dict values [lindex $other 2]]} {
        lappend points [centre [lindex [dict get $::placed [lindex $other 0]] 0]]
      }
    }
  }
  return $points
}

proc median {values} {
  set sorted [lsort -integer $values]
  lindex $sorted [expr {[llength $sorted] / 2}]
}

proc longest_leg {place points} {
  tcl::mathfunc::max {*}[lmap point $points {
    expr {abs([lindex $place 0] - [lindex $point 0]) + abs([lindex $place 1] - [lindex $point 1])}
  }]
}

proc nearest_spare {master point} {
  lassign $point x y
  set best {}
  set best_distance 0
  set choices [list $master {}]
  if {[dict exists $::stand_ins $master]} {
    lappend choices {*}[dict get $::stand_ins $master]
  }
  foreach {kind map} $choices {
    if {![dict exists $::free $kind]} continue
    foreach inst [dict get $::free $kind] {
      lassign [centre $inst] sx sy
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$best eq {} || $distance < $best_distance} {
        set best [list $inst $map]
        set best_distance $distance
      }
    }
  }
  return $best
}

proc take {name master choice} {
  lassign $choice inst map
  set kind [[$inst getMaster] getName]
  dict set ::free $kind [lsearch -all -inline -not -exact [dict get $::free $kind] $inst]
  dict set ::placed $name $choice
}

proc give_back {name} {
  lassign [dict get $::placed $name] inst
  dict lappend ::free [[$inst getMaster] getName] $inst
  dict unset ::placed $name
}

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

# timing before the change
proc worst {check corner} {
  set paths [find_timing_paths -path_delay $check -corner $corner -group_path_count 1 -endpoint_path_count 1]
  if {$paths eq {}} {
    error "no $check path at the $corner corner"
  }
  expr {[tcl::mathfunc::min {*}[lmap path $paths {$path slack}]] * 1e9}
}
proc negative {check corner} {
  set total 0.0
  set count 0
  foreach path [find_timing_paths -path_delay $check -corner $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set total [expr {$total + [$path slack] * 1e9}]
    incr count
  }
  list $count $total
}
proc pin_slack {pin check corner} {
  set paths [find_timing_paths -to [get_pins $pin] -path_delay $check -corner $corner -group_path_count 1 -endpoint_path_count 1]
  if {$paths eq {}} {
    return -
  }
  format %.3f [expr {[tcl::mathfunc::min {*}[lmap path $paths {$path slack}]] * 1e9}]
}
set endpoint_pins {}
dict for {label endpoint} $endpoints {
  lappend endpoint_pins $label "[[lindex $endpoint 0] getName]/[lindex $endpoint 1]"
}
set before [dict create setup [worst max slow] hold [worst min fast] \
  setup_negative [negative max slow] hold_negative [negative min fast]]
foreach {label pin} $endpoint_pins {
  dict set before $label [list [pin_slack $pin max slow] [pin_slack $pin min fast]]
}

# repeaters on legs beyond the budget, as far as free spares reach; an and2 or a21o repeats with an input on
# its island's high tie. The clock leg of a spare flop gets none.
proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}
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
set repeaters 0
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

# the change in the metal layers
global_route -allow_congestion
global_route -start_incremental
set nets [dict create]
set changed {}
proc signal_net {signal} {
  if {[dict exists $::joins $signal]} {
    return [dict get $::joins $signal]
  }
  if {[regexp {^high_(.*)$} $signal -> island] && ![dict exists $::nets $signal]} {
    set tie [dict get $::high $island]
    $tie setDoNotTouch 0
    set net [odb::dbNet_create $::block spare_probe_$signal]
    [$tie getFirstOutput] connect $net
    dict set ::nets $signal $net
  }
  if {![dict exists $::nets $signal]} {
    dict set ::nets $signal [odb::dbNet_create $::block spare_probe_$signal]
  }
  dict get $::nets $signal
}
foreach entry $cells {
  lassign $entry name master pins
  lassign [dict get $placed $name] inst map
  $inst setDoNotTouch 0
  foreach {pin signal} $pins {
    set spare_pin [expr {$map eq {} ? $pin : [dict get $map $pin]}]
    set iterm [$inst findITerm $spare_pin]
    if {[$iterm getNet] ne "NULL"} {
      set tie [$iterm getNet]
      $tie setDoNotTouch 0
      lappend changed $tie
      $iterm disconnect
    }
    if {[dict exists $endpoints $signal]} {
      lassign [dict get $endpoints $signal] register register_pin
      set d [$register findITerm $register_pin]
      lappend changed [$d getNet]
      $d disconnect
      $d connect [signal_net $signal]
    }
    set net [signal_net $signal]
    $iterm connect $net
    lappend changed $net
  }
}
global_route -end_incremental
set changed [lsort -unique $changed]

# legs, x plus y between cell centres
set legs {}
foreach net [lsort -unique [concat [dict values $nets] [lmap signal [dict keys $joins] {
  expr {[lsearch -exact $changed [dict get $joins $signal]] >= 0 ? [dict get $joins $signal] : [continue]}
}]]] {
  lassign [source_point $net] sx sy
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set spare [string match ${spare_prefix}* [$inst getName]]
    set driven_by_spare 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [string match ${spare_prefix}* [[$other getInst] getName]]} {
        set driven_by_spare 1
      }
    }
    if {!$spare && !$driven_by_spare} continue
    lassign [centre $inst] lx ly
    lappend legs [list [expr {(abs($lx - $sx) + abs($ly - $sy)) / double($dbu)}] [plain [$net getName]] \
      [plain [$inst getName]/[[$iterm getMTerm] getName]]]
  }
}

# the final SPEF less the changed nets, which take their global-route estimates
proc read_with_estimates {nets} {
  estimate_parasitics -global_routing
  foreach corner {slow fast} {
    set channel [open $::build_dir/final_$corner.spef]
    set text [read $channel]
    close $channel
    set index [dict create]
    foreach {-> number name} [regexp -all -inline -line {^\*(\d+) (\S+)$} [string range $text 0 [string first *PORTS $text]]] {
      dict set index [plain $name] $number
    }
    set cuts {}
    foreach net $nets {
      set name [plain [$net getName]]
      if {![dict exists $index $name]} continue
      set start [string first "\n*D_NET *[dict get $index $name] " $text]
      if {$start < 0} continue
      lappend cuts [list $start [expr {[string first "\n*END\n" $text $start] + 5}]]
    }
    set kept {}
    set from 0
    foreach cut [lsort -integer -index 0 $cuts] {
      lassign $cut start end
      lappend kept [string range $text $from [expr {$start - 1}]]
      set from [expr {$end + 1}]
    }
    lappend kept [string range $text $from end]
    set file $::reports/${::level}_spare_probe_$corner.spef
    set channel [open $file w]
    puts -nonewline $channel [join $kept {}]
    close $channel
    read_spef -corner $corner $file
    file delete $file
  }
}
read_with_estimates $changed

set after [dict create setup [worst max slow] hold [worst min fast] \
  setup_negative [negative max slow] hold_negative [negative min fast]]
foreach {label pin} $endpoint_pins {
  dict set after $label [list [pin_slack $pin max slow] [pin_slack $pin min fast]]
}

# report
set islands_used [lsort -unique [lmap name [dict keys $placed] {dict get $island_of [lindex [dict get $placed $name] 0]}]]
set stood_in [llength [lmap name [dict keys $placed] {expr {[lindex [dict get $placed $name] 1] eq {} ? [continue] : 1}}]]
set over [lmap leg $legs {expr {[lindex $leg 0] > $budget ? $leg : [continue]}}]
set longest [lindex [lsort -real -decreasing -index 0 $legs] 0]
say "$level final, func mode, setup at the slow corner and hold at the fast one; the final SPEF of each corner for"
say "the nets that the change leaves alone, the global-route estimate for the [llength $changed] nets that it changes"
say ""
say "change: [expr {[llength $cells] - $repeaters}] cells ([join [lmap {kind count} $kinds {format "%s %d" [string range $kind 7 end] $count}] {, }]),"
say "  mapped to [dict size $placed] spares in [llength $islands_used] islands ([join $islands_used { }]), $stood_in by a stand-in kind,"
say "  with $repeaters repeaters on legs beyond $budget um (buf_2, or an and2 or a21o on the island's high tie)"
say "legs: [llength $legs], [llength $over] beyond $budget um, the longest [format %.1f [lindex $longest 0]] um ([lindex $longest 1] to [lindex $longest 2])"
say "aims: setup met [expr {[dict get $after setup] >= 0 ? "yes" : "no"}], no leg beyond $budget um [expr {$over eq {} ? "yes" : "no"}]"
say ""
say [format "%-28s %10s %10s" figure before after]
foreach {key text} {setup "setup, worst (ns)" hold "hold, worst (ns)"} {
  say [format "%-28s %10.3f %10.3f" $text [dict get $before $key] [dict get $after $key]]
}
foreach {key text} {setup_negative "setup, end points below 0" hold_negative "hold, end points below 0"} {
  lassign [dict get $before $key] count_before total_before
  lassign [dict get $after $key] count_after total_after
  say [format "%-28s %10s %10s" $text "$count_before [format %.3f $total_before]" "$count_after [format %.3f $total_after]"]
}
say ""
say "end points that the change takes over, slack in ns (setup slow, hold fast)"
say [format "%-16s %-48s %9s %9s %9s %9s" end pin setup_0 setup hold_0 hold]
foreach {label pin} $endpoint_pins {
  lassign [dict get $before $label] setup_0 hold_0
  lassign [dict get $after $label] setup hold
  say [format "%-16s %-48s %9s %9s %9s %9s" $label [plain $pin] $setup_0 $setup $hold_0 $hold]
}
set spare_flops {}
foreach name {chain_flop lost_flop twice_flop} {
  set pin "[[lindex [dict get $placed $name] 0] getName]/D"
  say [format "%-16s %-48s %9s %9s %9s %9s" $name [plain $pin] - [pin_slack $pin max slow] - [pin_slack $pin min fast]]
}
say ""
say "cells and their spares"
foreach entry $cells {
  lassign $entry name master
  lassign [dict get $placed $name] inst map
  lassign [centre $inst] x y
  say [format "  %-16s %-18s %-14s %-18s %7s %7s" $name [string range $master 7 end] [plain [$inst getName]] \
    [string range [[$inst getMaster] getName] 7 end] [um $x] [um $y]]
}
say ""
say "every leg, x plus y from the net's source to the load (um)"
foreach leg [lsort -real -decreasing -index 0 $legs] {
  lassign $leg length net load
  say [format "  %7.1f %s %-40s %s" $length [expr {$length > $budget ? "*" : " "}] $net $load]
}
close $summary
