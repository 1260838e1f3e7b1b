source flow/common.tcl
source flow/figures.tcl

set reports [expr {[info exists ::env(REPORTS)] ? $::env(REPORTS) : "build/reports"}]
file mkdir $reports
set design [expr {[info exists ::env(PROBE_DESIGN)] ? $::env(PROBE_DESIGN) : "nearest"}]
if {![file exists flow/spare_probe_$design.tcl]} {
  error "no probe design $design (flow/spare_probe_$design.tcl)"
}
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

set run ${level}_spare_probe_$design
set summary [open $reports/$run.txt w]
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

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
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
set change_cells [llength $cells]

# stand-ins, their other pins left on the low tie
set stand_ins {
  sg13g2_and2_1 {sg13g2_a21o_1 {A A1 B A2 X X}}
  sg13g2_inv_2 {sg13g2_nand2b_1 {A B Y Y}}
}

# free spares, open high ties and diodes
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
if {![dict exists $free $diode_cell]} {
  error "no $diode_cell in the islands"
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
  tcl::mathfunc::max {*}[lmap point $points {distance $place $point}]
}

proc nearest_spare {master point} {
  set best {}
  set best_distance 0
  set choices [list $master {}]
  if {[dict exists $::stand_ins $master]} {
    lappend choices {*}[dict get $::stand_ins $master]
  }
  foreach {kind map} $choices {
    if {![dict exists $::free $kind]} continue
    foreach inst [dict get $::free $kind] {
      set distance [distance [centre $inst] $point]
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

# weighted mapping: each cell goes to the free spare with the least weighted sum of squared route lengths to
# its joins and to the cells that share its nets, first in the order of their joins, then in rounds of moves
# and swaps
proc weighted_points {entry} {
  lassign $entry name master pins
  set points {}
  foreach {pin signal} $pins {
    set weight [signal_weight $signal]
    if {[dict exists $::joins $signal]} {
      lappend points [list {*}[source_point [dict get $::joins $signal]] $weight]
    } elseif {[dict exists $::endpoints $signal]} {
      lappend points [list {*}[centre [lindex [dict get $::endpoints $signal] 0]] $weight]
    }
    foreach other $::cells {
      if {[lindex $other 0] eq $name || ![dict exists $::placed [lindex $other 0]]} continue
      if {$signal in [dict values [lindex $other 2]]} {
        lappend points [list {*}[centre [lindex [dict get $::placed [lindex $other 0]] 0]] $weight]
      }
    }
  }
  return $points
}

# the macros with their halos, which hold no rows and block the signal layers below Metal5; a leg between
# points north and south of one runs round its nearer side
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [expr {round($macro_halo * $dbu)}]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
proc route_distance {a b} {
  lassign $a xa ya
  lassign $b xb yb
  set detour 0
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {min($ya, $yb) < $y0 && max($ya, $yb) > $y1 && min($xa, $xb) > $x0 && max($xa, $xb) < $x1} {
      set detour [expr {max($detour, 2 * min(min($xa, $xb) - $x0, $x1 - max($xa, $xb)))}]
    }
  }
  expr {[distance $a $b] + $detour}
}

# the square of each distance, so that one long leg costs more than several short ones
proc weighted_cost {place points} {
  set cost 0.0
  foreach point $points {
    set length [expr {[route_distance $place $point] / double($::dbu)}]
    set cost [expr {$cost + [lindex $point 2] * $length * $length}]
  }
  return $cost
}

# a buffer on a new net of one load may also be an and2 or a21o with its inputs joined; on a net of the lane's
# own the second input would count against its fanout
set joined_buffers {}
proc kinds_for {name master} {
  set choices [list $master {}]
  if {[dict exists $::stand_ins $master]} {
    lappend choices {*}[dict get $::stand_ins $master]
  }
  foreach pattern $::joined_buffers {
    if {$master eq "sg13g2_buf_2" && [string match $pattern $name]} {
      lappend choices sg13g2_and2_1 {A {A B} X X} sg13g2_a21o_1 {A {A1 A2} X X}
    }
  }
  return $choices
}

proc cheapest_spare {name master points filter} {
  set best {}
  set best_cost 0
  foreach {kind map} [kinds_for $name $master] {
    if {![dict exists $::free $kind]} continue
    foreach inst [dict get $::free $kind] {
      set place [centre $inst]
      if {$filter ne {} && ![{*}$filter $place]} continue
      set cost [weighted_cost $place $points]
      if {$best eq {} || $cost < $best_cost} {
        set best [list $inst $map]
        set best_cost $cost
      }
    }
  }
  return $best
}

# the choice that puts a cell of a master on a spare, or none where the spare's kind cannot stand in
proc choice_for {name master inst} {
  set kinds [kinds_for $name $master]
  set kind [[$inst getMaster] getName]
  if {[dict exists $kinds $kind]} {
    return [list $inst [dict get $kinds $kind]]
  }
  return {}
}

proc map_weighted {region rounds} {
  set order [lsort -integer -decreasing -index 0 [lmap entry $::cells {list [llength [join_points $entry]] $entry}]]
  foreach item $order {
    lassign [lindex $item 1] name master
    set points [weighted_points [lindex $item 1]]
    if {$points eq {}} {
      error "$name has no join to map it by"
    }
    set choice [cheapest_spare $name $master $points [list $region $name]]
    if {$choice eq {}} {
      error "no free spare for $name ($master)"
    }
    take $name $master $choice
  }
  for {set round 0} {$round < $rounds} {incr round} {
    set moves 0
    foreach entry $::cells {
      lassign $entry name master
      set points [weighted_points $entry]
      set now [lindex [dict get $::placed $name] 0]
      set cost [weighted_cost [centre $now] $points]
      set choice [cheapest_spare $name $master $points [list $region $name]]
      if {$choice ne {} && [lindex $choice 0] ne $now && [weighted_cost [centre [lindex $choice 0]] $points] < $cost} {
        give_back $name
        take $name $master $choice
        incr moves
      }
    }
    # swaps of two cells whose spares each can take the other
    foreach first $::cells {
      foreach second $::cells {
        lassign $first name_a master_a
        lassign $second name_b master_b
        if {[string compare $name_a $name_b] >= 0} continue
        set spare_a [lindex [dict get $::placed $name_a] 0]
        set spare_b [lindex [dict get $::placed $name_b] 0]
        set choice_a [choice_for $name_a $master_a $spare_b]
        set choice_b [choice_for $name_b $master_b $spare_a]
        if {$choice_a eq {} || $choice_b eq {}} continue
        if {![$region $name_a [centre $spare_b]] || ![$region $name_b [centre $spare_a]]} continue
        set points_a [weighted_points $first]
        set points_b [weighted_points $second]
        set now [expr {[weighted_cost [centre $spare_a] $points_a] + [weighted_cost [centre $spare_b] $points_b]}]
        set swapped [expr {[weighted_cost [centre $spare_b] $points_a] + [weighted_cost [centre $spare_a] $points_b]}]
        if {$swapped < $now} {
          dict set ::placed $name_a $choice_a
          dict set ::placed $name_b $choice_b
          incr moves
        }
      }
    }
    if {$moves == 0} break
  }
}

# loads within the library's fanout limit: twice_next reads renumber through ren_a, which has room, and each
# spare flop takes the clock leaf and the reset net nearest to it that have room for one load more
set fanout_limit 8
proc tree_nets {net} {
  set root $net
  while {[set driver [$root getFirstOutput]] ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    set root [[[$driver getInst] findITerm A] getNet]
  }
  set found {}
  set todo [list $root]
  while {$todo ne {}} {
    set todo [lassign $todo net]
    lappend found $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend todo [[$inst getFirstOutput] getNet]
      }
    }
  }
  return $found
}
proc loads {net} {
  llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}
