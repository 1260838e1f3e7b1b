include = "signoff/hre_lane.limits.toml"
design = "designs/hre_lane_eco.json"

# the block around the lane in every run of the bench is the top's synthesized netlist, which has no clock tree,
# so that the gate-level runs start no RTL at random (run R039); CI has the netlist but no views of the top
[vars]
top_model = "build/hre_top/synth.v"
top_views = "build/handoff/hre_top"

# release 1.7: the lane's change of function made in the metal and via layers of release 1.6's routed lane, every
# new gate and register a spare cell of its islands; synth is the patched RTL synthesized afresh, which the
# ECO's netlist must equal
[files]
synth = "build/hre_lane_eco/synth.v"
def = "build/hre_lane_eco/final.def"
gds = "build/hre_lane_eco/final.gds"

# start: release 1.6's final lane as make builds it. Left out of keep: netlist, since the spares' pins leave
# their ties for the new nets; clock_tree, since the ten spare registers join the clk_lhc tree as new sinks;
# logic, since the spares that stood tied now carry the new function and its registers
[frozen]
start = "build/hre_lane/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "release 1.7 is a metal-only change of release 1.6: every new gate and register is a spare cell of its islands, no cell is added, removed, moved or resized, and only the metal and via layers of the new wiring change"

# the ECO's own targets (Hit readout engine implementation plan, section Release 1.7): no cell added, removed,
# resized or moved; the nets whose pins change are the new logic's own, the lane nets that it reads or drives and
# the ties that the spares leave, and the router may move some neighbours again
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 300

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
