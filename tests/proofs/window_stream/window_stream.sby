[tasks]
proof
control

[options]
proof: mode prove
proof: depth 12
control: mode bmc
control: depth 90
multiclock on
timeout 1800

[engines]
smtbmc z3

[script]
proof: read_slang -DWINDOW=lane_window hre_pkg.sv hre_clock_gate.sv hre_clock_mux.sv hre_reset_sync.sv hre_sync.sv top_clocks.sv lane_window.sv cells.sv pair.sv
control: read_slang -DWINDOW=window_unguarded hre_pkg.sv hre_clock_gate.sv hre_clock_mux.sv hre_reset_sync.sv hre_sync.sv top_clocks.sv lane_window.sv cells.sv mutants.sv pair.sv
proof: read_verilog -formal -sv -DSTREAM_EQUAL=519 miter.sv
control: read_verilog -formal -sv -DSTREAM_EQUAL=519 miter.sv
prep -top window_stream_miter
flatten
setundef -zero -init

[files]
rtl/hre_pkg.sv
rtl/common/hre_clock_gate.sv
rtl/common/hre_clock_mux.sv
rtl/common/hre_reset_sync.sv
rtl/common/hre_sync.sv
rtl/top/top_clocks.sv
rtl/lane/lane_window.sv
cells.sv $PROOF_DIR/cells.sv
pair.sv $PROOF_DIR/pair.sv
miter.sv $PROOF_DIR/miter.sv
mutants.sv $MUTANTS
