source flow/common.tcl

# the database of the design that ships
if {[info exists ::env(LEVEL_DIR)]} {
  set build_dir $::env(LEVEL_DIR)
}

set part $::env(PART)
set handoff_dir $::env(HANDOFF)/$level
set failures 0
set notes {}

proc outcome {view passed detail} {
  puts "[expr {$passed ? "PASS" : "FAIL"}] $::level/$view: $detail"
  if {!$passed} { incr ::failures }
}

proc some {items {count 4}} {
  set shown [join [lrange $items 0 [expr {$count - 1}]] ", "]
  expr {[llength $items] > $count ? "$shown and [expr {[llength $items] - $count}] more" : $shown}
}

proc base_name {port} {
  regsub {\[[0-9]+\]$} $port "" base
  return $base
}

# die, ports and instance count of the final database
proc final_def {} {
  global build_dir
  set facts [dict create units 0 components 0 ports {} supplies {}]
  set channel [open $build_dir/final.def r]
  set in_pins 0
  while {[gets $channel line] >= 0} {
    if {$in_pins} {
      if {[string match "END PINS*" $line]} break
      if {[regexp {^\s+- (\S+) .*\+ USE (\S+)} $line -> name use]} {
        if {$use in {POWER GROUND}} {
          dict set facts supplies $name $use
        } else {
          dict lappend facts ports $name
        }
      }
    } elseif {[regexp {^UNITS DISTANCE MICRONS ([0-9]+)} $line -> units]} {
      dict set facts units $units
    } elseif {[regexp {^DIEAREA \( (-?[0-9]+) (-?[0-9]+) \) \( (-?[0-9]+) (-?[0-9]+) \)} $line -> x0 y0 x1 y1]} {
      dict set facts die [list $x0 $y0 $x1 $y1]
    } elseif {[regexp {^COMPONENTS ([0-9]+)} $line -> count]} {
      dict set facts components $count
    } elseif {[string match "PINS *" $line]} {
      set in_pins 1
    }
  }
  close $channel
  if {![dict exists $facts die] || [dict get $facts units] == 0 || [dict get $facts ports] eq {}} {
    error "$build_dir/final.def gives no die, units or pins"
  }
  return $facts
}

# the views that the level links against, at one corner
proc read_linked_views {corner} {
  global kit_dir tech_lef cell_lef cell_corner sram_corner macros partitions
  read_lef $tech_lef
  read_lef $cell_lef
  foreach master $macros {
    read_lef $kit_dir/sg13g2_sram/lef/$master.lef
  }
  foreach block $partitions {
    read_lef $::env(HANDOFF)/$block/$block.lef
  }
  read_liberty $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner($corner).lib
  foreach master $macros {
    read_liberty $kit_dir/sg13g2_sram/lib/${master}_$sram_corner($corner).lib
  }
  foreach block $partitions {
    read_liberty $::env(HANDOFF)/$block/${block}_$corner.lib
  }
}

proc link_netlist {view} {
  global handoff_dir level
  if {[catch {read_linked_views typ} message]} {
    return "the views to link with could not be read: $message"
  }
  if {[catch {read_verilog $handoff_dir/$view} message]} {
    return "read_verilog refused it: $message"
  }
  if {[catch {link_design $level} message]} {
    return "link_design $level failed: $message"
  }
  return ""
}

# the timer only warns of a name that matches nothing, so every query is made to refuse one
proc strict_queries {} {
  foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
    rename ::$query ::lenient_$query
    proc ::$query {args} [format {each_matched %s $args} $query]
  }
}

proc each_matched {query words} {
  set options {}
  set patterns {}
  set lenient 0
  for {set index 0} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    switch -glob -- $word {
      -quiet {
        set lenient 1
      }
      -of_objects {
        set lenient 1
        lappend options $word [lindex $words [incr index]]
      }
      -filter - -hsc {
        lappend options $word [lindex $words [incr index]]
      }
      -* {
        lappend options $word
      }
      default {
        lappend patterns {*}$word
      }
    }
  }
  if {$lenient || $patterns eq {}} {
    return [::lenient_$query {*}$words]
  }
  set found {}
  foreach pattern $patterns {
    set objects [::lenient_$query {*}$options $pattern]
    if {$objects eq {}} {
      error "$query $pattern matches nothing"
    }
    lappend found {*}$objects
  }
  return $found
}