proc within_fanout {} {
  global cells joins placed fanout_limit
  set index [lsearch -index 0 $cells twice_next]
  lset cells $index 2 {A start_previous B ren_a X twice_d}
  set added [dict create]
  foreach {signal pin} {clock CLK reset RESET_B} {
    set tree [tree_nets [dict get $joins $signal]]
    foreach flop {chain_flop lost_flop twice_flop} {
      set place [centre [lindex [dict get $placed $flop] 0]]
      set best {}
      foreach net $tree {
        set taken [expr {[dict exists $added $net] ? [dict get $added $net] : 0}]
        if {[loads $net] + $taken >= $fanout_limit} continue
        if {$pin ni [lmap iterm [$net getITerms] {[$iterm getMTerm] getName}]} continue
        if {$best eq {} || [distance [source_point $net] $place] < [distance [source_point $best] $place]} {
          set best $net
        }
      }
      if {$best eq {}} {
        error "no net of the $signal tree has room for $flop"
      }
      dict incr added $best
      dict set joins ${signal}_$flop $best
      set index [lsearch -index 0 $cells $flop]
      lset cells $index 2 [concat {*}[lmap {flop_pin name} [lindex $cells $index 2] {
        list $flop_pin [expr {$name eq $signal ? "${signal}_$flop" : $name}]
      }]]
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
proc worst_end {check corner} {
  set paths [find_timing_paths -path_delay $check -corner $corner -group_path_count 1 -endpoint_path_count 1]
  set path [lindex [lsort -real -index 0 [lmap path $paths {list [$path slack] $path}]] 0 1]
  plain [get_full_name [$path pin]]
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
proc timing {} {
  dict create setup [worst max slow] hold [worst min fast] \
    setup_end [worst_end max slow] hold_end [worst_end min fast] \
    setup_negative [negative max slow] hold_negative [negative min fast]
}
set endpoint_pins {}
dict for {label endpoint} $endpoints {
  lappend endpoint_pins $label "[[lindex $endpoint 0] getName]/[lindex $endpoint 1]"
}
set before [timing]
dict set before electrical [lindex [electrical_figures] 1]
foreach {label pin} $endpoint_pins {
  dict set before $label [list [pin_slack $pin max slow] [pin_slack $pin min fast]]
}

# mapping of the design
set repeaters 0
set buffers 0
set diode_repair 0
source flow/spare_probe_$design.tcl

# antenna figures from a report of the check: each pin's worst share of its allowed ratio and its violations
proc antenna_report {file} {
  if {![file exists $file]} {
    error "no antenna report $file"
  }
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  set pins {}
  set net {}
  set pin {}
  set found {}
  foreach line $lines {
    if {[string trim $line] eq {}} continue
    if {[regexp {^Net: (\S+)$} $line -> net]} continue
    if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
      lappend pins [list $net $pin 0.0 {} 0]
      continue
    }
    if {[regexp {^\s+Layer: (\S+)$} $line -> layer]} continue
    if {[regexp {^\s+[A-Za-z ]+ratio:\s+([0-9.]+)$} $line -> found]} continue
    if {[regexp {^\s+Required ratio:\s+([0-9.]+) \(([A-Za-z ]+)\)\s*(\(VIOLATED\))?$} $line -> required kind violated]} {
      if {$pins eq {} || $found eq {}} {
        error "antenna report $file: a required ratio without a pin or a found ratio: $line"
      }
      lassign [lindex $pins end] net_name pin_name share where count
      if {$required > 0 && $found / $required > $share} {
        set share [expr {$found / $required}]
        set where [list $layer [string tolower $kind] $found $required]
      }
      if {$violated ne {}} {
        incr count
      }
      lset pins end [list $net_name $pin_name $share $where $count]
      set found {}
      continue
    }
    error "antenna report $file: unread line: $line"
  }
  return $pins
}
proc net_antennas {nets} {
  set scratch $::reports/${::run}_antenna_net.rpt
  set pins {}
  foreach net $nets {
    if {[$net getWire] eq "NULL"} continue
    with_output_to_variable text {check_antennas -verbose -net [$net getName] -report_file $scratch}
    lappend pins {*}[antenna_report $scratch]
  }
  file delete $scratch
  return $pins
}

# antenna figures of the lane's nets that the change joins, as the final layout has them
set joined_before [net_antennas [lsort -unique [dict values $joins]]]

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
    if {[dict exists $endpoints $signal]} {
      lassign [dict get $endpoints $signal] register register_pin
      set d [$register findITerm $register_pin]
      lappend changed [$d getNet]
      $d disconnect
      $d connect [signal_net $signal]
    }
    foreach spare_pin [expr {$map eq {} ? $pin : [dict get $map $pin]}] {
      set iterm [$inst findITerm $spare_pin]
      if {[$iterm getNet] ne "NULL"} {
        set tie [$iterm getNet]
        $tie setDoNotTouch 0
        lappend changed $tie
        $iterm disconnect
      }
      set net [signal_net $signal]
      $iterm connect $net
      lappend changed $net
    }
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
    set file $::reports/${::run}_$corner.spef
    set channel [open $file w]
    puts -nonewline $channel [join $kept {}]
    close $channel
    read_spef -corner $corner $file
    file delete $file
  }
}
read_with_estimates $changed
set estimated [timing]
dict set estimated electrical [lindex [electrical_figures] 1]

# detailed route of the changed nets
# every other net is held as fixed metal but those whose wires' bounding box comes within 2 um of a cell that a
# changed net joins: with all held, the router finds no way into some spare pins (DRT-0073)
lassign [split $signal_layers -] bottom_layer top_layer
set seed [expr {[info exists ::env(PROBE_SEED)] ? $::env(PROBE_SEED) : 0}]
proc wire_print {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return none
  }
  set box [$wire getBBox]
  list [$wire length] [$wire count] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
proc signal_nets {} {
  lmap net [$::block getNets] {expr {[$net getSigType] in {POWER GROUND} ? [continue] : $net}}
}
set moved {}
set routes 0
proc route_changed {} {
  global block changed moved routes reports run bottom_layer top_layer
  incr routes
  set margin [expr {2 * $::dbu}]
  set boxes {}
  foreach net $changed {
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
  }
  set prints [dict create]
  set held {}
  set released 0
  set routed [dict create]
  foreach net $changed {
    dict set routed $net 1
  }
  foreach net [signal_nets] {
    if {[dict exists $routed $net]} continue
    dict set prints $net [wire_print $net]
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set box [$wire getBBox]
    set over 0
    foreach cell $boxes {
      lassign $cell x0 y0 x1 y1
      if {[$box xMin] <= $x1 && [$box xMax] >= $x0 && [$box yMin] <= $y1 && [$box yMax] >= $y0} {
        set over 1
        break
      }
    }
    if {$over} {
      incr released
      continue
    }
    lappend held [list $net [$net getWireType]]
    $net setWireType FIXED
  }
  set drc $reports/${run}_drc_$routes.rpt
  detailed_route -skip_antennas -or_seed $::seed -output_drc $drc -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer
  foreach item $held {
    lassign $item net type
    $net setWireType $type
  }
  dict for {net print} $prints {
    if {[wire_print $net] ne $print && $net ni $moved} {
      lappend moved $net
    }
  }
  foreach net $changed {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      error "[plain [$net getName]] has no wire after the detailed route"
    }
  }
  list [violations $drc] [llength $held] $released
}

