BUILD := build
LANE := $(BUILD)/hre_lane
TOP := $(BUILD)/hre_top
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
STAMP := scripts/stamp.sh

include tools/tools.mk

.DELETE_ON_ERROR:
.SECONDARY:
.PHONY: FORCE all clean ci ci-flow ci-cases ci-signoff ci-early stop-restart equiv \
  lane-synth lane-equiv-synth lane-checks lane-equiv \
  top-synth top-equiv-synth top-checks top-equiv

all: ci-flow

# sources in elaboration order
COMMON_RTL := rtl/hre_pkg.sv $(sort $(wildcard rtl/common/*.sv))
RTL_hre_lane := $(COMMON_RTL) $(sort $(wildcard rtl/lane/*.sv))
RTL_hre_top := $(RTL_hre_lane) $(sort $(wildcard rtl/top/*.sv))

# libraries of each level at the slow corner, macros last
STDCELL_LIB := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram_lib = $(KIT)/sg13g2_sram/lib/$(1)_slow_1p08V_125C.lib
LIBS_hre_lane := $(STDCELL_LIB) $(call sram_lib,RM_IHPSG13_2P_512x32_c2_bm_bist) \
  $(call sram_lib,RM_IHPSG13_2P_256x32_c2_bm_bist)
LIBS_hre_top := $(STDCELL_LIB) $(call sram_lib,RM_IHPSG13_1P_256x32_c2_bm_bist) \
  $(call sram_lib,RM_IHPSG13_2P_512x32_c2_bm_bist)
CLOCKS_hre_lane := clk_lhc
CLOCKS_hre_top := clk_lhc clk_ro clk_scan

# synthesis
$(BUILD)/%/synth.stamp: FORCE
	@$(STAMP) $@ $(RTL_$*) tools/synth.tcl tools/tools.mk constraints/$*_func.sdc \
	  $(if $(filter hre_top,$*),$(LANE_VIEW)) "=$(TOOL_VERSIONS)"

$(BUILD)/%/synth.v: $(BUILD)/%/synth.stamp
	rm -rf $(BUILD)/$*/synth $(BUILD)/$*/equiv
	mkdir -p $(BUILD)/$*/synth $(BUILD)/$*/equiv/in
	$(call synthesize,$*,$(RTL_$*)) > $(BUILD)/$*/synth/synth.log 2>&1 \
	  || { tail -20 $(BUILD)/$*/synth/synth.log; exit 1; }
	grep -h '$(SYNTH_SUMMARY)' $(BUILD)/$*/synth/synth.log

# equivalence of the synthesized netlist with the RTL
$(BUILD)/%/equiv/synth.yaml: $(BUILD)/%/synth.v
	cp $< $(BUILD)/$*/equiv/in/synth.v
	$(call equivalence_job,$*,synth.v,$@,hints)

$(BUILD)/%/equiv/synth.pass: $(BUILD)/%/equiv/synth.yaml
	( $(call equivalence,$<) ) > $(BUILD)/$*/equiv/synth.log 2>&1 \
	  || { tail -5 $(BUILD)/$*/equiv/synth.log; exit 1; }
	grep -h '$(EQUIV_VERDICT)' $(BUILD)/$*/equiv/synth.log | tee $@

# layout stages
-include flow/layout.mk

# the top is synthesized against the lane's slow view once the layout makes one, else with a black box
LANE_VIEW := $(filter %_slow.lib,$(LANE_VIEWS))
$(TOP)/synth.stamp: $(LANE_VIEW)
LIBS_hre_top += $(LANE_VIEW)

# netlist of the placed stage
$(BUILD)/%/place.v: $(BUILD)/%/place.odb flow/netlist.tcl
	$(call layout,$*,flow/netlist.tcl) > $(BUILD)/$*/netlist.log 2>&1 \
	  || { tail -20 $(BUILD)/$*/netlist.log; exit 1; }

# checks of a placed level, in both modes; CHECK_SDC and CHECK_EDIT put in a fault for the tests
CHECK_SDC ?=
CHECK_EDIT ?=
define placed_checks
	for mode in func shift; do \
	  MODE=$$mode STAGE=place CHECK_SDC=$(CHECK_SDC) CHECK_EDIT=$(CHECK_EDIT) \
	    $(call layout,$(1),scripts/check_placed.tcl) > $(BUILD)/$(1)/check_placed_$$mode.log 2>&1; \
	  status=$$?; grep -h '^PASS\|^FAIL' $(BUILD)/$(1)/check_placed_$$mode.log; \
	  [ $$status -eq 0 ] || exit 1; \
	done
endef

# equivalence of a placed level with the RTL; the chains drive scan_out, which the RTL ties low,
# so the port leaves both sides. EQUIV_EDIT is a sed script that puts in a fault for the tests.
EQUIV_EDIT ?=
define placed_equivalence
	rm -rf $(BUILD)/$(1)/equiv_place
	mkdir -p $(BUILD)/$(1)/equiv_place/in
	python3 scripts/drop_port.py $(BUILD)/$(1)/place.v $(BUILD)/$(1)/equiv_place/in/place.v scan_out
	$(if $(EQUIV_EDIT),sed -i -f $(EQUIV_EDIT) $(BUILD)/$(1)/equiv_place/in/place.v)
	$(call reference,$(1),$(RTL_$(1)),$(BUILD)/$(1)/equiv_place/in/ref.v,scan_out) \
	  > $(BUILD)/$(1)/equiv_place/ref.log 2>&1 || { tail -5 $(BUILD)/$(1)/equiv_place/ref.log; exit 1; }
	$(call equivalence_job,$(1),place.v,$(BUILD)/$(1)/equiv_place/place.yaml)
	( $(call equivalence,$(BUILD)/$(1)/equiv_place/place.yaml) ) > $(BUILD)/$(1)/equiv_place/place.log 2>&1; \
	  status=$$?; grep -h '$(EQUIV_VERDICT)' $(BUILD)/$(1)/equiv_place/place.log || tail -5 $(BUILD)/$(1)/equiv_place/place.log; \
	  [ $$status -eq 0 ] || { echo "FAIL equiv: exit $$status"; exit 1; }
endef

lane-synth: $(LANE)/synth.v
lane-equiv-synth: $(LANE)/equiv/synth.pass
lane-checks: $(LANE)/place.odb
	$(call placed_checks,hre_lane)
lane-equiv: $(LANE)/place.v
	$(call placed_equivalence,hre_lane)

top-synth: $(TOP)/synth.v
top-equiv-synth: $(TOP)/equiv/synth.pass
top-checks: $(TOP)/place.odb
	$(call placed_checks,hre_top)
top-equiv: $(TOP)/place.v
	$(call placed_equivalence,hre_top)

equiv: lane-equiv-synth lane-equiv top-equiv-synth

# continuous integration: the lane through placement with its checks, then the faults that they must find
ci-flow: lane-equiv-synth lane-checks lane-equiv

ci-cases: | $(LANE)
	@passed=0; failed=0; \
	for case in tests/cases/*.sh; do \
	  if sh $$case > $(LANE)/case_$$(basename $$case .sh).log 2>&1; then \
	    echo "PASS $$case fails as it should"; passed=$$((passed + 1)); \
	  else \
	    echo "FAIL $$case"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

$(LANE) $(TOP):
	mkdir -p $@

# stop and restart of each domain and lane, on the RTL
STOP_SEEDS ?= 1 2 3 4 5
stop-restart:
	SEEDS="$(STOP_SEEDS)" BUILD=$(BUILD)/stop_restart tests/stop_restart/run.sh

# sign-off on the sources and bench, and the early checks of each level's constraints
SIGNOFF_CORES ?= 8
SIGNOFF_ONLY ?= lock,design,bench,mutants
ci-signoff:
	signoff run signoff/hre_top.toml --only $(SIGNOFF_ONLY) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci_top
	signoff run signoff/hre_lane.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci_lane

ci-early: $(LANE)/place.def $(TOP)/synth.v
	signoff run signoff/hre_lane.toml --early $(LANE)/place.def -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci_lane_early
	signoff run signoff/hre_top.toml --early $(TOP)/synth.v -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci_top_early

ci: ci-signoff ci-flow
	$(MAKE) ci-early
	$(MAKE) ci-cases

clean:
	rm -rf $(LANE) $(TOP)