# the timer's own warnings are kept as notes; any other line that is neither a count nor a listed name
# counts as a gap, so that a report that cannot be read never passes
# a spare flop's clock pin is tied low by a tie cell, so it is an unclocked register by design
proc tied_spare_clock {name} {
  if {![regexp {(^|/)spare_[^/]*/CLK$} $name]} {
    return 0
  }
  set pin [lenient_get_pins -quiet $name]
  if {$pin eq {}} {
    return 0
  }
  foreach driver [lenient_get_pins -quiet -of_objects [lenient_get_nets -quiet -of_objects $pin] -filter "direction == output"] {
    if {[string match sg13g2_tie* [get_property [lenient_get_cells -of_objects $driver] ref_name]]} {
      return 1
    }
  }
  return 0
}

proc warning_count {report} {
  set count 0
  set section {}
  foreach line [split $report "\n"] {
    if {[regexp {^Warning: There (?:is|are) ([0-9]+) (.*)$} $line -> number section]} {
      incr count $number
    } elseif {[string match {*unclocked register/latch pins*} $section] && [tied_spare_clock [string trim $line]]} {
      incr count -1
    } elseif {[regexp {^\[WARNING [^]]+\] (.*)$} $line -> text]} {
      lappend ::notes $text
    } elseif {[string trim $line] ne "" && ![string match " *" $line]} {
      incr count
    }
  }
  return $count
}

set def [final_def]
set dbu [dict get $def units]
lassign [dict get $def die] die_x0 die_y0 die_x1 die_y1
set die_width [expr {($die_x1 - $die_x0) / double($dbu)}]
set die_height [expr {($die_y1 - $die_y0) / double($dbu)}]
set def_ports [lsort [dict get $def ports]]
set def_supplies [dict get $def supplies]

