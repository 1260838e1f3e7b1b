HANDOFF ?= $(BUILD)/handoff
HANDOFF_LEVELS := hre_lane hre_top
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift
PLATFORM_DIR := $(dir $(PLATFORM_RC))
RC_RULES := $(PLATFORM_DIR)rcx_patterns.rules
SDC_HELPER := /opt/signoff/sdc.tcl

.PHONY: handoff handoff-readback

# views of each level
handoff_views = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef $(HANDOFF_CORNERS:%=_%.lib) $(HANDOFF_CORNERS:%=_shift_%.lib) .v _pg.v \
  $(HANDOFF_CORNERS:%=_%.spef) $(HANDOFF_MODES:%=_%.sdc))
HANDOFF_VIEWS := $(foreach level,$(HANDOFF_LEVELS),$(call handoff_views,$(level)))

# the kit's views that a session reads at one corner, as flow/common.tcl names them
cell_corner_slow := slow_1p08V_125C
cell_corner_typ := typ_1p20V_25C
cell_corner_fast := fast_1p32V_m40C
sram_corner_slow := slow_1p08V_125C
sram_corner_typ := typ_1p20V_25C
sram_corner_fast := fast_1p32V_m55C
sram_masters = $(patsubst %_slow_1p08V_125C.lib,%,$(notdir $(filter $(KIT)/sg13g2_sram/%,$(LIBS_$(1)))))
kit_views = $(PLATFORM_DIR)lef/sg13g2_tech.lef $(PLATFORM_DIR)lef/sg13g2_stdcell.lef \
  $(foreach master,$(call sram_masters,$(1)),$(KIT)/sg13g2_sram/lef/$(master).lef) \
  $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_$(cell_corner_$(2)).lib \
  $(foreach master,$(call sram_masters,$(1)),$(KIT)/sg13g2_sram/lib/$(master)_$(sram_corner_$(2)).lib) \
  $(if $(filter hre_top,$(1)),$(SHIP_LANE)/hre_lane.lef $(SHIP_LANE)/hre_lane_$(2).lib)

handoff_session = HANDOFF=$(HANDOFF) LEVEL_DIR=$(SHIP_$(1)) $(call layout,$(1),$(2))

# the scripts that write each level's final files
FINAL_SCRIPT_hre_lane := flow/finish.tcl
FINAL_SCRIPT_hre_top := flow/finish.tcl

# the lane's hand-off views, which the top's views and constraints are written against
HANDOFF_LANE_VIEWS := $(HANDOFF)/hre_lane/hre_lane.lef $(HANDOFF_CORNERS:%=$(HANDOFF)/hre_lane/hre_lane_%.lib) \
  $(HANDOFF_CORNERS:%=$(HANDOFF)/hre_lane/hre_lane_shift_%.lib)
HANDOFF_PARTITION_VIEWS_hre_lane :=
HANDOFF_PARTITION_VIEWS_hre_top := $(HANDOFF_LANE_VIEWS)

# the factor on the extracted wires at one corner
rc_factor = $(shell echo 'source flow/corners.tcl; puts $$rc_factor($(1))' | tclsh)

$(HANDOFF)/logs:
	mkdir -p $@

# $(call handoff_level,LEVEL): copies of the final files, the parasitics of each corner, and the constraints
# and supply netlist from a session a mode
define handoff_level
$(HANDOFF)/$(1)/$(1).gds: $(SHIP_$(1))/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@
FROM_$(1).gds := $(SHIP_$(1))/final.gds
HOW_$(1).gds := copy of the merged GDS with fill that $(FINAL_SCRIPT_$(1)) writes

$(HANDOFF)/$(1)/$(1).v: $(SHIP_$(1))/final.v
	@mkdir -p $$(@D)
	cp $$< $$@
FROM_$(1).v := $(SHIP_$(1))/final.v
HOW_$(1).v := copy of the final netlist that $(FINAL_SCRIPT_$(1)) writes

