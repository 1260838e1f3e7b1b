proc ns {seconds} {
  format %.3f [expr {$seconds * 1e9}]
}

# worst slack and total negative slack by capturing clock
proc slack_figures {corner delay} {
  set kind [expr {$delay eq "max" ? "setup" : "hold"}]
  set paths [find_timing_paths -path_delay $delay -scene $corner -group_path_count 1000000 -endpoint_path_count 1]
  set worst [dict create]
  set total [dict create]
  foreach path $paths {
    set clock [$path target_clk]
    set name [expr {$clock eq "NULL" ? "unclocked" : [get_name $clock]}]
    set slack [$path slack]
    foreach key [list all $name] {
      if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
        dict set worst $key $slack
      }
      if {![dict exists $total $key]} {
        dict set total $key 0.0
      }
      if {$slack < 0} {
        dict set total $key [expr {[dict get $total $key] + $slack}]
      }
    }
  }
  if {![dict exists $worst all]} {
    error "no $kind path at the $corner corner"
  }
  set figures {}
  foreach key [dict keys $worst] {
    set label [expr {$key eq "all" ? "" : "_$key"}]
    lappend figures ${kind}_wns${label}_${corner}_ns [ns [dict get $worst $key]] \
      ${kind}_tns${label}_${corner}_ns [ns [dict get $total $key]]
  }
  return $figures
}

proc mean {values} {
  expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}
}

# mean of early and late arrival of a clock edge (^ or v) as a rise at a pin, or empty
proc pin_arrival {pin clock corner {edge ^}} {
  with_output_to_variable text {report_arrival -scene $corner -digits 6 [get_pins $pin]}
  set head "($clock $edge) r "
  set at [string first $head $text]
  if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
    return [expr {($early + $late) / 2}]
  }
  return {}
}

# mean of early and late arrival of each sink's active edge, from the clock's own edge at its source
proc sink_arrivals {clock corner} {
  set clock [lindex [get_clocks $clock] 0]
  set name [get_name $clock]
  lassign [$clock waveform] rise fall
  # dividers and clock gates start clocks of their own and are no sinks
  set generators [dict create]
  foreach other [all_clocks] {
    foreach cell [get_fanin -to [get_property $other sources] -flat -only_cells] {
      dict set generators [get_full_name $cell] 1
    }
  }
  set found [dict create]
  foreach {option mark edge} [list -rise_clock ^ [sta::time_sta_ui $rise] -fall_clock v [sta::time_sta_ui $fall]] {
    foreach pin [all_registers $option $clock -edge_triggered -clock_pins] {
      if {[dict exists $generators [get_full_name [$pin instance]]] ||
          1 in [lmap output [get_pins -of_objects [$pin instance] -filter "direction == output"] {sta::is_clock $output}]} {
        continue
      }
      set arrival [pin_arrival [get_full_name $pin] $name $corner $mark]
      if {$arrival ne ""} {
        dict set found [get_full_name $pin] [expr {$arrival - $edge}]
      }
    }
  }
  return $found
}