switch $part {
  lef {
    set view $level.lef
    read_lef $tech_lef
    if {[catch {read_lef $handoff_dir/$view} message]} {
      outcome $view 0 "read_lef refused it: $message"
      exit 1
    }
    set tech [ord::get_db_tech]
    set lef_dbu [$tech getDbUnitsPerMicron]

    set masters {}
    foreach library [[ord::get_db] getLibs] {
      lappend masters {*}[$library getMasters]
    }
    if {[llength $masters] != 1 || [[lindex $masters 0] getName] ne $level} {
      outcome $view 0 "[llength $masters] macros ([some [lmap master $masters {$master getName}]]), not one $level"
      exit 1
    }
    set master [lindex $masters 0]
    set width [expr {[$master getWidth] / double($lef_dbu)}]
    set height [expr {[$master getHeight] / double($lef_dbu)}]
    set faults {}
    if {abs($width - $die_width) > 1e-3 || abs($height - $die_height) > 1e-3} {
      lappend faults "size $width x $height um against the die of $die_width x $die_height um"
    }

    # the edge, layer and stretch that the floorplan gives each signal pin
    set expected {}
    switch $level {
      hre_lane {
        foreach {edge names} [list bottom $south_pins top $north_pins] {
          foreach name $names {
            dict set expected $name [list $edge $pin_layer 0 [expr {$edge in {top bottom} ? $die_width : $die_height}]]
          }
        }
      }
      hre_top {
        # the strips lie under their lanes, by the floorplan's own placement
        foreach index {0 1 2 3} {
          dict set expected strip$index [list bottom $pin_layer 0 $die_width]
        }
        foreach region $pin_regions {
          lassign $region edge from to names
          if {$from eq "band"} {
            set from [expr {$die_height - $band_height}]
            set to [expr {$die_height - $core_margin_y}]
          } elseif {$from eq "corridor"} {
            set from [expr {$die_height - $band_height}]
            set to [expr {$from + $corridor_pin_span}]
          } elseif {$edge in {top bottom}} {
            set from [expr {$from * $die_width}]
            set to [expr {$to * $die_width}]
          }
          set layer [expr {$edge in {top bottom} ? $pin_layer : $pin_layer_horizontal}]
          foreach name $names {
            dict set expected $name [list $edge $layer $from $to]
          }
        }
      }
    }

    set lef_ports {}
    set lef_supplies {}
    set sides {}
    set supply_layers {}
    foreach mterm [$master getMTerms] {
      set name [$mterm getName]
      set boxes {}
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend boxes $box
        }
      }
      if {$boxes eq {}} {
        lappend faults "$name has no shape"
        continue
      }
      if {[$mterm getSigType] in {POWER GROUND}} {
        lappend lef_supplies $name
        foreach box $boxes {
          set layer [[$box getTechLayer] getName]
          if {$layer ni $supply_pin_layers} {
            lappend faults "supply pin $name has a shape on $layer"
          }
          dict set supply_layers $layer 1
        }
        if {![dict exists $def_supplies $name] || [dict get $def_supplies $name] ne [$mterm getSigType]} {
          lappend faults "supply pin $name is no [$mterm getSigType] pin of the final database"
        }
        continue
      }
      lappend lef_ports $name
      set base [base_name $name]
      if {![dict exists $expected $base]} {
        lappend faults "$name has no side in the floorplan"
        continue
      }
      lassign [dict get $expected $base] edge layer from to
      foreach box $boxes {
        set x0 [expr {[$box xMin] / double($lef_dbu)}]
        set y0 [expr {[$box yMin] / double($lef_dbu)}]
        set x1 [expr {[$box xMax] / double($lef_dbu)}]
        set y1 [expr {[$box yMax] / double($lef_dbu)}]
        set found [expr {abs($y0) < 1e-3 ? "bottom" : abs($y1 - $height) < 1e-3 ? "top" \
          : abs($x0) < 1e-3 ? "left" : abs($x1 - $width) < 1e-3 ? "right" : "inside"}]
        set along [expr {$edge in {top bottom} ? ($x0 + $x1) / 2 : ($y0 + $y1) / 2}]
        set box_layer [[$box getTechLayer] getName]
        if {$found ne $edge} {
          lappend faults "$name lies on the $found edge, not the $edge"
        } elseif {$box_layer ne $layer} {
          lappend faults "$name is on $box_layer, not $layer"
        } elseif {$along < $from - 1e-3 || $along > $to + 1e-3} {
          lappend faults [format "%s at %.2f um is outside %.2f-%.2f um of the %s edge" $name $along $from $to $edge]
        } else {
          dict incr sides "$edge $layer"
        }
      }
    }
    set missing {}
    foreach port $def_ports {
      if {$port ni $lef_ports} { lappend missing $port }
    }
    foreach port $lef_ports {
      if {$port ni $def_ports} { lappend faults "$port is no port of the final database" }
    }
    if {$missing ne {}} {
      lappend faults "[llength $missing] ports of the final database have no pin, such as [some $missing]"
    }
    if {[lsort $lef_supplies] ne [lsort [dict keys $def_supplies]]} {
      lappend faults "supply pins [some $lef_supplies] against [some [dict keys $def_supplies]] in the final database"
    }

    # every routing layer up to the supply layer is blocked
    set top_level 0
    foreach layer $supply_pin_layers {
      set top_level [expr {max($top_level, [[$tech findLayer $layer] getRoutingLevel])}]
    }
    set blocked {}
    foreach box [$master getObstructions] {
      dict set blocked [[$box getTechLayer] getName] 1
    }
    set unblocked {}
    foreach layer [$tech getLayers] {
      set routing_level [$layer getRoutingLevel]
      if {$routing_level > 0 && $routing_level <= $top_level && ![dict exists $blocked [$layer getName]]} {
        lappend unblocked [$layer getName]
      }
    }
    if {$unblocked ne {}} {
      lappend faults "no obstruction on [join $unblocked {, }]"
    }

    set placed [join [lmap {key count} $sides {format "%d %s" $count $key}] ", "]
    outcome $view [expr {$faults eq {}}] [expr {$faults eq {} \
      ? [format "1 macro %s, %.2f x %.2f um as the die, %d signal pins on the floorplan's edges and stretches (%s),\
supply pins %s on %s, obstructions on %d layers (%s); not checked: antenna values, pin shapes against the GDS" \
        $level $width $height [llength $lef_ports] $placed [join [lsort $lef_supplies] ", "] \
        [join [dict keys $supply_layers] ", "] [dict size $blocked] [join [dict keys $blocked] ", "]] \
      : [some $faults 6]}]
  }

  liberty {
    # all three corners of one mode in one session, so that their delays can be compared
    set mode $::env(MODE)
    set insertion {}
    foreach corner {slow typ fast} {
      set library ${level}_[expr {$mode eq "func" ? $corner : "${mode}_$corner"}]
      set view $library.lib
      set file $handoff_dir/$view
      if {[catch {read_liberty $file} message]} {
        outcome $view 0 "read_liberty refused it: $message"
        continue
      }
      set faults {}
      unset -nocomplain nom_voltage nom_temperature
      set cells [get_lib_cells -quiet $library/*]
      if {[llength $cells] != 1 || [get_name [lindex $cells 0]] ne $level} {
        outcome $view 0 "[llength $cells] cells ([some [lmap cell $cells {get_name $cell}]]), not one $level"
        continue
      }
      set cell [lindex $cells 0]

      set channel [open $file r]
      set text [read $channel]
      close $channel

      # the library's conditions against the kit's name of the corner
      regexp {_([0-9]+)p([0-9]+)V_(m?)([0-9]+)C$} $cell_corner($corner) -> volts decimals minus degrees
      set voltage [expr {double("$volts.$decimals")}]
      set temperature [expr {($minus eq "m" ? -1 : 1) * $degrees}]
      if {![regexp {nom_voltage : ([-0-9.]+)} $text -> nom_voltage] || abs($nom_voltage - $voltage) > 1e-6} {
        lappend faults "nominal voltage [expr {[info exists nom_voltage] ? $nom_voltage : "missing"}], not $voltage"
      }
      if {![regexp {nom_temperature : ([-0-9.]+)} $text -> nom_temperature] || abs($nom_temperature - $temperature) > 1e-6} {
        lappend faults "nominal temperature [expr {[info exists nom_temperature] ? $nom_temperature : "missing"}], not $temperature"
      }

      set pins {}
      foreach pin [get_lib_pins -quiet $library/$level/*] {
        lappend pins [get_name $pin]
      }
      set pins [lsort $pins]
      if {$pins ne $def_ports} {
        set missing {}
        foreach port $def_ports {
          if {$port ni $pins} { lappend missing $port }
        }
        set extra {}
        foreach pin $pins {
          if {$pin ni $def_ports} { lappend extra $pin }
        }
        lappend faults "pins differ from the final database's ports: missing [some $missing], extra [some $extra]"
      }

      # arcs by role and pin, listed in full beside the logs
      set timed {}
      set roles {}
      set tree {}
      set arcs {}
      foreach arc_set [$cell timing_arc_sets] {
        set role [$arc_set role]
        set from [[$arc_set from] name]
        set to [[$arc_set to] name]
        dict incr roles $role
        dict set timed $from 1
        dict set timed $to 1
        dict set arcs $to "$role from $from" 1
        if {$role in {"min clock tree path" "max clock tree path"}} {
          dict set tree $to [lindex $role 0] 1
        }
      }
      set listing {}
      dict for {pin found} $arcs {
        dict lappend listing [join [lsort [dict keys $found]] ", "] $pin
      }
      set channel [open $::env(HANDOFF)/logs/arcs_$library.txt w]
      dict for {found names} $listing {
        puts $channel "[base_name [lindex $names 0]] ([llength $names] pins): $found"
      }
      close $channel

      # each input clock needs both insertion delays; the numbers come from the file, at the first slew
      set clock_pins {}
      foreach pin [get_lib_pins -quiet $library/$level/*] {
        if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} {
          lappend clock_pins [get_name $pin]
        }
      }
      set delays {}
      foreach pin $clock_pins {
        if {![dict exists $tree $pin min] || ![dict exists $tree $pin max]} {
          lappend faults "clock pin $pin lacks a min or max clock tree path"
          continue
        }
        set start [string first "pin(\"$pin\")" $text]
        set end [string first "\n    pin(" $text [expr {$start + 1}]]
        set group [string range $text $start [expr {$end < 0 ? "end" : $end}]]
        set values {min {} max {}}
        foreach {-> side first} [regexp -all -inline \
          {timing_type : (min|max)_clock_tree_path;\s*cell_rise\([^)]*\) \{\s*values\("([-0-9.]+)} $group] {
          dict lappend values $side $first
        }
        if {[dict get $values min] eq {} || [dict get $values max] eq {}} {
          lappend faults "no insertion delay table under $pin"
          continue
        }
        set low [tcl::mathfunc::min {*}[dict get $values min]]
        set high [tcl::mathfunc::max {*}[dict get $values max]]
        dict set insertion $corner $pin $high
        lappend delays [format "%s %.3f-%.3f ns" $pin $low $high]
      }
      if {$clock_pins eq {}} {
        lappend faults "no input clock pin"
      }

      # The func mode holds the scan controls, leaves out the scan data and times no scan clock; the AXI slave
      # takes word addresses, so the two low address bits of each channel reach nothing. In shift the clock
      # muxes take clk_scan, the internal resets are held inactive, and the functional inputs reach only the
      # scan flops' functional data pins, whose checks the mode leaves out.
      set clock [expr {$level eq "hre_top" && $mode eq "shift" ? "clk_scan" : "clk_lhc"}]
      set addresses {s_axi_araddr[0] s_axi_araddr[1] s_axi_awaddr[0] s_axi_awaddr[1]}
      if {$mode eq "func"} {
        set may_be_untimed [concat {scan_en scan_mode scan_in clk_scan} $addresses]
      } elseif {$level eq "hre_top"} {
        set may_be_untimed {clk_lhc clk_ro scan_mode rst_* stop_* coin_* acc_* s_axi_*}
      } else {
        set may_be_untimed {scan_mode}
      }
      set untimed {}
      set unexpected {}
      foreach pin $pins {
        if {[dict exists $timed $pin]} continue
        lappend untimed $pin
        set direction [get_property [get_lib_pins $library/$level/$pin] direction]
        set allowed 0
        foreach pattern $may_be_untimed {
          if {[string match $pattern [base_name $pin]] || $pin eq $pattern} {
            set allowed 1
          }
        }
        if {!$allowed || $direction eq "output"} {
          lappend unexpected $pin
        }
      }
      if {$unexpected ne {}} {
        lappend faults "[llength $unexpected] pins without any arc, such as [some $unexpected]"
      }

      # the arcs that the chip times the forwarded clock and scan with
      set required {}
      if {$level eq "hre_top"} {
        lappend required clk_cfg_out [expr {$mode eq "func" ? {{Reg Clk to Q} clk_lhc} : {combinational clk_scan}}]
      }
      if {$mode eq "shift"} {
        foreach pin $pins {
          switch [base_name $pin] {
            scan_in - scan_en {
              lappend required $pin [list setup $clock] $pin [list hold $clock]
            }
            scan_out {
              lappend required $pin [list {Reg Clk to Q} $clock]
            }
          }
        }
      }
      set missing {}
      foreach {pin arc} $required {
        if {![dict exists $arcs $pin "[lindex $arc 0] from [lindex $arc 1]"]} {
          lappend missing "$pin ([lindex $arc 0] from [lindex $arc 1])"
        }
      }
      if {$missing ne {}} {
        lappend faults "[llength $missing] arcs missing: [some $missing]"
      }
      set shown {}
      foreach name {clk_cfg_out scan_in scan_en scan_out} {
        set members [lsearch -all -inline -regexp $pins "^$name\\M"]
        set found {}
        foreach pin $members {
          if {[dict exists $arcs $pin]} {
            lappend found {*}[dict keys [dict get $arcs $pin]]
          }
        }
        if {$found ne {}} {
          lappend shown "$name ([llength $members] pins): [join [lsort -unique $found] {, }]"
        }
      }

      # a corner's view must not carry the delays of a slower one
      set slower [expr {$corner eq "typ" ? "slow" : $corner eq "fast" ? "typ" : ""}]
      if {$slower ne "" && [dict exists $insertion $slower] && [dict exists $insertion $corner]} {
        dict for {pin delay} [dict get $insertion $corner] {
          if {[dict exists $insertion $slower $pin] && $delay >= [dict get $insertion $slower $pin]} {
            lappend faults [format "%s insertion %.3f ns is not below the %s view's %.3f ns" \
              $pin $delay $slower [dict get $insertion $slower $pin]]
          }
        }
      } elseif {$slower ne ""} {
        lappend faults "no $slower insertion delay to compare with"
      }

      set counted [join [lmap {role count} $roles {format "%d %s" $count $role}] ", "]
      outcome $view [expr {$faults eq {}}] [expr {$faults eq {} \
        ? "cell $level of the $mode mode, [llength $pins] pins, ${nom_voltage} V ${nom_temperature} C, insertion (min-max\
clock tree path at the first slew) [join $delays {, }][expr {$slower eq "" ? "" : ", below the $slower view's"}]; arc sets:\
$counted;[join [lmap item $shown {string cat " " $item ";"}] ""] without arcs: [llength $untimed] pins ([some $untimed 6]); all arcs in\
logs/arcs_$library.txt; not checked here: the delay values, which the chip sessions compare for clk_cfg_out" \
        : [some $faults 6]}]
    }
  }

  chip {
    # the view as a cell of a small chip, one corner a session, timed as the chip's own timing would time it
    set mode $::env(MODE)
    set corner $::env(CORNER)
    set library ${level}_[expr {$mode eq "func" ? $corner : "${mode}_$corner"}]
    set view "$library.lib in a chip"
    set clock [expr {$mode eq "func" ? "clk_lhc" : "clk_scan"}]

    # the flat timing figure of the same mode and corner
    set summary $::env(FLAT)/flat_timing_${mode}_$corner.txt
    set flat {}
    if {[file exists $summary]} {
      set channel [open $summary r]
      regexp -line "^clk_cfg_out rise after $clock, early and late, ns +(\\S+) (\\S+)$" [read $channel] -> flat_early flat_late
      close $channel
    }
    if {![info exists flat_late]} {
      outcome $view 0 "no clk_cfg_out figure in $summary"
      exit 1
    }

    # a register on the forwarded clock, at the master's side of the AXI4-Lite interface, and in shift the
    # tester's registers on the scan ports
    set netlist $::env(HANDOFF)/logs/chip_$mode.v
    set channel [open $netlist w]
    if {$mode eq "func"} {
      puts $channel "module chip (clk_lhc, rst_n);
  input clk_lhc;
  input rst_n;
  wire clk_cfg;
  wire wdata;
  wire \[31:0\] rdata;
  $level u_block (.clk_lhc(clk_lhc), .clk_cfg_out(clk_cfg), .s_axi_wdata({31'b0, wdata}), .s_axi_rdata(rdata));
  sg13g2_dfrbp_1 u_master (.CLK(clk_cfg), .D(rdata\[0\]), .RESET_B(rst_n), .Q(wdata));
endmodule"
    } else {
      puts $channel "module chip (clk_scan, rst_n);
  input clk_scan;
  input rst_n;
  wire clk_cfg;
  wire scan_data;
  wire scan_enable;
  wire \[11:0\] scan_out;
  wire \[31:0\] rdata;
  $level u_block (.clk_scan(clk_scan), .clk_cfg_out(clk_cfg), .scan_mode(1'b1), .scan_en(scan_enable),
    .scan_in({11'b0, scan_data}), .scan_out(scan_out), .s_axi_rdata(rdata));
  sg13g2_dfrbp_1 u_master (.CLK(clk_cfg), .D(rdata\[0\]), .RESET_B(rst_n));
  sg13g2_dfrbp_1 u_tester_data (.CLK(clk_scan), .D(scan_out\[0\]), .RESET_B(rst_n), .Q(scan_data));
  sg13g2_dfrbp_1 u_tester_enable (.CLK(clk_scan), .D(rst_n), .RESET_B(rst_n), .Q(scan_enable));
endmodule"
    }
    close $channel

    if {[catch {
      read_liberty $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner($corner).lib
      read_liberty $handoff_dir/$library.lib
      read_verilog $netlist
      link_design chip
    } message]} {
      outcome $view 0 "the chip did not link: $message"
      exit 1
    }

    # clocks, derates, the clock's driver and the forwarded clock's load as in the block's constraints
    if {$mode eq "func"} {
      create_clock -name clk_lhc -period 8.3167 [get_ports clk_lhc]
      create_generated_clock -name clk_cfg_out -source [get_ports clk_lhc] -divide_by 2 [get_pins u_block/clk_cfg_out]
    } else {
      create_clock -name clk_scan -period 40.0 [get_ports clk_scan]
      create_generated_clock -name clk_cfg_out -source [get_ports clk_scan] -divide_by 1 [get_pins u_block/clk_cfg_out]
    }
    set_propagated_clock [all_clocks]
    set_timing_derate -early 0.95 -cell_delay
    set_timing_derate -late 1.05 -cell_delay
    set_timing_derate -early 0.95 -net_delay
    set_timing_derate -late 1.05 -net_delay
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports $clock]
    set_load [expr {0.020 - [get_property [get_lib_pins */sg13g2_dfrbp_1/CLK] capacitance]}] [get_nets clk_cfg]

    # The view refers the slave's clk_cfg registers to clk_lhc, their clock's master, and clk_cfg runs at
    # half its rate: a transfer between the master and the slave has two clk_lhc cycles.
    if {$mode eq "func"} {
      set interface [get_pins u_block/s_axi_*]
      set_multicycle_path 2 -setup -end -from [get_clocks clk_cfg_out] -to [get_clocks clk_lhc] -through $interface
      set_multicycle_path 1 -hold -end -from [get_clocks clk_cfg_out] -to [get_clocks clk_lhc] -through $interface
      set_multicycle_path 2 -setup -start -from [get_clocks clk_lhc] -to [get_clocks clk_cfg_out] -through $interface
      set_multicycle_path 1 -hold -start -from [get_clocks clk_lhc] -to [get_clocks clk_cfg_out] -through $interface
    }

    # the forwarded clock's latency at the register against the flat figure
    set faults {}
    set pin [get_pins u_master/CLK]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
      outcome $view 0 "no arrival of clk_cfg_out at u_master/CLK"
      exit 1
    }
    set tolerance [expr {max(0.02, 0.01 * $flat_late)}]
    foreach side {early late} {
      if {abs([set $side] - [set flat_$side]) > $tolerance} {
        lappend faults [format "%s latency %.3f ns against the flat %.3f ns, off by more than %.3f ns" \
          $side [set $side] [set flat_$side] $tolerance]
      }
    }

    # each interface path is timed; its slack depends on the chip's tree, which this chip does not have
    set ends [expr {$mode eq "func" \
      ? {u_block/s_axi_wdata[0] u_master/D} : {u_block/scan_in[0] u_block/scan_en u_tester_data/D u_master/D}}]
    set slacks {}
    foreach end $ends {
      set setup [get_property [get_pins $end] slack_max]
      set hold [get_property [get_pins $end] slack_min]
      if {![string is double -strict $setup] || ![string is double -strict $hold] || abs($setup) > 1e6 || abs($hold) > 1e6} {
        lappend faults "$end is not timed"
        continue
      }
      lappend slacks [format "%s %.3f/%.3f" $end $setup $hold]
    }
    outcome $view [expr {$faults eq {}}] [expr {$faults eq {} \
      ? [format "clk_cfg_out latency at a chip register %.3f-%.3f ns from the chip's %s, the flat timing's %.3f-%.3f ns\
within %.3f ns (generated clock on the instance pin, %s's driver and 20 fF as in the block's constraints); timed,\
with setup/hold slack in ns: %s; not judged: slack, which needs the chip's own tree and wires" $early $late $clock $flat_early $flat_late $tolerance $clock \
        [join $slacks ", "]] \
      : [some $faults 6]}]
  }

  netlist {
    set view $level.v
    set refused [link_netlist $view]
    if {$refused ne ""} {
      outcome $view 0 $refused
      exit 1
    }

    set faults {}
    set instances [get_cells *]
    set unmodelled {}
    set blocks {}
    foreach instance $instances {
      if {[$instance liberty_cell] eq "NULL"} {
        lappend unmodelled [get_full_name $instance]
      }
      set master [get_property $instance ref_name]
      if {$master in [concat $macros $partitions]} {
        dict incr blocks $master
      }
    }
    if {[llength $instances] != [dict get $def components]} {
      lappend faults "[llength $instances] instances against [dict get $def components] in the final database"
    }
    if {$unmodelled ne {}} {
      lappend faults "[llength $unmodelled] instances without a timing model, such as [some $unmodelled]"
    }
    set ports [lsort [lmap port [get_ports *] {get_name $port}]]
    if {$ports ne $def_ports} {
      lappend faults "[llength $ports] ports against [llength $def_ports] in the final database"
    }
    set counted [join [lmap {master count} $blocks {format "%d %s" $count $master}] ", "]
    outcome $view [expr {$faults eq {}}] [expr {$faults eq {} \
      ? "linked at typ with the kit's views[expr {$partitions eq {} ? "" : " and the handed-over [join $partitions {, }]"}],\
[llength $instances] instances as in the final database, each with a timing model ($counted), [llength $ports] ports;\
not checked: function, timing" \
      : [some $faults 6]}]
  }

  spef {
    # each corner is the one extraction scaled by its factor, so the totals are compared with the typ file's
    set corner $::env(CORNER)
    set view ${level}_$corner.spef
    set refused [link_netlist $level.v]
    if {$refused ne ""} {
      outcome $view 0 "not read, $refused"
      exit 1
    }
    if {[catch {read_spef $handoff_dir/$view} message]} {
      outcome $view 0 "read_spef refused it: $message"
      exit 1
    }
    set totals {}
    foreach file [list $view ${level}_typ.spef] {
      set channel [open $handoff_dir/$file r]
      set nets 0
      set total 0.0
      foreach {-> value} [regexp -all -inline -line {^\*D_NET \S+ ([-0-9.eE+]+)} [read $channel]] {
        incr nets
        set total [expr {$total + $value}]
      }
      close $channel
      lappend totals $nets $total
    }
    lassign $totals nets total typ_nets typ_total
    set ratio [expr {$typ_total > 0 ? $total / $typ_total : 0}]
    set expected [expr {double($rc_factor($corner)) / $rc_factor(typ)}]

    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found ([0-9]+) unannotated drivers} $annotation -> unannotated] \
      || ![regexp {Found ([0-9]+) partially unannotated drivers} $annotation -> partial]} {
      outcome $view 0 "report_parasitic_annotation gave no counts: [string range $annotation 0 200]"
      exit 1
    }

    # a driver whose net has no load has no wire, so the extraction rightly leaves it out
    set loaded {}
    set dangling 0
    foreach line [split $annotation "\n"] {
      set name [string trim $line]
      if {$name eq "" || [string match "Found *" $name]} continue
      set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
      if {$net eq {}} {
        set net [get_nets -quiet -of_objects [get_ports -quiet $name]]
      }
      set pins [llength [get_pins -quiet -of_objects $net]]
      set ports [llength [get_ports -quiet -of_objects $net]]
      if {$net ne {} && $pins + $ports <= 1} {
        incr dangling
      } else {
        lappend loaded $name
      }
    }
    set faults {}
    if {$loaded ne {} || $partial > 0} {
      lappend faults "[llength $loaded] drivers with a load unannotated (such as [some $loaded]), $partial in part"
    }
    if {$nets == 0 || $nets != $typ_nets} {
      lappend faults "$nets nets against $typ_nets in the typ file"
    }
    if {abs($ratio - $expected) > 1e-3 * $expected} {
      lappend faults [format "total capacitance %.4g times the typ file's, not %.4g" $ratio $expected]
    }
    outcome $view [expr {$faults eq {}}] [expr {$faults eq {} \
      ? [format "%d nets read on the linked netlist, no driver with a load unannotated, none in part (%d drivers\
without a load have no wire and no entry); total capacitance %.4f pF, %.4g times the typ file's as the factor\
of the corner gives; not checked: the extraction against another extractor" $nets $dangling $total $ratio] \
      : [some $faults 6]}]
  }

  sdc {
    set mode $::env(MODE)
    set view ${level}_$mode.sdc
    set refused [link_netlist $level.v]
    if {$refused ne ""} {
      outcome $view 0 "not read, $refused"
      exit 1
    }
    strict_queries
    if {[catch {read_sdc $handoff_dir/$view} message]} {
      outcome $view 0 "read_sdc stopped: $message"
      exit 1
    }

    # check_setup also lists ends that only a set_max_delay bounds and unused inputs, so an end with
    # a finite slack is taken as bounded, an input that drives nothing as no end, and a clock's port as no end
    with_output_to_variable gaps {
      check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks
    }
    with_output_to_variable ends {
      check_setup -verbose -unconstrained_endpoints
    }
    set clock_sources {}
    foreach clock [all_clocks] {
      foreach source [get_property $clock sources] {
        lappend clock_sources [get_full_name $source]
      }
    }
    set bounded 0
    set unused {}
    set unconstrained {}
    foreach line [split $ends "\n"] {
      set name [string trim $line]
      if {$name eq "" || [string match "Warning:*" $name] || $name in $clock_sources} continue
      set port [lenient_get_ports -quiet $name]
      if {$port ne {} && [get_property $port direction] eq "input"
        && [lenient_get_pins -quiet -of_objects [lenient_get_nets -quiet -of_objects $port]] eq {}} {
        lappend unused $name
        continue
      }
      set pin [sta::find_pin $name]
      if {$pin ne "NULL" && [get_property $pin slack_max] < 1e29} {
        incr bounded
        continue
      }
      lappend unconstrained $name
    }
    with_output_to_variable budgets {
      check_setup -verbose -no_input_delay -no_output_delay
    }
    set unbudgeted {}
    foreach line [split $budgets "\n"] {
      set name [string trim $line]
      if {$name ne "" && ![string match "Warning:*" $name]} {
        lappend unbudgeted $name
      }
    }
    set other [warning_count $gaps]
    set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
    set clean [expr {$other == 0 && $unconstrained eq {} && $clocks ne {}}]
    outcome $view $clean [expr {$clean \
      ? "read at typ on the linked netlist, every name matches, clocks [join $clocks {, }], no unconstrained end\
($bounded ends bounded by set_max_delay alone[expr {$unused eq {} ? "" : ", inputs that drive nothing: [some $unused 6]"}]),\
check_setup finds no other gap; not judged: [llength $unbudgeted] ports without an input or output delay\
([some $unbudgeted 3]), slack[expr {$notes eq {} ? "" : ", the timer's notes: [join $notes {; }]"}]" \
      : "$other other gaps from check_setup[expr {$other ? " ([some [split [string trim $gaps] "\n"] 2])" : ""}],\
[llength $unconstrained] unconstrained ends[expr {$unconstrained eq {} ? "" : ", such as [some $unconstrained]"}]"}]
  }

  pg {
    set view ${level}_pg.v
    set refused [link_netlist $view]
    if {$refused ne ""} {
      outcome $view 0 $refused
      exit 1
    }
    set faults {}
    set block [ord::get_db_block]
    set instances [$block getInsts]
    if {[llength $instances] != [dict get $def components]} {
      lappend faults "[llength $instances] instances against [dict get $def components] in the final database"
    }
    set supply_pins 0
    set open {}
    foreach instance $instances {
      foreach iterm [$instance getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} continue
        incr supply_pins
        set net [$iterm getNet]
        if {$net eq "NULL" || ![dict exists $def_supplies [$net getName]] || [dict get $def_supplies [$net getName]] ne $kind} {
          lappend open "[$instance getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
    if {$open ne {}} {
      lappend faults "[llength $open] supply pins off their supply, such as [some $open]"
    }
    foreach supply [dict keys $def_supplies] {
      if {[get_ports -quiet $supply] eq {}} {
        lappend faults "no port $supply"
      }
    }
    if {$supply_pins == 0} {
      lappend faults "no supply pin connected"
    }
    outcome $view [expr {$faults eq {}}] [expr {$faults eq {} \
      ? "linked at typ, [llength $instances] instances as in the final database, all $supply_pins supply pins on\
[join [dict keys $def_supplies] { or }] by their kind, supply ports [join [dict keys $def_supplies] {, }]; not checked: LVS\
against the GDS" \
      : [some $faults 6]}]
  }

  default {
    error "unknown part $part"
  }
}

exit [expr {$failures ? 1 : 0}]
