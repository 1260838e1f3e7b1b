set level $::env(LEVEL)
set build_dir build/$level
set report_dir $build_dir/reports
file mkdir $report_dir

set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
# the flow platform's technology and cell views, which sign-off reads the layout with
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef

source flow/corners.tcl

source flow/$level.tcl

set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set_thread_count $threads

# kept out of repair: the clock gates are instantiated by hand, the others serve other uses
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

proc read_views {corner} {
  global kit_dir tech_lef cell_lef cell_corner sram_corner macros partitions
  read_lef $tech_lef
  read_lef $cell_lef
  foreach master $macros {
    read_lef $kit_dir/sg13g2_sram/lef/$master.lef
  }
  foreach block $partitions {
    read_lef build/$block/$block.lef
  }
  read_liberty $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner($corner).lib
  foreach master $macros {
    read_liberty $kit_dir/sg13g2_sram/lib/${master}_$sram_corner($corner).lib
  }
  foreach block $partitions {
    read_liberty build/$block/${block}_$corner.lib
  }
}

# several corners in one session, for repair at the slow and fast corners together
proc read_corners {corners} {
  global kit_dir tech_lef cell_lef cell_corner sram_corner macros partitions
  define_corners {*}$corners
  read_lef $tech_lef
  read_lef $cell_lef
  foreach master $macros {
    read_lef $kit_dir/sg13g2_sram/lef/$master.lef
  }
  foreach block $partitions {
    read_lef build/$block/$block.lef
  }
  foreach corner $corners {
    read_liberty -corner $corner $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner($corner).lib
    foreach master $macros {
      read_liberty -corner $corner $kit_dir/sg13g2_sram/lib/${master}_$sram_corner($corner).lib
    }
    foreach block $partitions {
      read_liberty -corner $corner build/$block/${block}_$corner.lib
    }
  }
}

# both modes after the tree, each at every corner; the shift scenes are named shift_CORNER
proc read_modes {corners} {
  global level kit_dir cell_corner sram_corner macros partitions
  set_mode func
  set_mode shift
  foreach corner $corners {
    set libraries [list $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner($corner).lib]
    foreach master $macros {
      lappend libraries $kit_dir/sg13g2_sram/lib/${master}_$sram_corner($corner).lib
    }
    foreach block $partitions {
      lappend libraries build/$block/${block}_$corner.lib
    }
    define_scene shift_$corner -mode shift -liberty $libraries
  }
  set_mode func
  read_sdc -mode func constraints/${level}_func.sdc
  read_sdc -mode shift constraints/${level}_shift.sdc
}

# each mode holds the scan controls constant, and repair would leave a held net unbuffered however long it is
proc repair_design_scan_free {args} {
  foreach mode {func shift} {
    set_mode $mode
    unset_case_analysis [get_ports {scan_en scan_mode}]
  }
  set_mode func
  repair_design {*}$args
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
  set_mode shift
  set_case_analysis 1 [get_ports {scan_en scan_mode}]
  set_mode func
}

# setup repair over-constrains some registers by a larger clock uncertainty at their clock pins, which is taken
# off again before any figure is read; the sign-off constraints are those of constraints/
proc set_repair_margins {} {
  if {[info exists ::repair_setup_uncertainty]} {
    foreach {pattern uncertainty} $::repair_setup_uncertainty {
      set_clock_uncertainty -setup $uncertainty [get_pins $pattern/CLK]
    }
  }
}

proc unset_repair_margins {} {
  if {[info exists ::repair_setup_uncertainty]} {
    foreach {pattern uncertainty} $::repair_setup_uncertainty {
      unset_clock_uncertainty -setup [get_pins $pattern/CLK]
    }
  }
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  if {$found eq {}} {
    error "no instance of $master_name in the design"
  }
  return [lsort -command compare_names $found]
}

proc compare_names {a b} {
  string compare [$a getName] [$b getName]
}

