# synthesis into a folder of its own: $(call synthesize_into,LEVEL,FOLDER,SOURCES)
synthesize_into = THREADS=$(THREADS) $(SYNTH) tools/synth.tcl $(1) $(2) $(3)

# a small piece of logic for a metal-only ECO, mapped to the spare islands' kinds of cell and one plain flop
# (tools/spare_logic.tcl): $(call synthesize_spare_logic,TOP,SOURCES,NETLIST,PARAMETERS)
synthesize_spare_logic = THREADS=$(THREADS) $(SYNTH) tools/spare_logic.tcl $(1) $(3) "$(4)" $(2)
