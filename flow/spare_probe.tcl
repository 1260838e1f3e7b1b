source flow/common.tcl

set reports [expr {[info exists ::env(REPORTS)] ? $::env(REPORTS) : "build/reports"}]
file mkdir $reports
set parasitics $build_dir/final_slow.spef
foreach file [list $build_dir/final.odb $parasitics constraints/${level}_func.sdc] {
  if {![file exists $file]} {
    error "no $file"
  }
}

# the final layout at the slow corner in func, nothing written back
read_corners slow
read_db $build_dir/final.odb
set ::clock_tree_built 1
read_spef -corner slow $parasitics
read_sdc constraints/${level}_func.sdc
read_spef -corner slow $parasitics
source $platform_dir/setRC.tcl
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

set summary [open $reports/${level}_spare_probe.txt w]
proc say {text} {
  puts $text
  puts $::summary $text
}

proc um {value} {
  format %.1f [expr {$value / double($::dbu)}]
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# islands and their centres
set islands [dict create]
foreach inst [$block getInsts] {
  if {[regexp "^(${spare_prefix}\\d+)_\\d+\$" [$inst getName] -> island]} {
    dict lappend islands $island $inst
  }
}
if {[dict size $islands] == 0} {
  error "no spare island in $build_dir/final.odb"
}
set island_centres [dict create]
dict for {island cells} $islands {
  set xs [lmap inst $cells {lindex [centre $inst] 0}]
  set ys [lmap inst $cells {lindex [centre $inst] 1}]
  dict set island_centres $island [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
    [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

proc nearest_island {point} {
  lassign $point x y
  set best {}
  set best_distance 0
  dict for {island place} $::island_centres {
    lassign $place ix iy
    set distance [expr {abs($x - $ix) + abs($y - $iy)}]
    if {$best eq {} || $distance < $best_distance} {
      set best $island
      set best_distance $distance
    }
  }
  list $best $best_distance
}

proc island_cell {island master} {
  foreach inst [dict get $::islands $island] {
    if {[[$inst getMaster] getName] eq $master} {
      return $inst
    }
  }
  error "island $island holds no $master"
}

# the open south band: below the keep-out of the lowest macro, outside the sampler rows and their margin
set macro_bottom {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set bottom [[$inst getBBox] yMin]
    if {$macro_bottom eq {} || $bottom < $macro_bottom} {
      set macro_bottom $bottom
    }
  }
}
set band_top [expr {$macro_bottom - round(($spare_macro_clearance + $spare_channel_margin) * $dbu)}]
set sampler_box {}
foreach inst [$block getInsts] {
  if {![string match u_sampler.g_strip* [$inst getName]]} continue
  set box [$inst getBBox]
  if {$sampler_box eq {}} {
    set sampler_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    lassign $sampler_box x0 y0 x1 y1
    set sampler_box [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  }
}
set margin [expr {round([lindex $spare_keepouts 1] * $dbu)}]
lassign $sampler_box x0 y0 x1 y1
set sampler_box [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]

proc in_open_band {point} {
  lassign $point x y
  lassign $::sampler_box x0 y0 x1 y1
  expr {$y < $::band_top && !($x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1)}
}

proc plain {name} {
  string map {\\ {}} $name
}

# setup slack of every end point on the final wires, by kind of check
set endpoint_slacks [dict create]
set kinds [dict create]
set diodes 0
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
  set pin [$path pin]
  if {![$pin is_top_level_port] &&
      [string match sg13g2_antenna* [[[sta::sta_to_db_inst [$pin instance]] getMaster] getName]]} {
    incr diodes
    continue
  }
  set slack [expr {[$path slack] * 1e9}]
  dict set endpoint_slacks [plain [get_full_name $pin]] $slack
  set kind [expr {[$path is_path_delay] ? "max delay" : [$path check_role]}]
  dict lappend kinds $kind $slack
  dict lappend kinds all $slack
}
say "$level final, func mode, slow corner, wires $parasitics"
say ""
say "setup end points by check ($diodes at antenna diodes left out), slack in ns"
say [format "%-14s %6s %7s %6s %6s %6s %6s %6s" check points worst <0.2 <0.4 <0.6 <0.8 <1.0]
foreach kind [concat [lsort [dict keys [dict remove $kinds all]]] all] {
  set slacks [lsort -real [dict get $kinds $kind]]
  set counts [lmap limit {0.2 0.4 0.6 0.8 1.0} {llength [lmap slack $slacks {expr {$slack < $limit ? 1 : [continue]}}]}]
  say [format "%-14s %6d %7.3f %6d %6d %6d %6d %6d" $kind [llength $slacks] [lindex $slacks 0] {*}$counts]
}

# registers with a D net, each with its nearest island
set registers {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]] || [string match ${spare_prefix}* [$inst getName]]} continue
  set d [$inst findITerm D]
  if {$d eq "NULL" || [$d getNet] eq "NULL"} continue
  set point [centre $inst]
  lappend registers [list $inst $point {*}[nearest_island $point]]
}

