# release 1.7: the lane's change of function as patches on copies of release 1.6's RTL and testbench, made in
# the metal and via layers of release 1.6's routed lane with cells taken from its spare islands
ECO := $(BUILD)/eco

.PHONY: eco-sources eco-synth eco-lane eco-views eco-top eco eco-pictures

$(ECO)/%.stamp: FORCE
	@$(STAMP) $@ $(sort $(shell find $* -type f)) $(wildcard eco/$*.patch)

$(ECO)/%/patched: $(ECO)/%.stamp
	rm -rf $(ECO)/$*
	mkdir -p $(ECO)
	cp -r $* $(ECO)/$*
	if [ -s eco/$*.patch ]; then cd $(ECO) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/eco/$*.patch; fi
	touch $@

eco-sources: $(ECO)/rtl/patched $(ECO)/tb/patched

ECO_LANE := $(BUILD)/hre_lane_eco
ECO_TOP := $(BUILD)/hre_top_eco
ECO_RTL_hre_lane := $(addprefix $(ECO)/,$(RTL_hre_lane))
ECO_LANE_VIEWS := $(ECO_LANE)/hre_lane.lef $(ECO_LANE)/hre_lane_slow.lib $(ECO_LANE)/hre_lane_typ.lib $(ECO_LANE)/hre_lane_fast.lib

# the patched RTL synthesized afresh, which the ECO's netlist must equal
$(ECO_LANE)/synth.stamp: FORCE $(ECO)/rtl/patched
	@$(STAMP) $@ $(ECO_RTL_hre_lane) tools/synth.tcl tools/tools.mk tools/eco.mk constraints/hre_lane_func.sdc "=$(TOOL_VERSIONS)"

$(ECO_LANE)/synth.v: $(ECO_LANE)/synth.stamp
	rm -rf $(ECO_LANE)/synth $(ECO_LANE)/equiv
	mkdir -p $(ECO_LANE)/synth $(ECO_LANE)/equiv/in
	$(call synthesize_into,hre_lane,$(ECO_LANE),$(ECO_RTL_hre_lane)) > $(ECO_LANE)/synth/synth.log 2>&1 \
	  || { tail -20 $(ECO_LANE)/synth/synth.log; exit 1; }
	grep -h '$(SYNTH_SUMMARY)' $(ECO_LANE)/synth/synth.log

eco-synth: $(ECO_LANE)/synth.v

# the design that ships: release 1.7, the ECO's lane in the block of release 1.6, with the patched sources;
# RELEASE=1.6 takes release 1.6
RELEASE ?= 1.7
ifeq ($(RELEASE),1.6)
SHIP_LANE := $(LANE)
SHIP_TOP := $(TOP)
SOURCES :=
SHIP_CONFIG_hre_lane := hre_lane
SHIP_CONFIG_hre_top := hre_top
else
SHIP_LANE := $(ECO_LANE)
SHIP_TOP := $(ECO_TOP)
SOURCES := $(ECO)/
SHIP_CONFIG_hre_lane := hre_lane_eco
SHIP_CONFIG_hre_top := hre_top_eco
endif
SHIP_hre_lane := $(SHIP_LANE)
SHIP_hre_top := $(SHIP_TOP)

# the ECO stage on release 1.6's routed lane: the joins found and proved in its netlist, the new logic mapped to
# the spare islands' kinds, then the stage itself, which takes every cell from the spares (spares, metal only)
# or puts them in as new cells (cells, every layer); OPTIONS set the spares' mapping
ECO_LIB := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
ECO_STAGE_INPUTS := eco/lane_delta.sv flow/eco_joins.py flow/eco_cells.py flow/spare_eco.tcl flow/eco_layers.py \
  flow/eco_chains.py \
  tools/spare_logic.tcl tools/eco.mk flow/common.tcl flow/corners.tcl flow/figures.tcl flow/hre_lane.tcl \
  flow/merge_gds.py constraints/hre_lane_func.sdc constraints/hre_lane_shift.sdc $(PLATFORM_RC)

# $(call lane_eco_stage,FOLDER,MODE,OPTIONS)
define lane_eco_stage
$(1)/final.stamp: FORCE $(LANE)/final.odb
	@$$(STAMP) $$@ $(ECO_STAGE_INPUTS) $(LANE)/final.stamp $(LANE)/scan_chains.txt "=$(2) $(3)" "=$$(TOOL_VERSIONS)"

$(1)/final.odb $(1)/final.def $(1)/final.v $(1)/final.spef $(1)/final.gds $(1)/scan_chains.txt &: $(1)/final.stamp
	mkdir -p $(1)/delta
	python3 flow/eco_joins.py $(LANE)/final.v $(ECO_LIB) $(1)/delta/joins.tcl $(1)/delta/parameters.txt \
	  $(1)/delta/lane_delta_past.sv > $(1)/delta/joins.log || { tail -5 $(1)/delta/joins.log; exit 1; }
	$$(call synthesize_spare_logic,lane_delta,eco/lane_delta.sv $(1)/delta/lane_delta_past.sv,$(1)/delta/delta.v,$$$$(cat $(1)/delta/parameters.txt)) \
	  > $(1)/delta/synth.log 2>&1 || { tail -20 $(1)/delta/synth.log; exit 1; }
	python3 flow/eco_cells.py $(1)/delta/delta.v $(1)/delta/delta_cells.tcl
	$(3) ECO_MODE=$(2) ECO_DIR=$(1) ECO_CELLS=$(1)/delta/delta_cells.tcl ECO_JOINS=$(1)/delta/joins.tcl \
	  $$(call layout,hre_lane,flow/spare_eco.tcl) > $(1)/spare_eco.log 2>&1 || { tail -30 $(1)/spare_eco.log; exit 1; }
	python3 flow/eco_layers.py $(LANE)/final.def $(1)/final.def $(1)/reports/eco_nets.txt $(1)/reports/eco_layers.txt
	python3 flow/eco_chains.py $(LANE)/scan_chains.txt $(1)/final.v $(1)/scan_chains.txt
	cat $(1)/reports/eco_changes.txt $(1)/reports/final_checks.txt $(1)/reports/final_eco_figures.txt
