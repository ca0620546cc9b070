# Kunzum-STM build

SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
export FLOW_HOME PYTHON_EXE

.DEFAULT_GOAL := help

CI_TARGETS :=

include flow/stm_port/rules.mk
include flow/kunzum_stm/rules.mk
include scripts/sim.mk
include scripts/measure.mk
include scripts/sta.mk
include proofs/proofs.mk

# Short checks of the project's own that need no layout
CI_TARGETS += sim-xprop sim-xprop-bad sim-reset-bad measure-ir-good measure-ir-bad

.PHONY: help ci
help:
	@echo "Partition stm_port, one target per stage:"
	@echo "  make port-synth port-floorplan port-gp port-place port-cts port-route port-final"
	@echo "  make port-report   timing, utilization and Vt shares of the placed partition"
	@echo "  make port-check    floorplan and scan targets on the placed database"
	@echo "  make port-early    signoff --early on the globally placed database"
	@echo "  make port-views    abstract LEF and Liberty views for the top"
	@echo "Top kunzum_stm:"
	@echo "  make top-synth top-floorplan top-place top-grt top-cts top-route top-final"
	@echo "  make top-early     signoff --early on the placed top"
	@echo "  make top-check     floorplan and scan targets on the final top"
	@echo "Checks of the project's own:"
	@echo "  make port-measure top-measure ir-measure   utilization, channels, SLVT, hold buffers, IR share"
	@echo "  make clock-tree flat-sta                   clock insertion and skew, flat timing"
	@echo "  make port-scan-sim top-scan-sim sim-xprop  scan shift and four-state simulations"
	@echo "  make proofs                                proofs of the timing exceptions"
	@echo "Everything:"
	@echo "  make signoff       both levels to GDS, the sign-off command and the checks above"
	@echo "  make handoff       GDS, LEF, Liberty, netlist, SPEF and SDC under build/handoff"
	@echo "  make check-views   the hand-off LEF and Liberty against the block's own timing"
	@echo "  make bad-cases     the layout checks above on broken inputs, each expected to fail"
	@echo "  make final-images  pictures of both routed levels of the last build"
	@echo "  make ci            $(CI_CHECKS)"

# Function checks of both levels: lock, design, bench, mutants and coverage
SIGNOFF_CORES ?= 8
FUNCTION_CHECKS := lock,design,bench,mutants,coverage

# CI runs the two levels' function checks side by side on eleven cores. Both
# levels run the whole top's bench, so the partition's mutants take as long as
# the top's: at six and five cores they took 589 s and 531 s (CI of commit
# 6b0c170).
CI_TOP_CORES ?= 6
CI_PORT_CORES ?= 5
# The flow targets beside them run the partition and the top's synthesis on four
CI_FLOW_CORES ?= 4

.PHONY: ci-lock ci-function-top ci-function-port
ci-lock:
	signoff lock

ci-function-top: ci-lock
	signoff run signoff/kunzum_stm.toml --only $(FUNCTION_CHECKS) --out build/ci/kunzum_stm -j $(CI_TOP_CORES)

ci-function-port: ci-lock
	signoff run signoff/stm_port.toml --only $(FUNCTION_CHECKS) --out build/ci/stm_port -j $(CI_PORT_CORES)

# CI groups
# The groups run side by side, and the targets of one group in turn. Every CI
# target that builds the partition must be named port-*, so that only one
# target at a time writes build/stm_port.
CI_GROUP_top := ci-function-top
CI_GROUP_port := ci-function-port
CI_GROUP_flow := $(filter port-%,$(CI_TARGETS))
CI_GROUP_short := $(filter-out port-%,$(CI_TARGETS))
CI_GROUPS := top port flow short
CI_CHECKS := $(foreach group,$(CI_GROUPS),$(CI_GROUP_$(group)))
CI_LOGS := build/ci/logs

