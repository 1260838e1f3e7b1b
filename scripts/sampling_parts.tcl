source scripts/flat_design.tcl

set_propagated_clock [all_clocks]
set period [get_property [get_clocks clk_lhc] period]

# the same arrivals as the sampling spread, taken apart: the clock's late arrival at each first stage, and the
# strip's latest rise and fall from the block pin
proc clock_latency {pin edge} {
  global period
  with_output_to_variable text { report_arrival -digits 4 $pin }
  foreach line [split $text "\n"] {
    if {[regexp {^\(clk_lhc ([v^])\) r (-?[0-9.]+):(-?[0-9.]+) } $line -> source early late] && $source eq $edge} {
      return [expr {$late - ($edge eq "v" ? $period / 2.0 : 0.0)}]
    }
  }
  error "no arrival of clk_lhc ($edge) at [get_full_name $pin]: $text"
}

proc data_delays {port pin} {
  set delays {}
  foreach side {max_rise max_fall} {
    set paths [find_timing_paths -from $port -to $pin -path_delay $side -unconstrained]
    if {$paths eq {}} {
      error "no path from [get_full_name $port] to [get_full_name $pin]"
    }
    lappend delays [get_property [lindex $paths 0] arrival]
  }
  return $delays
}

proc mean {values} {
  expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}
}

proc spread {values} {
  expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}
}

# the lane's clock pin sees the rise of the rising edge and the fall of the falling edge, and the difference of
# their late arrivals is the top's share of the offset between the edges
proc pin_offset {lane} {
  global period
  with_output_to_variable text { report_arrival -digits 4 [get_pins $lane/clk_lhc] }
  set rise {}
  set fall {}
  foreach line [split $text "\n"] {
    if {[regexp {^\(clk_lhc \^\) r -?[0-9.]+:(-?[0-9.]+) } $line -> late]} {
      set rise $late
    } elseif {[regexp {^\(clk_lhc v\) r \S+ f -?[0-9.]+:(-?[0-9.]+)} $line -> late]} {
      set fall [expr {$late - $period / 2.0}]
    }
  }
  if {$rise eq {} || $fall eq {}} {
    error "no rise and fall of clk_lhc at $lane/clk_lhc: $text"
  }
  expr {$rise - $fall}
}

say [format "%-8s %7s %9s %9s %9s %9s %9s %9s %9s" lane stages strip_ns clock_ns clk_rise clk_fall offset pin_off spread]
set failures 0
for {set lane 0} {$lane < 4} {incr lane} {
  set strips {}
  set clocks {}
  set rise_clocks {}
  set fall_clocks {}
  set offsets {}
  foreach port [get_ports strip${lane}*] {
    if {![regexp {\[([0-9]+)\]$} [get_full_name $port] -> bit]} {
      error "unparsed strip port [get_full_name $port]"
    }
    foreach {stage edge} {rise_meta ^ fall_meta v} {
      set flop [get_cells -quiet "u_lane$lane/u_sampler.g_strip\\\[$bit\\\].u_sync.${stage}*"]
      if {[llength $flop] != 1} {
        error "no single $stage flop for strip $bit of lane $lane"
      }
      set latency [clock_latency [get_pins -of_objects $flop -filter "name == CLK"] $edge]
      lappend clocks $latency
      lappend [expr {$edge eq "^" ? "rise_clocks" : "fall_clocks"}] $latency
      foreach delay [data_delays $port [get_pins -of_objects $flop -filter "name == D"]] {
        lappend strips $delay
        lappend offsets [expr {$latency - $delay}]
      }
    }
  }
  if {$offsets eq {}} {
    say "FAIL lane $lane: no first stage found"
    incr failures
    continue
  }
  set pin_offset [pin_offset u_lane$lane]
  say [format "u_lane%-2d %7d %9.3f %9.3f %9.3f %9.3f %9.3f %9.3f %9.3f" $lane [llength $clocks] \
    [spread $strips] [spread $clocks] [mean $rise_clocks] [mean $fall_clocks] \
    [expr {[mean $rise_clocks] - [mean $fall_clocks]}] $pin_offset [spread $offsets]]
}

say "strip_ns: spread of the strip's delay from the block pin to the first stages, rise and fall"
say "clock_ns: spread of the clock's late arrival over the first stages of both edges"
say "clk_rise, clk_fall: mean arrival at the rising-edge and at the falling-edge stages; offset: their difference"
say "pin_off: the same difference at the lane's clock pin, which the top's tree makes"
say "spread: the sampling spread, clock arrival less strip delay"
exit [expr {$failures ? 1 : 0}]
