BUILD := build
LANE := $(BUILD)/hre_lane
TOP := $(BUILD)/hre_top
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
STAMP := scripts/stamp.sh

include tools/tools.mk

.DELETE_ON_ERROR:
.SECONDARY:
.PHONY: FORCE all clean ci ci-checks ci-flow ci-layouts ci-cases ci-signoff ci-signoff-top ci-signoff-lane ci-early stop-restart signoff signoff-lane signoff-top equiv decap-case \
  top-pins top-equiv-final \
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

# the design that ships, which the own checks and the hand-off read
SHIP_LANE := $(LANE)
SHIP_TOP := $(TOP)
SHIP_hre_lane := $(SHIP_LANE)
SHIP_hre_top := $(SHIP_TOP)
SHIP_CONFIG_hre_lane := hre_lane
SHIP_CONFIG_hre_top := hre_top
SOURCES :=
RELEASE := 1.9

# layout stages
-include flow/layout.mk

# hand-off views and layout reports
-include flow/handoff.mk
-include scripts/reports.mk
# proofs that three of the lane's surviving mutants cannot be seen from reset (outside CI, about 17 minutes)
-include tests/proofs.mk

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

# equivalence of a placed or final level with the RTL: $(call placed_equivalence,LEVEL[,STAGE])
# the chains drive scan_out, which the RTL ties low, so the port is taken off both sides. EQUIV_EDIT is a sed
# script that puts in a fault for the tests.
EQUIV_EDIT ?=
define placed_equivalence
	rm -rf $(BUILD)/$(1)/equiv_$(or $(2),place)
	mkdir -p $(BUILD)/$(1)/equiv_$(or $(2),place)/in
	python3 scripts/drop_port.py $(BUILD)/$(1)/$(or $(2),place).v $(BUILD)/$(1)/equiv_$(or $(2),place)/in/$(or $(2),place).v scan_out
	$(if $(EQUIV_EDIT),sed -i -f $(EQUIV_EDIT) $(BUILD)/$(1)/equiv_$(or $(2),place)/in/$(or $(2),place).v)
	$(call reference,$(1),$(RTL_$(1)),$(BUILD)/$(1)/equiv_$(or $(2),place)/in/ref.v,scan_out) \
	  > $(BUILD)/$(1)/equiv_$(or $(2),place)/ref.log 2>&1 || { tail -5 $(BUILD)/$(1)/equiv_$(or $(2),place)/ref.log; exit 1; }
	$(call equivalence_job,$(1),$(or $(2),place).v,$(BUILD)/$(1)/equiv_$(or $(2),place)/$(or $(2),place).yaml)
	( $(call equivalence,$(BUILD)/$(1)/equiv_$(or $(2),place)/$(or $(2),place).yaml) ) > $(BUILD)/$(1)/equiv_$(or $(2),place)/$(or $(2),place).log 2>&1; \
	  status=$$?; grep -h '$(EQUIV_VERDICT)' $(BUILD)/$(1)/equiv_$(or $(2),place)/$(or $(2),place).log || tail -5 $(BUILD)/$(1)/equiv_$(or $(2),place)/$(or $(2),place).log; \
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

