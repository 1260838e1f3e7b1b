[tasks]
proof
control
control_bcr

[options]
proof: mode prove
proof: depth 12
control: mode bmc
control: depth 1080
control_bcr: mode bmc
control_bcr: depth 70
multiclock on
proof: timeout 600
control: timeout 7200
control_bcr: timeout 600

[engines]
proof: smtbmc z3
control: abc bmc3
control_bcr: smtbmc z3

[script]
read_slang hre_pkg.sv hre_clock_gate.sv hre_clock_mux.sv hre_reset_sync.sv hre_sync.sv top_clocks.sv hre_sram_2p_512x32.sv lane_ring.sv cells.sv pair.sv
proof: read_verilog -formal -sv -DRECORDS_EQUAL=7 -DSTREAM_EQUAL=519 miter.sv
control: read_verilog -formal -sv -DRECORDS_EQUAL=7 -DSTREAM_EQUAL=518 -DSTEADY_INPUTS miter.sv
control_bcr: read_verilog -formal -sv -DRECORDS_EQUAL=7 -DSTREAM_EQUAL=519 -DBCR_CONTROL miter.sv
select -set free_words ring_pair/w:*.u_macro.tracked_address ring_pair/w:*.u_macro.start_word ring_pair/w:*.u_macro.other_word %u
delete @free_words %ci1:+[Y] ring_pair/t:$buf %i
select -assert-none @free_words %ci1:+[Y] ring_pair/t:* %i
prep -top ring_slot_miter
flatten
connect -set u_pair.u_mutant.u_ring.u_macro.tracked_address u_pair.u_original.u_ring.u_macro.tracked_address
connect -set u_pair.u_mutant.u_ring.u_macro.start_word u_pair.u_original.u_ring.u_macro.start_word
connect -set u_pair.u_mutant.u_ring.u_macro.other_word u_pair.u_original.u_ring.u_macro.other_word
setundef -undriven -anyconst w:u_pair.u_original.u_ring.u_macro.tracked_address w:u_pair.u_original.u_ring.u_macro.start_word
setundef -undriven -anyseq w:u_pair.u_original.u_ring.u_macro.other_word
select -assert-count 4 t:$anyconst %co*:+[Y] w:*.u_macro.tracked_address w:*.u_macro.start_word %u %i
select -assert-count 2 t:$anyseq %co*:+[Y] w:*.u_macro.other_word %i
setundef -zero -init

[files]
rtl/hre_pkg.sv
rtl/common/hre_clock_gate.sv
rtl/common/hre_clock_mux.sv
rtl/common/hre_reset_sync.sv
rtl/common/hre_sync.sv
rtl/top/top_clocks.sv
rtl/common/hre_sram_2p_512x32.sv
rtl/lane/lane_ring.sv
cells.sv $PROOF_DIR/cells.sv
pair.sv $PROOF_DIR/pair.sv
miter.sv $PROOF_DIR/miter.sv
