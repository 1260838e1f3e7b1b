source flow/common.tcl
source flow/figures.tcl

# release 1.7's new logic on the routed lane of release 1.6, in one of two modes (ECO_MODE):
# spares: metal only, every cell taken from the spare islands, no instance added, removed, moved or resized;
# cells: the same logic as new cells beside the cells it joins, fill placed again
set eco_mode $::env(ECO_MODE)
if {$eco_mode ni {spares cells}} {
  error "ECO_MODE is $eco_mode, not spares or cells"
}
set start_dir $build_dir
set build_dir $::env(ECO_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir
# the delta's cells (flow/eco_cells.py) and where it joins the lane (flow/eco_joins.py)
source $::env(ECO_CELLS)
source $::env(ECO_JOINS)
# the spares' leg budget: a new leg into a spare's input stays within this Manhattan distance (plan, Spare cells)
set leg_budget 140.0
# weight of a join at a lane pin whose setup slack lies under a nanosecond, per nanosecond under it
set slack_weight [expr {[info exists ::env(ECO_SLACK_WEIGHT)] ? $::env(ECO_SLACK_WEIGHT) : 2.0}]
# cost of each um of a leg beyond the budget, in um of leg within it
set over_budget_cost [expr {[info exists ::env(ECO_OVER_BUDGET_COST)] ? $::env(ECO_OVER_BUDGET_COST) : 10.0}]
# a spare of another kind that stands for a delta cell with a tie, against one of the cell's own kind, in um
set stand_in_cost 5.0

read_corners $repair_corners
read_db $start_dir/final.odb
set ::clock_tree_built 1
read_modes $repair_corners
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
lassign [split $signal_layers -] bottom_layer top_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $signal_layers
file delete $report_dir/eco_drc.rpt
# the start's own extracted wires, for the slack at the joins
foreach corner $repair_corners {
  read_spef -corner $corner $start_dir/final_$corner.spef
  read_spef -corner shift_$corner $start_dir/final_$corner.spef
}

proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]]
  }
  return $pins
}

proc instance_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]]
  }
  return $places
}

# an instance by its netlist name; the database escapes the brackets of the levels above the last
proc find_inst {name} {
  set block [ord::get_db_block]
  set escaped [string map {[ \\[ ] \\]} $name]
  set inner [regsub {\\\[(\d+)\\\](\$[^.]*)?$} $escaped {[\1]\2}]
  foreach candidate [list $name $escaped $inner] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "no instance $name"
}

