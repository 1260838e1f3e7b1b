REPORTS := $(BUILD)/reports
REPORT_LEVELS := hre_lane hre_top
# the eco stage is there where the flow has one
BREAKDOWN_STAGES := pdn place cts route $(if $(wildcard flow/eco.tcl),eco) final

.PHONY: cell-breakdown worst-paths top-figures spare-probe

$(REPORTS):
	mkdir -p $@

# the reports read the layouts on disk and start no stage. They name no layout target, because such a
# prerequisite would rebuild a level whenever a flow file had changed since its last run.

# cells added at each stage against the stage before, from the netlists of the saved databases
cell-breakdown: | $(REPORTS)
	@for level in $(REPORT_LEVELS); do \
	  earlier=; \
	  for stage in $(BREAKDOWN_STAGES); do \
	    log=$(REPORTS)/$${level}_$${stage}_breakdown.log; \
	    STAGE=$$stage EARLIER=$$earlier REPORTS=$(REPORTS) $(call layout,$$level,scripts/cell_breakdown.tcl) > $$log 2>&1 \
	      || { tail -20 $$log; echo "FAIL cell breakdown of $$level at $$stage, see $$log"; exit 1; }; \
	    [ -z "$$earlier" ] || cat $(REPORTS)/$${level}_$${stage}_breakdown.txt; \
	    earlier=$$stage; \
	  done; \
	done

# worst setup paths at the slow corner and worst hold paths at both, one session a mode and corner
worst-paths: | $(REPORTS)
	@misses=0; \
	for level in $(REPORT_LEVELS); do for mode in func shift; do for corner in slow fast; do \
	  run=$(REPORTS)/$${level}_paths_$${mode}_$$corner; \
	  rm -f $$run.txt $$run.rpt; \
	  MODE=$$mode CORNER=$$corner REPORTS=$(REPORTS) $(call layout,$$level,scripts/worst_paths.tcl) > $$run.log 2>&1; \
	  status=$$?; \
	  [ $$status -eq 0 ] && cat $$run.txt \
	    || { tail -10 $$run.log; echo "FAIL worst paths of $$level, $$mode, $$corner: exit $$status, see $$run.log"; \
	         misses=$$((misses + 1)); }; \
	done; done; done; \
	[ $$misses -eq 0 ]

# lengths between the lanes and the top, the corridor's congestion, the units' places and the top's power
# estimate of a routed block; TOP_DIR and LANE_DIR name another build, such as a released one
top-figures: | $(REPORTS)
	@log=$(REPORTS)/top_figures.log; \
	FIGURES=$(REPORTS)/top_figures.txt $(call layout,hre_top,scripts/top_figures.tcl) > $$log 2>&1 \
	  || { tail -20 $$log; echo "FAIL top figures, see $$log"; exit 1; }; \
	cat $(REPORTS)/top_figures.txt

# a metal-only change of release 1.5's size through the spares beside the window selector, mapped by each design
# that PROBE_DESIGN names (flow/spare_probe_DESIGN.tcl), routed in detail, checked against the antenna rule and
# timed at the slow and fast corners on the final lane in memory; PROBE_SEED is the detailed router's seed. The
# default is the design that meets both (run R054); nearest and diodes are the two that missed
PROBE_DESIGN ?= north
PROBE_SEED ?= 0
spare-probe: | $(REPORTS)
	@misses=0; \
	for design in $(PROBE_DESIGN); do \
	  run=$(REPORTS)/hre_lane_spare_probe_$$design; \
	  rm -f $$run.txt; \
	  PROBE_DESIGN=$$design PROBE_SEED=$(PROBE_SEED) REPORTS=$(REPORTS) $(call layout,hre_lane,flow/spare_probe.tcl) \
	    > $$run.log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 0 ]; then \
	    tail -20 $$run.log; echo "FAIL spare probe $$design: exit $$status, see $$run.log"; misses=$$((misses + 1)); \
	  elif ! grep -q '^pass ' $$run.txt; then \
	    cat $$run.txt; misses=$$((misses + 1)); \
	  else \
	    cat $$run.txt; \
	  fi; \
	done; \
	for design in $(PROBE_DESIGN); do \
	  grep -h '^summary \|^pass \|^FAIL ' $(REPORTS)/hre_lane_spare_probe_$$design.txt 2>/dev/null \
	    || echo "FAIL spare probe $$design: no summary"; \
	done; \
	[ $$misses -eq 0 ]
