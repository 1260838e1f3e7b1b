source flow/common.tcl
source flow/figures.tcl

# the routed lane of release 1.2 in, the ECO's database out
set start_dir $build_dir
set build_dir $::env(ECO_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir
source $::env(ECO_CELLS)

read_corners $repair_corners
read_db $start_dir/final.odb
set ::clock_tree_built 1
read_modes $repair_corners
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
lassign [split $signal_layers -] bottom_layer top_layer
file delete $report_dir/eco_drc.rpt

proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]]
  }
  return $pins
}

proc instance_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]]
  }
  return $places
}

# the pin PIN of the register whose output net is REGISTER
proc register_pin {register pin} {
  set net [[ord::get_db_block] findNet $register]
  if {$net eq "NULL"} {
    error "no register output net $register"
  }
  set drivers [lmap iterm [$net getITerms] {expr {[$iterm getIoType] eq "OUTPUT" ? $iterm : [continue]}}]
  if {[llength $drivers] != 1} {
    error "net $register has [llength $drivers] drivers"
  }
  set iterm [[[lindex $drivers 0] getInst] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "the register driving $register has no pin $pin"
  }
  return $iterm
}

proc instance_pin {name pin} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "instance $name has no pin $pin"
  }
  return $iterm
}

proc pin_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not connected"
  }
  return $net
}

set before_nets [net_pins]
set before_places [instance_places]
read_extracted function_eco_start
global_route -start_incremental

# where the new logic joins the window selector
# Inputs are read at the pins that carry them in release 1.2, and each output
# takes over the D pin of the register whose old next state is its input.
set window u_window
set inputs [dict create]
set outputs [dict create]
for {set bit 0} {$bit < 12} {incr bit} {
  dict set inputs "age\[$bit\]" [pin_net [register_pin "$window.age\[$bit\]" Q]]
}
for {set bit 0} {$bit < 2} {incr bit} {
  dict set inputs "phase\[$bit\]" [pin_net [register_pin "u_sampler.phase\[$bit\]" Q]]
}
dict set inputs age_previous [pin_net [register_pin "$window.age_previous" Q]]
dict set inputs check_absent [pin_net [register_pin "$window.g_entry\[0\].absent" D]]
dict set inputs stream_fresh [pin_net [register_pin "$window.start_fresh" D]]
dict set inputs renumber [pin_net [register_pin "$window.start_previous" D]]
for {set entry 0} {$entry < 8} {incr entry} {
  set prefix "$window.g_entry\[$entry\]"
  dict set inputs "setup_enable\[$entry\]" [pin_net [instance_pin "$prefix.u_setup_gate.u_cell" GATE]]
  dict set inputs "state_low_next\[$entry\]" [pin_net [register_pin "$prefix.state\[0\]" D]]
  dict set inputs "previous_next\[$entry\]" [pin_net [register_pin "$prefix.previous" D]]
  foreach {port register} [list \
      state_high "$prefix.state\[1\]" \
      late "$prefix.late" \
      in_range "$window.stage_in_range\[$entry\]" \
      past "$window.stage_past\[$entry\]"] {
    set d_pin [register_pin $register D]
    dict set inputs "${port}_next\[$entry\]" [pin_net $d_pin]
    dict set outputs "${port}_patched\[$entry\]" $d_pin
  }
}
for {set entry 0} {$entry < 8} {incr entry} {
  foreach port {in_range past} {
    dict set inputs "$port\[$entry\]" [dict get $inputs "${port}_next\[$entry\]"]
    dict unset inputs "${port}_next\[$entry\]"
  }
}

# every port of the new logic is joined, and nothing else
foreach port $eco_ports {
  lassign $port direction name
  if {$direction eq "input" && ![dict exists $inputs $name]} {
    error "ECO input $name is found nowhere in the lane"
  }
  if {$direction eq "output" && ![dict exists $outputs $name]} {
    error "ECO output $name has no register to drive"
  }
}
if {[dict size $inputs] + [dict size $outputs] != [llength $eco_ports]} {
  error "ECO ports and lane pins do not match: [dict size $inputs] inputs and [dict size $outputs] outputs found for [llength $eco_ports] ports"
}

# new cells and nets
set new_insts {}
set net_of [dict create]
dict for {name net} $inputs {
  dict set net_of $name $net
}
dict for {name d_pin} $outputs {
  set net [odb::dbNet_create $block "eco_window_$name"]
  $d_pin disconnect
  $d_pin connect $net
  dict set net_of $name $net
}
foreach cell $eco_instances {
  lassign $cell master_name name pins
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  set inst [odb::dbInst_create $block $master "eco_window_$name"]
  lappend new_insts $inst
  foreach {pin net_name} $pins {
    if {![dict exists $net_of $net_name]} {
      dict set net_of $net_name [odb::dbNet_create $block "eco_window_$net_name"]
    }
    [$inst findITerm $pin] connect [dict get $net_of $net_name]
  }
}
puts "ECO logic: [llength $new_insts] cells, [dict size $inputs] inputs and [dict size $outputs] register D pins joined"

