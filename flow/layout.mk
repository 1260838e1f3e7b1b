VIEWER ?= openroad
PLATFORM_RC := $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
LANE_VIEWS := $(LANE)/hre_lane.lef $(LANE)/hre_lane_slow.lib $(LANE)/hre_lane_typ.lib $(LANE)/hre_lane_fast.lib
VIEWS_hre_lane :=
VIEWS_hre_top := $(LANE_VIEWS)

.PHONY: lane-floorplan lane-pdn lane-place lane-abstract lane-picture \
  top-floorplan top-pdn top-place top-picture check-floorplan

# $(call layout_stage,LEVEL,STAGE)
layout_stage = $(call layout,$(1),flow/$(2).tcl) > $(BUILD)/$(1)/$(2).log 2>&1 \
  || { tail -30 $(BUILD)/$(1)/$(2).log; exit 1; }

# stages of one level; each stamp holds the content of the stage's inputs
define layout_level
$(BUILD)/$(1)/floorplan.stamp: FORCE $(BUILD)/$(1)/synth.v $(VIEWS_$(1))
	@$(STAMP) $$@ flow/floorplan.tcl flow/common.tcl flow/$(1).tcl flow/scan_swap.tcl \
	  $(BUILD)/$(1)/synth.v $(VIEWS_$(1)) "=$(TOOL_VERSIONS)"

$(BUILD)/$(1)/floorplan.odb: $(BUILD)/$(1)/floorplan.stamp
	$(call layout_stage,$(1),floorplan)
	grep -h '^outline\|^utilization' $(BUILD)/$(1)/floorplan.log

$(BUILD)/$(1)/pdn.stamp: FORCE $(BUILD)/$(1)/floorplan.odb
	@$(STAMP) $$@ flow/pdn.tcl flow/common.tcl flow/$(1).tcl $(BUILD)/$(1)/floorplan.stamp "=$(TOOL_VERSIONS)"

$(BUILD)/$(1)/pdn.odb: $(BUILD)/$(1)/pdn.stamp
	$(call layout_stage,$(1),pdn)

$(BUILD)/$(1)/place.stamp: FORCE $(BUILD)/$(1)/pdn.odb
	@$(STAMP) $$@ flow/place.tcl flow/common.tcl flow/$(1).tcl flow/scan_stitch.tcl \
	  constraints/$(1)_func.sdc $(PLATFORM_RC) $(BUILD)/$(1)/pdn.stamp "=$(TOOL_VERSIONS)"

$(BUILD)/$(1)/place.odb: $(BUILD)/$(1)/place.stamp
	$(call layout_stage,$(1),place)
	cat $(BUILD)/$(1)/reports/place_utilization.txt $(BUILD)/$(1)/reports/place_timing_summary.txt

$(BUILD)/$(1)/picture.stamp: FORCE $(BUILD)/$(1)/place.odb
	@$(STAMP) $$@ flow/picture.tcl flow/common.tcl flow/$(1).tcl $(BUILD)/$(1)/place.stamp

$(BUILD)/$(1)/place.png: $(BUILD)/$(1)/picture.stamp
	QT_QPA_PLATFORM=offscreen LEVEL=$(1) STAGE=place $(VIEWER) -no_init -exit flow/picture.tcl \
	  > $(BUILD)/$(1)/picture.log 2>&1 || { tail -10 $(BUILD)/$(1)/picture.log; exit 1; }
	test -s $$@
endef
$(foreach level,hre_lane hre_top,$(eval $(call layout_level,$(level))))

# abstract of the placed lane, one corner a session
$(LANE)/abstract.stamp: FORCE $(LANE)/place.odb
	@$(STAMP) $@ flow/abstract.tcl flow/common.tcl flow/hre_lane.tcl constraints/hre_lane_func.sdc \
	  $(PLATFORM_RC) $(LANE)/place.stamp "=$(TOOL_VERSIONS)"

$(LANE_VIEWS) &: $(LANE)/abstract.stamp
	for corner in slow typ fast; do \
	  CORNER=$$corner $(call layout,hre_lane,flow/abstract.tcl) > $(LANE)/abstract_$$corner.log 2>&1 \
	    || { tail -30 $(LANE)/abstract_$$corner.log; exit 1; }; \
	done

lane-floorplan: $(LANE)/floorplan.odb
lane-pdn: $(LANE)/pdn.odb
lane-place: $(LANE)/place.odb
lane-abstract: $(LANE_VIEWS)
lane-picture: $(LANE)/place.png
top-floorplan: $(TOP)/floorplan.odb
top-pdn: $(TOP)/pdn.odb
top-place: $(TOP)/place.odb
top-picture: $(TOP)/place.png

# the placed lane against its floorplan
check-floorplan: $(LANE)/place.odb
	python3 scripts/check_floorplan.py

ci-flow: check-floorplan
