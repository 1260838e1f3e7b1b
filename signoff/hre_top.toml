include = "signoff/hre_top.limits.toml"
design = "designs/hre_top.json"

[files]
synth = "build/hre_top/synth.v"
def = "build/hre_top/final.def"
gds = "build/hre_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hre_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hre_top_shift.sdc"]

# scan ports carry no function in func mode; they keep the lane share
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 3.327]
output_ns = [0.0, 3.327]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "hre_lane"
lef = "build/hre_lane/hre_lane.lef"
gds = "build/hre_lane/final.gds"
lib = { slow = "build/hre_lane/hre_lane_slow.lib", typical = "build/hre_lane/hre_lane_typ.lib", fast = "build/hre_lane/hre_lane_fast.lib" }

[[crossing]]
scheme = "synchroniser"
from = ["strip0", "strip1", "strip2", "strip3"]
reason = "strip levels from the receiver are asynchronous; each bit is sampled on both edges and retimed in its lane"

[[crossing]]
scheme = "synchroniser"
from = ["stop_lhc_req", "stop_ro_req", "stop_lane_req"]
reason = "stop requests are asynchronous levels from the chip's reset controller"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan and after the first global placement"