# placement
# Each new cell starts at the mean of the placed pins that it joins, over a few
# passes for cells that join only new cells, and the legalizer then takes it to
# the nearest free sites. Only filler cells give way.
proc place_near_pins {insts} {
  for {set pass 0} {$pass < 4} {incr pass} {
    foreach inst $insts {
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
          continue
        }
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          if {$other_inst eq $inst || [$other_inst getPlacementStatus] eq "NONE"} {
            continue
          }
          lassign [$other_inst getOrigin] x y
          lappend xs $x
          lappend ys $y
        }
      }
      if {$xs ne {}} {
        $inst setLocation [expr {round([mean $xs])}] [expr {round([mean $ys])}]
        $inst setPlacementStatus PLACED
      }
    }
  }
}

proc legalize_new {insts} {
  set held {}
  set new [dict create]
  foreach inst $insts {
    dict set new [$inst getName] 1
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $new [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

remove_fillers
place_near_pins $new_insts
foreach inst $new_insts {
  if {[$inst getPlacementStatus] eq "NONE"} {
    error "ECO cell [$inst getName] joins no placed cell"
  }
}
legalize_new $new_insts
global_connect

# slew, setup and hold of the new paths
# The cells of release 1.2 are held, so that repair can only size the new
# cells and add buffers on the new nets.
set_dont_touch [get_cells *]
unset_dont_touch [get_cells eco_window_*]
repair_design_scan_free
# the new gates sit at the end of the stream match, the lane's longest path, so they are sized to give back
# what they take from it
set function_eco_setup_margin 0.35
repair_timing -setup -setup_margin $function_eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
unset_dont_touch [get_cells *]
set repair_insts {}
foreach inst [$block getInsts] {
  if {![dict exists $before_places [$inst getName]] && [lsearch -exact $new_insts $inst] < 0} {
    lappend repair_insts $inst
  }
}
legalize_new [concat $new_insts $repair_insts]
global_connect

# routing of the nets whose pins changed
set rerouted {}
dict for {name pins} [net_pins] {
  if {[dict exists $before_nets $name] && [dict get $before_nets $name] eq $pins} {
    continue
  }
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend rerouted $name
}
global_route -end_incremental
detailed_route -output_drc $report_dir/eco_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer

# fill and the start cells' places
filler_placement $fill_cells
global_connect
check_placement -verbose
set moved {}
set removed {}
set after_places [instance_places]
dict for {name place} $before_places {
  if {![dict exists $after_places $name]} {
    lappend removed $name
  } elseif {[dict get $after_places $name] ne $place} {
    lappend moved $name
  }
}
set added [lmap name [dict keys $after_places] {expr {[dict exists $before_places $name] ? [continue] : $name}}]
# filler cells take their names from their sites, so a filler whose gap a new cell took may come back
# under its old name as another size
set removed_logic [lsearch -all -inline -not -glob $removed FILLER_*]
set moved_logic [lsearch -all -inline -not -glob $moved FILLER_*]
set added_logic [lsearch -all -inline -not -glob $added FILLER_*]
if {$moved_logic ne {} || $removed_logic ne {}} {
  error "start cells moved ([llength $moved_logic]: [lrange $moved_logic 0 9]) or removed ([llength $removed_logic]: [lrange $removed_logic 0 9])"
}

save_stage final
write_verilog $build_dir/final.v

# gds
set cell_gds [list $platform_dir/gds/sg13g2_stdcell.gds]
set macro_lefs {}
foreach master $macros {
  lappend cell_gds $kit_dir/sg13g2_sram/gds/$master.gds
  lappend macro_lefs $kit_dir/sg13g2_sram/lef/$master.lef
}
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
puts [exec $python flow/merge_gds.py $build_dir/final.def $build_dir/final.gds $platform_dir/sg13g2.lyt \
  --lef $tech_lef $cell_lef {*}$macro_lefs --gds {*}$cell_gds 2>@1]

# checks of the routed wires
drt::check_drc -output_file $report_dir/final_drc.rpt
set antenna_violations [check_antennas -report_file $report_dir/final_antenna.rpt]

write_figures $report_dir/function_eco_changes.txt [list \
  logic_cells_added [llength $added_logic] \
  eco_logic_cells [llength $new_insts] \
  repair_cells [llength $repair_insts] \
  fill_cells_added [expr {[llength $added] - [llength $added_logic]}] \
  fill_cells_removed [expr {[llength $removed] - [llength $removed_logic]}] \
  fill_cells_changed [llength $moved] \
  start_cells_moved [llength $moved] \
  nets_rerouted [llength $rerouted]]
set channel [open $report_dir/function_eco_nets.txt w]
puts $channel [join [lsort $rerouted] \n]
close $channel

read_extracted final
write_figures $report_dir/final_checks.txt [list drc_violations [violations $report_dir/final_drc.rpt] \
  antenna_violations $antenna_violations \
  fill_cells [llength [get_cells -quiet -filter "ref_name =~ sg13g2_fill_*" *]]]
stage_figures final $repair_corners $clocks
