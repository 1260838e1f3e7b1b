# synthesis into a folder of its own: $(call synthesize_into,LEVEL,FOLDER,SOURCES)
synthesize_into = THREADS=$(THREADS) $(SYNTH) tools/synth.tcl $(1) $(2) $(3)
