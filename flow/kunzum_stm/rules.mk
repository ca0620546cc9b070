# Kunzum-STM top flow

TOP_FLOW_DIR := flow/kunzum_stm
TOP_WORK := build/kunzum_stm
TOP_SCRATCH := build/flow_top
TOP_STAMPS := $(TOP_WORK)/stamps
TOP_RESULTS := $(TOP_WORK)/results/asap7/kunzum_stm/base
FLOW_HOME ?= /opt/orfs/flow
TOP_CORES := 8

# Inputs, overridable for work against stand-ins
TOP_PORT_VIEWS ?= build/stm_port/views
# The top reads the design's files less the partition's own units, which it takes as a black box
TOP_SHARED := rtl/stm_pkg.sv rtl/stm_sync.sv rtl/stm_reset_sync.sv rtl/stm_clock_gate.sv
TOP_DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
TOP_PORT_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/stm_port.json"))["files"]))')
TOP_VERILOG ?= $(filter-out $(filter-out $(TOP_SHARED),$(TOP_PORT_FILES)),$(TOP_DESIGN_FILES))
TOP_VIEW_GOAL := $(if $(filter build/stm_port/views,$(TOP_PORT_VIEWS)),port-views)

# The platform sets DONT_USE_CELLS itself, so the list goes on the command line. DFFHQx4 has no
# scan twin.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath $(TOP_FLOW_DIR)/config.mk) WORK_HOME=$(abspath $(TOP_WORK)) \
  NUM_CORES=$(TOP_CORES) DONT_USE_CELLS='$(TOP_DONT_USE)' TOP_PORT_VIEWS=$(abspath $(TOP_PORT_VIEWS)) \
  TOP_VERILOG='$(abspath $(TOP_VERILOG))'

# Run one of the flow's own scripts in the flow's environment
# The flow's run target drops the tool's exit code, so the script's output file is the proof.
define top-run
	rm -f $(2)
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath $(TOP_FLOW_DIR)/$(1)) RUN_LOG_NAME_STEM=$(basename $(notdir $(2))) \
	  TOP_OUTPUT=$(abspath $(2)) $(3)
	test -s $(2)
endef

# Settings of config.mk by stage: synthesis and the stages after it up to placement read the part above
# the clock tree, and each later stage its own section
TOP_CONFIG := $(TOP_FLOW_DIR)/config.mk
top-config = awk -v want='$(1)' 'BEGIN {name = "Synthesis"} /^\# (Clock tree|Final)$$/ {name = substr($$0, 3)} name == want' $(TOP_CONFIG)

# Write a stage stamp, touched only when the content of its inputs or settings changes
define top-stamp
	@mkdir -p $(@D)
	@{ md5sum $(1); echo '$(2)'; $(if $(3),$(call top-config,$(3));) } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "top: $(@F) changed"; fi
endef

.PHONY: top-synth top-floorplan top-place top-grt top-cts top-route top-eco top-final top-early top-force
top-force:

# Figures and pictures of a stage
TOP_REPORT_INPUTS = $(addprefix $(TOP_FLOW_DIR)/,report.tcl picture.tcl)
$(TOP_STAMPS)/report.md5: top-force
	$(call top-stamp,$(TOP_REPORT_INPUTS),)

# Synthesis, partitions and SRAMs as black boxes
# The constraints enter at the database step only, so a change to them skips Yosys.
TOP_SYNTH_INPUTS = design.json designs/stm_port.json $(TOP_VERILOG) \
  $(addprefix $(TOP_PORT_VIEWS)/,stm_port.lef stm_port_slow.lib stm_port_fast.lib)
$(TOP_STAMPS)/synth.md5: top-force | $(TOP_VIEW_GOAL)
	$(call top-stamp,$(TOP_SYNTH_INPUTS),$(TOP_DONT_USE),Synthesis)
$(TOP_STAMPS)/sdc.md5: top-force
	$(call top-stamp,constraints/kunzum_stm.func.sdc,)
$(TOP_RESULTS)/1_synth.odb: $(TOP_STAMPS)/synth.md5 $(TOP_STAMPS)/sdc.md5
	$(if $(filter $(TOP_STAMPS)/synth.md5,$?),$(TOP_ORFS) do-yosys-canonicalize do-yosys)
	cp constraints/kunzum_stm.func.sdc $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_ORFS) do-1_synth
$(TOP_WORK)/reports/synth.txt: $(TOP_RESULTS)/1_synth.odb $(TOP_STAMPS)/report.md5
	$(call top-run,report.tcl,$@)
top-synth: $(TOP_WORK)/reports/synth.txt

# Floorplan, macros, pins and power grid
TOP_FLOORPLAN_INPUTS = $(TOP_STAMPS)/synth.md5 $(TOP_STAMPS)/sdc.md5 $(TOP_RESULTS)/1_2_yosys.v \
  $(addprefix $(TOP_FLOW_DIR)/,outline.tcl footprint.tcl macros.tcl pdn.tcl) flow/common/scan_swap.tcl