proc find_pin {name pin} {
  set iterm [[find_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "instance $name has no pin $pin"
  }
  return $iterm
}

proc pin_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "pin [pin_name $iterm] is not connected"
  }
  return $net
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc pin_point {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc inst_point {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc um {value} {
  format %.1f [expr {$value / double($::dbu)}]
}

proc signal_iterms {net} {
  lmap iterm [$net getITerms] {expr {[[$iterm getMTerm] getSigType] in {POWER GROUND} ? [continue] : $iterm}}
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

# the nets that carry the same value through buffers: up to the root of the buffer tree and down all of it
proc buffer_copies {net} {
  while 1 {
    set driver [net_driver $net]
    if {$driver eq {} || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [pin_net [[$driver getInst] findITerm A]]
  }
  set copies [list $net]
  for {set i 0} {$i < [llength $copies]} {incr i} {
    foreach iterm [[lindex $copies $i] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set out [[$inst findITerm X] getNet]
        if {$out ne "NULL" && [lsearch -exact $copies $out] < 0} {
          lappend copies $out
        }
      }
    }
  }
  return $copies
}

# the leaf nets of the clock tree that drives NET: nets of the same tree that load only the clock pins of scan
# flops; a net into clock gates lies earlier in the tree, and a register there would be clocked early
proc clock_leaves {net} {
  set leaves {}
  foreach copy [buffer_copies $net] {
    set sinks [lmap iterm [$copy getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set clock_pins [lmap iterm $sinks {expr {[[$iterm getMTerm] getName] eq "CLK"
      && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]] ? 1 : [continue]}}]
    if {$sinks ne {} && [llength $clock_pins] == [llength $sinks]} {
      lappend leaves $copy
    }
  }
  return $leaves
}

proc setup_slack {iterm} {
  set pin [get_pins -quiet [pin_name $iterm]]
  if {$pin eq {}} {
    return 1e30
  }
  set paths [find_timing_paths -to $pin -path_delay max -scene slow -group_path_count 1 -endpoint_path_count 1]
  if {$paths eq {}} {
    set paths [find_timing_paths -through $pin -path_delay max -scene slow -group_path_count 1 -endpoint_path_count 1]
  }
  if {$paths eq {}} {
    return 1e30
  }
  expr {[[lindex $paths 0] slack] * 1e9}
}

set before_nets [net_pins]
set before_places [instance_places]

# the joins
# inputs: the lane net on the named pin, with its buffered copies; outputs: the named pin; loads: every load of
# the net on the named pin
set lane_inputs [dict create]
set lane_sinks [dict create]
set port_slack [dict create]
foreach join $eco_joins {
  lassign $join kind port inst_name pin
  set iterm [find_pin $inst_name $pin]
  switch $kind {
    input {
      dict set lane_inputs $port [buffer_copies [pin_net $iterm]]
    }
    output {
      dict lappend lane_sinks $port $iterm
    }
    loads {
      set net [pin_net $iterm]
      set sinks [lmap load [signal_iterms $net] {expr {[$load isInputSignal] ? $load : [continue]}}]
      if {$sinks eq {}} {
        error "ECO port $port: net [$net getName] has no loads"
      }
      dict set lane_sinks $port $sinks
    }
    default {
      error "unknown join kind $kind"
    }
  }
}
# the registers' clock and reset come from start_previous's: a leaf of the clk_lhc tree that clocks only
# registers, and a net of the lane's reset tree, each the one nearest to the register with room on it. The
# spare flops stay out of the scan chains, with their scan enable and scan input on their ties
set anchor [find_inst {u_window.start_previous$_DFF_PN0_}]
# the sampler's leaves stay out, since the sampling spread counts their arrival (design review DR61)
set leaves {}
foreach leaf [clock_leaves [pin_net [$anchor findITerm CLK]]] {
  set sampler 0
  foreach iterm [$leaf getITerms] {
    if {[string match u_sampler.* [[$iterm getInst] getName]]} {
      set sampler 1
    }
  }
  if {!$sampler} {
    lappend leaves $leaf
  }
}
dict set lane_inputs clk $leaves
dict set lane_inputs rst_n [buffer_copies [pin_net [$anchor findITerm RESET_B]]]

# an input that synthesis left unread (a parameter's other branch) joins nothing
set read_nets [dict create]
foreach cell $eco_instances {
  foreach {pin net} [lindex $cell 2] {
    dict set read_nets $net 1
  }
}
foreach port $eco_ports {
  lassign $port direction name
  if {$direction eq "input" && ![dict exists $read_nets $name]} {
    continue
  }
  if {$direction eq "input" && ![dict exists $lane_inputs $name]} {
    error "ECO input $name is found nowhere in the lane"
  }
  if {$direction eq "output" && ![dict exists $lane_sinks $name]} {
    error "ECO output $name joins no lane pin"
  }
}
foreach name [dict keys $lane_sinks] {
  set slacks [lmap sink [dict get $lane_sinks $name] {setup_slack $sink}]
  dict set port_slack $name [tcl::mathfunc::min {*}$slacks]
}
# the setup slack through each input's pin, which marks the late inputs
set input_slack [dict create]
foreach join $eco_joins {
  lassign $join kind port inst_name pin
  if {$kind eq "input" && [dict exists $read_nets $port] && $port ni {clk rst_n}} {
    dict set input_slack $port [setup_slack [find_pin $inst_name $pin]]
  }
}

# the delta's cells and nets; a register keeps its spare's name
set delta_cells {}
set delta_nets [dict create]
foreach cell $eco_instances {
  lassign $cell master name pins
  set kind [string map {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1} $master]
  lappend delta_cells [list $name $kind $pins]
  foreach {pin net} $pins {
    dict lappend delta_nets $net [list $name $pin]
  }
}
set registers [lmap cell $delta_cells {expr {[lindex $cell 1] eq "sg13g2_sdfrbpq_1" ? [lindex $cell 0] : [continue]}}]
puts "the new logic holds [llength $registers] registers"

# critical nets: a late input (setup slack under ECO_CRITICAL_SLACK ns through its pin) and every net that a
# gate drives from a critical net, up to the registers; their legs weigh ECO_CRITICAL_WEIGHT times more, and
# half as much again for each gate between the late input and the net, so that a path from a late signal into
# a new register stays short, the deepest most, and the register's own output takes the long leg
set critical_slack [expr {[info exists ::env(ECO_CRITICAL_SLACK)] ? $::env(ECO_CRITICAL_SLACK) : 2.0}]
set critical_weight [expr {[info exists ::env(ECO_CRITICAL_WEIGHT)] ? $::env(ECO_CRITICAL_WEIGHT) : 1.0}]
set critical [dict create]
set critical_depth [dict create]
dict for {port slack} $input_slack {
  if {$slack < $critical_slack} {
    dict set critical $port $slack
    dict set critical_depth $port 0
  }
}
set grown 1
while {$grown} {
  set grown 0
  foreach cell $delta_cells {
    lassign $cell name kind pins
    if {$kind eq "sg13g2_sdfrbpq_1"} {
      continue
    }
    set late 0
    set depth 0
    foreach {pin net} $pins {
      if {$pin ni {X Y Q} && [dict exists $critical $net]} {
        set late 1
        set depth [expr {max($depth, [dict get $critical_depth $net] + 1)}]
      }
    }
    foreach {pin net} $pins {
      if {$late && $pin in {X Y} && (![dict exists $critical $net] || [dict get $critical_depth $net] < $depth)} {
        dict set critical $net 1
        dict set critical_depth $net $depth
        set grown 1
      }
    }
  }
}
puts "critical nets (weight $critical_weight): [lsort [dict keys $critical]]"

# points that a delta cell at a place joins: each of its pins with the lane's pins or the other delta cells on
# that net, a driver with all its loads and a load with the nearest pin of its net
set cell_at [dict create]
proc lane_points {port} {
  global lane_inputs lane_sinks
  set points {}
  if {[dict exists $lane_inputs $port]} {
    foreach net [dict get $lane_inputs $port] {
      foreach iterm [signal_iterms $net] {
        lappend points [pin_point $iterm]
      }
    }
  } else {
    foreach iterm [dict get $lane_sinks $port] {
      lappend points [pin_point $iterm]
    }
  }
  return $points
}
set port_points [dict create]
foreach name [concat [dict keys $lane_inputs] [dict keys $lane_sinks]] {
  dict set port_points $name [lane_points $name]
}
proc join_cost {name pins place {kind {}}} {
  global delta_nets port_points cell_at lane_sinks port_slack dbu leg_budget slack_weight over_budget_cost \
    critical critical_weight critical_depth
  set cost 0.0
  foreach {pin net} $pins {
    set output [expr {$pin in {X Y Q}}]
    set weight 1.0
    set others {}
    if {[dict exists $port_points $net]} {
      set others [dict get $port_points $net]
      if {[dict exists $port_slack $net]} {
        set weight [expr {1.0 + $slack_weight * max(0.0, 1.0 - [dict get $port_slack $net])}]
      }
    }
    if {[dict exists $critical $net]} {
      set weight [expr {$weight * $critical_weight * (1.0 + [dict get $critical_depth $net] / 2.0)}]
    }
    # a leg that a gate of drive 1 drives weighs twice, so that the long legs fall to the buffers and inverters
    if {$pin in {X Y} && $kind ni {{} sg13g2_inv_2 sg13g2_buf_2}} {
      set weight [expr {2.0 * $weight}]
    }
    foreach member [dict get $delta_nets $net] {
      lassign $member other other_pin
      if {$other ne $name && [dict exists $cell_at $other]} {
        lappend others [dict get $cell_at $other]
      }
    }
    if {$others eq {}} {
      continue
    }
    set lengths [lmap point $others {expr {[distance $place $point] / double($dbu)}}]
    if {$output && ![dict exists $port_points $net]} {
      set legs $lengths
    } elseif {$output} {
      set legs $lengths
    } else {
      set legs [list [tcl::mathfunc::min {*}$lengths]]
    }
    foreach leg $legs {
      set cost [expr {$cost + $weight * ($leg + $over_budget_cost * max(0.0, $leg - $leg_budget))}]
    }
  }
  return $cost
}

# a first place for every delta cell: the mean of the lane pins and cells it joins, over a few passes
proc estimate_places {} {
  global delta_cells delta_nets port_points cell_at critical critical_weight critical_depth
  for {set pass 0} {$pass < 6} {incr pass} {
    foreach cell $delta_cells {
      lassign $cell name kind pins
      set sum_x 0.0
      set sum_y 0.0
      set total 0.0
      foreach {pin net} $pins {
        if {$net in {clk rst_n}} {
          continue
        }
        set points {}
        if {[dict exists $port_points $net]} {
          set points [dict get $port_points $net]
          if {[llength $points] > 4} {
            set points [lrange [lsort -integer -index 0 $points] 0 3]
          }
        }
        foreach member [dict get $delta_nets $net] {
          set other [lindex $member 0]
          if {$other ne $name && [dict exists $cell_at $other]} {
            lappend points [dict get $cell_at $other]
          }
        }
        set weight [expr {[dict exists $critical $net] ? $critical_weight * (1.0 + [dict get $critical_depth $net] / 2.0) : 1.0}]
        foreach point $points {
          set sum_x [expr {$sum_x + $weight * [lindex $point 0]}]
          set sum_y [expr {$sum_y + $weight * [lindex $point 1]}]
          set total [expr {$total + $weight}]
        }
      }
      if {$total > 0} {
        dict set cell_at $name [list [expr {round($sum_x / $total)}] [expr {round($sum_y / $total)}]]
      }
    }
  }
}
estimate_places

# the lane net that a delta pin joins: for an input with buffered copies, the copy nearest to the cell whose
# driver stays within the library's fanout limit
set max_fanout 8
# a new register whose data come from a late signal takes the leaf with the latest arrival among those within
# the reach, since its output has the whole next cycle; the others, and it where none is within reach, the
# nearest leaf. The reach is short, since the new sink's clock slew grows with its leg
set clock_late 0
set clock_reach [expr {[info exists ::env(ECO_CLOCK_REACH)] ? $::env(ECO_CLOCK_REACH) : 0.0}]
proc leaf_arrival {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [get_pins -quiet [pin_name $iterm]]
      if {$pin ne {}} {
        return [get_property $pin arrival_max_rise]
      }
    }
  }
  return 0.0
}
proc lane_net_for {port place} {
  global lane_inputs max_fanout clock_reach dbu
  if {$port eq "clk" && $clock_reach > 0 && $::clock_late} {
    set best {}
    foreach net [dict get $lane_inputs clk] {
      set near [tcl::mathfunc::min {*}[lmap iterm [signal_iterms $net] {distance $place [pin_point $iterm]}]]
      if {$near > $clock_reach * $dbu} {
        continue
      }
      set arrival [leaf_arrival $net]
      if {$best eq {} || $arrival > [lindex $best 1]} {
        set best [list $net $arrival]
      }
    }
    if {$best ne {}} {
      return [lindex $best 0]
    }
  }
  set best {}
  set best_distance 0
  set copies [dict get $lane_inputs $port]
  foreach net $copies {
    set fanout [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
    if {$fanout >= $max_fanout && [llength $copies] > 1 && $port ne "clk"} {
      continue
    }
    foreach iterm [signal_iterms $net] {
      set d [distance $place [pin_point $iterm]]
      if {$best eq {} || $d < $best_distance} {
        set best $net
        set best_distance $d
      }
    }
  }
  return $best
}

set used_spares {}
set cell_inst [dict create]
set high_nets [dict create]
set island_of [dict create]
global_route -start_incremental

if {$eco_mode eq "spares"} {
  # the islands' cells by kind, and each island's open high tie
  set slots [dict create]
  set tie_high [dict create]
  foreach inst [$block getInsts] {
    if {![regexp "^(${spare_prefix}\\d+)_\\d+\$" [$inst getName] -> island]} {
      continue
    }
    set master [[$inst getMaster] getName]
    dict set island_of [$inst getName] $island
    if {$master eq "sg13g2_tiehi"} {
      dict set tie_high $island $inst
    } elseif {$master ne "sg13g2_tielo"} {
      dict lappend slots $master $inst
    }
  }
  # what may stand for each delta kind: the spare's kind, delta pin to spare pin, spare inputs tied high; every
  # other spare input stays on its low tie. Inverters and buffers take their own kind, of drive 2, since they
  # drive the long legs
  set stand_ins {
    sg13g2_nand2_1 {{sg13g2_nand2_1 {A A B B} {}} {sg13g2_nand3_1 {A A B B} {C}}}
    sg13g2_inv_2 {{sg13g2_inv_2 {A A} {}}}
    sg13g2_and2_1 {{sg13g2_and2_1 {A A B B} {}} {sg13g2_a21o_1 {A A1 B A2} {}}}
    sg13g2_buf_2 {{sg13g2_buf_2 {A A} {}}}
    sg13g2_nand2b_1 {{sg13g2_nand2b_1 {A_N A_N B B} {}}}
    sg13g2_nand3_1 {{sg13g2_nand3_1 {A A B B C C} {}}}
    sg13g2_a21o_1 {{sg13g2_a21o_1 {A1 A1 A2 A2 B1 B1} {}}}
    sg13g2_sdfrbpq_1 {{sg13g2_sdfrbpq_1 {D D CLK CLK RESET_B RESET_B} {}}}
  }
  set taken [dict create]
  set choice [dict create]
  # a register fed by a late signal stays on the side of the macros where its first place was estimated, since
  # that place leans to its late inputs and a leg across a macro costs more than its length
  set macro_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  proc across_macro {a b} {
    lassign $a ax ay
    lassign $b bx by
    foreach box $::macro_boxes {
      lassign $box x0 y0 x1 y1
      if {$y0 > min($ay, $by) && $y1 < max($ay, $by) && $x1 > min($ax, $bx) && $x0 < max($ax, $bx)} {
        return 1
      }
    }
    return 0
  }
  set late_registers [dict create]
  foreach cell $delta_cells {
    lassign $cell name kind pins
    if {$kind eq "sg13g2_sdfrbpq_1" && [dict exists $critical [dict get $pins D]] && [dict exists $cell_at $name]} {
      dict set late_registers $name [dict get $cell_at $name]
    }
  }
  proc best_slot {cell} {
    global stand_ins slots taken stand_in_cost tie_high island_of late_registers
    lassign $cell name kind pins
    set best {}
    set best_cost 0
    foreach option [dict get $stand_ins $kind] {
      lassign $option spare_kind map highs
      if {![dict exists $slots $spare_kind]} {
        continue
      }
      set extra [expr {$spare_kind eq $kind ? 0.0 : $stand_in_cost}]
      foreach inst [dict get $slots $spare_kind] {
        if {[dict exists $taken [$inst getName]] && [dict get $taken [$inst getName]] ne $name} {
          continue
        }
        # a small island has no high tie
        if {$highs ne {} && ![dict exists $tie_high [dict get $island_of [$inst getName]]]} {
          continue
        }
        if {[dict exists $late_registers $name] && [across_macro [dict get $late_registers $name] [inst_point $inst]]} {
          continue
        }
        set cost [expr {[join_cost $name $pins [inst_point $inst] $kind] + $extra}]
        if {$best eq {} || $cost < $best_cost} {
          set best [list $inst $option]
          set best_cost $cost
        }
      }
    }
    if {$best eq {}} {
      error "no spare left for $name ($kind)"
    }
    return $best
  }
  # registers with a critical input first, the deepest late path first, since the islands hold one flop each,
  # then cells on critical nets, then those with the most lane joins; then passes that move each cell to its
  # best free spare
  set order [lsort -decreasing -integer -index 1 [lmap cell $delta_cells {
    lassign $cell name kind pins
    set late [llength [lmap {pin net} $pins {expr {[dict exists $critical $net] ? 1 : [continue]}}]]
    set depth 0
    foreach {pin net} $pins {
      if {[dict exists $critical_depth $net]} {
        set depth [expr {max($depth, [dict get $critical_depth $net])}]
      }
    }
    list $cell [expr {($kind eq "sg13g2_sdfrbpq_1" && $late ? 1000 + 10 * $depth : 0) + 100 * $late
      + [llength [lmap {pin net} $pins {expr {[dict exists $port_points $net] ? 1 : [continue]}}]]}]
  }]]
  foreach entry $order {
    set cell [lindex $entry 0]
    set name [lindex $cell 0]
    lassign [best_slot $cell] inst option
    dict set taken [$inst getName] $name
    dict set choice $name [list $inst $option]
    dict set cell_at $name [inst_point $inst]
  }
  for {set pass 0} {$pass < 4} {incr pass} {
    set moves 0
    foreach entry $order {
      set cell [lindex $entry 0]
      set name [lindex $cell 0]
      lassign [dict get $choice $name] old_inst
      dict unset taken [$old_inst getName]
      lassign [best_slot $cell] inst option
      dict set taken [$inst getName] $name
      dict set choice $name [list $inst $option]
      dict set cell_at $name [inst_point $inst]
      if {$inst ne $old_inst} {
        incr moves
      }
    }
    puts "spare choice pass $pass: $moves cells moved to another spare"
    if {$moves == 0} {
      break
    }
  }
  # two cells of one kind swap their spares where that lowers their joined cost, since a cell whose best
  # spare another has taken cannot move there alone
  for {set pass 0} {$pass < 4} {incr pass} {
    set swaps 0
    foreach first $order {
      foreach second $order {
        lassign [lindex $first 0] name_a kind_a pins_a
        lassign [lindex $second 0] name_b kind_b pins_b
        if {$name_a >= $name_b || $kind_a ne $kind_b} {
          continue
        }
        lassign [dict get $choice $name_a] inst_a option_a
        lassign [dict get $choice $name_b] inst_b option_b
        if {[lindex $option_a 0] ne [lindex $option_b 0]} {
          continue
        }
        set place_a [inst_point $inst_a]
        set place_b [inst_point $inst_b]
        if {([dict exists $late_registers $name_a] && [across_macro [dict get $late_registers $name_a] $place_b])
            || ([dict exists $late_registers $name_b] && [across_macro [dict get $late_registers $name_b] $place_a])} {
          continue
        }
        set now [expr {[join_cost $name_a $pins_a $place_a $kind_a] + [join_cost $name_b $pins_b $place_b $kind_b]}]
        dict set cell_at $name_a $place_b
        dict set cell_at $name_b $place_a
        set swapped [expr {[join_cost $name_a $pins_a $place_b $kind_a] + [join_cost $name_b $pins_b $place_a $kind_b]}]
        if {$swapped < $now - 1.0} {
          dict set choice $name_a [list $inst_b $option_b]
          dict set choice $name_b [list $inst_a $option_a]
          dict set taken [$inst_a getName] $name_b
          dict set taken [$inst_b getName] $name_a
          incr swaps
        } else {
          dict set cell_at $name_a $place_a
          dict set cell_at $name_b $place_b
        }
      }
    }
    puts "spare choice swaps $pass: $swaps"
    if {$swaps == 0} {
      break
    }
  }

  # repeaters (ECO_REPEATERS=1, or critical for the critical nets alone): a leg into a gate input that runs over
  # the budget gets a spare buf_2 of the
  # island that best halves it, longest legs first, while free buf_2 last; each leg is cut again until it fits
  # or no buffer shortens it
  set repeat [expr {[info exists ::env(ECO_REPEATERS)] ? $::env(ECO_REPEATERS) : 0}]
  if {$repeat ne "0"} {
    set repeaters 0
    proc source_point {net load_point} {
      global delta_nets cell_at lane_inputs port_points
      if {[dict exists $lane_inputs $net]} {
        set best {}
        foreach point [dict get $port_points $net] {
          if {$best eq {} || [distance $point $load_point] < [distance $best $load_point]} {
            set best $point
          }
        }
        return $best
      }
      foreach member [dict get $delta_nets $net] {
        lassign $member cell pin
        if {$pin in {X Y Q}} {
          return [dict get $cell_at $cell]
        }
      }
      return {}
    }
    while 1 {
      # the legs: each load of a delta net with its source
      set legs_now {}
      dict for {net members} $delta_nets {
        if {$net in {clk rst_n} || ($repeat eq "critical" && ![dict exists $critical $net])} {
          continue
        }
        foreach member $members {
          lassign $member cell pin
          if {$pin in {X Y Q}} {
            continue
          }
          set point [dict get $cell_at $cell]
          set from [source_point $net $point]
          if {$from ne {}} {
            lappend legs_now [list [distance $from $point] $net $cell $pin $from $point]
          }
        }
        if {[dict exists $lane_sinks $net]} {
          foreach iterm [dict get $lane_sinks $net] {
            set point [pin_point $iterm]
            set from [source_point $net $point]
            lappend legs_now [list [distance $from $point] $net $iterm {} $from $point]
          }
        }
      }
      set inserted 0
      foreach leg [lsort -integer -decreasing -index 0 $legs_now] {
        lassign $leg length net load pin from to
        if {$length <= $leg_budget * $dbu} {
          break
        }
        set best {}
        set best_length $length
        foreach inst [dict get $slots sg13g2_buf_2] {
          if {[dict exists $taken [$inst getName]]} {
            continue
          }
          set place [inst_point $inst]
          set longest [expr {max([distance $from $place], [distance $place $to])}]
          if {$longest < $best_length - 20 * $dbu} {
            set best $inst
            set best_length $longest
          }
        }
        if {$best eq {}} {
          continue
        }
        set name "repeater_$repeaters"
        incr repeaters
        set out "${name}_out"
        dict set taken [$best getName] $name
        dict set choice $name [list $best {sg13g2_buf_2 {A A} {}}]
        dict set cell_at $name [inst_point $best]
        lappend delta_cells [list $name sg13g2_buf_2 [list A $net X $out]]
        dict lappend delta_nets $net [list $name A]
        dict set delta_nets $out [list [list $name X]]
        if {$pin ne {}} {
          # the load cell reads the repeater
          set index [lsearch -exact -index 0 $delta_cells $load]
          lassign [lindex $delta_cells $index] cell_name kind pins
          set pins [dict replace $pins $pin $out]
          lset delta_cells $index [list $cell_name $kind $pins]
          dict set delta_nets $net [lsearch -all -inline -not -exact [dict get $delta_nets $net] [list $load $pin]]
          dict lappend delta_nets $out [list $load $pin]
        } else {
          # a lane pin reads the repeater
          dict set lane_sinks $net [lsearch -all -inline -not -exact [dict get $lane_sinks $net] $load]
          dict set lane_sinks $out [list $load]
          dict set port_points $out [list [pin_point $load]]
          if {[dict exists $port_slack $net]} {
            dict set port_slack $out [dict get $port_slack $net]
          }
        }
        puts [format "repeater %s: %s on %s, leg of %s um cut to at most %s um" $name [$best getName] $net \
          [um $length] [um $best_length]]
        incr inserted
        break
      }
      if {!$inserted} {
        break
      }
    }
    puts "repeaters: $repeaters spare buf_2 added on long legs"
  }
}

# the new logic's loads on each lane input
set port_demand [dict create]
foreach cell $delta_cells {
  foreach {pin net} [lindex $cell 2] {
    if {[dict exists $lane_inputs $net]} {
      dict incr port_demand $net
    }
  }
}

# the free spare of a kind nearest to a point, or none
proc nearest_free {kind point} {
  global slots taken
  set best {}
  foreach inst [dict get $slots $kind] {
    if {[dict exists $taken [$inst getName]]} {
      continue
    }
    if {$best eq {} || [distance $point [inst_point $inst]] < [distance $point [inst_point $best]]} {
      set best $inst
    }
  }
  return $best
}

# taps: a lane net on a late path of the lane's own (setup slack through its driver under ECO_TAP_SLACK ns)
# whose new loads stand more than ECO_TAP_LENGTH um from its driver gives them a free spare beside the driver
# (within ECO_TAP_REACH um) that passes its input, so that the new leg's wire does not slow the lane's own path
# behind a driver of drive 1 (run R058: the window selector's stage registers lost up to 0.48 ns to such
# legs). A threshold of 1 ns is the window selector's 0.5 ns margin and the 0.47 ns that a 240 um leg added
# behind a nor3_1; 0 turns the taps off
set tap_slack [expr {[info exists ::env(ECO_TAP_SLACK)] ? $::env(ECO_TAP_SLACK) : 0.0}]
set tap_length [expr {[info exists ::env(ECO_TAP_LENGTH)] ? $::env(ECO_TAP_LENGTH) : 60.0}]
set tap_reach [expr {[info exists ::env(ECO_TAP_REACH)] ? $::env(ECO_TAP_REACH) : 60.0}]
set tap_cost [expr {[info exists ::env(ECO_TAP_COST)] ? $::env(ECO_TAP_COST) : 0.0}]
set tapped [dict create]
set tap_spares [dict create]
if {$tap_slack > 0 && $eco_mode eq "spares"} {
  dict for {port slack} $input_slack {
    if {($tap_cost == 0 && $slack >= $tap_slack) || ![dict exists $delta_nets $port]} {
      continue
    }
    set far 0
    set longest 0
    foreach member [dict get $delta_nets $port] {
      lassign $member cell pin
      if {$pin in {X Y Q} || ![dict exists $cell_at $cell]} {
        continue
      }
      set place [dict get $cell_at $cell]
      set driver [net_driver [lane_net_for $port $place]]
      if {$driver ne {}} {
        set longest [expr {max($longest, [distance [pin_point $driver] $place])}]
      }
    }
    puts [format "tap candidate %s: slack %.3f ns, load %s um from the driver" $port $slack [um $longest]]
    # with ECO_TAP_COST (ns per um of the load's distance) the slack left after the leg decides instead
    if {$tap_cost > 0 ? $slack - $tap_cost * $longest / double($dbu) < $tap_slack : $longest > $tap_length * $dbu} {
      dict set tapped $port $slack
    }
  }
  puts "taps wanted ([dict size $tapped]): [dict keys $tapped]"
  # the latest nets choose first: a free buf_2 within reach of the driver, else an and2_1 with B high or an
  # a21o_1, whichever is nearer, each with its AND inputs on the net, which it then passes
  set tap_spares [dict create]
  foreach {port slack} [lsort -stride 2 -index 1 -real $tapped] {
    set member [lindex [lmap m [dict get $delta_nets $port] {expr {[lindex $m 1] ni {X Y Q} ? $m : [continue]}}] 0]
    set net [lane_net_for $port [dict get $cell_at [lindex $member 0]]]
    set point [pin_point [net_driver $net]]
    set best {}
    foreach {kinds} {sg13g2_buf_2 {sg13g2_and2_1 sg13g2_a21o_1}} {
      foreach kind $kinds {
        if {![dict exists $slots $kind]} {
          continue
        }
        set inst [nearest_free $kind $point]
        if {$inst ne {} && [distance [inst_point $inst] $point] <= $tap_reach * $dbu
            && ($best eq {} || [distance [inst_point $inst] $point] < [distance [inst_point [lindex $best 0]] $point])} {
          set best [list $inst $kind]
        }
      }
      if {$best ne {}} {
        break
      }
    }
    if {$best eq {}} {
      puts [format "tap: %s on %s (%.3f ns) has no free buf_2, and2_1 or a21o_1 within %s um of its driver" \
        $port [$net getName] $slack $tap_reach]
      dict unset tapped $port
      continue
    }
    dict set taken [[lindex $best 0] getName] "tap_$port"
    dict set tap_spares $port $best
  }
}

# the edit
# outputs take their lane pins first, so that a keep net keeps only the delta's own input as load
set net_of [dict create]
set new_nets {}
proc delta_net {name} {
  global net_of new_nets block
  if {![dict exists $net_of $name]} {
    set net [odb::dbNet_create $block "eco_[string map {\\ {} [ _ ] _ . _ $ _} $name]"]
    dict set net_of $name $net
    lappend new_nets $net
  }
  dict get $net_of $name
}
dict for {port sinks} $lane_sinks {
  set net [delta_net $port]
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $net
  }
}

# a lane net whose driver has no fanout left: the delta reads it through a cell of its own, a buffer on a copy
# of the net with room, or an inverter on the input of the inverter that drives it; in cells mode a new cell
# beside the delta's, in spares mode the free spare of that kind nearest to the source
set fanout_buffers [dict create]
proc input_fanout {net} {
  llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]
}
proc fanout_net {port net place} {
  global max_fanout eco_mode fanout_buffers block new_insts cell_at lane_inputs port_demand tap_spares island_of \
    used_spares
  # a clock leaf takes its new sinks directly; a net that cannot take all the new logic's loads gives them a
  # buffer of their own from the first, and so does a tapped net, through the spare reserved beside its driver
  if {$port eq "clk" || $port eq "rst_n"} {
    return $net
  }
  set tap [expr {![dict exists $fanout_buffers $port] && [dict exists $tap_spares $port]
    && [input_fanout $net] < $max_fanout}]
  if {!$tap && ![dict exists $fanout_buffers $port] && [input_fanout $net] + [dict get $port_demand $port] <= $max_fanout} {
    return $net
  }
  if {![dict exists $fanout_buffers $port]} {
    set kind sg13g2_buf_2
    set source {}
    if {$tap} {
      set source $net
    }
    foreach copy [dict get $lane_inputs $port] {
      if {!$tap && [input_fanout $copy] < $max_fanout} {
        set source $copy
      }
    }
    set driver [net_driver $net]
    if {$source eq {} && $driver ne {} && [string match sg13g2_inv_* [[[$driver getInst] getMaster] getName]]} {
      # the inverter's input, or a buffered copy of it, with room
      foreach copy [buffer_copies [pin_net [[$driver getInst] findITerm A]]] {
        if {[input_fanout $copy] < $max_fanout} {
          set source $copy
          set kind sg13g2_inv_2
          break
        }
      }
    }
    if {$source eq {} && [input_fanout $net] < $max_fanout} {
      set source $net
    }
    if {$source eq {}} {
      error "fanout: $port on [$net getName] has no copy with room for a buffer"
    }
    set name "fanout_[string map {[ _ ] _} $port]"
    set source_point [pin_point [expr {[net_driver $source] ne {} ? [net_driver $source] : [lindex [signal_iterms $source] 0]}]]
    if {$eco_mode eq "cells"} {
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $kind] "eco_$name"]
      lappend new_insts [list $inst $name]
      dict set cell_at $name $place
      [$inst findITerm A] connect $source
    } elseif {$tap} {
      # the reserved spare with every AND input on the net (an a21o_1 keeps B1 on its low tie), so that it
      # passes the net with no high tie, whose cell would join the netlist anew
      lassign [dict get $tap_spares $port] inst spare_kind
      $inst setDoNotTouch 0
      set in_pins [dict get {sg13g2_buf_2 A sg13g2_and2_1 {A B} sg13g2_a21o_1 {A1 A2}} $spare_kind]
      foreach pin $in_pins {
        set iterm [$inst findITerm $pin]
        if {[$iterm getNet] ne "NULL"} {
          [$iterm getNet] setDoNotTouch 0
          $iterm disconnect
        }
        $iterm connect $source
      }
      lappend used_spares [list $inst $name $kind $spare_kind {} [dict get $island_of [$inst getName]] [$inst getName]]
      set kind $spare_kind
    } else {
      set inst [free_spare $kind $source_point $name]
      [$inst findITerm A] connect $source
    }
    set out [odb::dbNet_create $block "eco_${name}_out"]
    [$inst getFirstOutput] connect $out
    puts "[expr {$tap ? {tap} : {fanout}}]: $port read through [$inst getName] ([string map {sg13g2_ {}} $kind]) from [$source getName]"
    dict set fanout_buffers $port $out
  }
  dict get $fanout_buffers $port
}

