# setup slack at the slow corner, in the flow's timer on the lane's own extracted wires, of the window selector's
# stage registers and of the spare registers that an ECO stage put to use, in the ECO folder ECO_DIR; writes
# ECO_DIR/reports/stage_slack.txt, one register a line, latest first (run R058)
source flow/common.tcl
set build_dir $::env(ECO_DIR)
read_corners {slow fast}
read_db $build_dir/final.odb
set ::clock_tree_built 1
read_modes {slow fast}
source $platform_dir/setRC.tcl
read_extracted final

set rows {}
set unread {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![string match u_window.stage_* $name] && ![string match spare_* $name]} {
    continue
  }
  if {![string match sg13g2_*df* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]/D]
  if {$pin eq {}} {
    lappend unread $name
    continue
  }
  set paths [find_timing_paths -to $pin -path_delay max -scene slow -group_path_count 1 -endpoint_path_count 1]
  if {$paths eq {}} {
    # a register whose D is tied, as every spare register left and five stage registers, has no path
    set tied 0
    set net [[$inst findITerm D] getNet]
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
          set tied 1
        }
      }
    }
    if {!$tied} {
      lappend unread $name
    }
    continue
  }
  lappend rows [list [get_property [lindex $paths 0] slack] $name]
}
set channel [open $build_dir/reports/stage_slack.txt w]
foreach row [lsort -real -index 0 $rows] {
  puts $channel [format "%8.3f  %s" {*}$row]
}
close $channel
if {$unread ne {}} {
  puts "FAIL stage slack: [llength $unread] registers with no timing path, such as [lindex $unread 0]"
  exit 1
}
set stage [lmap row $rows {expr {[string match u_window.* [lindex $row 1]] ? [lindex $row 0] : [continue]}}]
set spare [lmap row $rows {expr {[string match spare_* [lindex $row 1]] ? [lindex $row 0] : [continue]}}]
puts [format "stage registers %d, worst %.3f ns, under 0.5 ns %d; spare registers %d, worst %s ns" \
  [llength $stage] [tcl::mathfunc::min {*}$stage] [llength [lmap s $stage {expr {$s < 0.5 ? 1 : [continue]}}]] \
  [llength $spare] [expr {$spare eq {} ? "none" : [format %.3f [tcl::mathfunc::min {*}$spare]]}]]