# Run each target in a make of its own with -j1. The flow's do-* goals have no
# order between them and would start together under a shared job server.
# Each log is printed whole, under a lock, when its target ends.
define ci_group
for target in $(1); do \
  echo "ci: $$target started" | flock $(CI_LOGS)/output.lock cat; \
  start=$$(date +%s); \
  if $(MAKE) --no-print-directory -j1 PORT_CORES=$(CI_FLOW_CORES) TOP_CORES=$(CI_FLOW_CORES) $$target \
    >$(CI_LOGS)/$$target.log 2>&1; then result=passed; else result=FAILED; fi; \
  seconds=$$(( $$(date +%s) - start )); \
  echo "$$result $$seconds" >$(CI_LOGS)/$$target.result; \
  { cat $(CI_LOGS)/$$target.log; echo "ci: $$target $$result in $$seconds s"; } | flock $(CI_LOGS)/output.lock cat; \
done
endef

# A target without a result did not finish, and counts as failed
ci:
	@rm -rf $(CI_LOGS); mkdir -p $(CI_LOGS); \
	echo "ci: $(words $(CI_CHECKS)) targets in $(words $(CI_GROUPS)) groups at the same time, logs in $(CI_LOGS)"; \
	$(foreach group,$(CI_GROUPS),( $(call ci_group,$(CI_GROUP_$(group))) ) & ) wait
	@failed=""; passed=0; \
	echo "ci: summary"; \
	for target in $(CI_CHECKS); do \
	  result="did not finish"; seconds=""; \
	  if [ -f $(CI_LOGS)/$$target.result ]; then read result seconds <$(CI_LOGS)/$$target.result; fi; \
	  printf '  %-20s %-15s %5s s\n' $$target "$$result" "$$seconds"; \
	  if [ "$$result" = passed ]; then passed=$$((passed + 1)); else failed="$$failed $$target"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "ci: $$passed passed, $$(echo $$failed | wc -w) failed:$$failed" >&2; exit 1; fi; \
	echo "ci: $$passed passed, 0 failed"


# Whole sign-off
# Both levels are rebuilt to GDS, the partition's views are written, the
# sign-off command runs at each level, and then the project's own checks.
# Every step runs even when an earlier one fails, and the summary lists the
# failures.
SIGNOFF_STEPS := port-final port-views signoff-port top-final signoff-top \
  port-measure top-measure top-check ir-measure clock-tree flat-sta port-scan-sim top-scan-sim sim-xprop proofs

.PHONY: signoff signoff-port signoff-top
# A level counts as signed off only on SIGNOFF PASS, not on OPEN
signoff_level = set -o pipefail; mkdir -p build/logs; \
  signoff run signoff/$(1).toml -j $(SIGNOFF_CORES) 2>&1 | tee build/logs/signoff_$(1).log; \
  tail -1 build/logs/signoff_$(1).log | grep -q '^SIGNOFF PASS'

signoff-port: port-final
	$(call signoff_level,stm_port)

signoff-top: top-final
	$(call signoff_level,kunzum_stm)

# Run every step even when an earlier one fails, and list the failures
define run_steps
failed=""; \
for step in $(2); do \
  echo "$(1): make $$step"; \
  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
done; \
if [ -n "$$failed" ]; then \
  echo "$(1): failed:$$failed"; exit 1; \
fi
endef

signoff:
	@$(call run_steps,signoff,$(SIGNOFF_STEPS)); \
	echo "signoff: every step passed"

# Bad cases of the layout checks
# Each case runs one of the checks above on a broken input and passes only
# when that check fails. They read the databases of the last make signoff, so
# CI, which routes no layout, leaves them out.
BAD_CASES := flat-sta-bad flat-sta-bad-constant clock-tree-bad \
  measure-utilization-bad measure-channels-bad measure-slvt-bad measure-hold-bad \
  top-check-bad port-scan-sim-bad proof-scan-select-bad check-views-bad handoff-gds-bad handoff-gds-merge

.PHONY: bad-cases
bad-cases:
	@$(call run_steps,bad-cases,$(BAD_CASES)); \
	echo "bad-cases: every case gave the expected result"

# Pictures of both routed levels of the last build
.PHONY: final-images
final-images:
	@for level in stm_port kunzum_stm; do \
	  odb=build/$$level/results/asap7/$$level/base/6_final.odb; \
	  test -s $$odb || { echo "final-images: $$odb is missing" >&2; exit 1; }; \
	  PICTURE_ODB=$$odb PICTURE_PNG=build/$$level/reports/$${level}_final.png \
	    openroad -no_init -no_splash -threads 1 -exit scripts/final_picture.tcl || exit 1; \
	done

# Hand-off views
include scripts/handoff.mk
