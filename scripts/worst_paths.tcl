source flow/common.tcl

set mode $::env(MODE)
set corner $::env(CORNER)
set reports [expr {[info exists ::env(REPORTS)] ? $::env(REPORTS) : "build/reports"}]
set count [expr {[info exists ::env(PATHS)] ? $::env(PATHS) : 10}]
file mkdir $reports

# the corner's own wires where the final stage scales them, else the nominal extraction
set parasitics $build_dir/final_$corner.spef
if {![file exists $parasitics]} {
  set parasitics $build_dir/final.spef
}
foreach file [list $build_dir/final.odb $parasitics constraints/${level}_$mode.sdc] {
  if {![file exists $file]} {
    error "no $file"
  }
}
read_views $corner
read_db $build_dir/final.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# parasitics before and after the constraints, so that the mean clock arrival and the port loads see them
read_spef $parasitics
set ::clock_tree_built 1
read_sdc constraints/${level}_$mode.sdc
read_spef $parasitics

# setup at the slow corner only
set checks [expr {$corner eq "slow" ? {max min} : {min}}]

# the corridor under the derandomizers, between the lanes' north edge and the SRAMs
set corridor {}
set derands [lmap inst [$block getInsts] {expr {[string match u_derand.*u_macro [$inst getName]] ? $inst : [continue]}}]
set lanes [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "hre_lane" ? $inst : [continue]}}]
if {$derands ne {} && $lanes ne {}} {
  set x0 [tcl::mathfunc::min {*}[lmap inst $derands {[$inst getBBox] xMin}]]
  set y1 [tcl::mathfunc::min {*}[lmap inst $derands {[$inst getBBox] yMin}]]
  set y0 [tcl::mathfunc::max {*}[lmap inst $lanes {[$inst getBBox] yMax}]]
  set x1 [[$block getCoreArea] xMax]
  set corridor [list $x0 $y0 $x1 $y1]
}

proc um {value} {
  format %.1f [expr {$value / double($::dbu)}]
}

proc in_corridor {x y} {
  if {$::corridor eq {}} {
    return 0
  }
  lassign $::corridor x0 y0 x1 y1
  expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}
}

# centre of a cell, or of the pin itself on a port, an SRAM or a lane
proc pin_place {pin} {
  if {[$pin is_top_level_port]} {
    set bterm [$::block findBTerm [get_full_name $pin]]
    if {$bterm eq "NULL"} {
      error "no port [get_full_name $pin] in the database"
    }
    set box [$bterm getBBox]
  } else {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
      set box [[$inst findITerm [get_property $pin lib_pin_name]] getBBox]
    }
  }
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc pin_net {pin} {
  if {[$pin is_top_level_port]} {
    return [[$::block findBTerm [get_full_name $pin]] getNet]
  }
  set iterm [[sta::sta_to_db_inst [$pin instance]] findITerm [get_property $pin lib_pin_name]]
  if {$iterm eq "NULL"} {
    return NULL
  }
  $iterm getNet
}

proc pin_master {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  [[sta::sta_to_db_inst [$pin instance]] getMaster] getName
}