# the free spare of a kind nearest to a point, taken for the delta cell NAME with its input off its tie
proc free_spare {kind point name} {
  global slots taken used_spares island_of
  set best [nearest_free $kind $point]
  if {$best eq {}} {
    error "no free spare $kind left for $name"
  }
  dict set taken [$best getName] $name
  $best setDoNotTouch 0
  set input [$best findITerm A]
  if {[$input getNet] ne "NULL"} {
    [$input getNet] setDoNotTouch 0
    $input disconnect
  }
  lappend used_spares [list $best $name $kind $kind {} [dict get $island_of [$best getName]] [$best getName]]
  return $best
}

proc tie_high_net {island} {
  global high_nets tie_high block
  if {![dict exists $high_nets $island]} {
    set tie [dict get $tie_high $island]
    $tie setDoNotTouch 0
    set net [odb::dbNet_create $block "${island}_high"]
    [$tie findITerm L_HI] connect $net
    dict set high_nets $island $net
  }
  dict get $high_nets $island
}

set new_insts {}
foreach cell $delta_cells {
  lassign $cell name kind pins
  if {$eco_mode eq "spares"} {
    lassign [dict get $choice $name] inst option
    lassign $option spare_kind map highs
    $inst setDoNotTouch 0
    foreach pin [concat [dict values $map] $highs] {
      set iterm [$inst findITerm $pin]
      set tie [$iterm getNet]
      if {$tie ne "NULL"} {
        $tie setDoNotTouch 0
      }
      $iterm disconnect
    }
    foreach pin $highs {
      [$inst findITerm $pin] connect [tie_high_net [dict get $island_of [$inst getName]]]
    }
    set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    if {[$output getNet] ne "NULL"} {
      error "spare [$inst getName] has its output joined"
    }
    set pin_map $map
    dict set pin_map [[$output getMTerm] getName] [[$output getMTerm] getName]
    lappend used_spares [list $inst $name $kind $spare_kind $highs [dict get $island_of [$inst getName]] [$inst getName]]
  } else {
    set master [[ord::get_db] findMaster $kind]
    set inst [odb::dbInst_create $block $master [expr {$kind eq "sg13g2_sdfrbpq_1" ? $name : "eco_$name"}]]
    lappend new_insts [list $inst $name]
    set pin_map {}
    foreach {pin net} $pins {
      dict set pin_map $pin $pin
    }
  }
  dict set cell_inst $name $inst
  set clock_late 0
  if {$kind eq "sg13g2_sdfrbpq_1"} {
    foreach {pin net} $pins {
      if {$pin eq "D" && [dict exists $critical $net]} {
        set clock_late 1
      }
    }
  }
  foreach {pin net} $pins {
    set iterm [$inst findITerm [dict get $pin_map $pin]]
    if {[dict exists $lane_inputs $net]} {
      $iterm connect [fanout_net $net [lane_net_for $net [dict get $cell_at $name]] [dict get $cell_at $name]]
    } else {
      $iterm connect [delta_net $net]
    }
  }
  # a new register stands among the other sinks of its clock leaf, or the leaf's slew would pass its limit
  if {$eco_mode eq "cells" && $kind eq "sg13g2_sdfrbpq_1"} {
    set xs {}
    set ys {}
    foreach sink [[pin_net [$inst findITerm CLK]] getITerms] {
      if {[$sink getInst] ne $inst && [$sink isInputSignal]} {
        lassign [pin_point $sink] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {$xs ne {}} {
      dict set cell_at $name [list [expr {round([mean $xs])}] [expr {round([mean $ys])}]]
    }
  }
}
# each new register joins a scan chain where it adds the least wire: between a rising-edge flop of the start's
# chains and the flop that follows it, on the first one's scan enable (design review DR36: a clocked flop whose
# scan enable stays tied would capture in shift)
set chain_edge [dict create]
set channel [open $start_dir/scan_chains.txt]
gets $channel
while {[gets $channel line] >= 0} {
  lassign [split $line \t] chain position name cell edge root
  dict set chain_edge [string map {\\ {}} $name] $edge
}
close $channel
set chain_pairs {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $chain_edge [string map {\\ {}} $name]] || [dict get $chain_edge [string map {\\ {}} $name]] ne "rise"} {
    continue
  }
  set q [[$inst findITerm Q] getNet]
  set next {}
  foreach iterm [$q getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend next $iterm
    }
  }
  if {[llength $next] != 1} {
    continue
  }
  set follower [[lindex $next 0] getInst]
  set follower_name [string map {\\ {}} [$follower getName]]
  if {![dict exists $chain_edge $follower_name] || [dict get $chain_edge $follower_name] ne "rise"} {
    continue
  }
  lappend chain_pairs [list $inst [lindex $next 0]]
}
set stitched {}
set taken_pairs [dict create]
set leaf_penalty [expr {round(400 * $dbu)}]
foreach name $registers {
  set spare [dict get $cell_inst $name]
  set place [inst_point $spare]
  set best {}
  set best_cost 0
  foreach pair $chain_pairs {
    lassign $pair head next_pin
    if {[dict exists $taken_pairs [$head getName]]} {
      continue
    }
    set cost [expr {[distance [inst_point $head] $place] + [distance $place [pin_point $next_pin]] \
      - [distance [inst_point $head] [pin_point $next_pin]]}]
    # a head on another leaf may be clocked earlier than the new register, which the scan path's hold pays
    if {[pin_net [$head findITerm CLK]] ne [pin_net [$spare findITerm CLK]]} {
      set cost [expr {$cost + $leaf_penalty}]
    }
    if {$best eq {} || $cost < $best_cost} {
      set best $pair
      set best_cost $cost
    }
  }
  if {$best eq {}} {
    error "no chain place for $name"
  }
  lassign $best head next_pin
  dict set taken_pairs [$head getName] 1
  foreach pin {SCE SCD} {
    set iterm [$spare findITerm $pin]
    set tie [$iterm getNet]
    if {$tie ne "NULL"} {
      $tie setDoNotTouch 0
      $iterm disconnect
    }
  }
  [$spare findITerm SCE] connect [pin_net [$head findITerm SCE]]
  set scan_net [pin_net $next_pin]
  $next_pin disconnect
  [$spare findITerm SCD] connect $scan_net
  $next_pin connect [pin_net [$spare findITerm Q]]
  lappend stitched [list $name [$spare getName] [$head getName] [pin_name $next_pin] [um $best_cost]]
  puts "scan: [$spare getName] ($name) after [$head getName], before [pin_name $next_pin], [um $best_cost] um more wire"
}

