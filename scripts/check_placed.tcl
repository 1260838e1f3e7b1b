source flow/common.tcl

set stage [expr {[info exists ::env(STAGE)] && $::env(STAGE) ne "" ? $::env(STAGE) : "place"}]
set mode [expr {[info exists ::env(MODE)] && $::env(MODE) ne "" ? $::env(MODE) : "func"}]
set sdc constraints/${level}_$mode.sdc
if {[info exists ::env(CHECK_SDC)] && $::env(CHECK_SDC) ne ""} {
  set sdc $::env(CHECK_SDC)
}

read_views slow
read_db $build_dir/$stage.odb
set block [ord::get_db_block]

# a deliberate fault, for the tests of these checks
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  source $::env(CHECK_EDIT)
}

set failures 0
proc outcome {check passed detail} {
  puts "[expr {$passed ? "PASS" : "FAIL"}] $check: $detail"
  if {!$passed} { incr ::failures }
}

proc first_lines {text count} {
  join [lrange [split [string trim $text] "\n"] 0 [expr {$count - 1}]] "; "
}

# constraints that name nothing
# the queries refuse a name or pattern that matches nothing, which the timer would only warn of
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
  rename $query ::lenient_$query
  proc $query {args} [format {strict_query %s $args} $query]
}
proc strict_query {query words} {
  set options {}
  set names {}
  set lenient 0
  for {set index 0} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    switch -- $word {
      -filter - -hsc {
        lappend options $word [lindex $words [incr index]]
      }
      -of_objects {
        set lenient 1
        lappend options $word [lindex $words [incr index]]
      }
      -quiet {
        set lenient 1
      }
      -regexp - -nocase - -hierarchical - -hier {
        lappend options $word
      }
      default {
        lappend names {*}$word
      }
    }
  }
  if {$lenient || $names eq {}} {
    return [::lenient_$query {*}$words]
  }
  set found {}
  foreach name $names {
    set objects [::lenient_$query {*}$options $name]
    if {$objects eq {}} {
      error "$query [concat $options [list $name]] matches nothing"
    }
    lappend found {*}$objects
  }
  return $found
}
set read [catch {read_sdc $sdc} message]
outcome sdc_names [expr {!$read}] [expr {$read ? $message : "every name in $sdc matches ($mode)"}]

# unconstrained endpoints
# check_setup also lists ends that only a set_max_delay bounds, so an end with a finite slack is taken as
# bounded, and a forwarded clock's port is a clock and no end
# a spare flop has its clock pin tied low by a tie cell, so it is an unclocked register by design
proc tied_spare_clock {pin_name} {
  if {![string match $::spare_prefix* $pin_name]} {
    return 0
  }
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL"} {
    return 0
  }
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal] && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc setup_gaps {report} {
  set count 0
  set section {}
  foreach line [split $report "\n"] {
    if {[regexp {^Warning: There (?:is|are) ([0-9]+) (.*)$} $line -> number section]} {
      incr count $number
    } elseif {[string match {*unclocked register/latch pins*} $section] && [tied_spare_clock [string trim $line]]} {
      incr count -1
    }
  }
  return $count
}
if {!$read} {
  with_output_to_variable gaps {
    check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks
  }
  with_output_to_variable ends {
    check_setup -verbose -unconstrained_endpoints
  }
  set clock_sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_sources [get_full_name $source] }
  }
  set unconstrained {}
  foreach line [split $ends "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match {*Warning*} $name] || $name in $clock_sources} continue
    set pin [sta::find_pin $name]
    if {$pin ne "NULL" && [get_property $pin slack_max] < 1e29} continue
    lappend unconstrained $name
  }
  set other [setup_gaps $gaps]
  set clean [expr {$other == 0 && $unconstrained eq {}}]
  outcome constrained $clean [expr {$clean ? "check_setup finds no gap and every end is timed ($mode)" \
    : "$other other gaps, [llength $unconstrained] unconstrained ends, such as [join [lrange $unconstrained 0 4] {, }]"}]
} else {
  outcome constrained 0 "not run, the constraints were not read"
}

# macros: placed, inside the core, on the manufacturing grid, apart from each other
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set core [$block getCoreArea]
set macros {}
set faults {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    lappend faults "$name is not placed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "$name leaves the core"
  }
  lassign [$inst getOrigin] x y
  if {$grid > 0 && ($x % $grid || $y % $grid)} {
    lappend faults "$name is off the manufacturing grid"
  }
}
for {set first 0} {$first < [llength $macros]} {incr first} {
  for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
    set a [[lindex $macros $first] getBBox]
    set b [[lindex $macros $second] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend faults "[[lindex $macros $first] getName] overlaps [[lindex $macros $second] getName]"
    }
  }
}
if {[llength $macros] == 0} {
  lappend faults "no macro in the design"
}
outcome macros [expr {$faults eq {}}] \
  [expr {$faults eq {} ? "[llength $macros] macros placed legally" : [join [lrange $faults 0 5] "; "]}]

# cells: the placer's own legality check
set illegal [catch {
  with_output_to_variable legality { check_placement -verbose }
} message]
outcome placement [expr {!$illegal}] [expr {$illegal ? [first_lines "$message" 4] : "check_placement is clean"}]

# supply pins
set open {}
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} continue
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
outcome supply_pins [expr {$open eq {} && $supply_pins > 0}] \
  [expr {$open eq {} ? "$supply_pins supply pins on supply nets" : "[llength $open] open, such as [join [lrange $open 0 4] {, }]"}]

exit [expr {$failures ? 1 : 0}]