# the rules hold one process corner (DensityRate 1, DensityModel 0), so every corner is the one extraction,
# scaled by the corner's factor as the layout's own timing takes it
$(HANDOFF)/$(1)/$(1)_%.spef: $(SHIP_$(1))/final.spef flow/corners.tcl flow/scale_spef.py $(RC_RULES) | $(HANDOFF)/logs
	@models=$$$$(grep -c '^DensityModel' $(RC_RULES)); [ "$$$$models" -eq 1 ] \
	  || { echo "FAIL $(RC_RULES) holds $$$$models process corners: extract each corner on its own"; exit 1; }
	@mkdir -p $$(@D)
	python3 flow/scale_spef.py $$< $$@ $$(call rc_factor,$$*) > $(HANDOFF)/logs/$(1)_$$*_spef.log

$(addprefix $(HANDOFF)/$(1)/$(1),$(HANDOFF_MODES:%=_%.sdc) _pg.v) &: $(SHIP_$(1))/final.odb \
  $(HANDOFF_CORNERS:%=$(HANDOFF)/$(1)/$(1)_%.spef) flow/handoff.tcl flow/common.tcl flow/corners.tcl flow/$(1).tcl \
  $(HANDOFF_MODES:%=constraints/$(1)_%.sdc) $(HANDOFF_PARTITION_VIEWS_$(1)) | $(HANDOFF)/logs
	for mode in $(HANDOFF_MODES); do \
	  MODE=$$$$mode $(call handoff_session,$(1),flow/handoff.tcl) > $(HANDOFF)/logs/$(1)_$$$$mode.log 2>&1 \
	    || { tail -20 $(HANDOFF)/logs/$(1)_$$$$mode.log; exit 1; }; \
	done
FROM_$(1)_pg.v := $(SHIP_$(1))/final.odb flow/handoff.tcl flow/common.tcl flow/$(1).tcl $(call kit_views,$(1),slow)
HOW_$(1)_pg.v := MODE=func $(call handoff_session,$(1),flow/handoff.tcl)
NOTE_$(1)_pg.v := write_verilog -include_pwr_gnd, every instance with its supply pins
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES), \
  $(eval FROM_$(level)_$(mode).sdc := constraints/$(level)_$(mode).sdc $(SDC_HELPER) $(SHIP_$(level))/final.odb \
    $(HANDOFF)/$(level)/$(level)_slow.spef $(HANDOFF)/$(level)/$(level)_fast.spef flow/handoff.tcl flow/common.tcl \
    flow/corners.tcl flow/$(level).tcl $(call kit_views,$(level),slow) $(call kit_views,$(level),fast)) \
  $(eval HOW_$(level)_$(mode).sdc := MODE=$(mode) $(call handoff_session,$(level),flow/handoff.tcl)) \
  $(eval NOTE_$(level)_$(mode).sdc := write_sdc with the tree built and the slow and fast views and parasitics \
    loaded, which picks each budget's reference register; the library names that the writer puts in are taken out)))
$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS), \
  $(eval FROM_$(level)_$(corner).spef := $(SHIP_$(level))/final.spef flow/corners.tcl flow/scale_spef.py $(RC_RULES)) \
  $(eval HOW_$(level)_$(corner).spef = python3 flow/scale_spef.py $(SHIP_$(level))/final.spef \
    $(HANDOFF)/$(level)/$(level)_$(corner).spef $$(call rc_factor,$(corner))) \
  $(eval NOTE_$(level)_$(corner).spef = the rules carry one process corner, so slow, typ and fast share one \
    extraction, which $(FINAL_SCRIPT_$(level)) makes from the final database; this file is it with every R and C scaled \
    by $$(call rc_factor,$(corner)), the factor of flow/corners.tcl)))

# the lane's own views, which the top's layout was built against
$(HANDOFF)/hre_lane/hre_lane.lef: $(SHIP_LANE)/hre_lane.lef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/hre_lane/hre_lane_%.lib: $(SHIP_LANE)/hre_lane_%.lib
	@mkdir -p $(@D)
	cp $< $@