puts "ECO logic: [llength $delta_cells] cells ([llength $registers] registers), [llength $new_nets] new nets, mode $eco_mode"

# placement of new cells (cells mode): at the mean of their pins, then the nearest free sites; only fill gives way
proc legalize_new {insts} {
  set held {}
  set new [dict create]
  foreach inst $insts {
    dict set new [$inst getName] 1
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $new [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}
if {$eco_mode eq "cells"} {
  # fill alone gives way; the decap cells stay where they are
  foreach inst [$block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  foreach new $new_insts {
    lassign $new inst name
    lassign [dict get $cell_at $name] x y
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
  }
  legalize_new [lmap new $new_insts {lindex $new 0}]
  global_connect
}

# routing of the nets whose pins changed
set rerouted {}
dict for {name pins} [net_pins] {
  if {[dict exists $before_nets $name] && [dict get $before_nets $name] eq $pins} {
    continue
  }
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend rerouted $name
}
foreach name [dict keys $before_nets] {
  if {[$block findNet $name] eq "NULL"} {
    error "net $name was removed"
  }
}
# the edited layout before its route, with the changed nets and the new logic named, for a route that holds every
# other wire (flow/eco_hold.py, flow/spare_eco_route.tcl)
set channel [open $report_dir/eco_nets.txt w]
puts $channel [join [lsort $rerouted] \n]
close $channel
write_def $build_dir/eco_edit.def
global_route -end_incremental
detailed_route -output_drc $report_dir/eco_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer

# antennas: no diode can be added in the metal layers, so a changed net that the rule fails takes the free
# island diode nearest to its gate pins (plan, Spare cells), and is routed again with it
set diodes_wired {}
proc antenna_nets {report} {
  set names {}
  set channel [open $report]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*Net:?\s+(\S+)} $line -> name]} {
      lappend names [string map {\\ {}} $name]
    }
  }
  close $channel
  lsort -unique $names
}
for {set round 1} {$round <= 3} {incr round} {
  set count [check_antennas -report_file $report_dir/eco_antenna_$round.rpt]
  puts "antenna round $round: $count violations"
  if {$count == 0} {
    break
  }
  set failing [antenna_nets $report_dir/eco_antenna_$round.rpt]
  if {$failing eq {}} {
    error "the antenna check found $count violations but the report names no net"
  }
  global_route -start_incremental
  foreach name $failing {
    set net [$block findNet $name]
    if {$net eq "NULL" || $name ni $rerouted} {
      error "antenna violation on $name, which the ECO did not change"
    }
    set gates [lmap iterm [signal_iterms $net] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set best {}
    foreach inst [dict get $slots sg13g2_antennanp] {
      if {[dict exists $taken [$inst getName]]} {
        continue
      }
      foreach gate $gates {
        set d [distance [inst_point $inst] [pin_point $gate]]
        if {$best eq {} || $d < [lindex $best 1]} {
          set best [list $inst $d $gate]
        }
      }
    }
    if {$best eq {}} {
      error "no free island diode left for $name"
    }
    lassign $best diode d gate
    dict set taken [$diode getName] "diode_$name"
    $diode setDoNotTouch 0
    set pin [$diode findITerm A]
    set tie [$pin getNet]
    if {$tie ne "NULL"} {
      $tie setDoNotTouch 0
      $pin disconnect
      if {[$tie getWire] ne "NULL"} {
        odb::dbWire_destroy [$tie getWire]
      }
      lappend rerouted [$tie getName]
    }
    $pin connect $net
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend diodes_wired [list $name [$diode getName] [pin_name $gate] [um $d]]
    lappend used_spares [list $diode "diode_$name" sg13g2_antennanp sg13g2_antennanp {} [dict get $island_of [$diode getName]] [$diode getName]]
    puts "antenna: $name takes [$diode getName], [um $d] um from [pin_name $gate]"
  }
  global_route -end_incremental
  detailed_route -output_drc $report_dir/eco_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
  set rerouted [lsort -unique [concat $rerouted [lmap wired $diodes_wired {lindex $wired 0}]]]
}
if {$eco_mode eq "cells"} {
  filler_placement $fill_cells
  global_connect
}
check_placement -verbose

# the start cells' places
set moved {}
set removed {}
set resized {}
set after_places [instance_places]
dict for {name place} $before_places {
  if {![dict exists $after_places $name]} {
    lappend removed $name
  } elseif {[lindex [dict get $after_places $name] 0] ne [lindex $place 0]} {
    lappend resized $name
  } elseif {[dict get $after_places $name] ne $place} {
    lappend moved $name
  }
}
# a spare flop that took its register's name is neither removed nor added
set renamed [dict create]
foreach used $used_spares {
  lassign $used inst delta_name kind spare_kind highs island old_name
  if {$old_name ne [$inst getName]} {
    if {[dict get $before_places $old_name] ne [dict get $after_places [$inst getName]]} {
      error "spare flop $old_name changed as it took the name [$inst getName]"
    }
    dict set renamed $old_name [$inst getName]
  }
}
set used_names [dict create]
foreach used $used_spares {
  dict set used_names [[lindex $used 0] getName] 1
}
set removed [lmap name $removed {expr {[dict exists $renamed $name] ? [continue] : $name}}]
set added [lmap name [dict keys $after_places] {expr {[dict exists $before_places $name] || $name in [dict values $renamed] ? [continue] : $name}}]
set removed_logic [lsearch -all -inline -not -glob $removed FILLER_*]
set moved_logic [lsearch -all -inline -not -glob $moved FILLER_*]
set added_logic [lsearch -all -inline -not -glob $added FILLER_*]
set resized_logic [lsearch -all -inline -not -glob $resized FILLER_*]

save_stage final
write_verilog $build_dir/final.v

# gds
set cell_gds [list $platform_dir/gds/sg13g2_stdcell.gds]
set macro_lefs {}
foreach master $macros {
  lappend cell_gds $kit_dir/sg13g2_sram/gds/$master.gds
  lappend macro_lefs $kit_dir/sg13g2_sram/lef/$master.lef
}
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
puts [exec $python flow/merge_gds.py $build_dir/final.def $build_dir/final.gds $platform_dir/sg13g2.lyt \
  --lef $tech_lef $cell_lef {*}$macro_lefs --gds {*}$cell_gds 2>@1]

# checks of the routed wires
drt::check_drc -output_file $report_dir/final_drc.rpt
set antenna_violations [check_antennas -report_file $report_dir/final_antenna.rpt]

# legs: each pin that a changed net gained, from the nearest other pin of that net; routed length of the net
proc routed_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0.0
  }
  expr {[$wire getLength] / double($::dbu)}
}
set legs {}
foreach name $rerouted {
  set net [$block findNet $name]
  set old [expr {[dict exists $before_nets $name] ? [dict get $before_nets $name] : {}}]
  set iterms [signal_iterms $net]
  foreach iterm $iterms {
    set member [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    # a pin that the net had before, or the driver of a new net, starts no leg
    if {$member in $old || ($old eq {} && [$iterm isOutputSignal])} {
      continue
    }
    set nearest {}
    set nearest_distance 0
    foreach other $iterms {
      if {$other eq $iterm} {
        continue
      }
      set d [distance [pin_point $iterm] [pin_point $other]]
      if {$nearest eq {} || $d < $nearest_distance} {
        set nearest $other
        set nearest_distance $d
      }
    }
    if {$nearest eq {}} {
      continue
    }
    set into_spare [expr {[$iterm isInputSignal] && [dict exists $used_names [[$iterm getInst] getName]]}]
    lappend legs [list $name [pin_name $nearest] [pin_name $iterm] [um $nearest_distance] \
      [format %.1f [routed_length $net]] [llength $iterms] $into_spare]
  }
}
set legs [lsort -real -decreasing -index 3 $legs]
set channel [open $report_dir/eco_legs.txt w]
puts $channel [format "%-44s %-44s %-44s %9s %9s %5s %s" net from to manhattan routed pins "into spare input"]
set over 0
set largest 0.0
foreach leg $legs {
  lassign $leg name from to manhattan routed pins into_spare
  puts $channel [format "%-44s %-44s %-44s %9s %9s %5d %s" $name $from $to $manhattan $routed $pins [expr {$into_spare ? "yes" : "no"}]]
  if {$into_spare} {
    set largest [expr {max($largest, $manhattan)}]
    if {$manhattan > $leg_budget} {
      incr over
    }
  }
}
puts $channel "manhattan: from the nearest other pin of the net (um); routed: the whole net's routed wire (um)"
close $channel

# the changes
set channel [open $report_dir/eco_spares.txt w]
foreach used [lsort -index 1 $used_spares] {
  lassign $used inst delta_name kind spare_kind highs island old_name
  puts $channel [format "%-32s %-18s %-36s %-18s %s" $delta_name $kind $old_name $spare_kind \
    "island $island[expr {$highs eq {} ? {} : ", tied high: $highs"}][expr {$old_name eq [$inst getName] ? {} : ", renamed [$inst getName]"}]"]
}
close $channel
set channel [open $report_dir/eco_nets.txt w]
puts $channel [join [lsort $rerouted] \n]
close $channel
set islands_used [lsort -unique [lmap used $used_spares {lindex $used 5}]]
set stand_in_count [llength [lmap used $used_spares {expr {[lindex $used 2] ne [lindex $used 3] ? 1 : [continue]}}]]
write_figures $report_dir/eco_changes.txt [list \
  eco_mode $eco_mode \
  delta_cells [llength $delta_cells] \
  delta_registers [llength $registers] \
  cells_added [llength $added_logic] \
  spares_used [llength $used_spares] \
  spares_standing_in $stand_in_count \
  islands_used [llength $islands_used] \
  island_names [join $islands_used ,] \
  flops_renamed [dict size $renamed] \
  fill_cells_added [expr {[llength $added] - [llength $added_logic]}] \
  fill_cells_removed [expr {[llength $removed] - [llength $removed_logic]}] \
  start_cells_moved [llength $moved_logic] \
  start_cells_removed [llength $removed_logic] \
  start_cells_resized [llength $resized_logic] \
  nets_rerouted [llength $rerouted] \
  diodes_wired [llength $diodes_wired] \
  registers_stitched [llength $stitched] \
  new_nets [llength $new_nets] \
  legs [llength $legs] \
  legs_into_spares_over_budget $over \
  largest_leg_into_spare_um $largest \
  leg_budget_um $leg_budget]
if {$moved_logic ne {} || $removed_logic ne {} || $resized_logic ne {}} {
  puts "start cells moved: [lrange $moved_logic 0 9], removed: [lrange $removed_logic 0 9], resized: [lrange $resized_logic 0 9]"
}

# figures on the extracted wires
read_extracted final
write_figures $report_dir/final_checks.txt [list drc_violations [violations $report_dir/final_drc.rpt] \
  router_violations [violations $report_dir/eco_drc.rpt] \
  antenna_violations $antenna_violations \
  fill_cells [llength [get_cells -quiet -filter "ref_name =~ sg13g2_fill_*" *]]]
stage_figures final $repair_corners $clocks

# the worst paths through the new logic: every pin of the delta's cells
# the used spares, or the added cells with their repair buffers
set delta_pins {}
set logic_names [expr {$eco_mode eq "spares" ? [dict keys $used_names] : $added_logic}]
foreach name $logic_names {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND} && [[$iterm getMTerm] getName] ni {CLK}} {
      lappend delta_pins [pin_name $iterm]
    }
  }
}
set channel [open $report_dir/eco_logic.txt w]
puts $channel [join $logic_names \n]
close $channel
set through [get_pins $delta_pins]
set figures {}
set channel [open $report_dir/final_eco_paths.rpt w]
foreach corner $repair_corners {
  foreach delay {max min} {
    set kind [expr {$delay eq "max" ? "setup" : "hold"}]
    # one path a group, the worst first
    set paths [find_timing_paths -through $through -path_delay $delay -scene $corner -group_path_count 1 \
      -endpoint_path_count 1 -sort_by_slack]
    lappend figures eco_${kind}_wns_${corner}_ns [expr {$paths eq {} ? "none" : [ns [[lindex $paths 0] slack]]}]
    with_output_to_variable text {
      report_checks -through $through -path_delay $delay -scene $corner -fields {slew capacitance fanout} -digits 3 \
        -group_path_count 1 -sort_by_slack
    }
    puts $channel "==== $kind, $corner corner, worst path through the new logic\n$text"
  }
}
close $channel
write_figures $report_dir/final_eco_figures.txt $figures
