include = "signoff/hre_lane.limits.toml"
design = "designs/hre_lane.json"

# the block around the lane in every run of the bench is the top's synthesized netlist, which has no clock tree,
# so that the gate-level runs start no RTL at random (run R039); CI has the netlist but no views of the top
[vars]
top_model = "build/hre_top/synth.v"
top_views = "build/handoff/hre_top"

[files]
synth = "build/hre_lane/synth.v"
def = "build/hre_lane/final.def"
gds = "build/hre_lane/final.gds"

# the chip's floorplan keeps the lane's outline, pins and pin order of release 1.5; the start is a DEF of
# release 1.5's outline, rows and pins, written from its final layout by scripts/outline_def.py
[frozen]
start = "signoff/start/hre_lane.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the layout is a respin for a full mask set inside the chip floorplan's outline of release 1.5, with the same pins in the same order"

[[mode]]
name = "func"
sdc = ["constraints/hre_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hre_lane_shift.sdc"]

# lane port budgets: every north-edge port is a flop on both sides; the top
# side takes 40% of the period, the release of rst_lhc_n 20% (see the plan)
[[timing.port]]
name = ["rst_lhc_n"]
modes = ["func"]
input_ns = [0.0, 1.663]

[[timing.port]]
name = ["acc_*", "cfg_*", "frag_*", "stat_*", "scan_*"]
modes = ["func"]
input_ns = [0.0, 3.327]
output_ns = [0.0, 3.327]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# the bench runs the lane where it stands in the block, beside the top's memory
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "hre_top"
model = "$top_model"
lef = "$top_views/hre_top.lef"
lib = { slow = "$top_views/hre_top_slow.lib", typical = "$top_views/hre_top_typ.lib", fast = "$top_views/hre_top_fast.lib" }

[[crossing]]
scheme = "synchroniser"
from = ["strip"]
reason = "strip levels from the receiver are asynchronous; each bit is sampled on both edges and retimed"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan and after the first global placement"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the lane's test-mode input is part of its port list for the block's scan plan; nothing in the lane reads it, since its 138 clock gates take scan_en as their test enable"
