[tasks]
proof
control
lane_pins

[options]
mode prove
multiclock on
timeout 600

[engines]
abc scorr; pdr

[script]
read_slang hre_pkg.sv hre_clock_gate.sv hre_clock_mux.sv hre_reset_sync.sv hre_sync.sv top_clocks.sv lane_window.sv cells.sv mutants.sv
proof: read_verilog -formal -sv -DMUTANT=absent_unreset miter.sv
control: read_verilog -formal -sv -DMUTANT=absent_inverted miter.sv
lane_pins: read_verilog -formal -sv -DMUTANT=absent_unreset -DEVERY_CYCLE miter.sv
prep -top window_absent_miter
flatten
setundef -zero -init
select -assert-min 1 w:u_mutant.g_entry?3?.absent %a
setattr -unset init w:u_mutant.g_entry?3?.absent %a
select -assert-none w:u_mutant.g_entry?3?.absent %a a:init %i

[files]
rtl/hre_pkg.sv
rtl/common/hre_clock_gate.sv
rtl/common/hre_clock_mux.sv
rtl/common/hre_reset_sync.sv
rtl/common/hre_sync.sv
rtl/top/top_clocks.sv
rtl/lane/lane_window.sv
cells.sv $PROOF_DIR/cells.sv
miter.sv $PROOF_DIR/miter.sv
mutants.sv $MUTANTS
