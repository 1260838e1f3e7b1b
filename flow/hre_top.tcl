# views
set macros {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
set partitions {hre_lane}

# floorplan: outline
set site_width 0.48
set core_margin_x 4.8
set core_margin_y 3.78
# 31 sites between the lanes, which hold no rows; at 20 and 26 sites the power grid could not reach the rails
# of the band's first rows above the lanes (PDN-0179)
set lane_channel 14.88
# the lanes stand on the core's west and east edges, so that their halos hold no rows; under them one row,
# clear of their halo, holds the buffers of the strip pins
set lane_side_margin 4.8
set lane_south_margin 22.68
# the derandomizers' height and a corridor under them for the north pins of lanes 2 and 3 and their own
# ports; at 300 um its global route overflowed on 2 gcell edges at their south edge
set band_height 310.0

# floorplan: macros
set coin_master RM_IHPSG13_1P_256x32_c2_bm_bist
set derand_master RM_IHPSG13_2P_512x32_c2_bm_bist
set top_macro_orientation R0
set derand_gap 20.0
# half a channel, so that the channels between the lanes hold no rows and carry wires only
set macro_halo 15.0

# floorplan: pins
# the pins of release 1.3's final layout, written by make top-pins (scripts/pins_from_def.py)
set pin_file flow/hre_top_pins.tcl
set pin_layer Metal4
set pin_layer_horizontal Metal3
# the readout pins face the corridor under the derandomizers, not the macros, which block Metal1 to Metal4
set corridor_pin_span 60.0
set pin_regions {
  {top 0.42 0.58 {coin_data coin_valid}}
  {top 0.20 0.40 {acc_strobe acc_bcid acc_bcr clk_lhc rst_lhc_n stop_lhc_req stop_lane_req}}
  {right corridor corridor {ro_data ro_valid ro_ready clk_ro rst_ro_n stop_ro_req}}
  {left band band {s_axi_awvalid s_axi_awready s_axi_awaddr s_axi_wvalid s_axi_wready s_axi_wdata s_axi_wstrb
                   s_axi_bvalid s_axi_bready s_axi_bresp s_axi_arvalid s_axi_arready s_axi_araddr
                   s_axi_rvalid s_axi_rready s_axi_rdata s_axi_rresp
                   clk_cfg_out rst_cfg_n clk_scan scan_en scan_mode scan_in scan_out}}
}

# floorplan: routing
set signal_layers Metal2-TopMetal1
set scan_chains 4
# the chain that holds the readout's clk_ro flops ends on one of its output registers, whose path to scan_out
# the sign-off configuration lists; a tail chosen by place alone moved to a reset synchronizer's stage
set scan_tail_cells {u_readout.entry_data*}

# power grid
set rail_width 0.44
set strap_layer TopMetal1
set strap_width 3.2
set strap_spacing 6.8
set strap_pitch 60.0
set strap_offset 20.0
# TopMetal2 shapes over 5 um wide that run side by side for over 50 um must keep 5 um apart (TM2.bR)
set top_strap_layer TopMetal2
set top_strap_width 10.0
set top_strap_spacing 6.0
set top_strap_pitch 60.0
set top_strap_offset 20.0
set sram_grid_halo 2.0
# the core grid's straps reach down past the lanes to the row of strip buffers under them
set partition_grid_halo 2.0
set macro_strap_layer Metal5
set macro_strap_width 2.0
set macro_strap_spacing 2.0
# the top's signals cross the derandomizers on Metal5 between these straps
set macro_strap_pitch 48.0
set macro_strap_offset 4.0
set supply_pin_layers {TopMetal2}

# placement
set place_density 0.60
set unbuffered_nets {}
# lane port registers in the band's first rows over their lane's pins, held there through global placement;
# four rows and the pins' span widened by 300 um either side, so that lanes 2 and 3's wires leave them at more
# places along the corridor (three rows and 150 um overflowed the route stage by a track at lane 3's west
# end, run R042)
set port_register_rows 4
set port_register_margin 300.0
# the bridge's read multiplexer selects on the lanes' acknowledge and error, so their capture registers stay
# with the bridge (run R042: standing over lane 3 they made the block's worst setup path)
set port_register_free_pins {cfg_ack cfg_error}

# spare cells (plan, section Spare cells)
# with the lane's mix the clock tree stage's shift clock balance ended with the clk_ro tree 0.27 ns late, so
# the top keeps a smaller one (run R049)
set spare_prefix spare_
set spare_pitch 280.0
set spare_reach_margin 5.0
# each island has an antenna diode for a later leg beyond the budget of its smallest input (about 180 um to
# nand2b_1 A_N), since a change in the metal layers cannot add one
set spare_logic {
  sg13g2_buf_2 2 sg13g2_nand2b_1 3 sg13g2_and2_1 3 sg13g2_nand2_1 2 sg13g2_a21o_1 2 sg13g2_inv_2 2 sg13g2_nand3_1 1
  sg13g2_antennanp 1
}
set spare_flops {sg13g2_sdfrbpq_1 1}
# the small islands stand between the strip pins, where a diode leaves no room
set spare_small_logic {sg13g2_buf_2 1 sg13g2_nand2b_1 1 sg13g2_and2_1 1 sg13g2_nand2_1 1 sg13g2_inv_2 1}
# islands added where fewer cells than this were left out of reach
set spare_small_cluster 50
set spare_tie_fanout 8
set spare_macro_clearance $macro_halo
set spare_beside_macros {full small}
# the lanes' north pins leave and their port registers stand in the first 30 um above them
set spare_keepouts {u_lane* {0.0 0.0 0.0 30.0}}
set spare_guard_cells {}
# small islands stand between two strip pins, so that no strip buffer leaves its pin; half a buffer and a site
set spare_guard_ports {strip*}
set spare_guard_margin 1.44
set spare_need_cells {}
set spare_need_masters sg13g2_sdf*
set spare_need {}
set spare_need_beside_macros 0

# clock tree and repair
set repair_corners {slow fast}
set clocks {clk_lhc clk_cfg clk_ro}
set cts_cluster_size 8
set cts_max_skew 0.3
set scan_clock clk_scan
set shift_delay_cell sg13g2_dlygate4sd1_1
# the delay of one such cell at the slow corner, about 0.19 ns
set shift_delay_step 0.19
set shift_balance_rounds 20
set shift_balance_tolerance 0.1
set divided_clocks {clk_cfg clk_lhc}
set divider_scan_delay sg13g2_dlygate4sd3_1
set divider_tap_reach 200
set divider_clock_buffer sg13g2_buf_4
set setup_margin 0.0
# the SRAM write inputs need hold margin beyond that of the flops
set hold_margin 0.1

# routing
# the corridor under the derandomizers carries lanes 2 and 3's wires west beside its islands, one track short
# of them at 0.15 on Metal5, the layer that its through wires take and no pin needs
set route_adjustments {Metal2 0.5 Metal3 0.25 Metal4 0.15 Metal5 0.05 TopMetal1 0.15}
set diode_cell sg13g2_antennanp
set antenna_margin 10
# decap cells, largest first, with their capacitance in pF at the typical corner (scripts/decap_capacitance.py)
set decap_cells {sg13g2_decap_8 0.0355 sg13g2_decap_4 0.0179}
# half the free row area, so that the other half stays free for the ECO stage and later changes
set decap_share 0.5

# eco on the routed database
set eco_rounds 3
# a delay cell in front of a mux with its legs routed: one moved the ro mux's tree by 0.276 ns and two the cfg
# mux's by 0.428, so with the 0.19 ns of the clock tree stage the ro tree swung between 0.155 ns early and
# 0.121 ns late without end
set eco_shift_delay_step 0.25
# the balance aimed at; a tree off by less than 0.6 of a step is left as it is
set eco_shift_tolerance 0.1
set eco_setup_margin 0.05
# slew on the routed wires with a margin in percent: the sign-off read 2.565 ns at lane 3's clock gate's test
# enable, on the scan_mode net from the west edge, against the kit's 2.507 ns, where the flow read it under
set eco_slew_margin 20
# flat timing reads the port registers' hold some 0.05 ns below the block's own view
set eco_hold_margin 0.1

# finishing
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