proc snap {value grid} {
  expr {round($value / $grid) * $grid}
}

proc snap_up {value grid} {
  expr {ceil($value / $grid - 1e-9) * $grid}
}

proc save_stage {stage} {
  global build_dir
  write_db $build_dir/$stage.odb
  write_def $build_dir/$stage.def
}

proc blocked_area {} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set left 0
    set bottom 0
    set right 0
    set top 0
    if {$halo ne "NULL"} {
      set left [$halo xMin]
      set bottom [$halo yMin]
      set right [$halo xMax]
      set top [$halo yMax]
    }
    lappend boxes [list \
      [expr {max([$box xMin] - $left, [$core xMin])}] [expr {max([$box yMin] - $bottom, [$core yMin])}] \
      [expr {min([$box xMax] + $right, [$core xMax])}] [expr {min([$box yMax] + $top, [$core yMax])}]]
  }
  # union of the boxes on the grid of their edges
  set xs [lsort -integer -unique [concat {*}[lmap box $boxes {list [lindex $box 0] [lindex $box 2]}]]]
  set ys [lsort -integer -unique [concat {*}[lmap box $boxes {list [lindex $box 1] [lindex $box 3]}]]]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set x [lindex $xs $i]
      set y [lindex $ys $j]
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
          set area [expr {$area + ([lindex $xs $i+1] - $x) * double([lindex $ys $j+1] - $y)}]
          break
        }
      }
    }
  }
  return [expr {$area / $dbu / $dbu}]
}

proc cell_area {} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
    }
  }
  return [expr {$area / $dbu / $dbu}]
}

proc write_figures {file figures} {
  set channel [open $file w]
  foreach {key value} $figures {
    puts $channel "$key $value"
    puts [format "%-26s %s" $key $value]
  }
  close $channel
}

# extracted wires, at each corner's factor, for both modes
proc read_extracted {name} {
  global platform_dir build_dir repair_corners rc_factor
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/$name.spef
  foreach corner $repair_corners {
    exec python3 flow/scale_spef.py $build_dir/$name.spef $build_dir/${name}_$corner.spef $rc_factor($corner)
    read_spef -corner $corner $build_dir/${name}_$corner.spef
    read_spef -corner shift_$corner $build_dir/${name}_$corner.spef
  }
}

# the two first sampling stages of every strip pin, found through the pin's buffers: {pin x rising falling};
# the falling-edge stage is the one whose clock comes from an inverter
proc sampler_first_stages {port} {
  set block [ord::get_db_block]
  set found {}
  foreach bterm [$block getBTerms] {
    if {![regexp "^${port}\\\[\[0-9\]+\\\]\$" [$bterm getName]]} {
      continue
    }
    lassign [$bterm getFirstPinLocation] located x y
    set rising {}
    set falling {}
    set todo [list [$bterm getNet]]
    while {$todo ne {}} {
      set todo [lassign $todo net]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master] && [$iterm isInputSignal]} {
          lappend todo [[$inst getFirstOutput] getNet]
        } elseif {[[$iterm getMTerm] getName] eq "D" && [[$inst getMaster] isSequential]} {
          set clock [[$inst findITerm CLK] getNet]
          set driver [expr {$clock eq "NULL" ? "NULL" : [$clock getFirstOutput]}]
          if {$driver ne "NULL" && [string match sg13g2_inv_* [[[$driver getInst] getMaster] getName]]} {
            lappend falling $inst
          } else {
            lappend rising $inst
          }
        }
      }
    }
    if {[llength $rising] != 1 || [llength $falling] != 1} {
      error "[$bterm getName]: [llength $rising] rising-edge and [llength $falling] falling-edge first stages, one each expected"
    }
    lappend found [list [$bterm getName] $x $rising $falling]
  }
  if {$found eq {}} {
    error "no pin $port\[*\] reaches a sampling stage"
  }
  lsort -integer -index 1 $found
}
