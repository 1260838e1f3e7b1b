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

# first sampling stages
# they leave the tree here and get a branch of their own after it, so that no leaf mixes them with other
# registers; the inverters that clocked the falling-edge stages go with them
if {[info exists sampler_clock_group]} {
  set sampler_strips [sampler_first_stages $south_pins]
  set old_inverters {}
  foreach strip $sampler_strips {
    lassign $strip name x rising falling
    lappend old_inverters [[[$falling findITerm CLK] getNet] getFirstOutput]
    [$rising findITerm CLK] disconnect
    [$falling findITerm CLK] disconnect
  }
  foreach output [lsort -unique $old_inverters] {
    set net [$output getNet]
    if {[$net getITermCount] == 1} {
      set inverter [$output getInst]
      puts "[$inverter getName] removed with the falling-edge first stages"
      odb::dbInst_destroy $inverter
      odb::dbNet_destroy $net
    }
  }
}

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

# sampler branch
# a root and branch buffers, then for each group of strips one leaf buffer for the rising-edge stages and, on the
# same branch net, an inverter and an equal leaf buffer for the falling-edge stages. The inverter's delay makes up
# for the falling edge's lead through the tree. The root is tapped where the branch's stages meet the latest of
# the tree's other sinks, which leaves the tree's spread as it is and gives the falling-edge stages, whose
# recovery from the reset has half a cycle, the most time.
if {[info exists sampler_clock_group]} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set leaf_y [expr {[$core yMin] + round([llength $sampler_columns] * $row_height * $dbu)}]
  set branch_y [expr {$leaf_y + round($row_height * $dbu)}]
  set cells [dict create {*}$sampler_clock_cells]

  proc new_clock_cell {name master x y} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {round($x)}] $y
    $inst setPlacementStatus PLACED
    # a net of the instance's name would be read back as the instance from the netlist and the parasitics
    set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
    $net setSigType CLOCK
    [$inst getFirstOutput] connect $net
    return $inst
  }

  set groups {}
  for {set i 0} {$i < [llength $sampler_strips]} {incr i $sampler_clock_group} {
    lappend groups [lrange $sampler_strips $i [expr {$i + $sampler_clock_group - 1}]]
  }
  set leaves {}
  set index 0
  foreach group $groups {
    set x [mean [lmap strip $group {lindex $strip 1}]]
    set rising_leaf [new_clock_cell sampler_clock_rising_$index [lindex $sampler_leaves 0] $x $leaf_y]
    set inverter [new_clock_cell sampler_clock_inverting_$index [lindex $sampler_inverters 0] $x $leaf_y]
    set falling_leaf [new_clock_cell sampler_clock_falling_$index [lindex $sampler_leaves 0] $x $leaf_y]
    [$falling_leaf findITerm A] connect [[$inverter getFirstOutput] getNet]
    foreach strip $group {
      [[lindex $strip 2] findITerm CLK] connect [[$rising_leaf getFirstOutput] getNet]
      [[lindex $strip 3] findITerm CLK] connect [[$falling_leaf getFirstOutput] getNet]
    }
    lappend leaves [list $x $rising_leaf $inverter $falling_leaf]
    incr index
  }

  set per_branch [expr {$cts_cluster_size / 2}]
  set branches {}
  for {set i 0} {$i < [llength $leaves]} {incr i $per_branch} {
    set members [lrange $leaves $i [expr {$i + $per_branch - 1}]]
    set branch [new_clock_cell sampler_clock_branch_[llength $branches] [dict get $cells branch] \
      [mean [lmap leaf $members {lindex $leaf 0}]] $branch_y]
    foreach leaf $members {
      foreach inst [lrange $leaf 1 2] {
        [$inst findITerm A] connect [[$branch getFirstOutput] getNet]
      }
    }
    lappend branches $branch
  }
  set root [new_clock_cell sampler_clock_root [dict get $cells root] [mean [lmap leaf $leaves {lindex $leaf 0}]] $branch_y]
  foreach branch $branches {
    [$branch findITerm A] connect [[$root getFirstOutput] getNet]
  }
  set root_pin [$root findITerm A]
  $root_pin connect [[$block findBTerm clk_lhc] getNet]

  # arrival of the rise at the first stages, each from its own edge
  set period [sta::time_sta_ui [[lindex [get_clocks clk_lhc] 0] period]]
  proc stage_arrivals {strips} {
    global period
    set rising {}
    set falling {}
    foreach strip $strips {
      lappend rising [pin_arrival [[lindex $strip 2] getName]/CLK clk_lhc slow ^]
      lappend falling [expr {[pin_arrival [[lindex $strip 3] getName]/CLK clk_lhc slow v] - $period / 2}]
    }
    list [mean $rising] [mean $falling]
  }

  set sampler_stages [dict create]
  foreach strip $sampler_strips {
    foreach inst [lrange $strip 2 3] {
      dict set sampler_stages [get_full_name [get_pins [$inst getName]/CLK]] 1
    }
  }
  lassign [$root getLocation] root_x root_y

  # the tap nearest the arrival that puts the branch's stages at the latest of the tree's other sinks
  proc tap_sampler_branch {pass} {
    global block root_pin root_x root_y sampler_strips sampler_stages gated sampler_tap_reach cts_cluster_size dbu
    estimate_parasitics -placement
    set others {}
    dict for {pin arrival} [sink_arrivals clk_lhc slow] {
      if {![dict exists $sampler_stages $pin]} {
        lappend others $arrival
      }
    }
    set driver [[$root_pin getNet] getFirstOutput]
    set start [expr {$driver eq "NULL" ? 0.0 : [pin_arrival [[$driver getInst] getName]/[[$driver getMTerm] getName] clk_lhc slow]}]
    set branch_delay [expr {[mean [stage_arrivals $sampler_strips]] - $start}]
    set wanted [expr {[tcl::mathfunc::max {*}$others] - $branch_delay}]
    set best {}
    foreach inst [$block getInsts] {
      if {![string match clkbuf_* [$inst getName]] || [dict exists $gated [$inst getName]]} {
        continue
      }
      lassign [$inst getLocation] x y
      set output [$inst getFirstOutput]
      set net [$output getNet]
      if {$net eq "NULL" || hypot($x - $root_x, $y - $root_y) > $sampler_tap_reach * $dbu
          || ([$net getITermCount] >= $cts_cluster_size && $net ne [$root_pin getNet])} {
        continue
      }
      set arrival [pin_arrival [$inst getName]/[[$output getMTerm] getName] clk_lhc slow]
      if {$arrival eq ""} {
        continue
      }
      set miss [expr {abs($arrival - $wanted)}]
      if {$best eq {} || $miss < [lindex $best 0]} {
        set best [list $miss $net $arrival]
      }
    }
    if {$best eq {}} {
      error "no tap on the tree within $sampler_tap_reach um of the sampler branch"
    }
    lassign $best miss net arrival
    puts [format "sampler branch, pass %d: %.3f ns deep, the other sinks at %.3f to %.3f ns, tapped at %s (%.3f ns, %.3f ns wanted)" \
      $pass $branch_delay [tcl::mathfunc::min {*}$others] [tcl::mathfunc::max {*}$others] [$net getName] $arrival $wanted]
    $root_pin disconnect
    $root_pin connect $net
  }

  # the tap, then the leaf buffer and the falling side's inverter whose edges meet best, then the tap again for
  # the leaves' own delay
  tap_sampler_branch 1
  tap_sampler_branch 2
  set best {}
  foreach leaf_master $sampler_leaves {
    foreach inverter_master $sampler_inverters {
      foreach leaf $leaves {
        lassign $leaf x rising_leaf inverter falling_leaf
        $rising_leaf swapMaster [[ord::get_db] findMaster $leaf_master]
        $falling_leaf swapMaster [[ord::get_db] findMaster $leaf_master]
        $inverter swapMaster [[ord::get_db] findMaster $inverter_master]
      }
      estimate_parasitics -placement
      lassign [stage_arrivals $sampler_strips] rising falling
      puts [format "sampler leaves: %s, inverter %s, the rising-edge stages %.3f ns after the falling-edge ones" \
        $leaf_master $inverter_master [expr {$rising - $falling}]]
      if {$best eq {} || abs($rising - $falling) < [lindex $best 0]} {
        set best [list [expr {abs($rising - $falling)}] $leaf_master $inverter_master]
      }
    }
  }
  foreach leaf $leaves {
    lassign $leaf x rising_leaf inverter falling_leaf
    $rising_leaf swapMaster [[ord::get_db] findMaster [lindex $best 1]]
    $falling_leaf swapMaster [[ord::get_db] findMaster [lindex $best 1]]
    $inverter swapMaster [[ord::get_db] findMaster [lindex $best 2]]
  }
  tap_sampler_branch 3
  detailed_placement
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
set_repair_margins
repair_timing -setup -setup_margin $setup_margin
unset_repair_margins
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

save_stage cts

estimate_parasitics -placement
stage_figures cts $repair_corners $clocks
