set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc scan_master {inst} {
  [$inst getMaster] getName
}

proc scan_driver {net} {
  if {$net eq "NULL"} { return {} }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [list port $bterm] }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [list cell $iterm] }
  }
  return {}
}

# clock root and edge of a flop: back through buffers, inverters and clock gates
proc scan_clock {inst} {
  set net [[$inst findITerm CLK] getNet]
  set inverted 0
  while 1 {
    lassign [scan_driver $net] kind term
    if {$kind eq "port"} { return [list [$term getName] $inverted] }
    if {$kind eq ""} { return [list none $inverted] }
    set cell [$term getInst]
    switch -glob [scan_master $cell] {
      sg13g2_buf_* { set net [[$cell findITerm A] getNet] }
      sg13g2_inv_* { set net [[$cell findITerm A] getNet]; set inverted [expr {!$inverted}] }
      sg13g2_slgcp_* { set net [[$cell findITerm CLK] getNet] }
      default { return [list [$cell getName] $inverted] }
    }
  }
}

# a chain must not end on a possible first synchronizer stage: data from a port, a tie or another clock root
proc scan_tail_safe {inst root roots} {
  set net [[$inst findITerm D] getNet]
  while 1 {
    lassign [scan_driver $net] kind term
    if {$kind ne "cell"} { return 0 }
    set cell [$term getInst]
    switch -glob [scan_master $cell] {
      sg13g2_buf_* - sg13g2_inv_* { set net [[$cell findITerm A] getNet] }
      sg13g2_tie* { return 0 }
      sg13g2_sdf* { return [expr {[dict get $roots [$cell getName]] eq $root}] }
      default { return 1 }
    }
  }
}

proc scan_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set block [ord::get_db_block]
    set index 0
    while {[$block findNet scan_net_$index] ne "NULL"} { incr index }
    set net [odb::dbNet_create $block scan_net_$index]
    $iterm connect $net
  }
  return $net
}

proc scan_cell {master name near} {
  set block [ord::get_db_block]
  set index 0
  while {[$block findInst ${name}_$index] ne "NULL"} { incr index }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_$index]
  lassign [$near getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# the net at the end of a port's buffers if nothing else reads it, else empty
proc scan_free_net {bterm} {
  set net [$bterm getNet]
  while 1 {
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] == 0} { return $net }
    set cell [[lindex $loads 0] getInst]
    if {[llength $loads] > 1 || ![string match sg13g2_buf_* [scan_master $cell]]} { return {} }
    set net [[$cell findITerm X] getNet]
    if {$net eq "NULL"} { return {} }
  }
}

# chains: scan_in bits that nothing reads yet, with their scan_out bits
set chain_ports {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} continue
  if {[scan_free_net $bterm] eq {}} continue
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_out eq "NULL"} {
    error "scan stitch: scan_in\[$index\] has no scan_out\[$index\]"
  }
  lappend chain_ports [list $index $bterm $scan_out]
}
set chain_ports [lsort -integer -index 0 $chain_ports]
set chain_count [llength $chain_ports]
if {$chain_count == 0} {
  error "scan stitch: no free scan_in port"
}
if {[info exists ::scan_chains] && $::scan_chains != $chain_count} {
  error "scan stitch: $chain_count free scan ports against $::scan_chains chains in the settings"
}

# flops with their place, clock root and edge
set flops {}
set roots [dict create]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [scan_master $inst]]} continue
  lassign [scan_clock $inst] root falling
  dict set roots [$inst getName] $root
  set box [$inst getBBox]
  lappend flops [list $inst [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}] $root $falling]
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  error "scan stitch: $flop_count flops for $chain_count chains"
}

# order by location
# a snake over bands across the longer side of the flops' spread, from the side of the scan ports
set xs [lmap flop $flops { lindex $flop 1 }]
set ys [lmap flop $flops { lindex $flop 2 }]
set x_low [tcl::mathfunc::min {*}$xs]
set x_high [tcl::mathfunc::max {*}$xs]
set y_low [tcl::mathfunc::min {*}$ys]
set y_high [tcl::mathfunc::max {*}$ys]
set spread_area [expr {max(1.0, ($x_high - $x_low) * ($y_high - $y_low))}]
set band [expr {max(3.78, sqrt(3.0 * $spread_area / $flop_count))}]
set port_box [[lindex $chain_ports 0 1] getBBox]
set port_x [expr {[$port_box xCenter] / double($dbu)}]
set port_y [expr {[$port_box yCenter] / double($dbu)}]
set across_x [expr {($x_high - $x_low) >= ($y_high - $y_low)}]
set keyed {}
foreach flop $flops {
  lassign $flop inst x y root falling
  if {$across_x} {
    set along $y
    set from_port [expr {abs($port_x - $x_low) <= abs($port_x - $x_high) ? $x - $x_low : $x_high - $x}]
  } else {
    set along $x
    set from_port [expr {abs($port_y - $y_low) <= abs($port_y - $y_high) ? $y - $y_low : $y_high - $y}]
  }
  set stripe [expr {int($from_port / $band)}]
  set along [expr {$stripe % 2 ? -$along : $along}]
  lappend keyed [list [expr {!$falling}] $root $stripe $along $flop]
}
set ordered [lmap item [lsort -index 0 -integer [lsort -index 1 [lsort -index 2 -integer [lsort -index 3 -real $keyed]]]] { lindex $item 4 }]

