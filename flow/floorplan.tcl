source flow/common.tcl

read_views slow
read_verilog $build_dir/synth.v
link_design $level
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# cell area of the netlist
set cell_area 0.0
set cell_count 0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}

# scan increment: each flop becomes its scan twin
set scan_increment 0.0
set flop_count 0
set flop_area 0.0
set flops_without_twin 0
foreach inst [all_registers -edge_triggered -cells] {
  set master [[sta::sta_to_db_inst $inst] getMaster]
  if {[$master isBlock]} {
    continue
  }
  set name [$master getName]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  incr flop_count
  set twin [[ord::get_db] findMaster [regsub {^sg13g2_} $name sg13g2_s]]
  if {$twin eq "NULL"} {
    incr flops_without_twin
    set flop_area [expr {$flop_area + $area}]
    continue
  }
  set twin_area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
  set scan_increment [expr {$scan_increment + $twin_area - $area}]
  set flop_area [expr {$flop_area + $twin_area}]
}
set scan_cell_area [expr {$cell_area + $scan_increment}]

switch $level {
  hre_lane {
    # outline from the cell area of the scan netlist
    set ring [lindex [instances_of $ring_master] 0]
    set store [lindex [instances_of $store_master] 0]
    set ring_width [expr {[[$ring getMaster] getWidth] / double($dbu)}]
    set ring_height [expr {[[$ring getMaster] getHeight] / double($dbu)}]
    set store_width [expr {[[$store getMaster] getWidth] / double($dbu)}]
    set store_height [expr {[[$store getMaster] getHeight] / double($dbu)}]
    set core_width [expr {$core_sites * $site_width}]
    set blocked [expr {($ring_width + 2 * $macro_halo) * ($ring_height + 2 * $macro_halo)
                     + ($store_width + 2 * $macro_halo) * ($store_height + 2 * $macro_halo)
                     - min($ring_width, $store_width) * max(0.0, 2 * $macro_halo - $ring_store_gap)}]
    set rows [expr {int(ceil(($scan_cell_area / $target_utilization + $blocked) / $core_width / $row_height))}]
    if {[info exists core_rows]} {
      puts "rows: $rows for the target utilization, $core_rows kept"
      set rows $core_rows
    }
    set core_height [expr {$rows * $row_height}]
    set die_width [expr {$core_width + 2 * $core_margin_x}]
    set die_height [expr {$core_height + 2 * $core_margin_y}]
    initialize_floorplan -site CoreSite \
      -die_area [list 0 0 $die_width $die_height] \
      -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]

    # store under the north band, ring below it, both centred
    set core_top [expr {$core_margin_y + $core_height}]
    set store_x [snap [expr {$core_margin_x + ($core_width - $store_width) / 2}] $site_width]
    set store_y [snap [expr {$core_top - $north_band - $macro_halo - $store_height}] 0.42]
    set ring_x [snap [expr {$core_margin_x + ($core_width - $ring_width) / 2}] $site_width]
    set ring_y [snap [expr {$store_y - $ring_store_gap - $ring_height}] 0.42]
    place_macro -macro_name [$ring getName] -location [list $ring_x $ring_y] -orientation $ring_orientation -exact
    place_macro -macro_name [$store getName] -location [list $store_x $store_y] -orientation $store_orientation -exact
    set south_band [expr {$ring_y - $macro_halo - $core_margin_y}]
    puts [format "outline: die %.2f x %.2f um, core %.2f x %.2f um (%d rows)" $die_width $die_height $core_width $core_height $rows]
    puts [format "south band %.1f um, north band %.1f um" $south_band $north_band]
    if {$south_band < 10 * $row_height} {
      error "the south band is too low for the strip logic"
    }
  }
  hre_top {
    set lane_master [[ord::get_db] findMaster hre_lane]
    set lane_width [expr {[$lane_master getWidth] / double($dbu)}]
    set lane_height [expr {[$lane_master getHeight] / double($dbu)}]
    set lanes [instances_of hre_lane]
    set die_width [snap_up [expr {4 * $lane_width + 3 * $lane_channel + 2 * $lane_side_margin}] $site_width]
    set die_height [snap_up [expr {$lane_south_margin + $lane_height + $band_height}] 0.42]
    initialize_floorplan -site CoreSite \
      -die_area [list 0 0 $die_width $die_height] \
      -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
    set core_width [expr {$die_width - 2 * $core_margin_x}]
    set core_height [expr {$die_height - 2 * $core_margin_y}]
    puts [format "outline: die %.2f x %.2f um, core %.2f x %.2f um, lane %.2f x %.2f um" $die_width $die_height $core_width $core_height $lane_width $lane_height]

    # lanes in a row along the south edge, in index order from the west
    set index 0
    foreach lane $lanes {
      set x [snap [expr {$lane_side_margin + $index * ($lane_width + $lane_channel)}] $site_width]
      place_macro -macro_name [$lane getName] -location [list $x $lane_south_margin] -orientation R0 -exact
      incr index
    }

    # coincidence pipeline at the north centre, derandomizer pair at the east end
    # flush with the core's north and east edges, with their halos beyond them
    set core [$block getCoreArea]
    set band_top [expr {[$core yMax] / double($dbu)}]
    set coin [lindex [instances_of $coin_master] 0]
    set coin_width [expr {[[$coin getMaster] getWidth] / double($dbu)}]
    set coin_height [expr {[[$coin getMaster] getHeight] / double($dbu)}]
    set x [snap [expr {($die_width - $coin_width) / 2}] $site_width]
    set y [expr {floor(($band_top - $coin_height) / 0.42) * 0.42}]
    place_macro -macro_name [$coin getName] -location [list $x $y] -orientation $top_macro_orientation -exact
    set x [expr {[$core xMax] / double($dbu)}]
    foreach derand [lreverse [instances_of $derand_master]] {
      set width [expr {[[$derand getMaster] getWidth] / double($dbu)}]
      set height [expr {[[$derand getMaster] getHeight] / double($dbu)}]
      set x [expr {floor(($x - $width) / $site_width) * $site_width}]
      place_macro -macro_name [$derand getName] -location [list $x [expr {floor(($band_top - $height) / 0.42) * 0.42}]] -orientation $top_macro_orientation -exact
      set x [expr {$x - $derand_gap}]
    }
  }
}

