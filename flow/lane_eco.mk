# release 1.5: the window selector's change as patches on copies of the RTL and testbench of release 1.4,
# made in the metal layers of release 1.4's routed lane with cells taken from its spare islands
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

# the design that ships, which the own checks and the hand-off read: release 1.5, the ECO's lane in the block
# of release 1.4, with the patched sources; RELEASE=1.4 takes release 1.4
RELEASE ?= 1.5
ifeq ($(RELEASE),1.4)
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

# the ECO stage on release 1.4's routed lane: the joins found and proved in its netlist, the new logic mapped to
# the spare islands' kinds of cell, then the stage itself, which takes its cells from the spares (spares, metal
# only) or puts them in as new cells beside the window selector (cells); OPTIONS set the spares' mapping
ECO_LIB := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
ECO_STAGE_INPUTS := eco/lane_window_delta.sv eco/lane_window_delta_eco.sv flow/eco_joins.py flow/eco_cells.py \
  flow/spare_eco.tcl flow/eco_layers.py flow/eco_chains.py tools/spare_logic.tcl tools/eco.mk flow/common.tcl \
  flow/corners.tcl flow/figures.tcl flow/hre_lane.tcl flow/merge_gds.py constraints/hre_lane_func.sdc \
  constraints/hre_lane_shift.sdc $(PLATFORM_RC)

# $(call lane_eco_stage,FOLDER,MODE,OPTIONS)
define lane_eco_stage
$(1)/final.stamp: FORCE $(LANE)/final.odb
	@$$(STAMP) $$@ $(ECO_STAGE_INPUTS) $(LANE)/final.stamp $(LANE)/scan_chains.txt "=$(2) $(3)" "=$$(TOOL_VERSIONS)"

$(1)/final.odb $(1)/final.def $(1)/final.v $(1)/final.spef $(1)/final.gds $(1)/scan_chains.txt &: $(1)/final.stamp
	mkdir -p $(1)/delta
	python3 flow/eco_joins.py $(LANE)/final.v $(ECO_LIB) $(1)/delta/joins.tcl $(1)/delta/parameters.txt \
	  > $(1)/delta/joins.log || { tail -5 $(1)/delta/joins.log; exit 1; }
	$$(call synthesize_spare_logic,lane_window_delta_eco,eco/lane_window_delta.sv eco/lane_window_delta_eco.sv,$(1)/delta/delta.v,$$$$(cat $(1)/delta/parameters.txt)) \
	  > $(1)/delta/synth.log 2>&1 || { tail -20 $(1)/delta/synth.log; exit 1; }
	python3 flow/eco_cells.py $(1)/delta/delta.v $(1)/delta/delta_cells.tcl
	$(3) ECO_MODE=$(2) ECO_DIR=$(1) ECO_CELLS=$(1)/delta/delta_cells.tcl ECO_JOINS=$(1)/delta/joins.tcl \
	  $$(call layout,hre_lane,flow/spare_eco.tcl) > $(1)/spare_eco.log 2>&1 || { tail -30 $(1)/spare_eco.log; exit 1; }
	python3 flow/eco_layers.py $(LANE)/final.def $(1)/final.def $(1)/reports/eco_nets.txt $(1)/reports/eco_layers.txt
	python3 flow/eco_chains.py $(LANE)/scan_chains.txt $(1)/final.v $(1)/scan_chains.txt
	cat $(1)/reports/eco_changes.txt $(1)/reports/final_checks.txt $(1)/reports/final_eco_figures.txt
endef

# the release: new cells beside the window selector, since no mapping to the spares met setup and the legs'
# antenna budget (run R047); the mask change list then takes every layer
$(eval $(call lane_eco_stage,$(ECO_LANE),cells,))
MASK_CHANGE_OPTIONS := --all-layers

# the metal-only designs that were tried (R047): A takes the nearest spares, B weighs slack more and the leg
# budget less, C adds spare buffers as repeaters on long legs; A and C also with every other wire held
ECO_TRIALS := $(BUILD)/eco_trials
$(eval $(call lane_eco_stage,$(ECO_TRIALS)/a,spares,))
$(eval $(call lane_eco_stage,$(ECO_TRIALS)/b,spares,ECO_SLACK_WEIGHT=10 ECO_OVER_BUDGET_COST=2))
$(eval $(call lane_eco_stage,$(ECO_TRIALS)/c,spares,ECO_REPEATERS=1))

# the changed nets routed again with every other wire held: the router moves neighbours of what it routes, so a
# scratch layout makes them special; where a held wire shuts a new pin in, the nets over its cell are released
# and the route runs again
define lane_eco_held
$(1)/held/final.def: $(1)/final.def flow/eco_hold.py flow/spare_eco_route.tcl
	mkdir -p $$(@D)
	cp $(1)/reports/eco_nets.txt $$(@D)/route_nets.txt
	for round in 1 2 3 4 5 6; do \
	  python3 flow/eco_hold.py special $(1)/eco_edit.def $$(@D)/route_nets.txt $(TECH_LEF_FLOW) $$(@D)/scratch.def; \
	  if ECO_DIR=$(1) ECO_HOLD_STEP=route $$(call layout,hre_lane,flow/spare_eco_route.tcl) > $$(@D)/route.log 2>&1; then \
	    break; \
	  fi; \
	  grep -q DRT-0073 $$(@D)/route.log || { tail -10 $$(@D)/route.log; exit 1; }; \
	  python3 flow/eco_hold.py release $(1)/eco_edit.def $(CELL_LEF_FLOW) $$(@D)/route.log $$(@D)/route_nets.txt; \
	done
	python3 flow/eco_hold.py splice $(1)/eco_edit.def $$(@D)/routed.def $$(@D)/route_nets.txt $$@.spliced
	mv $$@.spliced $$@
	ECO_DIR=$(1) ECO_HOLD_STEP=finish $$(call layout,hre_lane,flow/spare_eco_route.tcl) > $$(@D)/finish.log 2>&1 \
	  || { tail -30 $$(@D)/finish.log; exit 1; }
	python3 flow/eco_layers.py $(LANE)/final.def $$@ $$(@D)/route_nets.txt $$(@D)/reports/eco_layers.txt
endef
TECH_LEF_FLOW := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
CELL_LEF_FLOW := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
$(eval $(call lane_eco_held,$(ECO_TRIALS)/a))
$(eval $(call lane_eco_held,$(ECO_TRIALS)/c))

.PHONY: eco-trials
eco-trials: $(foreach trial,a b c,$(ECO_TRIALS)/$(trial)/final.def) $(ECO_TRIALS)/a/held/final.def \
  $(ECO_TRIALS)/c/held/final.def
	@for trial in a b c a/held c/held; do \
	  echo "trial $$trial: $$(grep -h '^setup_wns_slow_ns\|^hold_wns_fast_ns\|^legs_into_spares_over_budget\|^largest_leg' \
	    $(ECO_TRIALS)/$$trial/reports/*.txt 2>/dev/null | tr '\n' ' ')"; \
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

# the block: the top's own database of release 1.4, with the ECO's lane in its GDS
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

# the picture of the ECO's lane, its new cells picked out
$(ECO_LANE)/final.png: $(ECO_LANE)/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen LEVEL=hre_lane LEVEL_DIR=$(ECO_LANE) STAGE=final HIGHLIGHT='eco_window_*' \
	  $(VIEWER) -no_init -exit flow/picture.tcl > $(ECO_LANE)/final_picture.log 2>&1 \
	  || { tail -10 $(ECO_LANE)/final_picture.log; exit 1; }
	test -s $@

eco-pictures: $(ECO_LANE)/final.png