$(TOP_STAMPS)/floorplan.md5: $(TOP_RESULTS)/1_synth.odb top-force
	$(call top-stamp,$(TOP_FLOORPLAN_INPUTS),)
$(TOP_RESULTS)/2_floorplan.odb: $(TOP_STAMPS)/floorplan.md5
	$(TOP_ORFS) do-floorplan
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb

# Placement
TOP_PLACE_INPUTS = $(TOP_STAMPS)/floorplan.md5 $(TOP_FLOW_DIR)/scan_stitch.tcl
$(TOP_STAMPS)/place.md5: $(TOP_RESULTS)/2_floorplan.odb top-force
	$(call top-stamp,$(TOP_PLACE_INPUTS),)
$(TOP_RESULTS)/3_place.odb: $(TOP_STAMPS)/place.md5
	$(TOP_ORFS) do-place
$(TOP_WORK)/reports/place.txt: $(TOP_RESULTS)/3_place.odb $(TOP_STAMPS)/report.md5
	$(call top-run,report.tcl,$@)
top-place: $(TOP_WORK)/reports/place.txt

# Global route, without a clock tree yet; its figures come from the router's own session
TOP_GRT_INPUTS = $(TOP_STAMPS)/place.md5 $(TOP_FLOW_DIR)/grt.tcl $(TOP_REPORT_INPUTS)
$(TOP_STAMPS)/grt.md5: $(TOP_RESULTS)/3_place.odb $(TOP_WORK)/reports/place.txt top-force
	$(call top-stamp,$(TOP_GRT_INPUTS),)
$(TOP_WORK)/reports/grt.txt: $(TOP_STAMPS)/grt.md5
	$(call top-run,grt.tcl,$@)
top-grt: $(TOP_WORK)/reports/grt.txt

# Scan chains, clock trees, and setup and hold repair against them
TOP_CTS_INPUTS = $(TOP_STAMPS)/place.md5 $(addprefix $(TOP_FLOW_DIR)/,cts.tcl cts_mode.tcl clock_figures.tcl \
  clock_edits.tcl clock_report.tcl) flow/common/clock_gates.tcl constraints/kunzum_stm.shift.sdc
$(TOP_STAMPS)/cts.md5: $(TOP_RESULTS)/3_place.odb top-force
	$(call top-stamp,$(TOP_CTS_INPUTS),,Clock tree)
$(TOP_RESULTS)/4_cts.odb: $(TOP_STAMPS)/cts.md5
	rm -f $(TOP_WORK)/reports/cts.clocks.txt
	$(call top-run,cts.tcl,$(TOP_RESULTS)/4_2_cts.odb)
	$(call top-run,cts_mode.tcl,$(TOP_RESULTS)/4_3_cts.odb,TOP_REPAIR_MODE=shift TOP_REPAIR_INPUT=4_2_cts.odb)
	$(call top-run,cts_mode.tcl,$(TOP_RESULTS)/4_4_cts.odb,TOP_REPAIR_MODE=hold TOP_REPAIR_INPUT=4_3_cts.odb CORNERS=fast)
	$(call top-run,cts_mode.tcl,$@,TOP_REPAIR_MODE=func TOP_REPAIR_INPUT=4_4_cts.odb)
top-cts: $(TOP_RESULTS)/4_cts.odb

# Global and detailed route with the flow's own repair and antenna steps
TOP_ROUTE_INPUTS = $(TOP_STAMPS)/cts.md5 $(TOP_FLOW_DIR)/grt_repair.tcl flow/common/clock_gates.tcl
$(TOP_STAMPS)/route.md5: $(TOP_RESULTS)/4_cts.odb top-force
	$(call top-stamp,$(TOP_ROUTE_INPUTS),)
# The router's database is kept under its own name, where the ECO starts.
$(TOP_RESULTS)/5_route.odb: $(TOP_STAMPS)/route.md5
	$(TOP_ORFS) do-route
	cp $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_4_route_plain.odb
	cp $(TOP_RESULTS)/5_route.sdc $(TOP_RESULTS)/5_4_route_plain.sdc
top-route: $(TOP_RESULTS)/5_route.odb

# Timing ECO on the routed database: slew, shift hold, then functional setup and hold, written back
# under the router's name for the final stage
# Every net is routed again from its guide, as in the partition. Routing only the changed nets stopped
# once on DRT-1231 and then kept 569 violations beside the partitions' east pins (run kunzum_stm-21).
# The stage fails when the router leaves any violation.
TOP_ECO_INPUTS = $(TOP_STAMPS)/route.md5 flow/common/eco.tcl flow/common/eco_extract.tcl \
  flow/common/clock_gates.tcl constraints/kunzum_stm.func.sdc constraints/kunzum_stm.shift.sdc constraints/stm_port_insertion.tcl
