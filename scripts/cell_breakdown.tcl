source flow/common.tcl

set stage $::env(STAGE)
set earlier [expr {[info exists ::env(EARLIER)] ? $::env(EARLIER) : ""}]
set reports [expr {[info exists ::env(REPORTS)] ? $::env(REPORTS) : "build/reports"}]
file mkdir $reports

set database $build_dir/$stage.odb
if {![file exists $database]} {
  error "no database $database"
}
read_corners {slow fast}
read_db $database
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc master_of {inst} {
  [$inst getMaster] getName
}

proc area_of {inst} {
  set master [$inst getMaster]
  expr {[$master getWidth] * double([$master getHeight]) / $::dbu / $::dbu}
}

# cells of this stage, for the next stage to compare with
set cells [dict create]
set listing [open $reports/${level}_${stage}_cells.txt w]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [string match sg13g2_fill_* [master_of $inst]] || [string match sg13g2_decap_* [master_of $inst]]} {
    continue
  }
  dict set cells [$inst getName] $inst
  puts $listing [format "%s %s %.4f" [$inst getName] [master_of $inst] [area_of $inst]]
}
close $listing
puts "$level $stage: [dict size $cells] cells listed in $reports/${level}_${stage}_cells.txt"
if {$earlier eq ""} {
  exit
}

# the earlier stage
set earlier_file $reports/${level}_${earlier}_cells.txt
if {![file exists $earlier_file]} {
  error "no listing $earlier_file, run the $earlier stage first"
}
set before [dict create]
set channel [open $earlier_file]
foreach line [split [read $channel] \n] {
  if {$line eq ""} {
    continue
  }
  if {[llength [split $line " "]] != 3} {
    error "cannot read the line '$line' of $earlier_file"
  }
  lassign [split $line " "] name master area
  dict set before $name [list $master $area]
}
close $channel

set added {}
set resized 0
set resized_area 0.0
dict for {name inst} $cells {
  if {![dict exists $before $name]} {
    lappend added $inst
  } elseif {[lindex [dict get $before $name] 0] ne [master_of $inst]} {
    incr resized
    set resized_area [expr {$resized_area + [area_of $inst] - [lindex [dict get $before $name] 1]}]
  }
}
set removed 0
set removed_area 0.0
dict for {name entry} $before {
  if {![dict exists $cells $name]} {
    incr removed
    set removed_area [expr {$removed_area + [lindex $entry 1]}]
  }
}

# both modes at both corners, on the wires of the stage: extracted where the stage wrote them (scaled for
# each corner where it did so), else estimated
set ::clock_tree_built [expr {$stage ni {floorplan pdn place}}]
read_modes {slow fast}
source $platform_dir/setRC.tcl
if {[file exists $build_dir/${stage}_slow.spef] && [file exists $build_dir/${stage}_fast.spef]} {
  foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/${stage}_$corner.spef
    read_spef -corner shift_$corner $build_dir/${stage}_$corner.spef
  }
  set wires "extracted, $build_dir/${stage}_slow.spef and ${stage}_fast.spef"
} elseif {[file exists $build_dir/$stage.spef]} {
  read_spef $build_dir/$stage.spef
  set wires "extracted, $build_dir/$stage.spef"
} else {
  estimate_parasitics -placement
  set wires "estimated from the placement"
}

# netlist walks
proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc output_net {inst} {
  set output [$inst getFirstOutput]
  expr {$output eq "NULL" ? "NULL" : [$output getNet]}
}

# the cell or port at the top of a clock net, through buffers, inverters, delay cells and clock gates
proc clock_root {net} {
  for {set depth 0} {$depth < 200} {incr depth} {
    if {$net eq "NULL"} {
      return none
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return none
    }
    set inst [$driver getInst]
    switch -regexp -- [master_of $inst] {
      {^sg13g2_(buf|inv|dlygate)} { set net [[$inst findITerm A] getNet] }
      {^sg13g2_s?lgcp} { set net [[$inst findITerm CLK] getNet] }
      default { return [$inst getName] }
    }
  }
  error "no clock root above [$net getName]"
}

# the pin of an instance that clocks the given data pin
proc clock_pin_of {inst pin} {
  set master [master_of $inst]
  switch -glob -- $master {
    sg13g2_sdf* - sg13g2_df* { set name CLK }
    sg13g2_dl* { set name GATE_N }
    RM_* { set name [string index $pin 0]_CLK }
    hre_lane { set name clk_lhc }
    default { return NULL }
  }
  $inst findITerm $name
}