proc check_changed {} {
  global changed moved reports run
  set file $reports/${run}_antenna.rpt
  set count [check_antennas -report_file $file]
  set violated [lmap pin [antenna_report $file] {expr {[lindex $pin 4] > 0 ? $pin : [continue]}}]
  set nets [lsort -unique [lmap pin $violated {lindex $pin 0}]]
  if {[llength $nets] != $count && [llength $violated] != $count} {
    error "check_antennas counted $count violations, its report $file lists [llength $violated] pins on\
      [llength $nets] nets"
  }
  set pins [net_antennas [concat $changed $moved]]
  set names [lmap net [concat $changed $moved] {$net getName}]
  set others [lmap pin $violated {expr {[lindex $pin 0] in $names ? [continue] : $pin}}]
  set ours [lmap pin $pins {expr {[lindex $pin 4] > 0 ? $pin : [continue]}}]
  if {[llength $ours] + [llength $others] != [llength $violated]} {
    error "the check of each changed net found [llength $ours] violated pins, that of all nets [llength $violated]\
      with [llength $others] on other nets"
  }
  list $pins $ours $others
}

# diode of the island nearest to each gate input that fails, wired to its net; a pin gets one diode, and a net
# takes none beyond the fanout limit
set diodes {}
set unserved {}
proc wire_diodes {pins} {
  global free changed diodes unserved block diode_cell fanout_limit
  set wired 0
  global_route -start_incremental
  foreach pin $pins {
    lassign $pin net_name pin_name
    if {[lsearch -exact -index 2 $diodes [plain $pin_name]] >= 0 || $pin_name in $unserved} continue
    set net [$block findNet $net_name]
    regexp {^(.*)/[^/]+$} $pin_name -> load_name
    set load [$block findInst $load_name]
    if {$net eq "NULL" || $load eq "NULL"} {
      error "antenna report names $pin_name on $net_name, which the lane does not hold"
    }
    if {[loads $net] >= $fanout_limit} {
      lappend unserved $pin_name
      continue
    }
    set point [centre $load]
    set best {}
    foreach diode [dict get $free $diode_cell] {
      if {$best eq {} || [distance [centre $diode] $point] < [distance [centre $best] $point]} {
        set best $diode
      }
    }
    if {$best eq {}} {
      lappend unserved $pin_name
      continue
    }
    dict set free $diode_cell [lsearch -all -inline -not -exact [dict get $free $diode_cell] $best]
    $best setDoNotTouch 0
    set iterm [$best findITerm A]
    if {[$iterm getNet] ne "NULL"} {
      set tie [$iterm getNet]
      $tie setDoNotTouch 0
      lappend changed $tie
      $iterm disconnect
    }
    $iterm connect $net
    lappend changed $net
    lappend diodes [list [plain [$best getName]] [plain $net_name] [plain $pin_name] \
      [expr {[distance [centre $best] $point] / double($::dbu)}]]
    incr wired
  }
  global_route -end_incremental
  set changed [lsort -unique $changed]
  return $wired
}

