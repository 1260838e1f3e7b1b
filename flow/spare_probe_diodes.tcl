# the stage registers' in-range nets end the lane's longest paths through the change
proc signal_weight {signal} {
  expr {[string match in_range_* $signal] ? 8 : 1}
}
proc anywhere {name place} {
  return 1
}
map_weighted anywhere 6
within_fanout
set diode_repair 1
