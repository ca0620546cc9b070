# Layout measurements

MEASURE_WORK := build/measure
PORT_MEASURE_ODB ?= build/stm_port/results/asap7/stm_port/base/6_final.odb
TOP_MEASURE_ODB ?= build/kunzum_stm/results/asap7/kunzum_stm/base/6_final.odb
TOP_MEASURE_VIEWS ?= build/stm_port/views
PORT_IR_REPORT ?= build/signoff/stm_port/report.json
TOP_IR_REPORT ?= build/signoff/kunzum_stm/report.json
MEASURE_TIMEOUT ?= 900

# One measurement script in a one-thread OpenROAD session: level, database, script, corner
measure_run = MEASURE_LEVEL=$(1) MEASURE_CORNER=$(4) MEASURE_ODB=$(2) MEASURE_SPEF=$(wildcard $(basename $(2)).spef) \
  MEASURE_VIEWS=$(TOP_MEASURE_VIEWS) MEASURE_WORK=$(MEASURE_WORK) \
  timeout $(MEASURE_TIMEOUT) openroad -threads 1 -no_init -no_splash -exit scripts/measure_$(3).tcl

# Every measurement of a level, each run even when an earlier one fails: level, database, scripts
# A script named script:corner runs in a session with that corner alone.
define measure_level
	@failed=""; \
	for check in $(3); do \
	  script=$${check%%:*}; corner=$${check#$$script}; corner=$${corner#:}; \
	  echo "$(1): measure_$$script$${corner:+ at the $$corner corner} on $(2)"; \
	  $(call measure_run,$(1),$(2),$$script,$$corner) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "$(1): failed:$$failed" >&2; exit 1; fi; \
	echo "$(1): $(words $(3)) measurements passed"
endef

# A bad input must fail with this exit code and this miss: command, exit code, pattern
define measure_expect
	@mkdir -p $(MEASURE_WORK)/cases
	@$(1) 2>&1 | tee $(MEASURE_WORK)/cases/$@.log; status=$${PIPESTATUS[0]}; \
	if [ $$status -eq $(2) ] && grep -Eq '$(3)' $(MEASURE_WORK)/cases/$@.log; then \
	  echo "$@: failed with exit $$status as expected"; \
	else \
	  echo "$@: expected exit $(2) and a line matching '$(3)', got exit $$status" >&2; exit 1; \
	fi
endef

# Bad database from a good one: case script, source database, output database
measure_case = SOURCE_ODB=$(2) CASE_ODB=$(3) timeout $(MEASURE_TIMEOUT) \
  openroad -threads 1 -no_init -no_splash -exit tests/cases/measure_$(1)_bad.tcl

.PHONY: port-measure top-measure ir-measure measure-bad measure-ir-good
.PHONY: measure-utilization-bad measure-channels-bad measure-slvt-bad measure-hold-bad measure-ir-bad

port-measure:
	$(call measure_level,stm_port,$(PORT_MEASURE_ODB),utilization slvt hold:slow hold:fast)

top-measure:
	$(call measure_level,kunzum_stm,$(TOP_MEASURE_ODB),utilization channels slvt hold:slow hold:fast)

ir-measure:
	$(PYTHON_EXE) scripts/measure_ir.py --port $(PORT_IR_REPORT) --top $(TOP_IR_REPORT)

# Fabricated sign-off reports, one pair within the shares
measure-ir-good:
	$(PYTHON_EXE) scripts/measure_ir.py --port tests/cases/measure_ir_stm_port.json \
	  --top tests/cases/measure_ir_kunzum_stm.json

# Bad inputs, each expected to fail
measure-utilization-bad:
	$(call measure_case,utilization,$(PORT_MEASURE_ODB),$(MEASURE_WORK)/cases/utilization_bad.odb)
	$(call measure_expect,$(call measure_run,stm_port,$(MEASURE_WORK)/cases/utilization_bad.odb,utilization),1,MISS  utilization .* below)

measure-channels-bad:
	$(call measure_case,channels,$(TOP_MEASURE_ODB),$(MEASURE_WORK)/cases/channels_bad.odb)
	$(call measure_expect,$(call measure_run,kunzum_stm,$(MEASURE_WORK)/cases/channels_bad.odb,channels),1,MISS  u_port0 +south u_port1 .* plain)

measure-slvt-bad:
	$(call measure_case,slvt,$(PORT_MEASURE_ODB),$(MEASURE_WORK)/cases/slvt_bad.odb)
	$(call measure_expect,$(call measure_run,stm_port,$(MEASURE_WORK)/cases/slvt_bad.odb,slvt),1,MISS  SLVT share)

measure-hold-bad:
	$(call measure_case,hold,$(PORT_MEASURE_ODB),$(MEASURE_WORK)/cases/hold_bad.odb)
	$(call measure_expect,$(call measure_run,stm_port,$(MEASURE_WORK)/cases/hold_bad.odb,hold,fast),1,MISS  hold buffers)

measure-ir-bad:
	$(call measure_expect,$(PYTHON_EXE) scripts/measure_ir.py --port tests/cases/measure_ir_stm_port.json \
	  --top tests/cases/measure_ir_kunzum_stm_bad.json,1,MISS  drop of both levels)
	$(call measure_expect,$(PYTHON_EXE) scripts/measure_ir.py --port tests/cases/measure_ir_stm_port.json \
	  --top tests/cases/measure_ir_kunzum_stm_not_run.json,2,ir check did not run)

measure-bad: measure-utilization-bad measure-channels-bad measure-slvt-bad measure-hold-bad measure-ir-bad