# the repair wires a diode wherever a gate input comes within the route stage's antenna margin of its ratio,
# while the verdict reads the kit's ratio alone
set rounds {}
set share_limit [expr {1 - $antenna_margin / 100.0}]
while 1 {
  lassign [route_changed] router_violations held released
  lassign [check_changed] antenna_pins antenna_violated antenna_others
  set antenna_close [lmap pin $antenna_pins {expr {[lindex $pin 2] > $share_limit ? $pin : [continue]}}]
  lappend rounds [list $router_violations $held $released [llength $antenna_violated] [llength $antenna_close] \
    [llength $diodes]]
  if {!$diode_repair || $antenna_close eq {} || [llength $rounds] > 4 || [wire_diodes $antenna_close] == 0} break
}
set worst_pin [lindex [lsort -real -decreasing -index 2 $antenna_pins] 0]

# the routed changed nets and the nets that the router moved, extracted and scaled to each corner
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set routed [lmap net [concat $changed $moved] {expr {[$net getWire] eq "NULL" ? [continue] : [$net getName]}}]
set spef $reports/${run}_routed.spef
write_spef -nets [get_nets $routed] $spef
set channel [open $spef]
set written [regexp -all -line {^\*D_NET } [read $channel]]
close $channel
if {$written != [llength $routed]} {
  error "$spef holds $written of the [llength $routed] routed nets"
}
foreach corner {slow fast} {
  exec python3 flow/scale_spef.py $spef $reports/${run}_routed_$corner.spef $rc_factor($corner)
  read_spef -corner $corner $reports/${run}_routed_$corner.spef
  file delete $reports/${run}_routed_$corner.spef
}
file delete $spef
set after [timing]
dict set after electrical [lindex [electrical_figures] 1]
with_output_to_variable electrical_report {report_check_types -max_slew -max_capacitance -max_fanout -violators}
foreach {label pin} $endpoint_pins {
  dict set after $label [list [pin_slack $pin max slow] [pin_slack $pin min fast]]
}

