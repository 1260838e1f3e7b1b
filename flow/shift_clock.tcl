# scan clock balance
# in shift every tree hangs from the scan clock through its own mux. Delay cells go in front of the muxes' scan
# inputs until each tree's registers are clocked with those of the latest tree, or the shift paths between
# the trees would need hold cells that also slow the functional mode.

proc tree_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {$nets ne {}} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set output [$inst getFirstOutput]
      if {[regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      } else {
        lappend sinks [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  return $sinks
}

# registers of a hardened block, counted in its final netlist
proc block_registers {block} {
  set channel [open build/$block/final.v]
  set text [read $channel]
  close $channel
  set count [regexp -all -line {^\s*sg13g2_(sdf|df|dll|dlh)\w*\s} $text]
  if {$count == 0} {
    error "no registers found in build/$block/final.v"
  }
  return $count
}

# mean arrival over the registers of a tree, and their count; a block's clock pin stands for every register
# behind it, each clocked later by the mean of the block's own tree
proc shift_arrival {pins clock corner} {
  set weighted 0.0
  set count 0
  foreach pin $pins {
    set arrival [pin_arrival $pin $clock $corner]
    if {$arrival eq ""} {
      continue
    }
    set weight 1
    set cell [[ord::get_db_block] findInst [file dirname $pin]]
    if {$cell ne "NULL" && [[$cell getMaster] isBlock] && [file exists build/[[$cell getMaster] getName]]} {
      set block [[$cell getMaster] getName]
      set arrival [expr {$arrival + [mean [block_latency $block [string map {shift_ ""} $corner] \
        [get_property [get_pins $pin] slew_max_rise]]]}]
      set weight [block_registers $block]
    }
    set weighted [expr {$weighted + $weight * $arrival}]
    incr count $weight
  }
  if {$count == 0} {
    error "no arrival of $clock at the [llength $pins] sinks of a tree"
  }
  list [expr {$weighted / $count}] $count
}

# the clock muxes whose scan input comes from the scan clock port, each with the sinks of its tree
proc scan_muxes {scan_clock} {
  set muxes [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_mux2_* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm A1] getNet]
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|dlygate)\w*} [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$net ne "NULL" && [llength [$net getBTerms]] && [[lindex [$net getBTerms] 0] getName] eq $scan_clock} {
      dict set muxes [$inst getName] [tree_sinks [[$inst findITerm X] getNet]]
    }
  }
  if {[dict size $muxes] == 0} {
    error "no clock mux takes $scan_clock"
  }
  return $muxes
}

# the delay cells in a row in front of a mux's scan input, nearest first
proc mux_delay_cells {mux delay_cell} {
  set found {}
  set net [[[[ord::get_db_block] findInst $mux] findITerm A1] getNet]
  while {$net ne "NULL" && [$net getITermCount] == 2} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $delay_cell} {
      break
    }
    lappend found [$driver getInst]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $found
}

# one step of the balance: each tree's registers against those of the largest tree, which holds most of
# the registers and so sets the mean arrival that the port budgets count from. A tree that is early gets
# delay cells in front of its mux and one that is late loses some. Returns the means and the cells added
# and removed, as {means added removed}.
proc shift_step {muxes scan_clock corner delay_cell step tolerance} {
  set means [dict create]
  set largest {}
  dict for {mux sinks} $muxes {
    lassign [shift_arrival $sinks $scan_clock $corner] mean count
    dict set means $mux $mean
    if {$largest eq {} || $count > [lindex $largest 1]} {
      set largest [list $mux $count]
    }
  }
  set reference [dict get $means [lindex $largest 0]]
  puts "shift clock against [lindex $largest 0]: [join [lmap {mux mean} $means {format "%s %.3f ns" $mux $mean}] {, }]"
  set added 0
  set removed 0
  dict for {mux mean} $means {
    # a tree that lies between two cell counts is moved only past 0.6 of a step, or it would swing between them
    set cells [expr {int(($reference - $mean) / $step + ($reference > $mean ? 0.4 : -0.4))}]
    if {abs($reference - $mean) <= $tolerance || $cells == 0} {
      continue
    }
    if {$cells > 0} {
      for {set i 0} {$i < $cells} {incr i} {
        insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $mux/A1]
        incr added
      }
    } else {
      set chain [mux_delay_cells $mux $delay_cell]
      if {[llength $chain] < -$cells} {
        error "$mux is [format %.3f [expr {$mean - $reference}]] ns late, with [llength $chain] delay cells to take out"
      }
      # the cell's load moves to the net in front of it
      foreach inst [lrange $chain 0 [expr {-$cells - 1}]] {
        set input_net [[$inst findITerm A] getNet]
        set output_net [[$inst findITerm X] getNet]
        foreach iterm [$output_net getITerms] {
          if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $input_net
          }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output_net
        incr removed
      }
    }
  }
  list $means $added $removed
}

# the nets in front of a mux's scan input, back to the scan clock port
proc mux_scan_nets {mux} {
  set nets {}
  set net [[[[ord::get_db_block] findInst $mux] findITerm A1] getNet]
  while {$net ne "NULL"} {
    lappend nets $net
    if {[llength [$net getBTerms]]} {
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|dlygate)\w*} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $nets
}
