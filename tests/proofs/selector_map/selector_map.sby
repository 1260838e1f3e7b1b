[tasks]
settle
hold
control
short_reset

[options]
settle: mode bmc
settle: depth 58
hold: mode prove
control: mode bmc
control: depth 58
short_reset: mode bmc
short_reset: depth 58
multiclock on
timeout 1800

[engines]
settle: smtbmc z3
control: smtbmc z3
short_reset: smtbmc z3
hold: smtbmc z3

[script]
settle: read_slang -DMUTANT=group_hit_unreset hre_pkg.sv hre_clock_gate.sv hre_clock_mux.sv hre_reset_sync.sv hre_sync.sv top_clocks.sv hre_dual_edge_sync.sv lane_sampler.sv lane_selector.sv cells.sv mutants.sv pair.sv
short_reset: read_slang -DMUTANT=group_hit_unreset hre_pkg.sv hre_clock_gate.sv hre_clock_mux.sv hre_reset_sync.sv hre_sync.sv top_clocks.sv hre_dual_edge_sync.sv lane_sampler.sv lane_selector.sv cells.sv mutants.sv pair.sv
hold: read_slang -DMUTANT=group_hit_unreset hre_pkg.sv hre_clock_gate.sv lane_selector.sv cells.sv mutants.sv pair.sv
control: read_slang -DMUTANT=group_hit_inverted hre_pkg.sv hre_clock_gate.sv hre_clock_mux.sv hre_reset_sync.sv hre_sync.sv top_clocks.sv hre_dual_edge_sync.sv lane_sampler.sv lane_selector.sv cells.sv mutants.sv pair.sv
settle: read_verilog -formal -sv -DSETTLE -DRECORDS_EQUAL=7 -DHORIZON=56 miter.sv
control: read_verilog -formal -sv -DSETTLE -DRECORDS_EQUAL=7 -DHORIZON=56 miter.sv
short_reset: read_verilog -formal -sv -DSETTLE -DRECORDS_EQUAL=7 -DHORIZON=56 -DRESET_EDGES=13 miter.sv
hold: read_verilog -formal -sv miter.sv
prep -top selector_map_miter
flatten
setundef -zero -init
~control: select -assert-min 1 w:u_pair.u_mutant.g_map?3?.group_hit %a
~control: setattr -unset init w:u_pair.u_mutant.g_map?3?.group_hit %a
~control: select -assert-none w:u_pair.u_mutant.g_map?3?.group_hit %a a:init %i

[files]
rtl/hre_pkg.sv
rtl/common/hre_clock_gate.sv
rtl/common/hre_clock_mux.sv
rtl/common/hre_reset_sync.sv
rtl/common/hre_sync.sv
rtl/top/top_clocks.sv
rtl/common/hre_dual_edge_sync.sv
rtl/lane/lane_sampler.sv
rtl/lane/lane_selector.sv
cells.sv $PROOF_DIR/cells.sv
pair.sv $PROOF_DIR/pair.sv
miter.sv $PROOF_DIR/miter.sv
mutants.sv $MUTANTS