LANE_VIEW_SCRIPT := flow/abstract.tcl
LANE_VIEW_TARGET := lane-views
FROM_hre_lane.lef := $(SHIP_LANE)/hre_lane.lef $(SHIP_LANE)/final.odb $(LANE_VIEW_SCRIPT)
HOW_hre_lane.lef := copy of the abstract that $(LANE_VIEW_SCRIPT) writes in its slow session (make $(LANE_VIEW_TARGET))
NOTE_hre_lane.lef := write_abstract_lef -bloat_occupied_layers
$(foreach corner,$(HANDOFF_CORNERS),$(eval FROM_hre_lane_$(corner).lib := $(SHIP_LANE)/hre_lane_$(corner).lib \
  $(SHIP_LANE)/final.odb $(SHIP_LANE)/final.spef constraints/hre_lane_func.sdc $(SDC_HELPER) $(LANE_VIEW_SCRIPT) \
  flow/corners.tcl flow/scale_spef.py $(call kit_views,hre_lane,$(corner))))
$(foreach corner,$(HANDOFF_CORNERS),$(eval HOW_hre_lane_$(corner).lib := copy of the view that $(LANE_VIEW_SCRIPT) \
  writes in its $(corner) session (make $(LANE_VIEW_TARGET))))

# the lane's shift views, one corner a session, which the top's shift views are written against
$(HANDOFF_CORNERS:%=$(HANDOFF)/hre_lane/hre_lane_shift_%.lib) &: $(SHIP_LANE)/final.odb \
  $(HANDOFF_CORNERS:%=$(HANDOFF)/hre_lane/hre_lane_%.spef) flow/handoff.tcl flow/common.tcl flow/corners.tcl \
  flow/hre_lane.tcl constraints/hre_lane_view_shift.sdc constraints/hre_lane_shift.sdc | $(HANDOFF)/logs
	for corner in $(HANDOFF_CORNERS); do \
	  MODE=shift CORNER=$$corner $(call handoff_session,hre_lane,flow/handoff.tcl) \
	    > $(HANDOFF)/logs/hre_lane_shift_$$corner.log 2>&1 || { tail -20 $(HANDOFF)/logs/hre_lane_shift_$$corner.log; exit 1; }; \
	done
$(foreach corner,$(HANDOFF_CORNERS),$(eval FROM_hre_lane_shift_$(corner).lib := $(SHIP_LANE)/final.odb \
  $(HANDOFF)/hre_lane/hre_lane_$(corner).spef constraints/hre_lane_view_shift.sdc constraints/hre_lane_shift.sdc \
  $(SDC_HELPER) flow/handoff.tcl flow/common.tcl flow/corners.tcl flow/hre_lane.tcl $(call kit_views,hre_lane,$(corner))))
$(foreach corner,$(HANDOFF_CORNERS),$(eval HOW_hre_lane_shift_$(corner).lib := MODE=shift CORNER=$(corner) \
  $(call handoff_session,hre_lane,flow/handoff.tcl)))

# the top's views, one mode and corner a session against the lane's views of that mode and corner
HANDOFF_TOP_LIBS := $(HANDOFF_CORNERS:%=$(HANDOFF)/hre_top/hre_top_%.lib) $(HANDOFF_CORNERS:%=$(HANDOFF)/hre_top/hre_top_shift_%.lib)
$(HANDOFF)/hre_top/hre_top.lef $(HANDOFF_TOP_LIBS) &: $(SHIP_TOP)/final.odb \
  $(HANDOFF_CORNERS:%=$(HANDOFF)/hre_top/hre_top_%.spef) flow/handoff.tcl flow/common.tcl flow/corners.tcl \
  flow/hre_top.tcl constraints/hre_top_func.sdc constraints/hre_top_view_shift.sdc constraints/hre_top_shift.sdc \
  $(HANDOFF_LANE_VIEWS) | $(HANDOFF)/logs
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  log=$(HANDOFF)/logs/hre_top_$${mode}_$$corner.log; \
	  MODE=$$mode CORNER=$$corner $(call handoff_session,hre_top,flow/handoff.tcl) > $$log 2>&1 \
	    || { tail -20 $$log; exit 1; }; \
	done; done