# the cases that write the lane's own check files run one at a time, then the others side by side, each with
# its faulted copies in a folder of its own (CASE), once the layouts that they share are built
CASE_JOBS ?= 8
SERIAL_CASES := $(shell grep -l 'lane-checks\|lane-equiv\|check_floorplan' tests/cases/*.sh)
CI_LAYOUTS = $(LANE)/final.v $(TOP)/final.v $(TOP)/final.def $(LANE)/place.v $(TOP)/place.odb
ci-layouts: $(CI_LAYOUTS)

ci-cases: | $(LANE)
	$(MAKE) $(CI_LAYOUTS) $(CHECKS)/hre_lane.spef $(CHECKS)/hre_top.spef
	@rm -f $(LANE)/cases.txt
	@for case in $(SERIAL_CASES); do \
	  name=$$(basename $$case .sh); \
	  if CASE=$$name sh $$case > $(LANE)/case_$$name.log 2>&1; then echo "PASS $$case fails as it should"; \
	  else echo "FAIL $$case"; fi; \
	done >> $(LANE)/cases.txt
	@for case in $(filter-out $(SERIAL_CASES),$(wildcard tests/cases/*.sh)); do echo $$case; done \
	  | xargs -P $(CASE_JOBS) -I CASEFILE sh -c 'name=$$(basename CASEFILE .sh); \
	    if CASE=$$name sh CASEFILE > $(LANE)/case_$$name.log 2>&1; then echo "PASS CASEFILE fails as it should"; \
	    else echo "FAIL CASEFILE"; fi' >> $(LANE)/cases.txt
	@sort -k2 $(LANE)/cases.txt
	@passed=$$(grep -c '^PASS' $(LANE)/cases.txt); failed=$$(grep -vc '^PASS' $(LANE)/cases.txt); \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ] && [ $$passed -eq $(words $(wildcard tests/cases/*.sh)) ]

$(LANE) $(TOP):
	mkdir -p $@

# decap cells in a small routed layout, put in before detailed routing, after it on the same sites, or by the
# filler after it; each with the lowest routing layer of the flow and with Metal1, under the kit's Metal1 rules
DECAP_CASE := $(BUILD)/decap_case
decap-case:
	@mkdir -p $(DECAP_CASE)
	@for layer in Metal2 Metal1; do \
	  for stage in before after filler; do \
	    dir=$(DECAP_CASE)/$${layer}_$$stage; \
	    DECAP_STAGE=$$stage DECAP_BOTTOM_LAYER=$$layer DECAP_CASE_DIR=$$dir \
	      $(call layout,decap_case,tests/decap/case.tcl) > $$dir.log 2>&1 || { tail -20 $$dir.log; exit 1; }; \
	    bash tests/decap/drc.sh $$dir > $$dir/markers.txt 2>&1 || { tail -20 $$dir/markers.txt; exit 1; }; \
	    echo "$$layer $$stage: $$(grep -h '^decap cells' $$dir.log), router check $$(grep -c '^violation type' $$dir/check_drc.rpt)" \
	      "violations ($$(grep -h -A1 '^violation type' $$dir/check_drc.rpt | grep -o 'net:[^ ]*' | sort -u | tr '\n' ' '))," \
	      "Metal1 $$(tail -1 $$dir/markers.txt)"; \
	  done; \
	done

# stop and restart of each domain and lane, on the RTL
STOP_SEEDS ?= 1 2 3 4 5
stop-restart: $(CHECK_SOURCES)
	SEEDS="$(STOP_SEEDS)" BUILD=$(BUILD)/stop_restart SOURCES=$(or $(SOURCES),.) tests/stop_restart/run.sh

# sign-off on the sources, bench, coverage and mutants of both levels
SIGNOFF_CORES ?= 8
SIGNOFF_ONLY ?= lock,design,bench,coverage,mutants
# without a layout the block simulates the lane from its RTL; the whole sign-off takes its final netlist.
# The lane's bench runs inside the top's synthesized netlist (R039).
CI_LANE_MODEL := -D lane_model=rtl/lane/hre_lane.sv
TOP_SIGNOFF_CORES ?= $(SIGNOFF_CORES)
LANE_SIGNOFF_CORES ?= $(SIGNOFF_CORES)
ci-signoff-top: $(TOP)/synth.v
	signoff run signoff/hre_top.toml $(CI_LANE_MODEL) --only $(SIGNOFF_ONLY) -j $(TOP_SIGNOFF_CORES) --out $(BUILD)/signoff/ci_top

# the lane's bench runs inside the top's synthesized netlist
ci-signoff-lane: $(TOP)/synth.v
	signoff run signoff/hre_lane.toml --only $(SIGNOFF_ONLY) -j $(LANE_SIGNOFF_CORES) --out $(BUILD)/signoff/ci_lane

ci-signoff: ci-signoff-top ci-signoff-lane

# the start of the frozen check of both levels: the outline and pins of release 1.5's final layouts, written by
# scripts/outline_def.py into signoff/start/ (generated files, committed with their generator)
RELEASE_1.5 := e6fca81
RELEASE_1.5_DIR := $(BUILD)/release_1.5
START_hre_lane := signoff/start/hre_lane.def
START_hre_top := signoff/start/hre_top.def

$(RELEASE_1.5_DIR)/commit:
	rm -rf $(RELEASE_1.5_DIR)/src
	mkdir -p $(RELEASE_1.5_DIR)/src
	git archive $(RELEASE_1.5) | tar -x -C $(RELEASE_1.5_DIR)/src
	git rev-parse $(RELEASE_1.5) > $@

$(RELEASE_1.5_DIR)/src/build/hre_lane_eco/final.def $(RELEASE_1.5_DIR)/src/build/hre_top_eco/final.def &: $(RELEASE_1.5_DIR)/commit
	$(MAKE) -C $(RELEASE_1.5_DIR)/src THREADS=$(THREADS) eco-top > $(RELEASE_1.5_DIR)/build.log 2>&1 \
	  || { tail -30 $(RELEASE_1.5_DIR)/build.log; exit 1; }

# written again only on demand, from release 1.5 rebuilt from its commit
.PHONY: frozen-start
frozen-start: $(RELEASE_1.5_DIR)/src/build/hre_lane_eco/final.def $(RELEASE_1.5_DIR)/src/build/hre_top_eco/final.def
	python3 scripts/outline_def.py $(word 1,$^) $(START_hre_lane) --release "release 1.5 (commit $(RELEASE_1.5))"
	python3 scripts/outline_def.py $(word 2,$^) $(START_hre_top) --release "release 1.5 (commit $(RELEASE_1.5))"

# the top's pin file, from the start of the frozen check; the strips follow their lanes' pins
top-pins: $(START_hre_top)
	python3 scripts/pins_from_def.py $< $(PIN_FILE_hre_top) --exclude 'strip*'

# the whole sign-off: both levels from their sources to GDS, the command at each level, the own checks, then the
# sequential equivalence of the top's netlists with its RTL; the runs write their figures to runs/signoff.csv
SIGNOFF_RECORD ?= --record
# the lane's bench runs inside the top's synthesized netlist, and its sign-off reads the top's hand-off views
signoff-lane: $(LANE)/final.gds $(LANE_VIEWS) $(LANE)/synth.v $(TOP)/synth.v $(HANDOFF)/hre_top/hre_top.lef
	signoff run signoff/hre_lane.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) --out $(BUILD)/signoff/hre_lane

signoff-top: $(TOP)/final.gds
	signoff run signoff/hre_top.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) --out $(BUILD)/signoff/hre_top

# the top's synthesized and final netlists against its RTL, with the registers free (not paired one to one);
# the sign-off's register comparison leaves out the registers that its configuration lists under [[retimed]],
# and this proof covers them
top-equiv-final: $(TOP)/final.v
	$(call placed_equivalence,hre_top,final)

signoff:
	status=0; \
	$(MAKE) signoff-lane || status=1; \
	$(MAKE) signoff-top || status=1; \
	$(MAKE) -k own-checks || status=1; \
	$(MAKE) top-equiv-synth || status=1; \
	$(MAKE) top-equiv-final || status=1; \
	exit $$status

ci-early: $(LANE)/place.def $(TOP)/synth.v
	signoff run signoff/hre_lane.toml --early $(LANE)/place.def -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci_lane_early
	signoff run signoff/hre_top.toml $(CI_LANE_MODEL) --early $(TOP)/synth.v -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci_top_early

# both levels' sign-off runs side by side with the rest, which runs on the cores that they leave: the top's
# mutants are CI's longest part (1,116 s on 5 cores at release 1.7), and with the early sign-off, the cases and
# the late synchronizer bits after the sign-off runs five to ten of the 15 cores stood idle for 13 minutes
# (rehearsal at 85f4489)
CI_TOP_SIGNOFF_CORES ?= 7
CI_LANE_SIGNOFF_CORES ?= 5
CI_THREADS ?= 3
CI_CASE_JOBS ?= 3
ci:
	$(MAKE) -j3 ci-signoff-top ci-signoff-lane ci-checks TOP_SIGNOFF_CORES=$(CI_TOP_SIGNOFF_CORES) \
	  LANE_SIGNOFF_CORES=$(CI_LANE_SIGNOFF_CORES)

# everything in CI but the two sign-off runs, one step after another, once the inputs that it shares with them
# are built, at a lower priority: the sign-off runs' bench builds then take the cores first (they took 383 s
# alone and 698 s beside the flow, rehearsal at a561a11), and these steps take the cores that they leave
ci-checks: $(TOP)/synth.v
	nice -n 10 $(MAKE) -j2 ci-flow ci-layouts THREADS=$(CI_THREADS)
	nice -n 10 $(MAKE) ci-early SIGNOFF_CORES=$(CI_THREADS)
	nice -n 10 $(MAKE) ci-cases CASE_JOBS=$(CI_CASE_JOBS) THREADS=1
	nice -n 10 $(MAKE) sync-delay

# own checks of the layout and the netlists; LAYOUT_STAGE names the stage, such as place before the routing
LAYOUT_STAGE ?= final
CHECK_LANE := $(if $(filter final,$(LAYOUT_STAGE)),$(SHIP_LANE),$(LANE))
CHECK_TOP := $(if $(filter final,$(LAYOUT_STAGE)),$(SHIP_TOP),$(TOP))
CHECK_SOURCES :=
CHECK_RTL_hre_lane := $(addprefix $(SOURCES),$(RTL_hre_lane))
CHECK_RTL_hre_top := $(addprefix $(SOURCES),$(RTL_hre_top))
CHECKS := $(BUILD)/checks/$(RELEASE)/$(LAYOUT_STAGE)
RTL_CHECKS := $(BUILD)/checks/$(RELEASE)/rtl
# sed scripts that put a fault into copies of the netlists, the parasitics or the RTL, for the tests, and
# the runs with a fault keep their results apart
LANE_EDIT ?=
TOP_EDIT ?=
SPEF_EDIT ?=
RTL_EDIT ?=
FAULT := $(if $(LANE_EDIT)$(TOP_EDIT)$(SPEF_EDIT)$(RTL_EDIT),/fault$(if $(CASE),/$(CASE)))
RESULTS := $(CHECKS)$(FAULT)
RTL_RESULTS := $(RTL_CHECKS)$(FAULT)
LANE_NETLIST := $(if $(LANE_EDIT),$(RESULTS)/hre_lane.v,$(CHECK_LANE)/$(LAYOUT_STAGE).v)
TOP_NETLIST := $(if $(TOP_EDIT),$(RESULTS)/hre_top.v,$(CHECK_TOP)/$(LAYOUT_STAGE).v)
NETLISTS := $(LANE_NETLIST) $(TOP_NETLIST)
PARASITICS := $(if $(SPEF_EDIT),$(RESULTS),$(CHECKS))
# a session or simulation that has not ended by then fails
CHECK_TIMEOUT ?= 1800
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
CELL_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SRAM_MODELS := $(addprefix $(KIT)/sg13g2_sram/verilog/,RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  RM_IHPSG13_2P_256x32_c2_bm_bist.v RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)
RTL_MODELS := tests/models/sg13g2_slgcp_1.v tests/models/sg13g2_mux2_2.v
.PHONY: own-checks flat-timing clock-check sampling-spread sampling-parts window-slack reset-release check-channels supply-pins spare-report tm2-spacing \
  reset-check \
  reset-check-rtl reset-check-netlist latency latency-rtl latency-netlist ring-stale ring-stale-rtl ring-stale-netlist \
  scan-shift stop-restart-netlist sync-delay sram-power rate-saturation chains chains-rtl chains-netlist antenna-strict \
  regressions regressions-rtl regressions-netlist release-1.7-tests release-1.8-tests

own-checks: flat-timing clock-check sampling-spread sampling-parts window-slack reset-release check-channels supply-pins \
  spare-report tm2-spacing \
  reset-check latency \
  ring-stale scan-shift stop-restart stop-restart-netlist sync-delay sram-power rate-saturation chains regressions \
  release-1.7-tests release-1.8-tests

$(sort $(CHECKS) $(RESULTS) $(RTL_RESULTS)):
	mkdir -p $@

# parasitics of each level: extracted once it is routed, else estimated from the placement
CHECK_DIR_hre_lane := $(CHECK_LANE)
CHECK_DIR_hre_top := $(CHECK_TOP)
$(CHECKS)/hre_lane.spef: $(CHECK_LANE)/$(LAYOUT_STAGE).odb
$(CHECKS)/hre_top.spef: $(CHECK_TOP)/$(LAYOUT_STAGE).odb
$(CHECKS)/%.spef: scripts/parasitics.tcl | $(CHECKS)
	DATABASE=$(CHECK_DIR_$*)/$(LAYOUT_STAGE).odb STAGE=$(LAYOUT_STAGE) SPEF=$@ timeout $(CHECK_TIMEOUT) \
	  env $(call layout,$*,scripts/parasitics.tcl) > $(CHECKS)/parasitics_$*.log 2>&1 \
	  || { tail -20 $(CHECKS)/parasitics_$*.log; exit 1; }

# copies with a fault
edited_copy = sed -f $(1) $(2) > $(3) && ! cmp -s $(2) $(3) || { echo "FAIL $(1) changes nothing in $(2)"; exit 1; }
ifneq ($(FAULT),)
$(RESULTS)/hre_lane.v: $(CHECK_LANE)/$(LAYOUT_STAGE).v FORCE | $(RESULTS)
	@$(call edited_copy,$(LANE_EDIT),$<,$@)
$(RESULTS)/hre_top.v: $(CHECK_TOP)/$(LAYOUT_STAGE).v FORCE | $(RESULTS)
	@$(call edited_copy,$(TOP_EDIT),$<,$@)
$(RESULTS)/%.spef: $(CHECKS)/%.spef FORCE | $(RESULTS)
	@sed -f $(SPEF_EDIT) $< > $@
endif

# $(call flat_sessions,SCRIPT,NAME,MODES,CORNERS): one session a mode and corner, every one run, then judged
define flat_sessions
	@misses=0; \
	for mode in $(3); do for corner in $(4); do \
	  run=$(RESULTS)/$(2)_$${mode}_$$corner; \
	  rm -f $$run.txt; \
	  STAGE=$(LAYOUT_STAGE) MODE=$$mode CORNER=$$corner PARASITICS=$(PARASITICS) SUMMARY=$$run.txt REPORT=$$run.rpt \
	    LANE_NETLIST=$(LANE_NETLIST) TOP_NETLIST=$(TOP_NETLIST) \
	    timeout $(CHECK_TIMEOUT) env $(call layout,hre_top,$(1)) > $$run.log 2>&1; \
	  status=$$?; \
	  [ -s $$run.txt ] && cat $$run.txt || tail -5 $$run.log; \
	  [ $$status -eq 0 ] || { echo "FAIL $(2) $$mode $$corner: exit $$status, see $$run.log"; misses=$$((misses + 1)); }; \
	done; done; \
	[ $$misses -eq 0 ]
endef

FLAT_INPUTS := $(NETLISTS) $(PARASITICS)/hre_lane.spef $(PARASITICS)/hre_top.spef scripts/flat_design.tcl \
  flow/corners.tcl flow/scale_spef.py | $(RESULTS)

flat-timing: $(FLAT_INPUTS)
	$(call flat_sessions,scripts/flat_timing.tcl,flat_timing,func shift,slow fast)

clock-check: $(FLAT_INPUTS)
	$(call flat_sessions,scripts/clock_check.tcl,clock_check,func shift,slow typ fast)

sampling-spread: $(FLAT_INPUTS)
	$(call flat_sessions,scripts/sampling_spread.tcl,sampling_spread,func,slow fast)

# the sampling spread's parts in each lane: strip delay, clock arrival and the offset between the edges
sampling-parts: $(FLAT_INPUTS)
	$(call flat_sessions,scripts/sampling_parts.tcl,sampling_parts,func,slow fast)

# setup slack of the window selector's registers by group, which must keep the cost of one spare stage
window-slack: $(FLAT_INPUTS)
	$(call flat_sessions,scripts/window_slack.tcl,window_slack,func,slow)

# recovery and removal from each region's reset release flop, which must reach all its registers and no others
reset-release: $(FLAT_INPUTS)
	$(call flat_sessions,scripts/reset_release.tcl,reset_release,func,slow fast)

# lane utilization at placement, and the channels between the lanes in the top's layout
check-channels: $(LANE)/place.odb $(CHECK_TOP)/$(LAYOUT_STAGE).odb
	python3 scripts/check_channels.py --top-def $(CHECK_TOP)/$(LAYOUT_STAGE).def

# spare islands of both levels: capacity by kind, reach by region, and the window table's neighbourhood in the lane
spare-report: $(CHECK_LANE)/$(LAYOUT_STAGE).odb $(CHECK_TOP)/$(LAYOUT_STAGE).odb
	@status=0; \
	python3 scripts/spare_report.py --level hre_lane --def $(CHECK_LANE)/$(LAYOUT_STAGE).def \
	  --utilization $(LANE)/reports/place_utilization.txt --spares $(LANE)/reports/spare_figures.txt || status=1; \
	python3 scripts/spare_report.py --level hre_top --def $(CHECK_TOP)/$(LAYOUT_STAGE).def \
	  --lane-lef $(LANE)/hre_lane.lef || status=1; \
	exit $$status

# the supply pins of both levels against the frozen start, which the sign-off's frozen check leaves out
supply-pins: $(CHECK_LANE)/$(LAYOUT_STAGE).def $(CHECK_TOP)/$(LAYOUT_STAGE).def
	python3 scripts/supply_pins.py $(START_hre_lane) $(CHECK_LANE)/$(LAYOUT_STAGE).def
	python3 scripts/supply_pins.py $(START_hre_top) $(CHECK_TOP)/$(LAYOUT_STAGE).def

# the top's GDS once it is final, else its DEF
TM2_LAYOUT := $(if $(filter final,$(LAYOUT_STAGE)),$(CHECK_TOP)/final.gds,$(TOP)/$(LAYOUT_STAGE).def)
tm2-spacing: $(CHECK_TOP)/$(LAYOUT_STAGE).odb $(filter %.gds,$(TM2_LAYOUT))
	$(KLAYOUT_PYTHON) scripts/tm2_spacing.py $(TM2_LAYOUT)

# $(call simulation_files,LIST,FILES): the file list of a simulation, with the RTL edited where RTL_EDIT asks
define simulation_files
	{ $(if $(RTL_EDIT),scripts/edit_copies.sh $(RTL_EDIT) $(dir $(1))rtl $(filter $(SOURCES)rtl/%,$(2)),printf '%s\n' $(filter $(SOURCES)rtl/%,$(2))) \
	  && printf '%s\n' $(filter-out $(SOURCES)rtl/%,$(2)); } > $(1)
endef

# $(call simulation_run,COMMAND,LOG,PASS_LINE,SHOWN): passes with exit 0 and the testbench's own pass line
define simulation_run
	timeout $(CHECK_TIMEOUT) $(1) > $(2) 2>&1; status=$$?; \
	grep -h '$(4)' $(2); \
	[ $$status -eq 0 ] && grep -q '^$(3)$$' $(2) || { echo "FAIL (simulation exit $$status), see $(2)"; exit 1; }
endef

RESET_SHOWN := ^UNKNOWN\|^RESET CHECK\|^resets released\|^ID \|^WINDOW\|^LANE_STATUS\|words seen

reset-check: reset-check-rtl reset-check-netlist

reset-check-rtl: $(CHECK_SOURCES) | $(RTL_RESULTS)
	@echo "reset check on the RTL"
	@$(call simulation_files,$(RTL_RESULTS)/reset_check.f,$(CHECK_RTL_hre_top) $(SRAM_MODELS) $(RTL_MODELS) \
	  tests/reset_check/reset_check_tb.sv)
	@$(call simulation_run,$(call simulate,$(RTL_RESULTS)/reset_check.f,reset_check_tb),$(RTL_RESULTS)/reset_check.log,RESET CHECK PASS,$(RESET_SHOWN))

reset-check-netlist: $(NETLISTS) | $(RESULTS)
	@echo "reset check on the $(LAYOUT_STAGE) netlists"
	@$(call simulation_files,$(RESULTS)/reset_check.f,$(CELL_MODELS) $(SRAM_MODELS) $(NETLISTS) \
	  tests/reset_check/reset_check_tb.sv)
	@$(call simulation_run,$(call simulate_netlist,$(RESULTS)/reset_check.f,reset_check_tb),$(RESULTS)/reset_check.log,RESET CHECK PASS,$(RESET_SHOWN))

latency: latency-rtl latency-netlist

latency-rtl: $(CHECK_SOURCES) | $(RTL_RESULTS)
	@echo "strip-to-write latency on the RTL"
	@$(call simulation_files,$(RTL_RESULTS)/latency.f,$(CHECK_RTL_hre_lane) $(SRAM_MODELS) $(RTL_MODELS) \
	  tests/latency/latency_tb.sv)
	@$(call simulation_run,$(call simulate,$(RTL_RESULTS)/latency.f,latency_tb),$(RTL_RESULTS)/latency.log,LATENCY PASS,^LATENCY)

latency-netlist: $(LANE_NETLIST) | $(RESULTS)
	@echo "strip-to-write latency on the $(LAYOUT_STAGE) lane netlist"
	@$(call simulation_files,$(RESULTS)/latency.f,$(CELL_MODELS) $(SRAM_MODELS) $(LANE_NETLIST) \
	  tests/latency/latency_tb.sv)
	@$(call simulation_run,$(call simulate_netlist,$(RESULTS)/latency.f,latency_tb),$(RESULTS)/latency.log,LATENCY PASS,^LATENCY)

# old ring records after 1,782 laps, a renumbering counter reset and a lane stop must never reach a fragment
ring-stale: ring-stale-rtl ring-stale-netlist

ring-stale-rtl: $(CHECK_SOURCES) | $(RTL_RESULTS)
	@echo "stale ring records on the RTL"
	@$(call simulation_files,$(RTL_RESULTS)/ring_stale.f,$(CHECK_RTL_hre_lane) $(SRAM_MODELS) $(RTL_MODELS) \
	  tests/ring_stale/ring_stale_tb.sv)
	@$(call simulation_run,$(call simulate,$(RTL_RESULTS)/ring_stale.f,ring_stale_tb),$(RTL_RESULTS)/ring_stale.log,RING STALE PASS,^RING STALE)

ring-stale-netlist: $(LANE_NETLIST) $(CHECK_SOURCES) | $(RESULTS)
	@echo "stale ring records on the $(LAYOUT_STAGE) lane netlist"
	@$(call simulation_files,$(RESULTS)/ring_stale.f,$(CELL_MODELS) $(SRAM_MODELS) $(SOURCES)rtl/hre_pkg.sv $(LANE_NETLIST) \
	  tests/ring_stale/ring_stale_tb.sv)
	@$(call simulation_run,$(call simulate_netlist,$(RESULTS)/ring_stale.f,ring_stale_tb),$(RESULTS)/ring_stale.log,RING STALE PASS,^RING STALE)

# windows across chained renumbering counter resets, the bench's chains test on the block
chains: chains-rtl chains-netlist

# chained counter resets, incomplete windows, a lane joining in a chain and crossings ended early
CHAINS_TESTS ?= chains,incomplete,chain_join,early_crossings,closing_slot,incomplete_status,pending_cut,reset_pairs
CHAINS_SHOWN := ^chains:\|^incomplete:\|^chain join:\|^early crossings:\|^closing slot:\|^incomplete status:\|^pending cut:\|^reset pairs:\|^BENCH

chains-rtl: $(CHECK_SOURCES) | $(RTL_RESULTS)
	@echo "chained counter resets on the RTL"
	@$(call simulation_files,$(RTL_RESULTS)/chains.f,$(CHECK_RTL_hre_top) $(SRAM_MODELS) $(RTL_MODELS) \
	  $(SOURCES)tb/hre_model.sv $(SOURCES)tb/hre_tb.sv)
	@$(call simulation_run,$(call simulate,$(RTL_RESULTS)/chains.f,hre_tb,+test=$(CHAINS_TESTS)),$(RTL_RESULTS)/chains.log,BENCH PASS,$(CHAINS_SHOWN))

chains-netlist: $(NETLISTS) $(CHECK_SOURCES) | $(RESULTS)
	@echo "chained counter resets on the $(LAYOUT_STAGE) netlists"
	@$(call simulation_files,$(RESULTS)/chains.f,$(CELL_MODELS) $(SRAM_MODELS) $(NETLISTS) $(SOURCES)rtl/hre_pkg.sv \
	  $(SOURCES)tb/hre_model.sv $(SOURCES)tb/hre_tb.sv)
	@$(call simulation_run,$(call simulate_netlist,$(RESULTS)/chains.f,hre_tb,+test=$(CHAINS_TESTS)),$(RESULTS)/chains.log,BENCH PASS,$(CHAINS_SHOWN))

# the tests of the faults mended in releases 1.8 and 1.9, on the RTL and the final netlists
RELEASE_1.7_TESTS := coin_latency,absent_bound,ro_reset_lost,axi_lhc_reset,divider_reset,derand_write,ring_latency
RELEASE_1.8_TESTS := coin_queue
REGRESSION_TESTS ?= $(RELEASE_1.7_TESTS),$(RELEASE_1.8_TESTS)
# the derandomizer's write port watch reaches inside the block, so it stays out of the sign-off's bench
REGRESSION_BENCH := tb/hre_model.sv tb/hre_tb.sv tb/hre_write_port_watch.sv
REGRESSION_SHOWN := ^coin latency:\|^coin queue:\|^coin queue d:\|^absent bound:\|^ro reset lost:\|^axi lhc reset:\|^divider reset:\|^derand write:\|^ring latency:\|^BENCH

regressions: regressions-rtl regressions-netlist

# $(call regression_runs,VIEW,FILE_LIST,SIMULATE,RESULTS): each test in a run of its own, up to REGRESSION_JOBS side
# by side, each passing with exit 0 and the testbench's own pass line
REGRESSION_JOBS ?= 4
define regression_runs
	@echo "regression tests on the $(1)"
	@for test in $(subst $(comma), ,$(REGRESSION_TESTS)); do echo $$test; done | xargs -P $(REGRESSION_JOBS) -I TEST sh -c \
	  'timeout $(CHECK_TIMEOUT) $(call $(3),$(2),hre_tb,+test=TEST) > $(4)/regression_TEST.log 2>&1; \
	   echo $$? > $(4)/regression_TEST.status'
	@misses=0; \
	for test in $(subst $(comma), ,$(REGRESSION_TESTS)); do \
	  log=$(4)/regression_$$test.log; \
	  grep -h '$(REGRESSION_SHOWN)' $$log | grep -v '^BENCH'; \
	  if [ "$$(cat $(4)/regression_$$test.status)" = 0 ] && grep -q '^BENCH PASS$$' $$log; then :; \
	  else echo "FAIL $$test (simulation exit $$(cat $(4)/regression_$$test.status)), see $$log"; misses=$$((misses + 1)); fi; \
	done; \
	echo "$$misses of $(words $(subst $(comma), ,$(REGRESSION_TESTS))) regression tests failed on the $(1)"; [ $$misses -eq 0 ]
endef

regressions-rtl: | $(RTL_RESULTS)
	@$(call simulation_files,$(RTL_RESULTS)/regressions.f,$(CHECK_RTL_hre_top) $(SRAM_MODELS) $(RTL_MODELS) \
	  $(REGRESSION_BENCH))
	$(call regression_runs,RTL,$(RTL_RESULTS)/regressions.f,simulate,$(RTL_RESULTS))

regressions-netlist: $(NETLISTS) | $(RESULTS)
	@$(call simulation_files,$(RESULTS)/regressions.f,$(CELL_MODELS) $(SRAM_MODELS) $(NETLISTS) rtl/hre_pkg.sv \
	  $(REGRESSION_BENCH))
	$(call regression_runs,$(LAYOUT_STAGE) netlists,$(RESULTS)/regressions.f,simulate_netlist,$(RESULTS))

# the tests of a release's faults on the RTL of that release, taken from its commit with its patch applied where
# it has one: every test must end in BENCH FAIL, or in a failed assertion with a nonzero exit, with error lines,
# which are printed
# $(call earlier_release_tests,RELEASE,COMMIT,PATCH,TESTS)
define earlier_release_tests
	rm -rf $(BUILD)/release_$(1) $(BUILD)/checks/release_$(1)
	mkdir -p $(BUILD)/release_$(1) $(BUILD)/checks/release_$(1)
	git archive $(2) rtl $(3) | tar -x -C $(BUILD)/release_$(1)
	$(if $(3),cd $(BUILD)/release_$(1) && patch -p1 --no-backup-if-mismatch < $(3))
	printf '%s\n' $(addprefix $(BUILD)/release_$(1)/,$(RTL_hre_top)) $(SRAM_MODELS) $(RTL_MODELS) $(REGRESSION_BENCH) \
	  > $(BUILD)/checks/release_$(1)/rtl.f
	@status=0; \
	for test in $(subst $(comma), ,$(4)); do \
	  log=$(BUILD)/checks/release_$(1)/rtl-$$test.log; \
	  timeout $(CHECK_TIMEOUT) $(call simulate,$(BUILD)/checks/release_$(1)/rtl.f,hre_tb,+test=$$test) > $$log 2>&1; \
	  exit_status=$$?; \
	  echo "release $(1) rtl, +test=$$test:"; \
	  grep -h '$(REGRESSION_SHOWN)' $$log; \
	  grep '^ERROR' $$log | head -4; \
	  if grep -q '^ERROR' $$log && { grep -q '^BENCH FAIL' $$log \
	       || { [ $$exit_status -ne 0 ] && grep -q '^BENCH PASS$$' $$log; }; }; then \
	    echo "caught (simulation exit $$exit_status)"; \
	  else \
	    echo "FAIL not caught (no BENCH FAIL or failed assertion with error lines, simulation exit $$exit_status), see $$log"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status
endef

release-1.7-tests:
	$(call earlier_release_tests,1.7,18b27b2,eco/rtl.patch,$(RELEASE_1.7_TESTS))

release-1.8-tests:
	$(call earlier_release_tests,1.8,55b794f,,$(RELEASE_1.8_TESTS))

# the kit's antenna deck made stricter, so that a diode counts only where it joins on the same layer, on the
# lane's GDS that ships; no diode can be added to a change in the metal layers
antenna-strict: $(CHECK_LANE)/final.gds | $(RESULTS)
	@echo "stricter antenna deck on $<"
	@$(KLAYOUT_PYTHON) scripts/antenna_strict.py $< hre_lane $(RESULTS)/antenna_strict_hre_lane.lyrdb \
	  --work $(BUILD)/antenna/hre_lane --threads $(THREADS)

# every chain of both levels, through the block's scan ports
# the chain lists of the layouts that ship; the top's chains are those of its own layout
SCAN_LISTS := --lane $(if $(filter final,$(LAYOUT_STAGE)),$(SHIP_LANE),$(LANE))/scan_chains.txt --top $(TOP)/scan_chains.txt
scan-shift: $(NETLISTS) $(LANE)/place.odb $(TOP)/place.odb | $(RESULTS)
	@echo "scan shift on the $(LAYOUT_STAGE) netlists"
	@$(call simulation_files,$(RESULTS)/scan_shift.f,$(CELL_MODELS) $(SRAM_MODELS) $(NETLISTS) \
	  tests/scan_shift/scan_shift_tb.sv)
	@cycles=$$(python3 scripts/scan_shift.py $(SCAN_LISTS)) || { echo "$$cycles"; exit 1; }; \
	timeout $(CHECK_TIMEOUT) $(call simulate_netlist,$(RESULTS)/scan_shift.f,scan_shift_tb,+cycles=$$cycles) \
	  > $(RESULTS)/scan_shift.log 2>&1; \
	status=$$?; python3 scripts/scan_shift.py $(SCAN_LISTS) --log $(RESULTS)/scan_shift.log && [ $$status -eq 0 ] \
	  || { echo "FAIL scan shift (simulation exit $$status), see $(RESULTS)/scan_shift.log"; exit 1; }

# the stop-restart run of the testbench on the netlists, seed by seed
stop-restart-netlist: $(NETLISTS) $(CHECK_SOURCES) | $(RESULTS)
	@echo "stop and restart on the $(LAYOUT_STAGE) netlists"
	@$(call simulation_files,$(RESULTS)/stop_restart.f,$(CELL_MODELS) $(SRAM_MODELS) $(NETLISTS) $(SOURCES)rtl/hre_pkg.sv \
	  $(SOURCES)tb/hre_model.sv $(SOURCES)tb/hre_tb.sv)
	@misses=0; \
	for seed in $(STOP_SEEDS); do \
	  log=$(RESULTS)/stop_restart_$$seed.log; \
	  timeout $(CHECK_TIMEOUT) $(call simulate_netlist,$(RESULTS)/stop_restart.f,hre_tb, \
	    +test=stop_restart +seed=$$seed +period_ns=8.3167,$$seed) > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && scripts/stop_restart_verdict.sh $$log; then \
	    echo "seed $$seed: pass, $$(grep -h '^stop-restart: .* beyond those flagged' $$log)"; \
	    grep -h '^stop-restart:' $$log | grep -v 'beyond those flagged'; \
	  else \
	    echo "seed $$seed: FAIL (exit $$status) $$(grep -h '^stop-restart: .* beyond those flagged' $$log), see $$log"; \
	    misses=$$((misses + 1)); \
	  fi; \
	done; \
	echo "$$misses of $(words $(STOP_SEEDS)) seeds failed on the $(LAYOUT_STAGE) netlists"; [ $$misses -eq 0 ]

# the workload with each synchronizer bit arriving a cycle late at random
# a seed fails unless the derandomizer's crossings saw late bits
SYNC_SEEDS ?= 1 2 3
SYNC_EVENTS ?= 1000
SYNC_MODEL ?= tests/sync_delay/hre_sync.sv
sync-delay: $(CHECK_SOURCES) | $(RTL_RESULTS)
	@echo "workload with late synchronizer bits on the RTL"
	@$(call simulation_files,$(RTL_RESULTS)/sync_delay.f,$(filter-out $(SOURCES)rtl/common/hre_sync.sv,$(CHECK_RTL_hre_top)) \
	  $(SYNC_MODEL) $(SRAM_MODELS) $(RTL_MODELS) $(SOURCES)tb/hre_model.sv $(SOURCES)tb/hre_tb.sv)
	@misses=0; \
	for seed in $(SYNC_SEEDS); do \
	  log=$(RTL_RESULTS)/sync_delay_$$seed.log; \
	  timeout $(CHECK_TIMEOUT) $(call simulate,$(RTL_RESULTS)/sync_delay.f,hre_tb, \
	    +test=workload +events=$(SYNC_EVENTS) +seed=$$seed +period_ns=8.3167,$$seed) > $$log 2>&1; \
	  status=$$?; \
	  late=$$(grep -h '^SYNC LATE .*u_derand' $$log | awk '{n += $$3} END {print n + 0}'); \
	  if [ $$status -eq 0 ] && grep -q '^BENCH PASS$$' $$log && [ $$late -gt 0 ]; then \
	    echo "seed $$seed: pass, $$late late bits on the derandomizer's crossings, $$(grep -h '^FIGURE events_lost' $$log)"; \
	  else \
	    echo "seed $$seed: FAIL (exit $$status, $$late late bits on the derandomizer's crossings), see $$log"; \
	    misses=$$((misses + 1)); \
	  fi; \
	done; \
	echo "$$misses of $(words $(SYNC_SEEDS)) seeds failed"; [ $$misses -eq 0 ]

# the rate counters' saturation at 65,535 edges on every strip, a bench entry that the sign-off's list of
# runs leaves out, since a mutant run of it would outlast the mutant check's time limit
rate-saturation: $(CHECK_SOURCES) | $(RTL_RESULTS)
	@echo "rate counter saturation on the RTL"
	@$(call simulation_files,$(RTL_RESULTS)/rate_saturation.f,$(CHECK_RTL_hre_top) $(SRAM_MODELS) $(RTL_MODELS) \
	  $(SOURCES)tb/hre_model.sv $(SOURCES)tb/hre_tb.sv)
	@$(call simulation_run,$(call simulate,$(RTL_RESULTS)/rate_saturation.f,hre_tb,+test=rate_saturation +seed=1 +period_ns=8.3167),$(RTL_RESULTS)/rate_saturation.log,BENCH PASS,^ERROR\|^BENCH)

# SRAM power with each macro's enables in the joint states that their wiring allows, in place of the power
# check's figure for them (signoff/pending), from the whole sign-off's output; a goal of 10 mW must fail it
SRAM_POWER_ARGUMENTS = --lane $(BUILD)/signoff/$(SHIP_CONFIG_hre_lane) --top $(BUILD)/signoff/$(SHIP_CONFIG_hre_top) \
  --liberty $(KIT)/sg13g2_sram/lib --rtl $(SOURCES)rtl
sram-power: $(CHECK_SOURCES)
	python3 scripts/sram_power.py $(SRAM_POWER_ARGUMENTS) --limit 120
	sh tests/sram_power/low_limit.sh $(SRAM_POWER_ARGUMENTS) && echo "PASS sram power fails at a goal of 10 mW, as it should"

clean:
	rm -rf $(LANE) $(TOP)
