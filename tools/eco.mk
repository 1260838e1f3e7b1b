# synthesis into a folder of its own: $(call synthesize_into,LEVEL,FOLDER,SOURCES)
synthesize_into = THREADS=$(THREADS) $(SYNTH) tools/synth.tcl $(1) $(2) $(3)

# a small piece of logic for an ECO, mapped to the cells that synth.tcl allows: $(call synthesize_logic,TOP,SOURCES,NETLIST)
ECO_DONT_USE := sg13g2_IOPad* sg13g2_Filler* sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp sg13g2_sighold \
  sg13g2_dlygate4sd* sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_ebufn_* sg13g2_einvn_*
synthesize_logic = $(SYNTH) --top $(1) --threads $(THREADS) --lib $(STDCELL_LIB) \
  --lef $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef --lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  --same-polarity $(foreach cell,$(ECO_DONT_USE),--dont-use '$(cell)') -o $(3) $(2)
