{
  "top": "hre_lane",
  "files": [
    "build/eco/rtl/hre_pkg.sv",
    "build/eco/rtl/common/hre_clock_gate.sv",
    "build/eco/rtl/common/hre_clock_mux.sv",
    "build/eco/rtl/common/hre_dual_edge_sync.sv",
    "build/eco/rtl/common/hre_gray_sync.sv",
    "build/eco/rtl/common/hre_reset_sync.sv",
    "build/eco/rtl/common/hre_sram_1p_256x32.sv",
    "build/eco/rtl/common/hre_sram_2p_256x32.sv",
    "build/eco/rtl/common/hre_sram_2p_512x32.sv",
    "build/eco/rtl/common/hre_sync.sv",
    "build/eco/rtl/lane/hre_lane.sv",
    "build/eco/rtl/lane/lane_buffer.sv",
    "build/eco/rtl/lane/lane_regs.sv",
    "build/eco/rtl/lane/lane_ring.sv",
    "build/eco/rtl/lane/lane_sampler.sv",
    "build/eco/rtl/lane/lane_selector.sv",
    "build/eco/rtl/lane/lane_strip.sv",
    "build/eco/rtl/lane/lane_window.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_lhc",
      "period_ns": 8.3167,
      "target_ns": 8.3167
    }
  ],
  "reset": {
    "port": "rst_lhc_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "hre_tb",
    "files": [
      "build/eco/tb/hre_model.sv",
      "build/eco/tb/hre_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=resets,lhc_reset",
      "+test=reset_all +seed=1",
      "+test=reset_all +seed=2",
      "+test=overflow,crowded,early_crossings",
      "+test=buffers,rate_bits,chain_join,reset_pairs",
      "+test=fine,dead_times,incomplete,closing_slot,pending_cut",
      "+test=registers,rate_clears,incomplete_status",
      "+test=marks,future,counter_resets,early_reset,chains",
      "+test=stops",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/tb/hre_model.sv",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "hre_top"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/hre_lane_func.sdc"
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