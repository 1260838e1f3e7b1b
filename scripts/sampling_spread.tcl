source scripts/flat_design.tcl

set_propagated_clock [all_clocks]
set limit 0.4
set period [get_property [get_clocks clk_lhc] period]
set failures 0

# latest arrival of the rise at a clock pin from one edge of clk_lhc, less the time of that edge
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

# latest arrival of a strip's rise and of its fall at a first stage's data pin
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

# each strip pin of the block, to the first stages of its lane on both edges
say [format "%-8s %7s %11s %11s %11s %9s" lane stages offset_min offset_max offset_mean spread_ns]
for {set lane 0} {$lane < 4} {incr lane} {
  set offsets {}
  set stages 0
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
      foreach delay [data_delays $port [get_pins -of_objects $flop -filter "name == D"]] {
        lappend offsets [expr {$latency - $delay}]
      }
      incr stages
    }
  }
  if {$stages == 0} {
    say "FAIL lane $lane: no first stage found"
    incr failures
    continue
  }
  set low [tcl::mathfunc::min {*}$offsets]
  set high [tcl::mathfunc::max {*}$offsets]
  set mean [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
  set spread [expr {$high - $low}]
  say [format "u_lane%-2d %7d %11.3f %11.3f %11.3f %9.3f" $lane $stages $low $high $mean $spread]
  if {$spread > $limit} {
    incr failures
  }
}

say "offset: clock arrival at a first stage less the strip's delay from the block pin, late values, ns"
say [expr {$failures ? "FAIL sampling spread at the $corner corner: $failures lanes over $limit ns" \
  : "PASS sampling spread at the $corner corner: every lane within $limit ns"}]
exit [expr {$failures ? 1 : 0}]
