VIEWER ?= openroad
PLATFORM_RC := $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
LANE_VIEWS := $(LANE)/hre_lane.lef $(LANE)/hre_lane_slow.lib $(LANE)/hre_lane_typ.lib $(LANE)/hre_lane_fast.lib
VIEWS_hre_lane :=
VIEWS_hre_top := $(LANE_VIEWS)
GDS_PARTS_hre_lane :=
GDS_PARTS_hre_top := $(LANE)/final.gds
# the top's pins as release 1.3 placed them, and the command that writes them from its final layout
PIN_FILE_hre_lane :=
PIN_FILE_hre_top := flow/hre_top_pins.tcl
# the lane's picture picks out its spare islands
PICTURE_HIGHLIGHT_hre_lane := spare_*
PICTURE_HIGHLIGHT_hre_top :=
PLACE_SCRIPTS_hre_lane := flow/sampler_placement.tcl
PLACE_SCRIPTS_hre_top := flow/top_placement.tcl

.PHONY: lane-floorplan lane-pdn lane-place lane-abstract lane-picture \
  top-floorplan top-pdn top-place top-picture check-floorplan \
  lane-cts lane-route lane-eco lane-final lane-views lane-final-picture \
  top-cts top-route top-eco top-final top-final-picture

# $(call layout_stage,LEVEL,STAGE)
layout_stage = $(call layout,$(1),flow/$(2).tcl) > $(BUILD)/$(1)/$(2).log 2>&1 \
  || { tail -30 $(BUILD)/$(1)/$(2).log; exit 1; }

# stages of one level; each stamp holds the content of the stage's inputs
define layout_level
$(BUILD)/$(1)/floorplan.stamp: FORCE $(BUILD)/$(1)/synth.v $(VIEWS_$(1))
	@$(STAMP) $$@ flow/floorplan.tcl flow/common.tcl flow/corners.tcl flow/$(1).tcl flow/scan_swap.tcl $(PIN_FILE_$(1)) \
	  $(BUILD)/$(1)/synth.v $(VIEWS_$(1)) "=$(TOOL_VERSIONS)"

$(BUILD)/$(1)/floorplan.odb: $(BUILD)/$(1)/floorplan.stamp
	$(call layout_stage,$(1),floorplan)
	grep -h '^outline\|^utilization' $(BUILD)/$(1)/floorplan.log

$(BUILD)/$(1)/pdn.stamp: FORCE $(BUILD)/$(1)/floorplan.odb
	@$(STAMP) $$@ flow/pdn.tcl flow/common.tcl flow/corners.tcl flow/$(1).tcl $(BUILD)/$(1)/floorplan.stamp "=$(TOOL_VERSIONS)"

$(BUILD)/$(1)/pdn.odb: $(BUILD)/$(1)/pdn.stamp
	$(call layout_stage,$(1),pdn)

$(BUILD)/$(1)/place.stamp: FORCE $(BUILD)/$(1)/pdn.odb
	@$(STAMP) $$@ flow/place.tcl flow/common.tcl flow/corners.tcl flow/$(1).tcl flow/scan_stitch.tcl flow/spares.tcl $(PLACE_SCRIPTS_$(1)) \
	  constraints/$(1)_func.sdc $(PLATFORM_RC) $(BUILD)/$(1)/pdn.stamp "=$(TOOL_VERSIONS)"

$(BUILD)/$(1)/place.odb: $(BUILD)/$(1)/place.stamp
	$(call layout_stage,$(1),place)
	cat $(BUILD)/$(1)/reports/place_utilization.txt $(BUILD)/$(1)/reports/place_timing_summary.txt

$(BUILD)/$(1)/picture.stamp: FORCE $(BUILD)/$(1)/place.odb
	@$(STAMP) $$@ flow/picture.tcl flow/common.tcl flow/corners.tcl flow/$(1).tcl $(BUILD)/$(1)/place.stamp

$(BUILD)/$(1)/place.png: $(BUILD)/$(1)/picture.stamp
	QT_QPA_PLATFORM=offscreen LEVEL=$(1) STAGE=place $(VIEWER) -no_init -exit flow/picture.tcl \
	  > $(BUILD)/$(1)/picture.log 2>&1 || { tail -10 $(BUILD)/$(1)/picture.log; exit 1; }
	test -s $$@

$(BUILD)/$(1)/cts.stamp: FORCE $(BUILD)/$(1)/place.odb
	@$(STAMP) $$@ flow/cts.tcl flow/shift_clock.tcl flow/common.tcl flow/corners.tcl flow/figures.tcl flow/$(1).tcl \
	  constraints/$(1)_func.sdc constraints/$(1)_shift.sdc $(PLATFORM_RC) $(BUILD)/$(1)/place.stamp "=$(TOOL_VERSIONS)"

$(BUILD)/$(1)/cts.odb: $(BUILD)/$(1)/cts.stamp
	$(call layout_stage,$(1),cts)
	cat $(BUILD)/$(1)/reports/cts_figures.txt