# report
set islands_used [lsort -unique [lmap name [dict keys $placed] {dict get $island_of [lindex [dict get $placed $name] 0]}]]
set stood_in [llength [lmap name [dict keys $placed] {expr {[lindex [dict get $placed $name] 1] eq {} ? [continue] : 1}}]]
set over [lmap leg $legs {expr {[lindex $leg 0] > $budget ? $leg : [continue]}}]
set longest [lindex [lsort -real -decreasing -index 0 $legs] 0]
lassign $worst_pin worst_net worst_name worst_share worst_where
say "$level final, func mode, probe design $design: setup at the slow corner and hold at the fast one, the final SPEF"
say "of each corner for the nets that the change leaves alone, and for the [llength $changed] nets that it changes"
say "first their global-route estimate, then their detailed routes extracted and scaled to the corner"
say ""
say "change: $change_cells cells ([join [lmap {kind count} $kinds {format "%s %d" [string range $kind 7 end] $count}] {, }]),"
say "  mapped to [dict size $placed] spares in [llength $islands_used] islands ([join $islands_used { }]), $stood_in by a stand-in kind,"
say "  with $repeaters repeaters on legs beyond $budget um and $buffers buffers of the design's own"
say "legs: [llength $legs], [llength $over] beyond $budget um, the longest [format %.1f [lindex $longest 0]] um ([lindex $longest 1] to [lindex $longest 2])"
say ""
say "detailed routes, each round (other nets held as fixed metal, released over the joined cells, moved by the router)"
say "and the gate inputs over the kit's antenna ratio (violated) and over [format %.0f [expr {100 * $share_limit}]]% of it, the route stage's margin (close)"
say [format "  %5s %9s %6s %8s %10s %6s %8s" round router held released violated close diodes]
set index 0
foreach item $rounds {
  lassign $item router_count held_count released_count violated_count close_count diode_count
  say [format "  %5d %9d %6d %8d %10d %6d %8d" [incr index] $router_count $held_count $released_count $violated_count \
    $close_count $diode_count]
}
set names [join [lmap net [lrange $moved 0 9] {plain [$net getName]}] { }]
say "  other nets moved by the router: [llength $moved] ($names[expr {[llength $moved] > 10 ? " ..." : ""}])"
set count [llength $antenna_violated]
say "antenna check of the changed and moved nets: $count gate input[expr {$count == 1 ? "" : "s"}] over the ratio, the worst"
say "share of its allowed ratio"
say [format "  %.3f (%s on %s, %s %s ratio %.2f against %.2f)" $worst_share [plain $worst_name] [plain $worst_net] \
  [lindex $worst_where 0] [lindex $worst_where 1] [lindex $worst_where 2] [lindex $worst_where 3]]