# loads of a net through buffers and delay cells
proc buffered_loads {net} {
  set found {}
  set nets [list $net]
  while {$nets ne {}} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_(buf|dlygate)} [master_of $inst]]} {
        lappend nets [output_net $inst]
      } else {
        lappend found $iterm
      }
    }
  }
  return $found
}

proc drives_pin {inst master_pattern pin} {
  foreach iterm [buffered_loads [output_net $inst]] {
    if {[string match $master_pattern [master_of [$iterm getInst]]] && [[$iterm getMTerm] getName] eq $pin} {
      return 1
    }
  }
  return 0
}

# a port driven through buffers, delay cells and inverters
proc drives_port {inst} {
  set nets [list [output_net $inst]]
  while {$nets ne {}} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]]} {
      return 1
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate|inv)} [master_of [$iterm getInst]]]} {
        lappend nets [output_net [$iterm getInst]]
      }
    }
  }
  return 0
}

# repair cells by the name that the repair gives them
set repair_groups {
  load_slew "repair: slew"
  max_cap "repair: capacitance"
  max_length "repair: wire length"
  wire "repair: wire length"
  fanout "repair: fanout"
  rebuffer "repair: setup, rebuffered"
  split "repair: setup, split load"
  clone "repair: setup, cloned gate"
  remap "repair: setup, restructured gate"
  input "port buffer, input"
  output "port buffer, output"
}

proc group_of {inst} {
  global repair_groups
  set name [$inst getName]
  set master [master_of $inst]
  if {[string match clkbuf_* $name]} {
    set kind [expr {[string match sg13g2_inv* $master] ? "inverter" : "buffer"}]
    return "clock tree $kind, [clock_root [input_net $inst]]"
  }
  if {[regexp {^sg13g2_s?lgcp} $master]} {
    return "clock gate"
  }
  if {[regexp {^hold\d+$} $name]} {
    return "hold"
  }
  # cells that the flow's own scripts insert at the clock tree and eco stages
  if {[regexp {^buf\d+$} $name]} {
    if {[drives_pin $inst sg13g2_mux2_* A1]} {
      return "shift-clock balance delay"
    }
    set driver [[input_net $inst] getFirstOutput]
    if {$driver ne "NULL" && [[$driver getMTerm] getName] eq "Q" && [drives_pin $inst sg13g2_sdf* SCD]} {
      return "divider scan delay"
    }
    if {[drives_pin $inst sg13g2_sdf* CLK]} {
      return "divider clock buffer"
    }
    return "inserted buffer, other"
  }
  foreach {prefix group} $repair_groups {
    if {[regexp "^${prefix}_?\\d" $name]} {
      return $group
    }
  }
  if {[string match sg13g2_antenna* $master]} {
    return [expr {[string match edge_diode_* $name] ? "antenna diode, block edge" : "antenna diode, repair"}]
  }
  if {[string match scan_lockup_tie_* $name]} {
    return "scan stitch: lockup latch tie"
  }
  if {[string match scan_lockup_* $name]} {
    return "scan stitch: lockup latch"
  }
  if {[string match scan_out_buffer_* $name]} {
    return "scan stitch: scan_out buffer"
  }
  if {[string match sg13g2_tie* $master]} {
    return "tie cell"
  }
  return "other"
}

# hold cells: the pins they delay, the mode whose paths through them have least slack, the trees at both ends
proc end_kind {pin} {
  if {[$pin is_top_level_port]} {
    return [expr {[string match scan_out* [get_full_name $pin]] ? "scan" : "port"}]
  }
  set inst [sta::sta_to_db_inst [$pin instance]]
  set master [master_of $inst]
  set name [get_property $pin lib_pin_name]
  if {$master eq "hre_lane"} {
    switch -glob -- $name {
      scan_in* { return scan }
      rst_* { return reset }
      default { return lane }
    }
  }
  if {[string match RM_* $master]} {
    return sram
  }
  if {[string match scan_lockup_* [$inst getName]] && $name eq "D"} {
    return lockup
  }
  switch -- $name {
    SCD { return scan }
    RESET_B { return reset }
    D { return data }
  }
  return other
}