# cut into chains of equal length
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$flop_count / $chain_count + ($chain < $flop_count % $chain_count)}]
  lappend chains [lrange $ordered $start [expr {$start + $length - 1}]]
  incr start $length
}

# falling-edge flops lead each chain
foreach members $chains {
  set rising 0
  foreach flop $members {
    if {![lindex $flop 4]} {
      set rising 1
    } elseif {$rising} {
      error "scan stitch: falling-edge flop [[lindex $flop 0] getName] behind a rising-edge one"
    }
  }
}

# tails: move the last safe flop of the rising part to the end, one named in scan_tail_cells where the chain
# holds one
set safe_chains {}
foreach members $chains {
  set last [llength $members]
  set at -1
  if {[info exists scan_tail_cells]} {
    for {set index [expr {$last - 1}]} {$index >= 0} {incr index -1} {
      lassign [lindex $members $index] inst x y root falling
      if {$falling} break
      foreach pattern $scan_tail_cells {
        if {$at < 0 && [string match $pattern [$inst getName]] && [scan_tail_safe $inst $root $roots]} {
          set at $index
        }
      }
      if {$at >= 0} break
    }
  }
  if {$at < 0} {
    for {set at [expr {$last - 1}]} {$at >= 0} {incr at -1} {
      lassign [lindex $members $at] inst x y root falling
      if {$falling} break
      if {[scan_tail_safe $inst $root $roots]} break
    }
  }
  if {$at < 0 || [lindex $members $at 4]} {
    error "scan stitch: a chain has no flop that may end it"
  }
  lappend safe_chains [concat [lreplace $members $at $at] [list [lindex $members $at]]]
}
set chains $safe_chains

# stitch
set chain_file [expr {[info exists ::build_dir] ? "$::build_dir/scan_chains.txt" : "build/[$block getName]/scan_chains.txt"}]
file mkdir [file dirname $chain_file]
set listing [open $chain_file w]
puts $listing "chain\tposition\tinstance\tcell\tedge\tclock_root"
set lockups 0
foreach members $chains ports $chain_ports {
  lassign $ports index scan_in scan_out
  set previous [scan_free_net $scan_in]
  set previous_root ""
  set previous_flop ""
  set position 0
  foreach flop $members {
    lassign $flop inst x y root falling
    # a lockup latch where the chain changes clock tree, open while the launching clock is low
    if {$previous_root ne "" && $root ne $previous_root} {
      set latch [scan_cell sg13g2_dllrq_1 scan_lockup $previous_flop]
      [$latch findITerm D] connect $previous
      [$latch findITerm GATE_N] connect [[$previous_flop findITerm CLK] getNet]
      set tie [scan_cell sg13g2_tiehi scan_lockup_tie $previous_flop]
      [$latch findITerm RESET_B] connect [scan_net $tie L_HI]
      set previous [scan_net $latch Q]
      puts $listing "$index\t$position\t[$latch getName]\tsg13g2_dllrq_1\tlow\t$previous_root"
      incr position
      incr lockups
    }
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    puts $listing "$index\t$position\t[$inst getName]\t[scan_master $inst]\t[expr {$falling ? "fall" : "rise"}]\t$root"
    set previous [scan_net $inst Q]
    set previous_root $root
    set previous_flop $inst
    incr position
  }

  # scan_out: the tail drives the port through a buffer
  set out_net [$scan_out getNet]
  lassign [scan_driver $out_net] kind term
  if {$kind eq "cell" && [string match sg13g2_buf_* [scan_master [$term getInst]]]} {
    set buffer [$term getInst]
    [$buffer findITerm A] disconnect
  } else {
    if {$kind eq "cell"} { $term disconnect }
    set buffer [scan_cell sg13g2_buf_1 scan_out_buffer $previous_flop]
    [$buffer findITerm X] connect $out_net
  }
  [$buffer findITerm A] connect $previous
  puts "scan stitch: chain $index from [$scan_in getName] to [$scan_out getName], [llength $members] flops"
}
close $listing

# ties and buffers of the old constant outputs, now without loads
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [scan_master $inst]] && ![string match sg13g2_buf_* [scan_master $inst]]} continue
    set net [[$inst getFirstOutput] getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} { odb::dbNet_destroy $net }
      set removed 1
    }
  }
}

# supplies of the new cells, by the grid's own rules
if {[llength [$block getGlobalConnects]] > 0} {
  global_connect
}

# every flop on a chain
set open 0
foreach flop $flops {
  if {[[[lindex $flop 0] findITerm SCD] getNet] eq "NULL"} { incr open }
}
puts "scan stitch: $flop_count flops in $chain_count chains, $lockups lockup latches, list in $chain_file"
if {$open} {
  error "scan stitch: $open flops are on no chain"
}