foreach pin $antenna_close {
  lassign $pin net_name pin_name share where
  say [format "  %-8s %-28s %-36s %.3f (%s %s %.2f against %.2f)" [expr {[lindex $pin 4] > 0 ? "violated" : "close"}] \
    [plain $pin_name] [plain $net_name] $share \
    [lindex $where 0] [lindex $where 1] [lindex $where 2] [lindex $where 3]]
}
foreach pin $antenna_others {
  say "  violated on a net that the change leaves alone: [plain [lindex $pin 1]] on [plain [lindex $pin 0]]"
}
foreach diode $diodes {
  lassign $diode name net_name pin_name reach
  say [format "  diode %-12s on %-36s for %-28s %6.1f um" $name $net_name $pin_name $reach]
}
foreach pin_name $unserved {
  say "  no diode for [plain $pin_name]: no free diode, or its net at the fanout limit"
}
set joined_names [lmap net [dict values $joins] {$net getName}]
set joined_after [lmap pin $antenna_pins {expr {[lindex $pin 0] in $joined_names ? $pin : [continue]}}]
foreach {label pins} [list before $joined_before routed $joined_after] {
  lassign [lindex [lsort -real -decreasing -index 2 $pins] 0] net_name pin_name share
  say [format "  the lane's nets that the change joins, worst share %-6s %.3f (%s on %s)" $label $share [plain $pin_name] \
    [plain $net_name]]
}
say ""
say [format "%-28s %10s %10s %10s" figure before estimated routed]
foreach {key text} {setup "setup, worst (ns)" hold "hold, worst (ns)"} {
  say [format "%-28s %10.3f %10.3f %10.3f" $text [dict get $before $key] [dict get $estimated $key] [dict get $after $key]]
}
foreach {key text} {setup_negative "setup, end points below 0" hold_negative "hold, end points below 0"} {
  say [format "%-28s %10s %10s %10s" $text {*}[lmap figures [list $before $estimated $after] {
    lassign [dict get $figures $key] count total
    format "%d %.3f" $count $total
  }]]
}
say [format "%-28s %10s %10s %10s" "slew, load and fanout faults" [dict get $before electrical] [dict get $estimated electrical] \
  [dict get $after electrical]]
