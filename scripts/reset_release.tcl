source scripts/flat_design.tcl
set_propagated_clock [all_clocks]
set failures 0

# release flops: one for each region of clk_lhc, one for each other domain, and the synchronizer that clears
# the AXI slave's view of the lhc side
set releases {}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  if {[regexp {^u_clocks\.top_release_q\$} $name]} {
    lappend releases $name clk_lhc top
  } elseif {[regexp {^u_clocks\.lane_release_q\[([0-9])\]\$} $name -> lane]} {
    lappend releases $name clk_lhc u_lane$lane
  } elseif {[regexp {^u_clocks\.u_(cfg|ro)_reset\.stage\[1\]\$} $name -> domain]} {
    lappend releases $name clk_$domain top
  } elseif {[regexp {^u_clocks\.u_axi_reset\.stage\[1\]\$} $name]} {
    lappend releases $name clk_cfg top
  }
}
if {[llength $releases] != 3 * 8} {
  say "FAIL [expr {[llength $releases] / 3}] release flops found, 8 expected"
  exit 1
}

proc region {pin} {
  if {[regexp {^(u_lane[0-9])/} $pin -> lane]} {
    return $lane
  }
  return top
}

# recovery and removal from each release flop, and the regions that it reaches
array set reached {}
say [format "%-44s %-8s %-8s %6s %12s %11s  %s" release clock region ends recovery_ns removal_ns regions]
foreach {name clock region} $releases {
  array unset worst
  set ends [dict create]
  set regions [dict create]
  foreach side {max min} {
    foreach path [find_timing_paths -from [get_cells $name] -path_delay $side -group_path_count 10000000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set role [$path check_role]
      if {$role ni {recovery removal}} continue
      set pin [get_full_name [$path pin]]
      set slack [expr {[$path slack] * 1e9}]
      if {![info exists worst($role)] || $slack < $worst($role)} {
        set worst($role) $slack
      }
      dict set ends $pin 1
      dict incr regions [region $pin]
      set reached($pin) $name
    }
  }
  if {![info exists worst(recovery)] || ![info exists worst(removal)]} {
    say [format "%-44s %-8s %-8s %6d %12s %11s  %s" $name $clock $region [dict size $ends] - - -]
    say "FAIL $name reaches no reset end"
    incr failures
    continue
  }
  say [format "%-44s %-8s %-8s %6d %12.3f %11.3f  %s" $name $clock $region [dict size $ends] $worst(recovery) \
    $worst(removal) [join [lsort [dict keys $regions]] ,]]
  if {$worst(recovery) < 0 || $worst(removal) < 0} {
    say "FAIL $name: recovery $worst(recovery) ns, removal $worst(removal) ns"
    incr failures
  }
  if {[dict keys $regions] ne [list $region]} {
    say "FAIL $name reaches [join [lsort [dict keys $regions]] {, }], only $region expected"
    incr failures
  }
}

# every register whose reset is timed is reached from a release flop, but for the synchronizers' own stages
# and the release flops, which the synchronizers reset
set missed {}
foreach side {max} {
  foreach path [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
    if {[$path check_role] ne "recovery"} continue
    set pin [get_full_name [$path pin]]
    if {[info exists reached($pin)] || [regexp {^u_clocks\.(u_[a-z]+_reset\.stage\[|top_release_q\$|lane_release_q\[)} $pin]} continue
    lappend missed $pin
  }
}
say [format "%-44s %d" "reset ends reached by no release flop" [llength $missed]]
if {$missed ne {}} {
  say "FAIL [llength $missed] reset ends are reached by no release flop, such as [join [lrange $missed 0 4] {, }]"
  incr failures
}

say [expr {$failures ? "FAIL reset release: $failures misses" : "PASS reset release"}]
exit [expr {$failures ? 1 : 0}]
