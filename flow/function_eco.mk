# release 1.3: the function change as patches on copies of the frozen RTL and testbench
ECO := $(BUILD)/eco

.PHONY: eco-sources

$(ECO)/%.stamp: FORCE
	@$(STAMP) $@ $(sort $(shell find $* -type f)) $(wildcard eco/$*.patch)

$(ECO)/%/patched: $(ECO)/%.stamp
	rm -rf $(ECO)/$*
	mkdir -p $(ECO)
	cp -r $* $(ECO)/$*
	if [ -s eco/$*.patch ]; then cd $(ECO) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/eco/$*.patch; fi
	touch $@

eco-sources: $(ECO)/rtl/patched $(ECO)/tb/patched

# the ECO of the lane, from the routed lane of release 1.2
ECO_LANE := $(BUILD)/hre_lane_eco
ECO_TOP := $(BUILD)/hre_top_eco
ECO_RTL_hre_lane := $(addprefix $(ECO)/,$(RTL_hre_lane))
ECO_LANE_VIEWS := $(ECO_LANE)/hre_lane.lef $(ECO_LANE)/hre_lane_slow.lib $(ECO_LANE)/hre_lane_typ.lib $(ECO_LANE)/hre_lane_fast.lib

.PHONY: eco-synth eco-lane eco-views eco-top eco eco-pictures

# the patched RTL synthesized afresh, which the ECO's netlist must equal
$(ECO_LANE)/synth.stamp: FORCE $(ECO)/rtl/patched
	@$(STAMP) $@ $(ECO_RTL_hre_lane) tools/synth.tcl tools/tools.mk tools/eco.mk constraints/hre_lane_func.sdc "=$(TOOL_VERSIONS)"

$(ECO_LANE)/synth.v: $(ECO_LANE)/synth.stamp
	rm -rf $(ECO_LANE)/synth $(ECO_LANE)/equiv
	mkdir -p $(ECO_LANE)/synth $(ECO_LANE)/equiv/in
	$(call synthesize_into,hre_lane,$(ECO_LANE),$(ECO_RTL_hre_lane)) > $(ECO_LANE)/synth/synth.log 2>&1 \
	  || { tail -20 $(ECO_LANE)/synth/synth.log; exit 1; }
	grep -h '$(SYNTH_SUMMARY)' $(ECO_LANE)/synth/synth.log

# the added logic, mapped alone, and its cells as data for the ECO script
$(ECO_LANE)/delta.stamp: FORCE
	@$(STAMP) $@ eco/lane_window_delta.sv flow/eco_cells.py tools/eco.mk "=$(TOOL_VERSIONS)"

$(ECO_LANE)/delta_cells.tcl: $(ECO_LANE)/delta.stamp
	mkdir -p $(ECO_LANE)/delta
	$(call synthesize_logic,lane_window_delta,eco/lane_window_delta.sv,$(ECO_LANE)/delta/delta.v) \
	  > $(ECO_LANE)/delta/synth.log 2>&1 || { tail -20 $(ECO_LANE)/delta/synth.log; exit 1; }
	grep -h '$(SYNTH_SUMMARY)' $(ECO_LANE)/delta/synth.log
	python3 flow/eco_cells.py $(ECO_LANE)/delta/delta.v $@

# the ECO stage on the final database of release 1.2
$(ECO_LANE)/final.stamp: FORCE $(LANE)/final.odb $(ECO_LANE)/delta_cells.tcl
	@$(STAMP) $@ flow/function_eco.tcl flow/merge_gds.py flow/scale_spef.py flow/common.tcl flow/corners.tcl \
	  flow/figures.tcl flow/hre_lane.tcl constraints/hre_lane_func.sdc constraints/hre_lane_shift.sdc $(PLATFORM_RC) \
	  $(LANE)/final.stamp $(ECO_LANE)/delta_cells.tcl "=$(TOOL_VERSIONS)"

$(ECO_LANE)/final.odb $(ECO_LANE)/final.def $(ECO_LANE)/final.v $(ECO_LANE)/final.spef \
  $(ECO_LANE)/final.gds &: $(ECO_LANE)/final.stamp
	ECO_DIR=$(ECO_LANE) ECO_CELLS=$(ECO_LANE)/delta_cells.tcl $(call layout,hre_lane,flow/function_eco.tcl) \
	  > $(ECO_LANE)/function_eco.log 2>&1 || { tail -30 $(ECO_LANE)/function_eco.log; exit 1; }
	cat $(ECO_LANE)/reports/function_eco_changes.txt $(ECO_LANE)/reports/final_checks.txt \
	  $(ECO_LANE)/reports/final_figures.txt

