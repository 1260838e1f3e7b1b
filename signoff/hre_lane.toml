include = "signoff/hre_lane.limits.toml"
design = "designs/hre_lane.json"

[files]
synth = "build/hre_lane/synth.v"
def = "build/hre_lane/final.def"
gds = "build/hre_lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hre_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hre_lane_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[crossing]]
scheme = "synchroniser"
from = ["strip"]
reason = "strip levels from the receiver are asynchronous; each bit is sampled on both edges and retimed"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan and after the first global placement"