endef

# the release: every cell from the spares, legs on the paths from late signals into the new registers weighed
# eight times (run R055)
ECO_RELEASE_OPTIONS := ECO_CRITICAL_WEIGHT=8 ECO_CLOCK_REACH=115
$(eval $(call lane_eco_stage,$(ECO_LANE),spares,$(ECO_RELEASE_OPTIONS)))

# the mappings that were tried (R055): a weighs every leg alike
ECO_TRIALS := $(BUILD)/eco_trials
$(eval $(call lane_eco_stage,$(ECO_TRIALS)/a,spares,ECO_CRITICAL_WEIGHT=1))
# n taps the lane's late nets through a spare buf_2 beside their drivers
$(eval $(call lane_eco_stage,$(ECO_TRIALS)/n,spares,$(ECO_RELEASE_OPTIONS) ECO_TAP_SLACK=1.0))
# p taps only where the slack left after the leg, at 2 ps per um behind a gate of drive 1, falls under 0.5 ns
$(eval $(call lane_eco_stage,$(ECO_TRIALS)/p,spares,$(ECO_RELEASE_OPTIONS) ECO_TAP_SLACK=0.5 ECO_TAP_COST=0.002))

# the window selector's stage registers and the spare registers in use, in the flow's timer, for the release and
# the tap trials (run R058)
.PHONY: eco-stage-slack
eco-stage-slack: $(ECO_LANE)/final.odb $(ECO_TRIALS)/n/final.odb $(ECO_TRIALS)/p/final.odb
	@for trial in $(ECO_LANE) $(ECO_TRIALS)/n $(ECO_TRIALS)/p; do \
	  ECO_DIR=$$trial $(call layout,hre_lane,flow/eco_stage_slack.tcl) > $$trial/stage_slack.log 2>&1 \
	    || { tail -5 $$trial/stage_slack.log; exit 1; }; \
	  echo "$$trial: $$(tail -1 $$trial/stage_slack.log)"; \
	done

.PHONY: eco-trials
eco-trials: $(ECO_TRIALS)/a/final.def $(ECO_LANE)/final.def
	@for trial in $(ECO_TRIALS)/a $(ECO_LANE); do \
	  echo "$$trial: $$(grep -h '^eco_setup_wns_slow_ns\|^eco_hold_wns_fast_ns\|^legs_into_spares_over_budget\|^largest_leg\|^antenna_violations\|^diodes_wired' \
	    $$trial/reports/*.txt 2>/dev/null | tr '\n' ' ')"; \
	done

# views of the ECO's lane, one corner a session
$(ECO_LANE)/views.stamp: FORCE $(ECO_LANE)/final.odb
	@$(STAMP) $@ flow/eco_views.tcl flow/scale_spef.py flow/common.tcl flow/corners.tcl flow/hre_lane.tcl \
	  constraints/hre_lane_func.sdc $(ECO_LANE)/final.stamp "=$(TOOL_VERSIONS)"

$(ECO_LANE_VIEWS) &: $(ECO_LANE)/views.stamp
	for corner in slow typ fast; do \
	  ECO_DIR=$(ECO_LANE) CORNER=$$corner $(call layout,hre_lane,flow/eco_views.tcl) \
	    > $(ECO_LANE)/views_$$corner.log 2>&1 || { tail -30 $(ECO_LANE)/views_$$corner.log; exit 1; }; \
	done

# the block: the top's own database of release 1.6, with the ECO's lane in its GDS
$(ECO_TOP)/final.stamp: FORCE $(TOP)/final.odb $(ECO_LANE)/final.gds $(ECO_LANE_VIEWS)
	@$(STAMP) $@ flow/eco_top.tcl flow/merge_gds.py flow/common.tcl flow/corners.tcl flow/hre_top.tcl \
	  $(TOP)/final.stamp $(TOP)/final.spef $(ECO_LANE)/final.gds $(ECO_LANE)/hre_lane.lef "=$(TOOL_VERSIONS)"

$(ECO_TOP)/final.odb $(ECO_TOP)/final.def $(ECO_TOP)/final.v $(ECO_TOP)/final.spef \
  $(ECO_TOP)/final.gds &: $(ECO_TOP)/final.stamp
	mkdir -p $(ECO_TOP)
	ECO_DIR=$(ECO_TOP) ECO_LANE_DIR=$(ECO_LANE) $(call layout,hre_top,flow/eco_top.tcl) \
	  > $(ECO_TOP)/eco_top.log 2>&1 || { tail -30 $(ECO_TOP)/eco_top.log; exit 1; }

eco-lane: $(ECO_LANE)/final.gds
eco-views: $(ECO_LANE_VIEWS)
eco-top: $(ECO_TOP)/final.gds
eco: eco-synth eco-views eco-top

# the picture of the ECO's lane, its spares in use picked out
$(ECO_LANE)/final.png: $(ECO_LANE)/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen LEVEL=hre_lane LEVEL_DIR=$(ECO_LANE) STAGE=final HIGHLIGHT_FILE=$(ECO_LANE)/reports/eco_logic.txt \
	  $(VIEWER) -no_init -exit flow/picture.tcl > $(ECO_LANE)/final_picture.log 2>&1 \
	  || { tail -10 $(ECO_LANE)/final_picture.log; exit 1; }
	test -s $@

eco-pictures: $(ECO_LANE)/final.png