TOP_ECO_VARS = ECO_FUNC_SDC=$(abspath constraints/kunzum_stm.func.sdc) \
  ECO_SHIFT_SDC=$(abspath constraints/kunzum_stm.shift.sdc) ECO_FLOW_SWITCH=TOP_FLOW ECO_DIVIDED_CLOCKS="clk_atb atb_clk" ECO_SHIFT_AGAIN=1 \
  ECO_ROUTE_ALL=1
TOP_OBJECTS = $(TOP_WORK)/objects/asap7/kunzum_stm/base
$(TOP_STAMPS)/eco.md5: $(TOP_RESULTS)/5_route.odb top-force
	$(call top-stamp,$(TOP_ECO_INPUTS),$(TOP_ECO_VARS))
$(TOP_RESULTS)/5_5_eco.odb: $(TOP_STAMPS)/eco.md5
	$(call top-run,../common/eco_extract.tcl,$(TOP_OBJECTS)/5_4_route_plain.spef)
	$(call top-run,../common/eco.tcl,$@,$(TOP_ECO_VARS))
	grep "kunzum_stm eco: \(before\|after\)" $(TOP_WORK)/logs/asap7/kunzum_stm/base/5_5_eco.log
	@violations=$$(grep -c "violation type" $(TOP_WORK)/reports/asap7/kunzum_stm/base/5_5_eco_drc.rpt); \
	if [ "$$violations" != 0 ]; then \
	  echo "top-eco: the router left $$violations violations (5_5_eco_drc.rpt)" >&2; rm -f $@; exit 1; \
	fi; echo "top-eco: the router left no violation"
	cp $@ $(TOP_RESULTS)/5_route.odb
	cp $(TOP_RESULTS)/5_4_route_plain.sdc $(TOP_RESULTS)/5_route.sdc
top-eco: $(TOP_RESULTS)/5_5_eco.odb

# Fill, extraction, the final figures and the GDS
TOP_FINAL_INPUTS = $(TOP_STAMPS)/eco.md5 $(TOP_FLOW_DIR)/final_rc.tcl
$(TOP_STAMPS)/final.md5: $(TOP_RESULTS)/5_5_eco.odb top-force
	$(call top-stamp,$(TOP_FINAL_INPUTS),,Final)
$(TOP_RESULTS)/6_final.gds: $(TOP_STAMPS)/final.md5
	$(TOP_ORFS) do-finish do-gds
# Figures one corner at a time, because with both loaded the timer mixes the corners in clk_atb's latency
$(TOP_WORK)/reports/final.txt: $(TOP_RESULTS)/6_final.gds $(addprefix $(TOP_FLOW_DIR)/,final_figures.tcl clock_report.tcl)
	rm -f $(TOP_WORK)/reports/final.clocks.txt
	$(call top-run,final_figures.tcl,$(TOP_WORK)/reports/final.slow.txt,CORNERS=slow)
	$(call top-run,final_figures.tcl,$(TOP_WORK)/reports/final.fast.txt,CORNERS=fast)
	cat $(TOP_WORK)/reports/final.slow.txt $(TOP_WORK)/reports/final.fast.txt > $@
top-final: $(TOP_WORK)/reports/final.txt

# Floorplan and scan targets on the final top, read from the last build
.PHONY: top-check top-check-bad
TOP_CHECK_ODB ?= $(TOP_RESULTS)/6_final.odb
top-check:
	$(PYTHON_EXE) scripts/check_floorplan.py --level kunzum_stm --odb $(TOP_CHECK_ODB) --config $(TOP_CONFIG)

# The same check must refuse top settings that break the targets
top-check-bad:
	@echo "kunzum_stm: check_floorplan.py with tests/cases/check_floorplan_top_bad.mk, expected to fail"
	@if $(PYTHON_EXE) scripts/check_floorplan.py --level kunzum_stm --odb $(TOP_CHECK_ODB) \
	  --config tests/cases/check_floorplan_top_bad.mk; then \
	  echo "kunzum_stm: the bad settings passed the check" >&2; exit 1; \
	else echo "kunzum_stm: the bad settings failed the check, as expected"; fi

# Constraints and taps on the placed top
top-early: $(TOP_RESULTS)/3_place.odb
	signoff run signoff/kunzum_stm.toml --early $(TOP_RESULTS)/3_place.odb --out $(TOP_SCRATCH)/early -j $(TOP_CORES)

# Constraints on the synthesized top, for CI, which does not place the top
.PHONY: top-early-synth
top-early-synth: $(TOP_RESULTS)/1_synth.odb
	signoff run signoff/kunzum_stm.toml --early $(TOP_RESULTS)/1_2_yosys.v --out $(TOP_SCRATCH)/early_synth -j $(TOP_CORES)

# CI reads the partition's committed views, since it does not route the partition
.PHONY: ci-top-early-synth
ci-top-early-synth:
	$(MAKE) --no-print-directory top-early-synth TOP_PORT_VIEWS=views/stm_port

CI_TARGETS += ci-top-early-synth