# halos: recorded on each block and cut from the rows
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    odb::dbBox_create $inst $halo $halo $halo $halo
    $inst setPlacementStatus FIRM
  }
}
set first_row [lindex [$block getRows] 0]
set row_site [$first_row getSite]
set row_origin [$first_row getOrigin]
set row_sites [$first_row getSiteCount]
set row_orientation [$first_row getOrient]
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# the cut also takes the bottom row under the lanes, which holds the buffers of the strip pins
if {$partitions ne {}} {
  odb::dbRow_create $block strip_buffers $row_site {*}$row_origin $row_orientation HORIZONTAL $row_sites \
    [$row_site getWidth]
}

# tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_pitch 0.48 -y_pitch 0.42 -x_offset 0 -y_offset 0
}
# TopMetal1 at the PDK's pitch of 3.28 um, width and space 1.64 um
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $signal_layers

# pins
proc port_bits {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set bterm_name [$bterm getName]
    if {$bterm_name eq $name} {
      lappend bits [list -1 $bterm_name]
    } elseif {[regexp {^(.*)\[([0-9]+)\]$} $bterm_name -> base index] && $base eq $name} {
      lappend bits [list $index $bterm_name]
    }
  }
  if {$bits eq {}} {
    error "no port named $name"
  }
  set names {}
  foreach bit [lsort -integer -index 0 $bits] {
    lappend names [lindex $bit 1]
  }
  return $names
}

