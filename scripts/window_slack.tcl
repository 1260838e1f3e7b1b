source scripts/flat_design.tcl

set_propagated_clock [all_clocks]
# the cost of one spare stage at 140 um from its island (Hit readout engine implementation plan, section Spare cells)
set limit 0.5
set failures 0

# register groups of the window selector, by name inside u_window; each register must fall in exactly one
set groups {
  entries {g_entry*}
  stream_match {stage_*}
  marks_ages {mark_* previous_* older_* age* start_* aligned*}
  descriptors {write_pointer* head* tail* frag_* chain* lost*}
}

say [format "%-8s %-13s %9s %5s %10s %7s  %s" lane group registers tied slack_ns below worst_endpoint]
for {set lane 0} {$lane < 4} {incr lane} {
  set members [dict create]
  set ungrouped {}
  foreach cell [get_cells -quiet u_lane$lane/u_window.*] {
    if {![string match sg13g2_*df* [get_property $cell ref_name]]} {
      continue
    }
    set name [string range [get_full_name $cell] [string length u_lane$lane/u_window.] end]
    set found {}
    dict for {group patterns} $groups {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          lappend found $group
          break
        }
      }
    }
    if {[llength $found] != 1} {
      lappend ungrouped $name
      continue
    }
    dict lappend members [lindex $found 0] [get_pins [get_full_name $cell]/D]
  }
  if {$ungrouped ne {}} {
    say "FAIL u_lane$lane: [llength $ungrouped] registers in no single group, such as [lindex $ungrouped 0]"
    incr failures
  }

  dict for {group patterns} $groups {
    if {![dict exists $members $group]} {
      say "FAIL u_lane$lane: no register in group $group"
      incr failures
      continue
    }
    set pins [dict get $members $group]
    set paths [find_timing_paths -to $pins -path_delay max -group_path_count [llength $pins] -endpoint_path_count 1]
    set timed [dict create]
    foreach path $paths {
      dict set timed [get_full_name [get_property $path endpoint]] 1
    }
    # a register whose D is tied has no path; any other register without one is a miss of the check
    set tied 0
    foreach pin $pins {
      if {[dict exists $timed [get_full_name $pin]]} {
        continue
      }
      set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      if {[llength $drivers] == 1 && [string match sg13g2_tie* [get_property [get_cells -of_objects $drivers] ref_name]]} {
        incr tied
      } else {
        say "FAIL u_lane$lane $group: no timed path to [get_full_name $pin]"
        incr failures
      }
    }
    set worst {}
    set below 0
    foreach path $paths {
      set slack [get_property $path slack]
      if {$slack < $limit} {
        incr below
      }
      if {$worst eq {} || $slack < [lindex $worst 0]} {
        set worst [list $slack [get_full_name [get_property $path endpoint]]]
      }
    }
    if {$worst eq {}} {
      continue
    }
    say [format "u_lane%-2d %-13s %9d %5d %10.3f %7d  %s" $lane $group [llength $pins] $tied [lindex $worst 0] $below \
      [lindex $worst 1]]
    if {$below > 0} {
      incr failures
    }
  }
}

say "tied: registers whose D is tied, with no path; slack_ns: worst setup slack at the D pins of the others"
say "below: registers under $limit ns"
say [expr {$failures ? "FAIL window selector setup slack at the $corner corner: $failures groups under $limit ns or unread" \
  : "PASS window selector setup slack at the $corner corner: every group at $limit ns or more"}]
exit [expr {$failures ? 1 : 0}]
