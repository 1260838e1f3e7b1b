include = "signoff/hre_top.limits.toml"
design = "designs/hre_top.json"

# the hardened lane's model in simulation: its final netlist at sign-off; CI, which has no layout, takes
# the lane's RTL (make ci-signoff)
[vars]
lane_model = "build/hre_lane/final.v"

[files]
synth = "build/hre_top/synth.v"
def = "build/hre_top/final.def"
gds = "build/hre_top/final.gds"

# the chip's floorplan keeps the block's outline, pins and pin order of release 1.5; the start is a DEF of
# release 1.5's outline, rows and pins, written from its final layout by scripts/outline_def.py
[frozen]
start = "signoff/start/hre_top.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the layout is a respin for a full mask set inside the chip floorplan's outline of release 1.5, with the same pins in the same order"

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

# release 1.1: the block's die area and outline, inside the ceilings of the limits
[[goal]]
figure = "die_area_um2"
max = 5000000

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 2.4
max = 2.6

# release 1.2: block power at the bench's workload, at the power check's default corner and mode
[[goal]]
figure = "power_mw"
max = 120

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# the gate-level runs take the hardened lane as its final netlist, the lane's own run covers its RTL;
# with the lane's RTL inside the top's netlist its gated banks took data of the same edge (run R029)
[[macro]]
name = "hre_lane"
model = "$lane_model"
lef = "build/hre_lane/hre_lane.lef"
gds = "build/hre_lane/final.gds"
lib = { slow = "build/hre_lane/hre_lane_slow.lib", typical = "build/hre_lane/hre_lane_typ.lib", fast = "build/hre_lane/hre_lane_fast.lib" }
report = "build/signoff/hre_lane/report.json"

[[crossing]]
scheme = "other"
from = ["strip0", "strip1", "strip2", "strip3"]
reason = "strip levels from the receiver are asynchronous and pass through a buffer straight to the lane's pins; the lane's own run checks their dual-edge synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["stop_lhc_req", "stop_ro_req", "stop_lane_req"]
reason = "stop requests are asynchronous levels from the chip's reset controller"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan and after the first global placement"

[[crossing]]
scheme = "synchroniser"
from = ["u_derand.commit_gray", "u_derand.done_gray", "u_derand.rd_ptr_gray", "u_derand.rd_armed", "u_derand.rd_live", "u_derand.wr_req", "u_derand.wr_flush"]
reason = "derandomizer pointer crossing: Gray counts that step by one bit per source cycle, and the reset handshake levels"

[[crossing]]
scheme = "reset"
from = ["rst_lhc_n"]
to = ["u_clocks.u_lhc_reset.stage", "u_clocks.u_divider_reset.stage", "u_clocks.u_axi_reset.stage", "u_clocks.top_release_q", "u_clocks.lane_release_q"]
reason = "rst_lhc_n is asserted at once and released through its synchronizer and one retiming flop for each region, and through the synchronizer that clears the AXI slave's view of the lhc side"

[[crossing]]
scheme = "reset"
from = ["rst_cfg_n"]
to = ["u_clocks.u_cfg_reset.stage", "u_clocks.u_divider_reset.stage", "u_clocks.u_axi_reset.stage"]
reason = "rst_cfg_n is asserted at once and released through its synchronizers; the divider stops only with rst_lhc_n as well"

[[crossing]]
scheme = "reset"
from = ["rst_ro_n"]
to = ["u_clocks.u_ro_reset.stage"]
reason = "rst_ro_n is asserted at once and released through its synchronizer"

[[crossing]]
scheme = "other"
from = ["u_readout.entry_data"]
to = ["scan_out"]
reason = "the last flop of a scan chain drives scan_out, which carries data in shift mode only"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "bits 1:0 of a register address are ignored, as the interface specification states"

[[retimed]]
registers = ["u_accept.entry_coin_invalid", "u_accept.entry_ready", "u_accept.entry_unaligned"]
reason = "not retimed, since synthesis keeps every register: the rtl check's register-by-register comparison from matching start states reports next-state differences at these accept queue flags, while the equivalence checker's proof with the registers unpaired finds the synthesized and the final netlist equal to the RTL at every output, with the RTL in whatever start state serves and scan held off (make top-equiv-synth and make top-equiv-final, which make signoff runs and fails on); the CRC registers, which the comparison leaves undecided, rest on its random runs and need no entry"
