# Kunzum-STM build

SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
export FLOW_HOME PYTHON_EXE

.DEFAULT_GOAL := help

CI_TARGETS :=

include flow/stm_port/rules.mk
-include flow/kunzum_stm/rules.mk
-include scripts/sim.mk
-include scripts/measure.mk
-include scripts/sta.mk
include proofs/proofs.mk

# Short checks of the project's own that need no layout
CI_TARGETS += sim-xprop sim-xprop-bad measure-ir-good measure-ir-bad

.PHONY: help ci
help:
	@echo "Partition stm_port, one target per stage:"
	@echo "  make port-synth port-floorplan port-gp port-place port-cts port-route port-final"
	@echo "  make port-report   timing, utilization and Vt shares of the placed partition"
	@echo "  make port-check    floorplan and scan targets on the placed database"
	@echo "  make port-early    signoff --early on the placed database"
	@echo "  make port-views    abstract LEF and Liberty views for the top"
	@echo "  make ci            $(CI_TARGETS)"

# Function checks of both levels: lock, design, bench, mutants and coverage
SIGNOFF_CORES ?= 8
FUNCTION_CHECKS := lock,design,bench,mutants,coverage

.PHONY: ci-lock ci-function-top ci-function-port
ci-lock:
	signoff lock

ci-function-top: ci-lock
	signoff run signoff/kunzum_stm.toml --only $(FUNCTION_CHECKS) --out build/ci/kunzum_stm -j $(SIGNOFF_CORES)

ci-function-port: ci-lock
	signoff run signoff/stm_port.toml --only $(FUNCTION_CHECKS) --out build/ci/stm_port -j $(SIGNOFF_CORES)

ci: ci-function-top ci-function-port $(CI_TARGETS)
	@echo "ci: $(words ci-function-top ci-function-port $(CI_TARGETS)) passed, 0 failed"

