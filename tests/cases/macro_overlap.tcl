# the record store is moved onto the ring
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "RM_IHPSG13_2P_512x32_c2_bm_bist"} { set ring $inst }
  if {$master eq "RM_IHPSG13_2P_256x32_c2_bm_bist"} { set store $inst }
}
$store setPlacementStatus PLACED
$store setLocation {*}[$ring getLocation]
