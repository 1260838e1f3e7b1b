{
  "top": "hre_top",
  "files": ["rtl/hre_pkg.sv",
            "rtl/common/*.sv",
            "rtl/lane/*.sv",
            "rtl/top/*.sv"],
  "inc": [],
  "clocks": [{"port": "clk_lhc", "period_ns": 8.3167, "target_ns": 8.3167},
             {"port": "clk_ro", "period_ns": 10.0, "target_ns": 10.0},
             {"port": "clk_scan", "period_ns": null, "target_ns": 40.0}],
  "reset": {"port": "rst_lhc_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_cfg_n", "active": "low", "sync": false},
                  {"port": "rst_ro_n", "active": "low", "sync": false}],
  "bench": {"top": "hre_tb",
            "files": ["tb/hre_model.sv", "tb/hre_tb.sv"],
            "inc": [],
            "data": [],
            "seconds": 40,
            "timescale": "1ns/1ps",
            "plusargs": ["+test=workload"]},
  "spec": "doc/interface.rst",
  "model": "tb/hre_model.sv",
  "macros": ["RM_IHPSG13_1P_256x32_c2_bm_bist",
             "RM_IHPSG13_2P_512x32_c2_bm_bist",
             "RM_IHPSG13_2P_256x32_c2_bm_bist",
             "hre_lane"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "Makefile", "sdc": ["constraints/hre_top_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
