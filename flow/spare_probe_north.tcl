# every cell but the last and of each stage register north of the macros, so that only new nets cross them,
# each through a buffer that may stand on the way
proc signal_weight {signal} {
  expr {[string match in_range_* $signal] ? 8 : 1}
}
set north_band [tcl::mathfunc::max {*}[lmap box $macro_boxes {lindex $box 3}]]
set south_rows [tcl::mathfunc::min {*}[lmap box $macro_boxes {lindex $box 1}]]
proc band {name place} {
  if {[string match cross_* $name]} {
    return 1
  }
  if {[string match next_in_range_* $name]} {
    return [expr {[lindex $place 1] < $::south_rows}]
  }
  expr {[lindex $place 1] > $::north_band}
}
set joined_buffers {cross_*}
for {set entry 0} {$entry < 8} {incr entry} {
  set index [lsearch -index 0 $cells next_in_range_$entry]
  lset cells $index 2 [list A in_range_next_$entry B cross_$entry X in_range_d_$entry]
  cell cross_$entry sg13g2_buf_2 [list A not_cut_$entry X cross_$entry]
  incr buffers
}
map_weighted band 6
within_fanout
set diode_repair 1
