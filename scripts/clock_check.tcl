source scripts/flat_design.tcl

# the tree as built, at every stage
set_propagated_clock [all_clocks]

# the specification's limits in ns: insertion from the block pin, skew across lanes and top
array set limits {clk_lhc {5.1 0.7} clk_ro {2.7 0.5}}
set failures 0

# registers that drive, through buffers, the cell where a generated clock starts: the clock divider
proc dividers {} {
  set found {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if {[get_ports -quiet [get_full_name $source]] ne ""} continue
      set todo [get_pins -of_objects [get_cells -of_objects $source] -filter "direction == input"]
      while {$todo ne {}} {
        set pin [lindex $todo 0]
        set todo [lrange $todo 1 end]
        foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
          set cell [get_cells -of_objects $driver]
          set master [get_property $cell ref_name]
          if {[string match sg13g2_buf* $master] || [string match sg13g2_inv* $master]} {
            lappend todo {*}[get_pins -of_objects $cell -filter "direction == input"]
          } elseif {[string match sg13g2_sdf* $master] || [string match sg13g2_df* $master]} {
            lappend found [get_full_name $cell]
          }
        }
      }
    }
  }
  return $found
}
set dividers [dividers]
say "dividers, no sinks of the tree: [join $dividers {, }]"

# latency of a register's active edge: the rise at its clock pin, less the time of the source edge
proc latencies {clock} {
  global dividers
  set period [get_property [get_clocks $clock] period]
  set found {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_full_name $cell] in $dividers} continue
    with_output_to_variable text { report_arrival -digits 4 $pin }
    set latency {}
    foreach line [split $text "\n"] {
      if {[regexp {^\((\S+) ([v^])\) r (-?[0-9.]+):(-?[0-9.]+) } $line -> source edge early late] && $source eq $clock} {
        set shift [expr {$edge eq "v" ? $period / 2.0 : 0.0}]
        lappend latency [expr {$late - $shift}]
      }
    }
    # a two-port SRAM has a clock pin on each side
    set macro [string match RM_* [get_property $cell ref_name]]
    if {$latency eq {} && $macro} continue
    if {$latency eq {}} {
      error "no arrival of $clock at [get_full_name $pin]: $text"
    }
    lappend found [list [get_full_name $pin] [tcl::mathfunc::max {*}$latency] $macro]
  }
  return $found
}

proc region {name} {
  if {[regexp {^(u_lane[0-9])/} $name -> lane]} {
    return $lane
  }
  return top
}

say [format "%-8s %-7s %7s %9s %9s %9s" clock region sinks min_ns max_ns spread_ns]
# in shift every tree hangs from the scan clock
set checked [expr {$mode eq "shift" ? {clk_scan} : {clk_lhc clk_ro clk_cfg}}]
foreach clock $checked {
  set sinks [latencies $clock]
  if {$sinks eq {}} {
    say "FAIL $clock reaches no register"
    incr failures
    continue
  }
  array unset by_region
  set flops {}
  set all {}
  foreach sink $sinks {
    lassign $sink name latency macro
    lappend all $latency
    if {$macro} {
      lappend by_region(macros) $latency
    } else {
      lappend flops $latency
      lappend by_region([region $name]) $latency
    }
  }
  foreach key [lsort [array names by_region]] {
    set values $by_region($key)
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    say [format "%-8s %-7s %7d %9.3f %9.3f %9.3f" $clock $key [llength $values] $low $high [expr {$high - $low}]]
  }

  # the SRAMs may be clocked early or late on purpose, so they count for insertion and not for skew
  set insertion [tcl::mathfunc::max {*}$all]
  set skew [expr {[tcl::mathfunc::max {*}$flops] - [tcl::mathfunc::min {*}$flops]}]
  if {[info exists limits($clock)]} {
    lassign $limits($clock) insertion_limit skew_limit
    set good [expr {$insertion <= $insertion_limit && $skew <= $skew_limit}]
    say [format "%s %s: insertion %.3f ns (at most %.1f), skew %.3f ns (at most %.1f)" \
      [expr {$good ? "PASS" : "FAIL"}] $clock $insertion $insertion_limit $skew $skew_limit]
    if {!$good} {
      incr failures
    }
  } else {
    say [format "note %s: insertion %.3f ns, skew %.3f ns, no limit" $clock $insertion $skew]
  }
}

# the forwarded clock leaves on its own port; the AXI master's budgets count from that edge
if {$mode eq "func"} {
  set port [get_ports clk_cfg_out]
  set arrival [get_property $port arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
    say "FAIL no arrival at clk_cfg_out"
    incr failures
  } else {
    say [format "note clk_cfg_out: rising edge at the port %.3f ns after clk_lhc's at its pin" $arrival]
  }
}

say [expr {$failures ? "FAIL clock check at the $corner corner: $failures misses" : "PASS clock check at the $corner corner"}]
exit [expr {$failures ? 1 : 0}]