if {[dict get $after electrical] > 0} {
  say "slew, load and fanout faults, routed:"
  foreach line [split [string trim $electrical_report] \n] {
    say "  $line"
  }
}
say "worst end points, routed: setup [dict get $after setup_end], hold [dict get $after hold_end]"
say ""
say "end points that the change takes over, slack in ns (setup slow, hold fast), before and routed"
say [format "%-16s %-48s %9s %9s %9s %9s" end pin setup_0 setup hold_0 hold]
foreach {label pin} $endpoint_pins {
  lassign [dict get $before $label] setup_0 hold_0
  lassign [dict get $after $label] setup hold
  say [format "%-16s %-48s %9s %9s %9s %9s" $label [plain $pin] $setup_0 $setup $hold_0 $hold]
}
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
say "spare flops, their clock and reset nets and the loads on them"
foreach name {chain_flop lost_flop twice_flop} {
  set line [format "  %-16s %-14s" $name [plain [[lindex [dict get $placed $name] 0] getName]]]
  foreach {pin signal} [lindex $cells [lsearch -index 0 $cells $name] 2] {
    if {$pin in {CLK RESET_B}} {
      set net [expr {[dict exists $joins $signal] ? [dict get $joins $signal] : [dict get $nets $signal]}]
      append line [format " %-8s %-28s %2d" $pin [plain [$net getName]] [loads $net]]
    }
  }
  say $line
}
say ""
say "every leg, x plus y from the net's source to the load (um)"
foreach leg [lsort -real -decreasing -index 0 $legs] {
  lassign $leg length net load
  say [format "  %7.1f %s %-40s %s" $length [expr {$length > $budget ? "*" : " "}] $net $load]
}
say ""
set violations [expr {[llength $antenna_violated] + [llength $antenna_others]}]
say [join [list \
  [format "summary %s: setup %+.3f ns, hold %+.3f ns (routed, extracted)" $design [dict get $after setup] [dict get $after hold]] \
  [format "antenna violations %d (worst share %.3f), diodes wired %d" $violations $worst_share [llength $diodes]] \
  [format "legs beyond %.0f um %d of %d, longest %.1f um" $budget [llength $over] [llength $legs] [lindex $longest 0]] \
  "router violations $router_violations, slew, load and fanout faults [dict get $after electrical], router seed $seed"] {, }]
set misses {}
if {$violations > 0} {
  lappend misses "antenna rule ($violations gate input[expr {$violations == 1 ? "" : "s"}])"
}
if {$router_violations > 0} {
  lappend misses "router ($router_violations violations)"
}
if {[dict get $after setup] < 0} {
  lappend misses "setup"
}
if {[dict get $after hold] < 0} {
  lappend misses "hold"
}
if {[dict get $after electrical] > [dict get $before electrical]} {
  lappend misses "slew, load and fanout ([dict get $after electrical] faults, [dict get $before electrical] before)"
}
if {$misses eq {}} {
  say "pass  $design: antenna rule, router, setup, hold and the slew, load and fanout limits met"
} else {
  say "FAIL  $design: missed [join $misses {, }]"
}
close $summary