FROM_hre_top.lef := $(SHIP_TOP)/final.odb flow/handoff.tcl flow/common.tcl flow/hre_top.tcl $(call kit_views,hre_top,slow)
HOW_hre_top.lef := MODE=func CORNER=slow $(call handoff_session,hre_top,flow/handoff.tcl)
NOTE_hre_top.lef := write_abstract_lef -bloat_occupied_layers
$(foreach corner,$(HANDOFF_CORNERS),$(eval FROM_hre_top_$(corner).lib := $(SHIP_TOP)/final.odb \
  $(HANDOFF)/hre_top/hre_top_$(corner).spef constraints/hre_top_func.sdc $(SDC_HELPER) flow/handoff.tcl \
  flow/common.tcl flow/corners.tcl flow/hre_top.tcl $(call kit_views,hre_top,$(corner))))
$(foreach corner,$(HANDOFF_CORNERS),$(eval HOW_hre_top_$(corner).lib := MODE=func CORNER=$(corner) \
  $(call handoff_session,hre_top,flow/handoff.tcl)))
$(foreach corner,$(HANDOFF_CORNERS),$(eval FROM_hre_top_shift_$(corner).lib := $(SHIP_TOP)/final.odb \
  $(HANDOFF)/hre_top/hre_top_$(corner).spef constraints/hre_top_view_shift.sdc constraints/hre_top_shift.sdc \
  $(SDC_HELPER) flow/handoff.tcl flow/common.tcl flow/corners.tcl flow/hre_top.tcl \
  $(HANDOFF)/hre_lane/hre_lane_shift_$(corner).lib $(filter-out %/hre_lane_$(corner).lib,$(call kit_views,hre_top,$(corner)))))
$(foreach corner,$(HANDOFF_CORNERS),$(eval HOW_hre_top_shift_$(corner).lib := MODE=shift CORNER=$(corner) \
  $(call handoff_session,hre_top,flow/handoff.tcl)))

# both levels' timing views; the model gives a clock that leaves on a port no arc, so the top's arcs to
# clk_cfg_out come from a second model of the same session in which that clock is data
NOTE_views_func := write_timing_model of the func mode, without the driving cell, in a session of this corner
NOTE_views_shift := write_timing_model of the shift mode with scan_en free, without the driving cell, in a session \
  of this corner
NOTE_views_forwarded := ; clk_cfg_out's arcs from a second model without the clock on that port
$(foreach corner,$(HANDOFF_CORNERS), \
  $(eval NOTE_hre_lane_$(corner).lib := $(NOTE_views_func)) \
  $(eval NOTE_hre_lane_shift_$(corner).lib := $(NOTE_views_shift)) \
  $(eval NOTE_hre_top_$(corner).lib := $(NOTE_views_func)$(NOTE_views_forwarded) and the divided clock, launched by clk_lhc) \
  $(eval NOTE_hre_top_shift_$(corner).lib := $(NOTE_views_shift)$(NOTE_views_forwarded) and clk_scan, a plain input))

# the mask change list of each level against release 1.6, for the chip's mask order: only metal and via
# layers may differ in a metal-only release, and a release on every layer lists the others' changes too
ifneq ($(SHIP_LANE),$(LANE))
MASK_START_hre_lane := $(LANE)
MASK_START_hre_top := $(TOP)
define handoff_masks
$(HANDOFF)/$(1)/$(1)_mask_changes.txt: $(MASK_START_$(1))/final.gds $(HANDOFF)/$(1)/$(1).gds scripts/mask_changes.py | $(HANDOFF)/logs
	$$(KLAYOUT_PYTHON) scripts/mask_changes.py $(MASK_START_$(1))/final.gds $(HANDOFF)/$(1)/$(1).gds $(MASK_CHANGE_OPTIONS) --out $$@ \
	  > $(HANDOFF)/logs/$(1)_mask_changes.log 2>&1 || { cat $(HANDOFF)/logs/$(1)_mask_changes.log; rm -f $$@; exit 1; }
	grep -h '^PASS' $$@
