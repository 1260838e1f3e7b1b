source flow/common.tcl

set handoff_dir $::env(HANDOFF)/$level
file mkdir $handoff_dir

# the database of the design that ships, and its partitions' views from the hand-off folder
if {[info exists ::env(LEVEL_DIR)]} {
  set build_dir $::env(LEVEL_DIR)
}

proc read_shipped_lefs {} {
  global kit_dir tech_lef cell_lef macros partitions
  read_lef $tech_lef
  read_lef $cell_lef
  foreach master $macros {
    read_lef $kit_dir/sg13g2_sram/lef/$master.lef
  }
  foreach block $partitions {
    read_lef $::env(HANDOFF)/$block/$block.lef
  }
}

proc shipped_libraries {corner {mode func}} {
  global kit_dir cell_corner sram_corner macros partitions
  set libraries [list $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner($corner).lib]
  foreach master $macros {
    lappend libraries $kit_dir/sg13g2_sram/lib/${master}_$sram_corner($corner).lib
  }
  foreach block $partitions {
    lappend libraries $::env(HANDOFF)/$block/${block}_[expr {$mode eq "func" ? $corner : "${mode}_$corner"}].lib
  }
  return $libraries
}

# the brace-matched group that opens at index start
proc group_at {text start} {
  set depth 0
  set index [string first "\{" $text $start]
  while {$index >= 0} {
    set char [string index $text $index]
    if {$char eq "\{"} {
      incr depth
    } elseif {$char eq "\}"} {
      incr depth -1
      if {$depth == 0} {
        return [list $start $index]
      }
    }
    incr index
  }
  error "no closing brace for the group at $start"
}

# the arcs of a port from a second model, with the table templates they name, put into the view
proc add_port_arcs {view donor port related} {
  foreach file [list $view $donor] {
    set channel [open $file r]
    set text($file) [read $channel]
    close $channel
  }
  set header "pin(\"$port\") \{"
  lassign [group_at $text($donor) [string first $header $text($donor)]] from to
  set donor_pin [string range $text($donor) $from $to]
  set arcs {}
  set index 0
  while {[set index [string first "timing() \{" $donor_pin $index]] >= 0} {
    lassign [group_at $donor_pin $index] begin end
    set arc [string range $donor_pin $begin $end]
    if {[string match "*related_pin : \"$related\";*" $arc]} {
      lappend arcs $arc
    }
    set index [expr {$end + 1}]
  }
  if {$arcs eq {}} {
    error "the second model gives $port no arc from $related"
  }

  set templates {}
  foreach template [lsort -unique [regexp -all -inline {template_[0-9]+} [join $arcs]]] {
    lassign [group_at $text($donor) [string first "lu_table_template($template) \{" $text($donor)]] begin end
    lappend templates "  [string map [list $template ${port}_$template] [string range $text($donor) $begin $end]]"
  }
  set arcs [lmap arc $arcs {regsub -all {\m(template_[0-9]+)\M} $arc "${port}_\\1"}]

  set merged $text($view)
  lassign [group_at $merged [string first $header $merged]] from to
  set merged "[string range $merged 0 [expr {$to - 1}]]  [join $arcs "\n      "]\n    [string range $merged $to end]"
  set cell [string first "\n  cell (" $merged]
  set merged "[string range $merged 0 $cell][join $templates "\n"][string range $merged $cell end]"
  set channel [open $view w]
  puts -nonewline $channel $merged
  close $channel
  return [llength $arcs]
}

if {[info exists ::env(CORNER)]} {
  # timing views and abstract, one mode and corner a session
  set corner $::env(CORNER)
  set mode $::env(MODE)
  set suffix [expr {$mode eq "func" ? $corner : "${mode}_$corner"}]
  read_shipped_lefs
  foreach library [shipped_libraries $corner $mode] {
    read_liberty $library
  }
  read_db $build_dir/final.odb

  # the driving cell stays out of the views, or it is counted into every arc
  set ::timing_views 1
  set ::clock_tree_built 1
  read_sdc [expr {$mode eq "func" ? "constraints/${level}_func.sdc" : "constraints/${level}_view_$mode.sdc"}]
  read_spef $handoff_dir/${level}_$corner.spef
  set view $handoff_dir/${level}_$suffix.lib
  write_timing_model -library_name ${level}_$suffix $view

  # The model gives a clock that leaves on a port no arc, so a second model takes clk_cfg_out as data and
  # lends the view its arcs: in func without the divided clocks, so that the divider's output is data
  # launched by clk_lhc, and in shift without clocks, so that clk_scan reaches the port through the mux.
  if {[get_ports -quiet clk_cfg_out] ne {}} {
    if {$mode eq "func"} {
      set related clk_lhc
      delete_generated_clock [get_clocks {clk_cfg_out clk_cfg}]
    } else {
      set related clk_scan
      delete_generated_clock [get_clocks clk_cfg_out]
      delete_clock [get_clocks clk_scan]
    }
    set donor $handoff_dir/${level}_${suffix}_forwarded.lib
    write_timing_model -library_name ${level}_${suffix}_forwarded $donor
    set count [add_port_arcs $view $donor clk_cfg_out $related]
    file delete $donor
    puts "clk_cfg_out: $count arcs from $related taken into $view"
  }

  if {$mode eq "func" && $corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $handoff_dir/$level.lef
  }
  exit
}

# constraints of one mode
# the parasitics go in first, so that each port budget is taken against the register nearest the mean
# arrival of the routed tree at both repair corners
set mode $::env(MODE)
define_corners {*}$repair_corners
read_shipped_lefs
foreach corner $repair_corners {
  foreach library [shipped_libraries $corner] {
    read_liberty -corner $corner $library
  }
}
read_db $build_dir/final.odb
foreach corner $repair_corners {
  read_spef -corner $corner $handoff_dir/${level}_$corner.spef
}
set ::clock_tree_built 1
read_sdc constraints/${level}_$mode.sdc
set sdc $handoff_dir/${level}_$mode.sdc
write_sdc $sdc

# the writer names the session's libraries, which a chip timed at another corner does not load:
# the driving cell and the scan flops are taken from whatever library holds them
set channel [open $sdc r]
set written [split [read $channel] "\n"]
close $channel
set kept {}
set seen {}
foreach line $written {
  if {[string match "# libraries:*" $line]} continue
  regsub {^(set_driving_cell.*) -library \S+} $line {\1} line
  regsub -all {get_lib_cells \{[^/\}]+/} $line "get_lib_cells \{*/" line
  if {[string match "*get_lib_cells*" $line]} {
    if {[dict exists $seen $line]} continue
    dict set seen $line 1
  }
  lappend kept $line
}
set text [join $kept "\n"]
foreach library [get_libs *] {
  if {[string first [get_name $library] $text] >= 0} {
    error "$sdc still names the library [get_name $library]"
  }
}
set channel [open $sdc w]
puts -nonewline $channel $text
close $channel

# netlist with the supply connections, for the chip's LVS
if {$mode eq "func"} {
  write_verilog -include_pwr_gnd $handoff_dir/${level}_pg.v
}