# the tree delay inside a hardened block, {least most}, from its timing view at the slew on its clock pin
proc block_latency {block corner slew} {
  set channel [open build/$block/${block}_$corner.lib]
  set text [read $channel]
  close $channel
  set found {}
  foreach kind {min max} {
    set at [string first "timing_type : ${kind}_clock_tree_path;" $text]
    if {$at < 0 || ![regexp -start $at {cell_rise\((\w+)\)[^"]*values\("([^"]*)"\)} $text -> template values]} {
      error "the $corner view of $block has no ${kind}_clock_tree_path"
    }
    if {![regexp "lu_table_template\\($template\\)\[^\"\]*index_1\\(\"(\[^\"\]*)\"\\)" $text -> slews]} {
      error "the $corner view of $block has no template $template"
    }
    lappend found [interpolate [split $slews ,] [split $values ,] $slew]
  }
  return $found
}

proc interpolate {xs ys x} {
  set last [expr {[llength $xs] - 1}]
  for {set i 0} {$i < $last - 1 && $x > [lindex $xs $i+1]} {incr i} {}
  set x0 [lindex $xs $i]
  set x1 [lindex $xs $i+1]
  set y0 [lindex $ys $i]
  set y1 [lindex $ys $i+1]
  expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}
}

# insertion and spread of a clock's sinks, a block's pin counted with its own tree
proc clock_figures {clock corner} {
  set arrivals [sink_arrivals $clock $corner]
  if {![dict size $arrivals]} {
    error "clock $clock reaches no sink at the $corner corner"
  }
  set least 1e30
  set most -1e30
  dict for {pin arrival} $arrivals {
    set inside {0.0 0.0}
    set cell [[sta::sta_to_db_inst [[get_pins $pin] instance]] getMaster]
    if {[$cell isBlock] && [file exists build/[$cell getName]/[$cell getName]_$corner.lib]} {
      set inside [block_latency [$cell getName] $corner [get_property [get_pins $pin] slew_max_rise]]
    }
    set least [expr {min($least, $arrival + [lindex $inside 0])}]
    set most [expr {max($most, $arrival + [lindex $inside 1])}]
  }
  list insertion_${clock}_${corner}_ns [format %.3f $most] skew_${clock}_${corner}_ns [format %.3f [expr {$most - $least}]] \
    mean_arrival_${clock}_${corner}_ns [format %.3f [mean [dict values $arrivals]]] \
    sinks_${clock}_${corner} [dict size $arrivals]
}

# strip pin to first sampling stage, less the clock's arrival there, on each edge
proc sampling_spread {corner} {
  set paths [find_timing_paths -from [get_ports strip*] -path_delay max -scene $corner \
    -group_path_count 1000000 -endpoint_path_count 1]
  set offsets {}
  set strips {}
  set clocks [dict create ^ {} v {}]
  foreach path $paths {
    # diodes on the strip nets end paths too, with no clock
    if {[$path target_clk] eq "NULL"} {
      continue
    }
    set data [get_pins [get_full_name [$path pin]]]
    set cell [$data instance]
    set clock_pin [get_pins -of_objects $cell -filter "direction == input && is_clock"]
    set clock [$path target_clk]
    set name [get_name $clock]
    lassign [$clock waveform] rise fall
    set arrival ""
    foreach {mark edge} [list ^ [sta::time_sta_ui $rise] v [sta::time_sta_ui $fall]] {
      set found [pin_arrival [get_full_name $clock_pin] $name $corner $mark]
      if {$found ne ""} {
        set arrival [expr {$found - $edge}]
        set active $mark
      }
    }
    if {$arrival eq ""} {
      error "no clock arrival at [get_full_name $clock_pin]"
    }
    set data [sta::time_sta_ui [$path data_arrival_time]]
    lappend offsets [expr {$data - $arrival}]
    lappend strips $data
    dict lappend clocks $active $arrival
  }
  if {[llength $offsets] == 0} {
    error "no path from the strips"
  }
  # its parts: the strips' delay, the clock's arrival and the offset between the stages of the two edges
  set all_clocks [concat [dict get $clocks ^] [dict get $clocks v]]
  list sampling_stages [llength $offsets] \
    sampling_spread_${corner}_ns [format %.3f [expr {[tcl::mathfunc::max {*}$offsets] - [tcl::mathfunc::min {*}$offsets]}]] \
    sampling_strip_spread_${corner}_ns [format %.3f [expr {[tcl::mathfunc::max {*}$strips] - [tcl::mathfunc::min {*}$strips]}]] \
    sampling_clock_spread_${corner}_ns [format %.3f [expr {[tcl::mathfunc::max {*}$all_clocks] - [tcl::mathfunc::min {*}$all_clocks]}]] \
    sampling_edge_offset_${corner}_ns [format %.3f [expr {[mean [dict get $clocks ^]] - [mean [dict get $clocks v]]}]]
}

proc electrical_figures {} {
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  set count 0
  foreach line [split $text \n] {
    if {[regexp {\(VIOLATED\)} $line]} {
      incr count
    }
  }
  list electrical_violations $count
}

# decap and fill cells are left out, so that the count is that of the logic, its buffers and its spares
proc cell_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match sg13g2_fill_* [$master getName]] && ![string match sg13g2_decap_* [$master getName]]} {
      incr count
    }
  }
  return $count
}

# every figure of a stage, at each corner
proc stage_figures {stage corners clocks} {
  global report_dir
  set figures [list cells [cell_count]]
  foreach corner $corners {
    lappend figures {*}[slack_figures $corner max] {*}[slack_figures $corner min]
    foreach clock $clocks {
      lappend figures {*}[clock_figures $clock $corner]
    }
    if {[llength [get_ports -quiet strip*]] && [llength [get_cells -quiet -hierarchical *u_sampler*]]} {
      lappend figures {*}[sampling_spread $corner]
    }
  }
  foreach corner $corners {
    lappend figures {*}[slack_figures shift_$corner max] {*}[slack_figures shift_$corner min]
  }
  lappend figures {*}[electrical_figures]
  write_figures $report_dir/${stage}_figures.txt $figures
  foreach corner $corners {
    report_checks -path_delay max -scene $corner -group_path_count 5 -fields {slew capacitance fanout} -digits 3 \
      > $report_dir/${stage}_timing_$corner.rpt
    report_checks -path_delay min -scene $corner -group_path_count 5 -digits 3 >> $report_dir/${stage}_timing_$corner.rpt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${stage}_electrical.rpt
}

# gcell edges over capacity, and the tracks they lack, from the router's report
proc congestion {file} {
  set edges 0
  set tracks 0
  if {[file exists $file]} {
    set channel [open $file]
    foreach line [split [read $channel] \n] {
      if {[regexp {congestion:([0-9]+)} $line -> over]} {
        incr edges
        incr tracks $over
      }
    }
    close $channel
  }
  list $edges $tracks
}

# entries of a violation report of the router or its checker, which is written empty when there are none
proc violations {file} {
  if {![file exists $file]} {
    error "no violation report $file"
  }
  set channel [open $file]
  set count [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  return $count
}
