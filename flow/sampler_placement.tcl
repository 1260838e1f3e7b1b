set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set site [expr {round($site_width * $dbu)}]

# the lowest rows of the core, one for each stage of a column
set rows {}
foreach row [$block getRows] {
  lappend rows [list [lindex [$row getOrigin] 1] $row]
}
set rows [lrange [lsort -integer -index 0 [lsort -unique -index 0 $rows]] 0 [expr {[llength $sampler_columns] - 1}]]

# every strip's stages stand in one column centred on its pin, so that each strip has the same wire to its
# first stages and each second stage stands next to its first; the placer had drawn the falling-edge stages
# together at their clock's inverter, up to 600 um from their pins (run R050)
set columns 0
foreach strip [sampler_first_stages $south_pins] {
  lassign $strip name pin_x rising falling
  set stages [dict create rising_first $rising falling_first $falling]
  foreach kind {rising falling} {
    set second {}
    foreach iterm [[[[dict get $stages ${kind}_first] findITerm Q] getNet] getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "D" && [[$inst getMaster] isSequential]} {
        lappend second $inst
      }
    }
    if {[llength $second] != 1} {
      error "$name: [llength $second] second stages behind the $kind-edge first stage, one expected"
    }
    dict set stages ${kind}_second [lindex $second 0]
  }
  foreach kind $sampler_columns {row_entry} $rows {
    lassign $row_entry y row
    set inst [dict get $stages $kind]
    set origin_x [lindex [$row getOrigin] 0]
    set x [expr {$pin_x - [[$inst getMaster] getWidth] / 2}]
    set x [expr {$origin_x + ($x - $origin_x) / $site * $site}]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    # held for the rest of the flow; detailed placement and repair then work around them
    $inst setPlacementStatus FIRM
  }
  incr columns
}
puts "sampler columns: $columns strips, stages [join $sampler_columns {, }] from the south edge"

# sampler reset
# the falling-edge first stages check recovery half a cycle after the reset's release. Along the whole south
# edge, repair's one tree for the reset reached them only after 25 buffers (run R050), so the pin drives them
# through a net of their own: a root buffer over the columns' centre and one buffer for each group of strips.
set strips [sampler_first_stages $south_pins]
set falling_stages [lmap strip $strips {lindex $strip 3}]
set reset_net [[[lindex $falling_stages 0] findITerm RESET_B] getNet]
if {[llength [$reset_net getBTerms]] != 1} {
  error "the falling-edge first stages' reset [$reset_net getName] comes from no pin"
}
set buffer_y [expr {[lindex $rows end 0] + round(2 * $row_height * $dbu)}]

proc reset_buffer {name x input} {
  global block buffer_y sampler_reset_buffer
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $sampler_reset_buffer] $name]
  set net [odb::dbNet_create $block ${name}_net]
  [$inst findITerm A] connect $input
  [$inst getFirstOutput] connect $net
  $inst setLocation [expr {round($x)}] $buffer_y
  $inst setPlacementStatus PLACED
  return $net
}

set root_x [expr {([lindex $strips 0 1] + [lindex $strips end 1]) / 2}]
set lane_reset [reset_buffer lane_reset $root_x $reset_net]
set sampler_reset [reset_buffer sampler_reset $root_x $reset_net]
set group_nets [dict create]
for {set i 0} {$i < [llength $strips]} {incr i $sampler_reset_group} {
  set group [lrange $strips $i [expr {$i + $sampler_reset_group - 1}]]
  set x [expr {([lindex $group 0 1] + [lindex $group end 1]) / 2}]
  set net [reset_buffer sampler_reset_[expr {$i / $sampler_reset_group}] $x $sampler_reset]
  foreach strip $group {
    dict set group_nets [lindex $strip 3] $net
  }
}
foreach iterm [$reset_net getITerms] {
  set inst [$iterm getInst]
  if {[$inst getName] in {lane_reset sampler_reset}} {
    continue
  }
  $iterm disconnect
  $iterm connect [expr {[dict exists $group_nets $inst] ? [dict get $group_nets $inst] : $lane_reset}]
}
puts "sampler reset: [llength $falling_stages] falling-edge first stages in groups of $sampler_reset_group on a net of their own"