# views of the ECO'd lane, one corner a session
$(ECO_LANE)/views.stamp: FORCE $(ECO_LANE)/final.odb
	@$(STAMP) $@ flow/function_eco_views.tcl flow/scale_spef.py flow/common.tcl flow/corners.tcl flow/hre_lane.tcl \
	  constraints/hre_lane_func.sdc $(ECO_LANE)/final.stamp "=$(TOOL_VERSIONS)"

$(ECO_LANE_VIEWS) &: $(ECO_LANE)/views.stamp
	for corner in slow typ fast; do \
	  ECO_DIR=$(ECO_LANE) CORNER=$$corner $(call layout,hre_lane,flow/function_eco_views.tcl) \
	    > $(ECO_LANE)/views_$$corner.log 2>&1 || { tail -30 $(ECO_LANE)/views_$$corner.log; exit 1; }; \
	done

# the block: the top's own database of release 1.2, with the ECO'd lane's layout in its GDS
$(ECO_TOP)/final.stamp: FORCE $(TOP)/final.odb $(ECO_LANE)/final.gds $(ECO_LANE_VIEWS)
	@$(STAMP) $@ flow/function_eco_top.tcl flow/merge_gds.py flow/common.tcl flow/corners.tcl flow/hre_top.tcl \
	  $(TOP)/final.stamp $(TOP)/final.spef $(ECO_LANE)/final.gds $(ECO_LANE)/hre_lane.lef "=$(TOOL_VERSIONS)"

$(ECO_TOP)/final.odb $(ECO_TOP)/final.def $(ECO_TOP)/final.v $(ECO_TOP)/final.spef \
  $(ECO_TOP)/final.gds &: $(ECO_TOP)/final.stamp
	ECO_DIR=$(ECO_TOP) ECO_LANE_DIR=$(ECO_LANE) $(call layout,hre_top,flow/function_eco_top.tcl) \
	  > $(ECO_TOP)/function_eco_top.log 2>&1 || { tail -30 $(ECO_TOP)/function_eco_top.log; exit 1; }

eco-synth: $(ECO_LANE)/synth.v
eco-lane: $(ECO_LANE)/final.gds
eco-views: $(ECO_LANE_VIEWS)
eco-top: $(ECO_TOP)/final.gds
eco: eco-synth eco-views eco-top

# the design that ships, which the own checks and the hand-off read: release 1.3, the ECO'd lane in the
# block of release 1.2, with the patched sources; RELEASE=1.2 takes release 1.2
RELEASE ?= 1.3
ifeq ($(RELEASE),1.2)
SHIP_LANE := $(LANE)
SHIP_TOP := $(TOP)
SOURCES :=
else
SHIP_LANE := $(ECO_LANE)
SHIP_TOP := $(ECO_TOP)
SOURCES := $(ECO)/
endif
SHIP_hre_lane := $(SHIP_LANE)
SHIP_hre_top := $(SHIP_TOP)
SHIP_LANE_VIEWS := $(patsubst $(LANE)/%,$(SHIP_LANE)/%,$(LANE_VIEWS))

# pictures of the shipped layouts, the ECO's cells picked out in the lane
$(ECO_LANE)/final.png: $(ECO_LANE)/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen LEVEL=hre_lane LEVEL_DIR=$(ECO_LANE) STAGE=final HIGHLIGHT='eco_window_*' \
	  $(VIEWER) -no_init -exit flow/picture.tcl > $(ECO_LANE)/final_picture.log 2>&1 \
	  || { tail -10 $(ECO_LANE)/final_picture.log; exit 1; }
	test -s $@

$(ECO_TOP)/final.png: $(ECO_TOP)/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen LEVEL=hre_top LEVEL_DIR=$(ECO_TOP) STAGE=final \
	  $(VIEWER) -no_init -exit flow/picture.tcl > $(ECO_TOP)/final_picture.log 2>&1 \
	  || { tail -10 $(ECO_TOP)/final_picture.log; exit 1; }
	test -s $@

eco-pictures: $(ECO_LANE)/final.png $(ECO_TOP)/final.png
