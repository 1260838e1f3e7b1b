# views
set macros {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
set partitions {hre_lane}

# floorplan: outline
set site_width 0.48
set core_margin_x 4.8
set core_margin_y 3.78
# 62 sites: the widest channel of whole sites that stays within 30 um
set lane_channel 29.76
set lane_side_margin 40.32
set lane_south_margin 18.9
# the corridor under the derandomizers carries the north pins of lanes 2 and 3 westwards;
# at 280 um it was 46 um high and its global route overflowed on 1,148 gcell edges
set band_height 340.0

# floorplan: macros
set coin_master RM_IHPSG13_1P_256x32_c2_bm_bist
set derand_master RM_IHPSG13_2P_512x32_c2_bm_bist
set top_macro_orientation R0
set derand_gap 20.0
# half a channel, so that the channels between the lanes hold no rows and carry wires only
set macro_halo 15.0

# floorplan: pins
set pin_layer Metal4
set pin_layer_horizontal Metal3
set pin_min_distance 0.84
set pin_corner_avoidance 20
set pin_regions {
  {top 0.42 0.58 {coin_data coin_valid}}
  {top 0.20 0.40 {acc_strobe acc_bcid acc_bcr clk_lhc rst_lhc_n stop_lhc_req stop_lane_req}}
  {right band band {ro_data ro_valid ro_ready clk_ro rst_ro_n stop_ro_req}}
  {left band band {s_axi_awvalid s_axi_awready s_axi_awaddr s_axi_wvalid s_axi_wready s_axi_wdata s_axi_wstrb
                   s_axi_bvalid s_axi_bready s_axi_bresp s_axi_arvalid s_axi_arready s_axi_araddr
                   s_axi_rvalid s_axi_rready s_axi_rdata s_axi_rresp
                   clk_cfg_out rst_cfg_n clk_scan scan_en scan_mode scan_in scan_out}}
}

# floorplan: routing
set signal_layers Metal2-TopMetal1
set scan_chains 4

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
set macro_strap_layer Metal5
set macro_strap_width 2.0
set macro_strap_spacing 2.0
set macro_strap_pitch 16.0
set macro_strap_offset 4.0
set supply_pin_layers {TopMetal2}

# placement
set place_density 0.60
# the strips run straight from the block's pins into the lanes, whose own buffers sit at their pins
set unbuffered_nets {strip0* strip1* strip2* strip3*}
