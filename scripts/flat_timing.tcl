source scripts/flat_design.tcl

set report $::env(REPORT)
set failures 0

# loaded nets without parasitics; ties and unloaded outputs need none
with_output_to_variable listing { report_parasitic_annotation -report_unannotated }
set missing {}
foreach line [split $listing "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    say "FAIL cannot read the unannotated driver $name"
    incr failures
    continue
  }
  if {[get_ports -quiet $name] eq "" && [string match sg13g2_tie* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"]
  if {$loads ne ""} {
    lappend missing $name
  }
}
say [format "%-34s %d" "loaded nets without parasitics" [llength $missing]]
if {$missing ne {}} {
  say "FAIL no parasitics on [llength $missing] loaded nets, such as [join [lrange $missing 0 4] {, }]"
  incr failures
}

# in shift the functional data checks are left out, which holds only while every scan flop takes its scan data
if {$mode eq "shift"} {
  set enables [get_pins -hierarchical */SCE]
  set loose {}
  set spares 0
  foreach pin $enables {
    # an unused spare flop has its enable and its clock tied low; it is on no chain. A spare that a change has
    # clocked must take its scan data like any other flop.
    set cell [get_cells -of_objects $pin]
    set clock [get_pins -of_objects $cell -filter "name == CLK"]
    if {[string match spare_* [get_property $cell name]] && [sta::pin_sim_logic_value $pin] eq "0"
        && [sta::pin_sim_logic_value $clock] eq "0"} {
      incr spares
      continue
    }
    if {[sta::pin_sim_logic_value $pin] ne "1"} {
      lappend loose [get_full_name $pin]
    }
  }
  say [format "%-34s %d of %d, %d spare flops tied low" "scan enables not held high" [llength $loose] \
    [expr {[llength $enables] - $spares}] $spares]
  if {$loose ne {} || $enables eq {}} {
    say "FAIL [llength $loose] scan enables are not held high in shift, such as [join [lrange $loose 0 4] {, }]"
    incr failures
  }
}

# worst and total slack by path group
array set worst {}
array set total {}
array set failing {}
array set ends {}
foreach side {max min} {
  foreach path [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
    set key "[$path path_group],[$path check_role]"
    set slack [expr {[$path slack] * 1e9}]
    if {![info exists worst($key)]} {
      set worst($key) $slack
      set total($key) 0.0
      set failing($key) 0
      set ends($key) 0
    }
    set worst($key) [expr {min($worst($key), $slack)}]
    incr ends($key)
    if {$slack < 0} {
      set total($key) [expr {$total($key) + $slack}]
      incr failing($key)
    }
  }
}

say [format "%-14s %-14s %9s %11s %9s %9s" group check wns_ns tns_ns failing ends]
foreach key [lsort [array names worst]] {
  lassign [split $key ,] group check
  say [format "%-14s %-14s %9.3f %11.3f %9d %9d" $group $check $worst($key) $total($key) $failing($key) $ends($key)]
  if {$worst($key) < 0} {
    incr failures
  }
}

# every clock of the mode times some ends, but a clock forwarded on an output port clocks no register
foreach clock [all_clocks] {
  set name [get_name $clock]
  set sources [lmap source [get_property $clock sources] { get_full_name $source }]
  if {[get_ports -quiet -filter "direction == output" $sources] ne ""} continue
  if {[array names worst $name,setup*] eq {} || [array names worst $name,hold*] eq {}} {
    say "FAIL $name times no setup or no hold end"
    incr failures
  }
}

# the forwarded clock's edge at its port, against which the hand-off views' clk_cfg_out arc is read back
set source [expr {$mode eq "shift" ? "clk_scan" : "clk_lhc"}]
set port [get_ports clk_cfg_out]
set early [get_property $port arrival_min_rise]
set late [get_property $port arrival_max_rise]
if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
  say "FAIL no arrival of the rising edge at clk_cfg_out"
  incr failures
} else {
  say [format "%-34s %.3f %.3f" "clk_cfg_out rise after $source, early and late, ns" $early $late]
}

report_checks -path_delay max -group_path_count 5 -digits 3 > $report
report_checks -path_delay min -group_path_count 5 -digits 3 >> $report

say [expr {$failures ? "FAIL flat timing: $failures misses, worst paths in $report" : "PASS flat timing"}]
exit [expr {$failures ? 1 : 0}]