switch $level {
  hre_lane {
    set strip_bits [port_bits $south_pins]
    set pitch [expr {floor($core_width / [llength $strip_bits] / $site_width) * $site_width}]
    set x [expr {$core_margin_x + ($core_width - $pitch * ([llength $strip_bits] - 1)) / 2}]
    foreach bit $strip_bits {
      place_pin -pin_name $bit -layer $pin_layer -location [list [snap $x $site_width] 0] -force_to_die_boundary
      set x [expr {$x + $pitch}]
    }

    set centre [lsearch -exact $north_pins $centre_pin]
    set west {}
    foreach name [lrange $north_pins 0 [expr {$centre - 1}]] {
      lappend west {*}[port_bits $name]
    }
    set east {}
    foreach name [lrange $north_pins [expr {$centre + 1}] end] {
      lappend east {*}[port_bits $name]
    }
    set middle [snap [expr {$die_width / 2}] $site_width]
    place_pin -pin_name $centre_pin -layer $pin_layer -location [list $middle $die_height] -force_to_die_boundary
    set x $middle
    foreach bit [lreverse $west] {
      set x [expr {$x - $pin_pitch}]
      place_pin -pin_name $bit -layer $pin_layer -location [list $x $die_height] -force_to_die_boundary
    }
    set x $middle
    foreach bit $east {
      set x [expr {$x + $pin_pitch}]
      place_pin -pin_name $bit -layer $pin_layer -location [list $x $die_height] -force_to_die_boundary
    }
    if {$x > $die_width - $core_margin_x} {
      error "the north pins run past the east corner"
    }
  }
  hre_top {
    # strips under their lane's strip pins
    foreach index {0 1 2 3} {
      foreach bit [port_bits strip$index] {
        set lane_pin {}
        foreach iterm [[[$block findBTerm $bit] getNet] getITerms] {
          if {[[[$iterm getInst] getMaster] getName] eq "hre_lane"} {
            set lane_pin $iterm
          }
        }
        if {$lane_pin eq {}} {
          error "$bit reaches no lane"
        }
        set box [$lane_pin getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        place_pin -pin_name $bit -layer $pin_layer -location [list $x 0] -force_to_die_boundary
      }
    }

    # the other pins stand where release 1.3 put them, which the chip's floorplan keeps; the regions of the
    # settings are those that release 1.3's pin placer filled, and the hand-off read-back checks them
    source $pin_file
  }
}

# floorplan figures
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set free_area [expr {$core_area - [blocked_area]}]
write_figures $report_dir/floorplan_utilization.txt [list \
  cells $cell_count \
  cell_area_um2 $cell_area \
  flops $flop_count \
  flops_without_scan_twin $flops_without_twin \
  scan_increment_um2 $scan_increment \
  scan_cell_area_um2 $scan_cell_area \
  flop_share_cells [expr {double($flop_count) / $cell_count}] \
  flop_share_area [expr {$flop_area / $scan_cell_area}] \
  core_area_um2 $core_area \
  macro_area_um2 $macro_area \
  free_area_um2 $free_area \
  utilization_free [expr {$scan_cell_area / $free_area}] \
  utilization_core [expr {($scan_cell_area + $macro_area) / $core_area}]]

source flow/scan_swap.tcl

# sampler row: the flops that take the strips, and the stages behind them, along the south edge
if {$level eq "hre_lane"} {
  set registers {}
  foreach cell [all_registers -edge_triggered -cells] {
    dict set registers [sta::sta_to_db_inst $cell] 1
  }
  set first {}
  foreach bit [port_bits $south_pins] {
    foreach iterm [[[$block findBTerm $bit] getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "D" && [dict exists $registers [$iterm getInst]]} {
        lappend first [$iterm getInst]
      }
    }
  }
  set samplers $first
  foreach inst $first {
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "D" && [dict exists $registers [$iterm getInst]]} {
        lappend samplers [$iterm getInst]
      }
    }
  }
  set sampler_area 0.0
  foreach inst $samplers {
    set master [$inst getMaster]
    set sampler_area [expr {$sampler_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  }
  set sampler_rows [expr {int(ceil($sampler_area / $sampler_fill / $core_width / $row_height))}]
  set region [odb::dbRegion_create $block sampler]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [$core xMin] [$core yMin] [$core xMax] \
    [expr {[$core yMin] + round($sampler_rows * $row_height * $dbu)}]
  foreach inst $samplers {
    $region addInst $inst
  }
  puts [format "sampler row: %d flops, %d from the strips, in %d rows" [llength $samplers] [llength $first] $sampler_rows]
}

save_stage floorplan