proc farthest {entries} {
  lindex [lsort -real -decreasing -index 3 $entries] 0
}

# of the registers whose reach lies within 5 um below the target, the one with the least slack
proc tightest_at {entries target} {
  set near {}
  foreach entry $entries {
    set reach [expr {[lindex $entry 3] / double($::dbu)}]
    set pin [plain [[lindex $entry 0] getName]/D]
    if {$reach > $target || $reach < $target - 5 || ![dict exists $::endpoint_slacks $pin]} continue
    lappend near [list [dict get $::endpoint_slacks $pin] $entry]
  }
  if {$near eq {}} {
    error "no timed register within 5 um below $target um of an island"
  }
  lindex [lsort -real -index 0 $near] 0 1
}

set window [lmap entry $registers {
  expr {[regexp {^u_window\.stage_(past|in_range)} [[lindex $entry 0] getName]] ? $entry : [continue]}
}]
set samplers [lmap entry $registers {
  expr {[string match u_sampler.g_strip*.u_sync.rise_meta* [[lindex $entry 0] getName]] ? $entry : [continue]}
}]
set open_band [lmap entry $registers {expr {[in_open_band [lindex $entry 1]] ? $entry : [continue]}}]
foreach {name list} [list window $window samplers $samplers "open south band" $open_band] {
  if {$list eq {}} {
    error "no register found for the $name"
  }
}
set window_tight [lindex [lsort -real -index 0 [lmap entry $window {
  list [dict get $endpoint_slacks [plain [[lindex $entry 0] getName]/D]] $entry
}]] 0 1]
set cases [list \
  window [farthest $window] \
  window_tight $window_tight \
  band_140 [tightest_at $open_band 140] \
  band_70 [tightest_at $open_band 70] \
  sampler [farthest $samplers]]

# timing at one pin: slack, arrival and the arrivals along its worst path
proc pin_timing {pin} {
  set path [find_timing_paths -to [get_pins $pin] -path_delay max -group_path_count 1 -endpoint_path_count 1]
  if {$path eq {}} {
    error "no setup path to $pin"
  }
  set arrivals [dict create]
  foreach point [$path points] {
    dict set arrivals [plain [get_full_name [$point pin]]] [$point arrival]
  }
  list [$path slack] [$path data_arrival_time] $arrivals
}

proc route_length {nets} {
  set file $::reports/${::level}_spare_probe_lengths.txt
  file delete $file
  report_wire_length -net $nets -global_route -file $file
  set channel [open $file]
  set text [read $channel]
  close $channel
  file delete $file
  set lengths [dict create]
  foreach line [split $text \n] {
    if {[regexp {^grt:\s+(\S+)\s+(\S+)} $line -> name length]} {
      dict set lengths [string map {\\ {}} $name] $length
    }
  }
  set total 0.0
  foreach net $nets {
    set name [string map {\\ {}} $net]
    if {![dict exists $lengths $name]} {
      error "no global route length of $net in:\n$text"
    }
    set total [expr {$total + [dict get $lengths $name]}]
  }
  return $total
}