# the tree of a start point, a clock pin or a port
proc start_tree {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set inst [sta::sta_to_db_inst [$pin instance]]
  clock_root [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
}

proc end_tree {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set inst [sta::sta_to_db_inst [$pin instance]]
  set clock_pin [clock_pin_of $inst [get_property $pin lib_pin_name]]
  if {$clock_pin eq "NULL"} {
    return none
  }
  clock_root [$clock_pin getNet]
}

proc is_lane_pin {pin} {
  expr {![$pin is_top_level_port] && [master_of [sta::sta_to_db_inst [$pin instance]]] eq "hre_lane"}
}

# least hold slack through a pin in one scene, in ns, or empty where no checked path passes
proc hold_slack {pin scene} {
  set worst ""
  foreach path [find_timing_paths -through $pin -path_delay min -scene $scene -group_path_count 1 -endpoint_path_count 1] {
    set slack [expr {[$path slack] * 1e9}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc least {values} {
  set values [lmap value $values {expr {$value in {"" -} ? [continue] : $value}}]
  expr {$values eq {} ? "" : [tcl::mathfunc::min {*}$values]}
}

proc hold_facts {inst} {
  set name [$inst getName]
  set output [$inst getFirstOutput]
  set input_pin {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set input_pin [get_pins $name/[[$iterm getMTerm] getName]]
    }
  }
  if {$output eq "NULL" || [$output getNet] eq "NULL" || $input_pin eq {}} {
    error "hold cell $name is not connected"
  }
  set output_pin [get_pins $name/[[$output getMTerm] getName]]
  set ends [get_fanout -from $output_pin -endpoints_only -flat]
  set starts [get_fanin -to $input_pin -startpoints_only -flat]
  if {$ends eq {}} {
    error "hold cell $name reaches no end point"
  }

  # the mode that needs the cell: least slack through it, within 5 ps counts as both
  set slacks [lmap scene {slow fast shift_slow shift_fast} {hold_slack $output_pin $scene}]
  set func [least [lrange $slacks 0 1]]
  set shift [least [lrange $slacks 2 3]]
  if {$func eq "" && $shift eq ""} {
    set need none
  } elseif {$shift eq "" || ($func ne "" && $func < $shift - 0.005)} {
    set need func
  } elseif {$func eq "" || $shift < $func - 0.005} {
    set need shift
  } else {
    set need both
  }

  # the same by the end pins alone: scan data pins are shifted, the others functional
  set kinds [lsort -unique [lmap pin $ends {end_kind $pin}]]
  set scan_kinds [lmap kind $kinds {expr {$kind in {scan lockup} ? $kind : [continue]}}]
  set data_kinds [lmap kind $kinds {expr {$kind in {scan lockup} ? [continue] : $kind}}]
  set by_pin [expr {$data_kinds eq {} ? "shift" : ($scan_kinds eq {} ? "func" : "both")}]

  # the scan controls are constant in both modes and start no path
  set from_port 0
  foreach pin $starts {
    if {[$pin is_top_level_port] && ![string match scan_* [get_full_name $pin]]} {
      set from_port 1
    }
  }
  set from_lane [llength [lmap pin $starts {expr {[is_lane_pin $pin] ? 1 : [continue]}}]]
  set feeds_port 0
  foreach pin $ends {
    if {[end_kind $pin] eq "data" && [drives_port [sta::sta_to_db_inst [$pin instance]]]} {
      set feeds_port 1
    }
  }
  if {$scan_kinds ne {} && ($data_kinds eq {} || $need eq "shift")} {
    set class [expr {"lockup" in $kinds ? "lockup latch" : "scan path"}]
  } elseif {"sram" in $kinds} {
    set class "SRAM input"
  } elseif {"lane" in $kinds} {
    set class "lane input"
  } elseif {"reset" in $kinds} {
    set class "reset pin"
  } elseif {"port" in $kinds} {
    set class "output port"
  } elseif {$from_port} {
    set class "port flop, from an input"
  } elseif {$feeds_port} {
    set class "port flop, to an output"
  } elseif {$from_lane} {
    set class "lane output"
  } else {
    set class "other"
  }

  # trees at both ends; in shift every tree hangs from the scan clock through its own mux
  set start_trees [lsort -unique [lmap pin $starts {start_tree $pin}]]
  set end_trees [lsort -unique [lmap pin $ends {end_tree $pin}]]
  set crossing {}
  foreach from $start_trees {
    foreach to $end_trees {
      if {$from ni {port none} && $to ni {port none} && $from ne $to} {
        lappend crossing "$from>$to"
      }
    }
  }
  set lane_pins [llength [lmap pin [concat $starts $ends] {expr {[is_lane_pin $pin] ? 1 : [continue]}}]]
  list need $need by_pin $by_pin class $class crossing $crossing lane $lane_pins \
    slacks [lmap slack $slacks {expr {$slack eq "" ? "-" : [format %.3f $slack]}}] \
    trees "[join $start_trees +]>[join $end_trees +]" \
    ends [lmap pin $ends {get_full_name $pin}] starts [lmap pin $starts {get_full_name $pin}]
}

# tally
set counts [dict create]
set areas [dict create]
set least_slacks [dict create]
proc tally {key area {slack ""}} {
  global counts areas least_slacks
  dict incr counts $key
  dict set areas $key [expr {([dict exists $areas $key] ? [dict get $areas $key] : 0.0) + $area}]
  if {$slack ne ""} {
    dict set least_slacks $key [least [list $slack [expr {[dict exists $least_slacks $key] ? [dict get $least_slacks $key] : ""}]]]
  }
}

set details [open $reports/${level}_${stage}_added.txt w]
puts $details "cell master area_um2 x_um y_um group need by_pin class slack_slow,fast,shift_slow,shift_fast trees ends starts"
set added_area 0.0
foreach inst [lsort -command compare_names $added] {
  set area [area_of $inst]
  set added_area [expr {$added_area + $area}]
  set group [group_of $inst]
  tally "group|$group" $area
  lassign [$inst getLocation] x y
  set line [list [$inst getName] [master_of $inst] [format %.2f $area] [format %.2f [expr {$x / double($dbu)}]] \
    [format %.2f [expr {$y / double($dbu)}]] $group]
  if {$group eq "hold"} {
    set facts [hold_facts $inst]
    set need [dict get $facts need]
    set slack [least [dict get $facts slacks]]
    tally "need|$need" $area $slack
    tally "hold|$need|[dict get $facts class]" $area $slack
    tally "rule|$need by slack, [dict get $facts by_pin] by pin" $area $slack
    set crossing [join [dict get $facts crossing] " "]
    if {$need eq "func" && $crossing ne ""} {
      tally "func crossing|$crossing" $area $slack
    } elseif {$need in {shift both}} {
      if {$crossing ne ""} {
        tally "shift crossing|$crossing" $area $slack
      } elseif {[dict get $facts lane]} {
        tally "shift lane|top and lane" $area $slack
      } else {
        tally "shift same|one tree or port" $area $slack
      }
    }
    lappend line $need [dict get $facts by_pin] [dict get $facts class] [join [dict get $facts slacks] ,] \
      [dict get $facts trees] [join [lrange [dict get $facts ends] 0 3] ,] [join [lrange [dict get $facts starts] 0 3] ,]
  }
  puts $details $line
}
dict for {name entry} $before {
  if {![dict exists $cells $name]} {
    puts $details [list $name {*}$entry removed]
  }
}
close $details

# summary
set summary [open $reports/${level}_${stage}_breakdown.txt w]
proc say {text} {
  puts $text
  puts $::summary $text
}
say "$level, $stage against $earlier: [dict size $cells] cells, [expr {[dict size $cells] - [dict size $before]}] net"
say "database $database, written [clock format [file mtime $database] -format {%Y-%m-%d %H:%M} -gmt 1] UTC, wires $wires"
say [format "%-58s %6d %11.2f" "added" [llength $added] $added_area]
say [format "%-58s %6d %11.2f" "removed" $removed $removed_area]
say [format "%-58s %6d %11.2f" "resized (area change)" $resized $resized_area]
foreach {prefix title} {
  group "added cells by kind"
  need "hold cells by the mode with least hold slack through them (both: within 5 ps); count, um2, least slack ns"
  hold "hold cells by that mode and by end point"
  rule "hold cells, that mode against the mode of their end pins"
  "shift crossing" "hold cells needed in shift between trees (launch>capture)"
  "shift lane" "hold cells needed in shift between the top and a lane, on one tree"
  "shift same" "hold cells needed in shift within one tree or from a port"
  "func crossing" "hold cells needed in func between trees (launch>capture)"
} {
  set keys [lsort [lmap key [dict keys $counts] {expr {[string match "$prefix|*" $key] ? $key : [continue]}}]]
  if {$keys eq {}} {
    continue
  }
  say ""
  say $title
  foreach key $keys {
    set slack [expr {[dict exists $least_slacks $key] ? [format %8.3f [dict get $least_slacks $key]] : ""}]
    say [format "  %-56s %6d %11.2f %s" [string range $key [string length $prefix|] end] [dict get $counts $key] \
      [dict get $areas $key] $slack]
  }
}
say ""
say "details of every added cell in $reports/${level}_${stage}_added.txt"
close $summary
