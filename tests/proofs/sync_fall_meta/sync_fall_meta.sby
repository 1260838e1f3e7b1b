[tasks]
proof
control
control_rise

[options]
mode prove
multiclock on
timeout 600

[engines]
abc scorr; pdr

[script]
read_slang hre_pkg.sv hre_clock_gate.sv hre_clock_mux.sv hre_reset_sync.sv hre_sync.sv top_clocks.sv hre_dual_edge_sync.sv cells.sv mutants.sv
proof: read_verilog -formal -sv -DMUTANT=fall_meta_unreset miter.sv
control: read_verilog -formal -sv -DMUTANT=fall_meta_inverted miter.sv
control_rise: read_verilog -formal -sv -DMUTANT=rise_meta_unreset miter.sv
prep -top sync_fall_meta_miter
flatten
setundef -zero -init
proof: select -assert-min 1 w:u_mutant.fall_meta %a
proof: setattr -unset init w:u_mutant.fall_meta %a
proof: select -assert-none w:u_mutant.fall_meta %a a:init %i
control_rise: select -assert-min 1 w:u_mutant.rise_meta %a
control_rise: setattr -unset init w:u_mutant.rise_meta %a
control_rise: select -assert-none w:u_mutant.rise_meta %a a:init %i

[files]
rtl/hre_pkg.sv
rtl/common/hre_clock_gate.sv
rtl/common/hre_clock_mux.sv
rtl/common/hre_reset_sync.sv
rtl/common/hre_sync.sv
rtl/top/top_clocks.sv
rtl/common/hre_dual_edge_sync.sv
cells.sv $PROOF_DIR/cells.sv
miter.sv $PROOF_DIR/miter.sv
mutants.sv $MUTANTS
