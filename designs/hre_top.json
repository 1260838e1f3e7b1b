{
  "top": "hre_top",
  "files": [
    "rtl/hre_pkg.sv",
    "rtl/common/hre_clock_gate.sv",
    "rtl/common/hre_clock_mux.sv",
    "rtl/common/hre_dual_edge_sync.sv",
    "rtl/common/hre_gray_sync.sv",
    "rtl/common/hre_reset_sync.sv",
    "rtl/common/hre_sram_1p_256x32.sv",
    "rtl/common/hre_sram_2p_256x32.sv",
    "rtl/common/hre_sram_2p_512x32.sv",
    "rtl/common/hre_sync.sv",
    "rtl/lane/hre_lane.sv",
    "rtl/lane/lane_buffer.sv",
    "rtl/lane/lane_regs.sv",
    "rtl/lane/lane_ring.sv",
    "rtl/lane/lane_sampler.sv",
    "rtl/lane/lane_selector.sv",
    "rtl/lane/lane_strip.sv",
    "rtl/lane/lane_window.sv",
    "rtl/top/hre_top.sv",
    "rtl/top/top_accept.sv",
    "rtl/top/top_axi.sv",
    "rtl/top/top_builder.sv",
    "rtl/top/top_clocks.sv",
    "rtl/top/top_coin.sv",
    "rtl/top/top_derand.sv",
    "rtl/top/top_readout.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_lhc",
      "period_ns": 8.3167,
      "target_ns": 8.3167
    },
    {
      "port": "clk_ro",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "clk_scan",
      "period_ns": null,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_lhc_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ro_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hre_tb",
    "files": [
      "tb/hre_model.sv",
      "tb/hre_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=resets,lhc_reset,join_bounds",
      "+test=reset_all +seed=1",
      "+test=reset_all +seed=2",
      "+test=overflow,crowded,early_crossings",
      "+test=buffers,rate_bits,chain_join",
      "+test=fine,dead_times,incomplete",
      "+test=registers,rate_clears",
      "+test=marks,future,counter_resets,early_reset,chains,coin_queue",
      "+test=stops",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/hre_model.sv",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "hre_lane"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/hre_top_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}