FROM_$(1)_mask_changes.txt := $(MASK_START_$(1))/final.gds $(SHIP_$(1))/final.gds scripts/mask_changes.py
HOW_$(1)_mask_changes.txt = $$(KLAYOUT_PYTHON) scripts/mask_changes.py on release 1.6's GDS and this release's
HANDOFF_VIEWS += $(HANDOFF)/$(1)/$(1)_mask_changes.txt
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_masks,$(level))))
endif

# list of the views and what each was built from
HANDOFF_SOURCES = $(sort $(foreach view,$(HANDOFF_VIEWS),$(FROM_$(notdir $(view)))))

$(HANDOFF)/MANIFEST.txt: $(HANDOFF_VIEWS) flow/handoff.mk | $(HANDOFF)/logs
	@sha256sum $(HANDOFF_SOURCES) > $(HANDOFF)/logs/sources.sha256
	@changed=$$(git status --porcelain --untracked-files=all | wc -l); \
	{ echo "hand-off views of hre_lane and hre_top, written by make handoff"; \
	  echo "commit $$(git rev-parse HEAD)"; \
	  if [ $$changed -eq 0 ]; then echo "tree clean"; \
	  else echo "tree not clean: $$changed paths differ from the commit"; git status --porcelain --untracked-files=all | sed 's/^/  /'; fi; \
	  echo "tools $(TOOL_VERSIONS)"; \
	  $(foreach view,$(HANDOFF_VIEWS), \
	    echo; echo "$(view:$(HANDOFF)/%=%) sha256=$$(sha256sum < $(view) | cut -d' ' -f1)"; \
	    echo "  made by: $(HOW_$(notdir $(view)))"; \
	    $(if $(NOTE_$(notdir $(view))),echo "  note: $(NOTE_$(notdir $(view)))";) \
	    echo "  from:"; \
	    $(foreach source,$(FROM_$(notdir $(view))), \
	      awk -v file='$(source)' '$$2 == file { print "    " $$2 " sha256=" $$1 }' $(HANDOFF)/logs/sources.sha256;)) \
	} > $@
	@echo "wrote $@"

# the flat timing check at every corner of the views, whose clk_cfg_out figures the chip sessions of the
# read-back compare with; a session that gives no figure fails there
HANDOFF_FLAT := $(HANDOFF)/flat
HANDOFF_CHIP_PARTS := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS:%=chip:$(mode):%))
define handoff_flat
	@mkdir -p $(HANDOFF_FLAT)
	@$(MAKE) --no-print-directory $(PARASITICS)/hre_lane.spef $(PARASITICS)/hre_top.spef
	@for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  run=$(HANDOFF_FLAT)/flat_timing_$${mode}_$$corner; \
	  rm -f $$run.txt; \
	  STAGE=final MODE=$$mode CORNER=$$corner PARASITICS=$(PARASITICS) SUMMARY=$$run.txt REPORT=$$run.rpt \
	    LANE_NETLIST=$(SHIP_LANE)/final.v TOP_NETLIST=$(SHIP_TOP)/final.v \
	    timeout $(CHECK_TIMEOUT) env $(call layout,hre_top,scripts/flat_timing.tcl) > $$run.log 2>&1; \
	  grep -h '^clk_cfg_out\|^PASS\|^FAIL' $$run.txt /dev/null | sed "s/^/flat $$mode $$corner: /"; \
	done; done
endef

