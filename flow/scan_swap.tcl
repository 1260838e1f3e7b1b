set block [ord::get_db_block]

# scan twins of the flops that synthesis may use
set scan_twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port eq "NULL"} {
  error "scan swap: the design has no scan_en port"
}
set scan_en_net [$scan_en_port getNet]

proc scan_tied {net} {
  if {$net eq "NULL"} { return 1 }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# swap
# odb swaps masters only between cells with the same pins, so each flop is made again under its own name
set swapped [dict create]
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![dict exists $scan_twins $plain]} continue
  set name [$inst getName]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  lassign [$inst getLocation] x y
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $scan_twins $plain]] $name]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $scan_en_net
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
  dict incr swapped $plain
}

# test enable of inferred clock gates
# synthesis ties it low, which would stop the gated flops in shift, so it follows scan_en
set gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set test_enable [$inst findITerm SCE]
  if {[scan_tied [$test_enable getNet]]} {
    $test_enable disconnect
    $test_enable connect $scan_en_net
    incr gates
  }
}

# tie cells left without loads
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
  set net [[$inst getFirstOutput] getNet]
  if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
  }
}

# summary
dict for {plain count} $swapped {
  puts "scan swap: $count $plain -> [dict get $scan_twins $plain]"
}
puts "scan swap: [tcl::mathop::+ 0 {*}[dict values $swapped]] flops, $gates clock gates on scan_en"
set unswapped 0
foreach inst [$block getInsts] {
  if {[dict exists $scan_twins [[$inst getMaster] getName]]} { incr unswapped }
}
if {$unswapped} {
  error "scan swap: $unswapped flops are left without their scan twin"
}
