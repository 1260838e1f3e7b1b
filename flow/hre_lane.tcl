# views
set macros {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set partitions {}

# floorplan: outline
set target_utilization 0.56
set site_width 0.48
set row_height 3.78
# the width that makes the block 2.5:1 with the 310 um band and the row of strip buffers, around four lanes
# sized for the synthesis at 48 strips (360,948 um2 of scan cells at 56% beside 275,541 um2 of macros and
# halos); the height follows the netlist
set core_sites 1800
# the outline of release 1.5 is kept for the chip's floorplan, so the rows are fixed and the utilization is read
set core_rows 282
set core_margin_x 4.8
set core_margin_y 3.78

# floorplan: macros
set ring_master RM_IHPSG13_2P_512x32_c2_bm_bist
set ring_orientation R0
set store_master RM_IHPSG13_2P_256x32_c2_bm_bist
set store_orientation MX
set macro_halo 10.0
set ring_store_gap 10.0
set north_band 80.0
set sampler_fill 0.5

# floorplan: pins
set pin_layer Metal4
set pin_pitch 3.84
set south_pins {strip}
set north_pins {
  rst_lhc_n acc_valid acc_bcid acc_bcr acc_clear cfg_req cfg_write cfg_addr cfg_wdata
  clk_lhc
  cfg_ack cfg_error cfg_rdata frag_ready frag_count frag_flags frag_take frag_valid frag_data
  stat_aligned scan_en scan_mode scan_in scan_out
}
set centre_pin clk_lhc

# floorplan: routing
set signal_layers Metal2-Metal5
set scan_chains 2

# power grid
set rail_width 0.44
set strap_layer TopMetal1
set strap_width 3.2
set strap_spacing 6.8
set strap_pitch 60.0
set strap_offset 20.0
set sram_grid_halo 2.0
set macro_strap_layer Metal5
set macro_strap_width 2.0
set macro_strap_spacing 2.0
set macro_strap_pitch 16.0
set macro_strap_offset 4.0
set supply_pin_layers {TopMetal1}

# placement
set place_density 0.66
set unbuffered_nets {}
# the side channels beside the ring and the record store carry wires only
set clear_side_channels 1
# each strip's sampling stages in a column over its pin, in these rows from the south edge; the falling-edge
# first stages take the reset through a buffer for each group of eight strips
set sampler_columns {rising_first falling_first rising_second falling_second}
set sampler_reset_buffer sg13g2_buf_8
set sampler_reset_group 8
# repair times the window selector's registers against 0.5 ns more setup uncertainty than the constraints'
# 0.25 ns, so that they keep the 0.5 ns that a spare stage at 140 um costs; the figures and the sign-off read
# the constraints alone
set repair_setup_uncertainty {u_window.* 0.75}

# spare cells (plan, section Spare cells)
set spare_prefix spare_
set spare_pitch 280.0
set spare_reach_margin 5.0
# each island has an antenna diode for a later leg beyond the budget of its smallest input (about 180 um to
# nand2b_1 A_N), since a change in the metal layers cannot add one
set spare_logic {
  sg13g2_buf_2 2 sg13g2_nand2b_1 3 sg13g2_and2_1 4 sg13g2_nand2_1 3 sg13g2_a21o_1 2 sg13g2_inv_2 2 sg13g2_nand3_1 1
  sg13g2_antennanp 1
}
set spare_flops {sg13g2_sdfrbpq_1 1}
set spare_small_logic {sg13g2_buf_2 1 sg13g2_nand2b_1 1 sg13g2_and2_1 1 sg13g2_nand2_1 1 sg13g2_inv_2 1 sg13g2_antennanp 1}
# islands added where fewer cells than this were left out of reach
set spare_small_cluster 50
set spare_tie_fanout 8
set spare_macro_clearance $macro_halo
# a full island takes 70.4 of the side channels' 70.6 um
set spare_beside_macros {small}
set spare_keepouts {}
# the sampling stages stand in columns over the strip pins, held in place
set spare_guard_cells {u_sampler.g_strip*.u_sync.rise_* u_sampler.g_strip*.u_sync.fall_*}
set spare_guard_ports {}
set spare_guard_margin 2.0
# the window table's registers that the changes of releases 1.3 and 1.5 moved, and release 1.5's cells;
# the stage registers stand in the east channel, and full islands may go there for them
set spare_need_cells {
  u_window.g_entry*.state* u_window.g_entry*.late* u_window.g_entry*.fresh* u_window.g_entry*.previous*
  u_window.stage_in_range* u_window.stage_past*
}
set spare_need_beside_macros 1
set spare_need_masters sg13g2_sdf*
set spare_need {
  sg13g2_and2_1 23 sg13g2_nand2b_1 18 sg13g2_nand2_1 16 sg13g2_inv_2 12 sg13g2_a21o_1 11 sg13g2_nand3_1 1
  sg13g2_sdfrbpq_1 3
}

# clock tree and repair
set repair_corners {slow fast}
set clocks {clk_lhc}
set cts_cluster_size 8
# the gated branches widened the samplers' clock arrivals, which the sampling spread counts
set cts_max_skew 0.10
# the first sampling stages on a branch of their own: a leaf for each edge and group of four strips, the leaf
# buffer and the falling side's inverter chosen from these so that the edges meet, tapped within 400 um
set sampler_clock_group 4
set sampler_clock_cells {root sg13g2_buf_8 branch sg13g2_buf_8}
set sampler_leaves {sg13g2_buf_2 sg13g2_buf_4}
set sampler_inverters {sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4}
set sampler_tap_reach 400
set scan_clock ""
set divided_clocks {}
set setup_margin 0.0
# the SRAM write inputs need hold margin beyond that of the flops
set hold_margin 0.1

# routing
# Metal3 keeps 0.35 of its tracks back: at 0.4 the window selector and the record store's write data left one
# horizontal track over capacity at the store's north edge once release 1.7's logic was synthesized with the rest
set route_adjustments {Metal2 0.4 Metal3 0.35 Metal4 0.15 Metal5 0.15}
set diode_cell sg13g2_antennanp
set antenna_margin 10
# decap cells, largest first, with their capacitance in pF at the typical corner (scripts/decap_capacitance.py)
set decap_cells {sg13g2_decap_8 0.0355 sg13g2_decap_4 0.0179}
# half the free row area, so that the other half stays free for the ECO stage and later changes
set decap_share 0.5

# eco on the routed database
set eco_setup_margin 0.05
# no slew repair on the routed wires, which the lane's sign-off passes without
set eco_slew_margin 0
# the SRAM write inputs set the flat hold, which the block reads again through the lane's view
set eco_hold_margin 0.05

# finishing
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
