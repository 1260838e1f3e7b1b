# proofs that the lane's surviving mutants 28, 31 and 104 cannot be seen from reset, and their controls
MUTANT_PROOFS := $(dir $(lastword $(MAKEFILE_LIST)))proofs
PROOF_OUT ?= build/mutant_proofs

# name:task, run from the repository root
MUTANT_PROOF_RUNS := sync_fall_meta:proof window_absent:proof selector_map:settle selector_map:hold \
  ring_slot:proof window_stream:proof
MUTANT_PROOF_CONTROLS := sync_fall_meta:control sync_fall_meta:control_rise window_absent:control \
  window_absent:lane_pins selector_map:control selector_map:short_reset ring_slot:control_bcr window_stream:control

# $(call proof_runs,RUNS,VERDICT): each run must end with sby's DONE line of that verdict
define proof_runs
	@status=0; \
	for run in $(1); do \
	  name=$${run%%:*}; task=$${run#*:}; log=$(PROOF_OUT)/$$name/run_$$task/logfile.txt; \
	  rm -f $$log; \
	  PROOF_OUT=$(PROOF_OUT) $(MUTANT_PROOFS)/$$name/run.sh $$task > /dev/null 2>&1; rc=$$?; \
	  seconds=$$(sed -n 's/.*Elapsed clock time.*(\([0-9]*\))$$/\1/p' $$log 2>/dev/null); \
	  if [ $(2) = PASS ] && [ $$rc -eq 0 ] && grep -q 'DONE (PASS, rc=0)' $$log; then \
	    echo "PASS $$name $$task, $$seconds s"; \
	  elif [ $(2) = FAIL ] && [ $$rc -ne 0 ] && grep -q 'DONE (FAIL, rc=2)' $$log; then \
	    echo "FAIL as it must: $$name $$task, $$seconds s"; \
	  else \
	    echo "ERROR $$name $$task: exit $$rc, see $$log"; status=1; \
	  fi; \
	done; \
	exit $$status
endef

.PHONY: mutant-proofs mutant-proof-controls

mutant-proofs:
	$(call proof_runs,$(MUTANT_PROOF_RUNS),PASS)

# every control must be disproved with a trace; an undecided or timed-out control fails the target
mutant-proof-controls:
	$(call proof_runs,$(MUTANT_PROOF_CONTROLS),FAIL)