# the final SPEF less the named nets, which keep their estimates; the spares' tie nets have a name there
# and no parasitics
set channel [open $parasitics]
set spef_text [read $channel]
close $channel
set spef_index [dict create]
foreach {-> index name} [regexp -all -inline -line {^\*(\d+) (\S+)$} [string range $spef_text 0 [string first *PORTS $spef_text]]] {
  dict set spef_index [string map {\\ {}} $name] $index
}
proc time_with_estimates {nets} {
  set text $::spef_text
  foreach net $nets {
    set name [string map {\\ {}} $net]
    if {![dict exists $::spef_index $name]} continue
    set start [string first "\n*D_NET *[dict get $::spef_index $name] " $text]
    if {$start < 0} continue
    set end [string first "\n*END\n" $text $start]
    set text [string replace $text $start [expr {$end + 5}]]
  }
  set file $::reports/${::level}_spare_probe_rest.spef
  set channel [open $file w]
  puts -nonewline $channel $text
  close $channel
  estimate_parasitics -global_routing
  read_spef -corner slow $file
  file delete $file
}

proc ns {seconds} {
  format %.3f [expr {$seconds * 1e9}]
}

# before any change: slack on the final wires, then with the D net estimated as it will be after
set before [dict create]
foreach {label entry} $cases {
  set register [lindex $entry 0]
  set pin [$register getName]/D
  set old [[[$register findITerm D] getNet] getName]
  read_spef -corner slow $parasitics
  lassign [pin_timing $pin] final_slack
  time_with_estimates [list $old]
  dict set before $label [list $final_slack {*}[pin_timing $pin] [route_length [list $old]]]
}