# the figures of one path from its report
proc read_report {text} {
  set facts [dict create launch_clock "" capture_clock "" launch "" capture "" cell 0.0 wire 0.0 fanout 0 lines 0 \
    stage {"" 0.0 0.0 ""}]
  set head [string range $text 0 [string first "Path Group:" $text]]
  set at [string first "Endpoint:" $head]
  if {$at < 0} {
    error "no end point in the report:\n$text"
  }
  # a falling-edge register is clocked by the inverted clock, marked with a quote
  if {[regexp {clocked by ([^)\s']+)} [string range $head 0 $at] -> clock]} {
    dict set facts launch_clock $clock
  }
  if {[regexp {clock(?:ed by)? ([^)\s']+)'?\)} [string range $head $at end] -> clock]} {
    dict set facts capture_clock $clock
  }
  set section head
  foreach line [split $text \n] {
    if {$section eq "head"} {
      if {[regexp {^-+$} $line]} {
        set section launch
      }
    } elseif {[regexp {data arrival time} $line]} {
      set section capture
    } elseif {[regexp {(-?\d+\.\d+)\s+-?\d+\.\d+\s+clock network delay} $line -> delay]} {
      dict set facts $section $delay
    } elseif {$section ne "launch"} {
      continue
    } elseif {[regexp {(-?\d+\.\d+)\s+-?\d+\.\d+\s+[\^v]\s+\S+\s+\([^)]+\)\s*$} $line -> delay]} {
      # drivers carry a fanout, loads only their wire
      dict incr facts lines
      if {[regexp {^\s*(\d+)\s+(\d+\.\d+)\s+\d+\.\d+\s+-?\d+\.\d+\s+-?\d+\.\d+\s+[\^v]\s+(\S+)\s+\(([^)]+)\)} $line -> fanout cap pin cell]} {
        dict set facts cell [expr {[dict get $facts cell] + $delay}]
        dict set facts fanout [expr {max([dict get $facts fanout], $fanout)}]
        if {$delay > [lindex [dict get $facts stage] 1]} {
          dict set facts stage [list $pin $delay $cap $cell]
        }
      } else {
        dict set facts wire [expr {[dict get $facts wire] + $delay}]
      }
    } elseif {[string trim $line] ne "" &&
              ![regexp {\s(clock \S+ \((rise|fall) edge\)|clock source latency|input external delay)$} $line]} {
      error "cannot read the line '$line' of the path report:\n$text"
    }
  }
  if {[dict get $facts lines] == 0 || $section ne "capture"} {
    error "cannot read the path report:\n$text"
  }
  return $facts
}

proc class_of {start end launch_clock capture_clock} {
  set tags {}
  if {$launch_clock ne "" && $capture_clock ne "" && $launch_clock ne $capture_clock} {
    lappend tags crossing
  }
  if {[$start is_top_level_port] || [$end is_top_level_port]} {
    lappend tags port
  }
  if {[string match RM_* [pin_master $start]] || [string match RM_* [pin_master $end]]} {
    lappend tags SRAM
  }
  if {[pin_master $start] eq "hre_lane"} {
    lappend tags "lane to top"
  }
  if {[pin_master $end] eq "hre_lane"} {
    lappend tags "top to lane"
  }
  if {$tags eq {}} {
    lappend tags internal
  }
  join $tags +
}

# sets the format of the path reports below
report_checks -path_delay max -group_path_count 1 -format full -fields {fanout capacitance slew input_pins} -digits 3 \
  > /dev/null

set summary [open $reports/${level}_paths_${mode}_$corner.txt w]
set paths_file [open $reports/${level}_paths_${mode}_$corner.rpt w]
proc say {text} {
  puts $text
  puts $::summary $text
}
say "$level final, $mode mode, $corner corner, database written [clock format [file mtime $build_dir/final.odb] -format {%Y-%m-%d %H:%M} -gmt 1] UTC, wires $parasitics"
if {$corridor ne {}} {
  say "corridor x [um [lindex $corridor 0]] to [um [lindex $corridor 2]] um, y [um [lindex $corridor 1]] to [um [lindex $corridor 3]] um"
}

foreach delay $checks {
  set kind [expr {$delay eq "max" ? "setup" : "hold"}]
  # antenna diodes on the strip nets end the strips' path delays too; they are passed over and counted
  set found [find_timing_paths -path_delay $delay -group_path_count 1000 -endpoint_path_count 1]
  set ranked {}
  set diodes 0
  foreach entry [lsort -real -index 0 [lmap path $found {list [$path slack] $path}]] {
    if {[llength $ranked] == $count} {
      break
    }
    set end [[lindex $entry 1] pin]
    if {[string match sg13g2_antenna* [pin_master $end]]} {
      incr diodes
      continue
    }
    lappend ranked $entry
  }
  if {$ranked eq {}} {
    error "no $kind path in $mode mode at the $corner corner"
  }
  say ""
  say "$kind, $count worst end points ($diodes end points at antenna diodes passed over)"
  say [format "%-3s %7s %-9s %-22s %-48s %-48s %15s %15s %7s %7s %7s %4s %6s %6s %6s %6s %6s %5s" \
    rank slack check class start end start_xy end_xy span wire longest fo cell wire_d launch captur skew in_cor]
  set rank 0
  foreach entry $ranked {
    set path [lindex $entry 1]
    incr rank
    with_output_to_variable text { sta::report_path_end $path }
    puts $paths_file "$kind $rank\n$text"
    set facts [read_report $text]

    # the data pins, from the launching pin to the end
    set points [lmap point [$path points] {$point pin}]
    set start [lindex $points 0]
    set end [lindex $points end]
    lassign [pin_place $start] start_x start_y
    lassign [pin_place $end] end_x end_y
    set span [expr {abs($end_x - $start_x) + abs($end_y - $start_y)}]
    set wire 0
    set longest 0
    set inside 0
    set cells 0
    set xs {}
    set ys {}
    foreach pin $points {
      if {![$pin is_top_level_port]} {
        incr cells
        lassign [pin_place $pin] x y
        incr inside [in_corridor $x $y]
        lappend xs $x
        lappend ys $y
      }
      if {![$pin is_driver]} {
        continue
      }
      set net [pin_net $pin]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        set length [[$net getWire] getLength]
        incr wire $length
        set longest [expr {max($longest, $length)}]
      }
    }
    set launch [dict get $facts launch]
    set capture [dict get $facts capture]
    set skew [expr {$launch ne "" && $capture ne "" ? [format %.3f [expr {$capture - $launch}]] : "-"}]
    set class [class_of $start $end [dict get $facts launch_clock] [dict get $facts capture_clock]]
    say [format "%-3d %7.3f %-9s %-22s %-48s %-48s %15s %15s %7s %7s %7s %4d %6.3f %6.3f %6s %6s %6s %5s" \
      $rank [expr {[$path slack] * 1e9}] [$path check_role] $class [get_full_name $start] [get_full_name $end] \
      [um $start_x],[um $start_y] [um $end_x],[um $end_y] [um $span] [um $wire] [um $longest] [dict get $facts fanout] \
      [dict get $facts cell] [dict get $facts wire] [expr {$launch eq "" ? "-" : $launch}] \
      [expr {$capture eq "" ? "-" : $capture}] $skew [expr {$corridor eq {} ? "-" : "$inside/$cells"}]]

    # the slowest stage, its load and where its net runs
    lassign [dict get $facts stage] name stage_delay cap cell
    set at [lsearch -exact [lmap pin $points {get_full_name $pin}] $name]
    if {$at < 0} {
      error "the report names $name, which is not among the pins of the path"
    }
    set driver [lindex $points $at]
    set net [pin_net $driver]
    set length [expr {$net ne "NULL" && [$net getWire] ne "NULL" ? [um [[$net getWire] getLength]] : "-"}]
    lassign [pin_place $driver] x y
    set load [lindex $points [expr {min($at + 1, [llength $points] - 1)}]]
    lassign [pin_place $load] load_x load_y
    say [format "    slowest stage %s (%s) %.3f ns, %.3f pF, net %s um from %s,%s to %s,%s" $name $cell $stage_delay $cap \
      $length [um $x] [um $y] [um $load_x] [um $load_y]]
    if {$xs ne {}} {
      say [format "    cells within x %s to %s um, y %s to %s um" [um [tcl::mathfunc::min {*}$xs]] [um [tcl::mathfunc::max {*}$xs]] \
        [um [tcl::mathfunc::min {*}$ys]] [um [tcl::mathfunc::max {*}$ys]]]
    }
  }
}
close $paths_file
say ""
say "span: start to end, x plus y; wire: routed length of the data nets; fo: largest fanout; cell and wire_d: delays in ns"
say "launch and captur: clock network delay in the report, to the registers or a port's reference register"
say "skew: capture less launch; in_cor: cells of the path in the corridor"
close $summary
