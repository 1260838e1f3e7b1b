{
  "top": "hre_lane",
  "files": ["rtl/hre_pkg.sv",
            "rtl/common/*.sv",
            "rtl/lane/*.sv"],
  "inc": [],
  "clocks": [{"port": "clk_lhc", "period_ns": 8.3167, "target_ns": 8.3167}],
  "reset": {"port": "rst_lhc_n", "active": "low", "sync": false},
  "bench": {"top": "hre_tb",
            "files": ["rtl/top/*.sv", "tb/hre_model.sv", "tb/hre_tb.sv"],
            "inc": [],
            "data": [],
            "seconds": 40,
            "timescale": "1ns/1ps",
            "instance": "dut.u_lane0",
            "plusargs": ["+test=workload"]},
  "spec": "doc/interface.rst",
  "model": "tb/hre_model.sv",
  "macros": ["RM_IHPSG13_2P_512x32_c2_bm_bist",
             "RM_IHPSG13_2P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "Makefile", "sdc": ["constraints/hre_lane_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