# one metal-only change: the old D net drives the spare's input, and the spare's output drives D
# buf_2 keeps the function; nand2_1 with its second input on the island's high tie inverts it, which only the
# timing here may ignore
proc probe {label entry kind} {
  global block
  lassign $entry register point island distance
  lassign [dict get $::before $label] final_slack slack_before arrival_before arrivals_before length_before
  set pin [$register getName]/D
  set d [$register findITerm D]
  set old_net [$d getNet]
  set old [$old_net getName]
  set driver [lindex [lmap iterm [$old_net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  set driver_pin [plain [expr {$driver eq {} ? $old : "[[$driver getInst] getName]/[[$driver getMTerm] getName]"}]]

  set master [expr {$kind eq "buf" ? "sg13g2_buf_2" : "sg13g2_nand2_1"}]
  set spare [island_cell $island $master]
  if {$driver ne {}} {
    set source [centre [$driver getInst]]
  } else {
    set box [[lindex [$old_net getBTerms] 0] getBBox]
    set source [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  lassign [centre $spare] sx sy
  set legs [expr {abs([lindex $source 0] - $sx) + abs([lindex $source 1] - $sy) + abs([lindex $point 0] - $sx) + abs([lindex $point 1] - $sy)}]
  set input [$spare findITerm A]
  set output [$spare getFirstOutput]
  set tie [$input getNet]
  set touched [list $spare $tie]
  set changed [list $old [$tie getName]]
  if {$kind eq "nand"} {
    set high [island_cell $island sg13g2_tiehi]
    set second [$spare findITerm B]
    set second_tie [$second getNet]
    lappend touched $high $second_tie
    lappend changed [$second_tie getName]
  }
  foreach object $touched {
    $object setDoNotTouch 0
  }

  global_route -start_incremental
  $input disconnect
  $input connect $old_net
  $d disconnect
  set new_net [odb::dbNet_create $block spare_probe_$label]
  $output connect $new_net
  $d connect $new_net
  lappend changed [$new_net getName]
  if {$kind eq "nand"} {
    set high_net [odb::dbNet_create $block spare_probe_high]
    [$high getFirstOutput] connect $high_net
    $second disconnect
    $second connect $high_net
    lappend changed [$high_net getName]
  }
  global_route -end_incremental

  time_with_estimates $changed
  lassign [pin_timing $pin] slack_after arrival_after arrivals_after
  set length_after [route_length [list $old [$new_net getName]]]
  set spare_in [plain [$spare getName]/A]
  set spare_out [plain [$spare getName]/[[$output getMTerm] getName]]
  set driver_gain -
  if {[dict exists $arrivals_before $driver_pin] && [dict exists $arrivals_after $driver_pin]} {
    set driver_gain [format %.0f [expr {([dict get $arrivals_after $driver_pin] - [dict get $arrivals_before $driver_pin]) * 1e12}]]
  }
  set spare_delay [expr {([dict get $arrivals_after $spare_out] - [dict get $arrivals_after $spare_in]) * 1e12}]
  with_output_to_variable net_report {report_net -corner slow -digits 4 [$new_net getName]}
  if {![regexp {Total capacitance:\s+[0-9.]+-?([0-9.]*)} $net_report -> load]} {
    error "no capacitance of [$new_net getName] in:\n$net_report"
  }

  # back to the final netlist
  global_route -start_incremental
  if {$kind eq "nand"} {
    $second disconnect
    $second connect $second_tie
    odb::dbNet_destroy $high_net
  }
  $d disconnect
  $output disconnect
  odb::dbNet_destroy $new_net
  $input disconnect
  $input connect $tie
  $d connect $old_net
  global_route -end_incremental
  foreach object $touched {
    $object setDoNotTouch 1
  }
  read_spef -corner slow $::parasitics

  set added [expr {$length_after - $length_before}]
  set delay [expr {($arrival_after - $arrival_before) * 1e12}]
  say [format "%-12s %-11s %6s %6s %7.1f %7.1f %7s %7s %7s %7.0f %6s %6.0f %6.1f %5.2f" \
    $label [$spare getName] [um $distance] [um $legs] $length_before $added [ns $final_slack] [ns $slack_before] [ns $slack_after] \
    $delay $driver_gain $spare_delay [expr {$load * 1000}] [expr {$added > 0 ? $delay / $added : 0}]]
}

say ""
say "metal-only changes at register D pins, one at a time, each taken back before the next"
foreach {label entry} $cases {
  lassign $entry register point island distance
  set old_net [[$register findITerm D] getNet]
  set driver [lindex [lmap iterm [$old_net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  set from [expr {$driver eq {} ? "port" : "[[$driver getInst] getName] ([[[$driver getInst] getMaster] getName]) at [join [lmap value [centre [$driver getInst]] {um $value}] ,]"}]
  lassign [dict get $island_centres $island] ix iy
  say "  $label: [plain [$register getName]] at [join [lmap value $point {um $value}] ,], island $island at [um $ix],[um $iy], D net [$old_net getName] from $from"
}
say [format "%-12s %-11s %6s %6s %7s %7s %7s %7s %7s %7s %6s %6s %6s %5s" \
  case spare reach legs wire_0 added final before after delay driver cell load ps/um]
foreach {label entry} $cases {
  foreach kind {buf nand} {
    probe $label $entry $kind
  }
}
say "reach: register to island centre, x plus y; legs: driver to spare and spare to register, x plus y;"
say "wire_0: global route of the old D net; added: global routes after less before (um). final: slack at D"
say "on the final wires; before and after: slack with the changed nets estimated from their global routes"
say "(ns). delay: arrival at D after less before; driver: the old driver's extra delay; cell: the spare's"
say "own delay (ps). load: the spare's output net (fF)"

say ""
say "window selector registers: reach to the nearest island, slack at D on the final wires"
foreach entry [lsort -real -decreasing -index 3 $window] {
  lassign $entry register point island distance
  set pin [plain [$register getName]/D]
  set slack untimed
  if {[dict exists $endpoint_slacks $pin]} {
    set slack [format %.3f [dict get $endpoint_slacks $pin]]
  }
  say [format "  %-44s %13s %-9s %6s um %7s ns" [plain [$register getName]] [join [lmap value $point {um $value}] ,] \
    $island [um $distance] $slack]
}
close $summary