$(BUILD)/$(1)/route.stamp: FORCE $(BUILD)/$(1)/cts.odb
	@$(STAMP) $$@ flow/route.tcl flow/common.tcl flow/corners.tcl flow/figures.tcl flow/$(1).tcl \
	  constraints/$(1)_func.sdc constraints/$(1)_shift.sdc $(PLATFORM_RC) $(BUILD)/$(1)/cts.stamp "=$(TOOL_VERSIONS)"

$(BUILD)/$(1)/route.odb: $(BUILD)/$(1)/route.stamp
	$(call layout_stage,$(1),route)
	cat $(BUILD)/$(1)/reports/global_route_figures.txt $(BUILD)/$(1)/reports/route_checks.txt \
	  $(BUILD)/$(1)/reports/route_figures.txt

# eco on the routed database
$(BUILD)/$(1)/eco.stamp: FORCE $(BUILD)/$(1)/route.odb
	@$(STAMP) $$@ flow/eco.tcl flow/shift_clock.tcl flow/scale_spef.py flow/common.tcl flow/corners.tcl flow/figures.tcl flow/$(1).tcl \
	  constraints/$(1)_func.sdc constraints/$(1)_shift.sdc $(PLATFORM_RC) $(BUILD)/$(1)/route.stamp $(VIEWS_$(1)) \
	  "=$(TOOL_VERSIONS)"

$(BUILD)/$(1)/eco.odb: $(BUILD)/$(1)/eco.stamp
	$(call layout_stage,$(1),eco)
	cat $(BUILD)/$(1)/reports/eco_checks.txt $(BUILD)/$(1)/reports/eco_figures.txt

# final database, netlist, parasitics and gds; a partition's gds goes into its parent's
$(BUILD)/$(1)/final.stamp: FORCE $(BUILD)/$(1)/eco.odb $(GDS_PARTS_$(1))
	@$(STAMP) $$@ flow/finish.tcl flow/merge_gds.py flow/scale_spef.py flow/common.tcl flow/corners.tcl flow/figures.tcl flow/$(1).tcl \
	  constraints/$(1)_func.sdc constraints/$(1)_shift.sdc $(PLATFORM_RC) $(BUILD)/$(1)/eco.stamp $(GDS_PARTS_$(1)) \
	  "=$(TOOL_VERSIONS)"

$(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.v $(BUILD)/$(1)/final.spef \
  $(BUILD)/$(1)/final.gds &: $(BUILD)/$(1)/final.stamp
	$(call layout_stage,$(1),finish)
	cat $(BUILD)/$(1)/reports/final_checks.txt $(BUILD)/$(1)/reports/final_figures.txt

$(BUILD)/$(1)/final_picture.stamp: FORCE $(BUILD)/$(1)/final.def
	@$(STAMP) $$@ flow/picture.tcl flow/common.tcl flow/corners.tcl flow/$(1).tcl $(BUILD)/$(1)/final.stamp

$(BUILD)/$(1)/final.png: $(BUILD)/$(1)/final_picture.stamp
	QT_QPA_PLATFORM=offscreen LEVEL=$(1) STAGE=final $(if $(PICTURE_HIGHLIGHT_$(1)),HIGHLIGHT='$(PICTURE_HIGHLIGHT_$(1))') \
	  $(VIEWER) -no_init -exit flow/picture.tcl \
	  > $(BUILD)/$(1)/final_picture.log 2>&1 || { tail -10 $(BUILD)/$(1)/final_picture.log; exit 1; }
	test -s $$@
endef
$(foreach level,hre_lane hre_top,$(eval $(call layout_level,$(level))))

# views of the routed lane, one corner a session
$(LANE)/abstract.stamp: FORCE $(LANE)/final.odb
	@$(STAMP) $@ flow/abstract.tcl flow/scale_spef.py flow/common.tcl flow/corners.tcl flow/hre_lane.tcl constraints/hre_lane_func.sdc \
	  $(LANE)/final.stamp "=$(TOOL_VERSIONS)"

$(LANE_VIEWS) &: $(LANE)/abstract.stamp
	for corner in slow typ fast; do \
	  CORNER=$$corner $(call layout,hre_lane,flow/abstract.tcl) > $(LANE)/abstract_$$corner.log 2>&1 \
	    || { tail -30 $(LANE)/abstract_$$corner.log; exit 1; }; \
	done

lane-floorplan: $(LANE)/floorplan.odb
lane-pdn: $(LANE)/pdn.odb
lane-place: $(LANE)/place.odb
lane-abstract lane-views: $(LANE_VIEWS)
lane-picture: $(LANE)/place.png
lane-cts: $(LANE)/cts.odb
lane-route: $(LANE)/route.odb
lane-eco: $(LANE)/eco.odb
lane-final: $(LANE)/final.gds
lane-final-picture: $(LANE)/final.png
top-floorplan: $(TOP)/floorplan.odb
top-pdn: $(TOP)/pdn.odb
top-place: $(TOP)/place.odb
top-picture: $(TOP)/place.png
top-cts: $(TOP)/cts.odb
top-route: $(TOP)/route.odb
top-eco: $(TOP)/eco.odb
top-final: $(TOP)/final.gds
top-final-picture: $(TOP)/final.png

# the placed lane against its floorplan
check-floorplan: $(LANE)/place.odb
	python3 scripts/check_floorplan.py

ci-flow: check-floorplan
