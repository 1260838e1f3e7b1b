THREADS ?= 4

SYNTH := gatesyn
PNR := laypnr
EQCHECK := eqcheck
SIMULATOR := poppy

# the versions go into the stamps, so that a new tool redoes its stages
TOOL_VERSIONS := $(shell $(SYNTH) --version; $(PNR) --version; $(EQCHECK) --version)

# synthesis: $(call synthesize,LEVEL,SOURCES)
synthesize = THREADS=$(THREADS) $(SYNTH) tools/synth.tcl $(1) $(BUILD)/$(1) $(2)

# equivalence reference without some outputs: $(call reference,LEVEL,SOURCES,OUT,PORTS)
reference = $(SYNTH) ref --threads $(THREADS) --top $(1) $(foreach lib,$(LIBS_$(1)),--lib $(lib)) \
  $(if $(filter hre_top,$(1)),--blackbox hre_lane) $(foreach port,$(4),--remove-port $(port)) \
  --findings $(3).found -o $(3) $(2)

# layout script: $(call layout,LEVEL,SCRIPT)
layout = LEVEL=$(1) THREADS=$(THREADS) $(PNR) -threads $(THREADS) -no_splash -exit $(2)

# equivalence job: $(call equivalence_job,LEVEL,NETLIST,JOB[,hints])
# the checker refuses inputs in its own folder and paths through links, so it runs in the real
# folder of the job with the inputs in in/; where the reference holds x, an x there may take any value
define equivalence_job
{ echo "input_paths:"; \
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
  echo "  - ['in/$(notdir $(2))', 'in/ref.v.boxes']"; \
  echo "verilog_design1_top: '$(1)'"; \
  echo "verilog_design2_top: '$(1)'"; \
  echo "liberty_files: [$(call listed,$(foreach lib,$(LIBS_$(1)),'$(realpath $(lib))'))]"; \
  echo "mode: replace"; \
  echo "golden_x: $$(grep -qs '^\(x\|undriven\|full_case\|parallel_case\) ' $(dir $(3))in/ref.v.found && echo dont_care || echo free)"; \
  echo "coarse_cells: true"; \
  echo "clock: [$(call listed,$(CLOCKS_$(1)))]"; \
  $(if $(word 2,$(CLOCKS_$(1))),echo "control_rule: off";) \
  echo "constants: {scan_en: 0, scan_mode: 0}"; \
  $(if $(4),echo "hints: ['in/stages']";) \
  echo "threads: $(THREADS)"; \
  echo "budget_wall_s: 3600"; \
  echo "report_json: '$(basename $(notdir $(3))).json'"; } > $(3)
endef
empty :=
space := $(empty) $(empty)
comma := ,
listed = $(subst $(space),$(comma)$(space),$(strip $(1)))

# equivalence run: $(call equivalence,JOB); exit 0 is the only pass
equivalence = cd $$(realpath $(dir $(1))) && $(EQCHECK) --config $(notdir $(1))

# log lines that summarize a run
SYNTH_SUMMARY := FLOW-040\|PROOF-001
EQUIV_VERDICT := Verdict

# four-state simulation from x: $(call simulate,FILE_LIST,TOP,ARGUMENTS[,SEED])
# a netlist runs on the PDK's cell models without their timing
simulate = $(SIMULATOR) sim --threads 1 --seed $(or $(4),1) +define+FUNCTIONAL -f $(1) --top $(2) $(3)
simulate_netlist = $(SIMULATOR) sim --threads 1 --seed $(or $(4),1) +define+FUNCTIONAL -nospecify -f $(1) --top $(2) $(3)