# each view read back once and judged; a view that no line names was not read
define handoff_readback
	@mkdir -p $(HANDOFF)/logs
	@rm -f $(HANDOFF)/READBACK.txt
	@for level in $(HANDOFF_LEVELS); do \
	  case $$level in hre_lane) dir=$(SHIP_LANE) ;; *) dir=$(SHIP_TOP) ;; esac; \
	  parts="lef $(HANDOFF_MODES:%=liberty:%) netlist pg $(HANDOFF_CORNERS:%=spef:%) $(HANDOFF_MODES:%=sdc:%)"; \
	  if [ $$level = hre_top ]; then parts="$$parts $(HANDOFF_CHIP_PARTS)"; fi; \
	  for part in $$parts; do \
	    log=$(HANDOFF)/logs/readback_$${level}_$$(echo $$part | tr : _).log; \
	    rest=$${part#*:}; \
	    PART=$${part%%:*} MODE=$${rest%%:*} CORNER=$${rest##*:} FLAT=$(HANDOFF_FLAT) HANDOFF=$(HANDOFF) LEVEL_DIR=$$dir \
	      timeout $(CHECK_TIMEOUT) env $(call layout,$$level,flow/handoff_readback.tcl) > $$log 2>&1; \
	    status=$$?; \
	    grep -h '^PASS\|^FAIL' $$log >> $(HANDOFF)/READBACK.txt; \
	    [ $$status -eq 0 ] || grep -q '^FAIL' $$log \
	      || echo "FAIL $$level $$part: the session ended with exit $$status, see $$log" >> $(HANDOFF)/READBACK.txt; \
	  done; \
	  log=$(HANDOFF)/logs/readback_$${level}_gds.log; \
	  timeout $(CHECK_TIMEOUT) $(KLAYOUT_PYTHON) scripts/handoff_gds.py $$level $(HANDOFF)/$$level/$$level.gds \
	    $$dir/final.def > $$log 2>&1; \
	  status=$$?; \
	  grep -h '^PASS\|^FAIL' $$log >> $(HANDOFF)/READBACK.txt; \
	  [ $$status -eq 0 ] || grep -q '^FAIL' $$log \
	    || echo "FAIL $$level gds: the read-back ended with exit $$status, see $$log" >> $(HANDOFF)/READBACK.txt; \
	  list=$(HANDOFF)/$$level/$${level}_mask_changes.txt; \
	  if [ -f $$list ]; then \
	    start=$$(case $$level in hre_lane) echo $(LANE) ;; *) echo $(TOP) ;; esac); \
	    again=$(HANDOFF)/logs/readback_$${level}_mask_changes.txt; \
	    $(KLAYOUT_PYTHON) scripts/mask_changes.py $$start/final.gds $(HANDOFF)/$$level/$$level.gds $(MASK_CHANGE_OPTIONS) --out $$again \
	      > $(HANDOFF)/logs/readback_$${level}_mask_changes.log 2>&1; \
	    grep -v '^PASS\|^FAIL' $$list > $$again.handed; grep -v '^PASS\|^FAIL' $$again > $$again.made; \
	    if cmp -s $$again.handed $$again.made && grep -q '^PASS mask changes' $$list; then \
	      echo "PASS $$level/$${level}_mask_changes.txt: $$(grep -h '^PASS' $$list)" >> $(HANDOFF)/READBACK.txt; \
	    else \
	      echo "FAIL $$level/$${level}_mask_changes.txt: the list differs from a comparison made again, or does not pass" >> $(HANDOFF)/READBACK.txt; \
	    fi; \
	  fi; \
	done; \
	for view in $(HANDOFF_VIEWS:$(HANDOFF)/%=%); do \
	  grep -q "^[A-Z]* $$view:" $(HANDOFF)/READBACK.txt \
	    || echo "FAIL $$view: no read-back line, see $(HANDOFF)/logs" >> $(HANDOFF)/READBACK.txt; \
	done
	@cat $(HANDOFF)/READBACK.txt
	@passed=$$(grep -c '^PASS' $(HANDOFF)/READBACK.txt); failed=$$(grep -vc '^PASS' $(HANDOFF)/READBACK.txt); \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]
endef

handoff: $(HANDOFF)/MANIFEST.txt
	$(handoff_flat)
	$(handoff_readback)

# the read-back alone, of the views as they stand
handoff-readback:
	$(handoff_flat)
	$(handoff_readback)
