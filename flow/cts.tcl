source flow/common.tcl
source flow/figures.tcl

read_corners $repair_corners
read_db $build_dir/place.odb
read_sdc constraints/${level}_func.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
estimate_parasitics -placement

# dividers
# a divided clock starts at a register on its master's tree. The divider and the cells it drives are placed
# beside the master's root, so that a tap early enough in the tree lies close to them.
set block [ord::get_db_block]
set flops [dict create]
foreach cell [all_registers -edge_triggered -cells] {
  dict set flops [[sta::sta_to_db_inst $cell] getName] 1
}
set dividers {}
set fixed {}
foreach {clock master} $divided_clocks {
  set registers [dict create]
  foreach cell [all_registers -clock $master -edge_triggered -cells] {
    dict set registers [get_full_name $cell] 1
  }
  set found {}
  foreach cell [get_fanin -to [get_property [get_clocks $clock] sources] -flat -only_cells] {
    if {[dict exists $registers [get_full_name $cell]]} {
      lappend found [sta::sta_to_db_inst $cell]
    }
  }
  if {[llength $found] != 1} {
    error "$clock: [llength $found] dividers found, one expected"
  }
  set divider [lindex $found 0]
  set root [[[[$divider findITerm CLK] getNet] getFirstOutput] getInst]
  lappend dividers $clock $master $divider $root
  set moved [list $divider]
  foreach iterm [[[$divider findITerm Q] getNet] getITerms] {
    set load [$iterm getInst]
    if {[$iterm isInputSignal] && ![dict exists $flops [$load getName]]} {
      lappend moved $load
    }
  }
  foreach inst $moved {
    $inst setLocation {*}[$root getLocation]
  }
  puts "$clock: [join [lmap inst $moved {$inst getName}] {, }] moved beside [$root getName]"
  lappend fixed {*}$moved
}
detailed_placement
# repair moves cells along late paths, which would take them away again
foreach inst $fixed {
  $inst setPlacementStatus FIRM
}
estimate_parasitics -placement

# clock trees
# the kit's fanout limit of 8 holds on clock nets too, so no leaf cluster may be larger
set_cts_config -sink_clustering_size $cts_cluster_size -apply_ndr none
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew -apply_ndr none
report_cts -out_file $report_dir/cts_tree.rpt

# divided clocks
# the tree makes the divider a leaf, which delays the divided clock by the divider's clock to output, its mux and
# its own tree. The divider is moved up the master's tree by that much, in two passes, the second allowing for
# the wire to the first tap.
# a tap behind a clock gate stops with it: a lane's gate would stop the divided clock with the lane
set gated [dict create]
foreach inst [$block getInsts] {
  if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
    foreach cell [get_fanout -from [get_pins [$inst getName]/GCLK] -flat -only_cells] {
      dict set gated [get_full_name $cell] 1
    }
  }
}

foreach {clock master divider root} $dividers {
  set clock_pin [$divider findITerm CLK]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [$divider getLocation] divider_x divider_y
  set taps [list $root]
  foreach cell [get_fanout -from [get_pins [$root getName]/[[[$root getFirstOutput] getMTerm] getName]] -flat -only_cells] {
    set inst [sta::sta_to_db_inst $cell]
    lassign [$inst getLocation] x y
    if {[string match clkbuf_* [$inst getName]] && ![dict exists $gated [$inst getName]]
        && hypot($x - $divider_x, $y - $divider_y) <= $divider_tap_reach * $dbu} {
      lappend taps $inst
    }
  }

  # the divider's scan load is clocked from a leaf, later than the divider will be, and a clock net takes no hold cells
  set scan_loads {}
  foreach iterm [[[$divider findITerm Q] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend scan_loads [[$iterm getInst] getName]/SCD
    }
  }
  if {$scan_loads ne {}} {
    insert_buffer -buffer_cell $divider_scan_delay -load_pins [get_pins $scan_loads] \
      -location [list [expr {$divider_x / $dbu}] [expr {$divider_y / $dbu}]]
  }

  # a buffer of its own beside the divider, so that a tap on a long trunk keeps a sharp edge at its clock pin
  insert_buffer -buffer_cell $divider_clock_buffer -load_pins [get_pins [$divider getName]/CLK] \
    -location [list [expr {$divider_x / $dbu}] [expr {$divider_y / $dbu}]]
  set clock_pin [[[[$clock_pin getNet] getFirstOutput] getInst] findITerm A]

  foreach pass {1 2} {
    estimate_parasitics -placement
    set offset [expr {[mean [dict values [sink_arrivals $clock slow]]] - [mean [dict values [sink_arrivals $master slow]]]}]
    set driver [[$clock_pin getNet] getFirstOutput]
    set wanted [expr {[pin_arrival [[$driver getInst] getName]/[[$driver getMTerm] getName] $master slow] - $offset}]
    set best {}
    foreach inst $taps {
      set output [$inst getFirstOutput]
      set net [$output getNet]
      if {$net eq "NULL" || ([$net getITermCount] >= $cts_cluster_size && $net ne [$clock_pin getNet])} {
        continue
      }
      set arrival [pin_arrival [$inst getName]/[[$output getMTerm] getName] $master slow]
      if {$arrival eq ""} {
        continue
      }
      set miss [expr {abs($arrival - $wanted)}]
      if {$best eq {} || $miss < [lindex $best 0]} {
        set best [list $miss $net $arrival]
      }
    }
    if {$best eq {}} {
      error "$clock: no tap on the tree of $master within $divider_tap_reach um of the divider"
    }
    lassign $best miss net arrival
    puts [format "%s, pass %d: the clocks are %.3f ns apart, divider %s goes to %s (%.3f ns, %.3f ns wanted)" \
      $clock $pass $offset [$divider getName] [$net getName] $arrival $wanted]
    $clock_pin disconnect
    $clock_pin connect $net
  }
}

# port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
read_modes $repair_corners
estimate_parasitics -placement

# shift clock
if {$scan_clock ne ""} {
  source flow/shift_clock.tcl
  set muxes [scan_muxes $scan_clock]
  for {set round 1} {$round <= $shift_balance_rounds} {incr round} {
    lassign [shift_step $muxes $scan_clock shift_slow $shift_delay_cell $shift_delay_step $shift_balance_tolerance] \
      means added removed
    if {$added + $removed == 0} {
      break
    }
    estimate_parasitics -placement
  }
  if {$round > $shift_balance_rounds} {
    error "the trees under $scan_clock are still apart after $shift_balance_rounds rounds"
  }
  set figures {}
  dict for {mux mean} $means {
    lappend figures shift_arrival_${mux}_ns [format %.3f $mean]
  }
  write_figures $report_dir/cts_shift_clock.txt $figures
}

# repair in both modes at both corners
repair_design_scan_free
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

save_stage cts

estimate_parasitics -placement
stage_figures cts $repair_corners $clocks
