# Simulation checks

SIM_DIR ?= build/sim
SIM_TIMEOUT ?= 900
SIM_LIBERTY ?= $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SS_*.lib*))
SIM_CELLS := $(SIM_DIR)/asap7_cells.v

.PHONY: sim-cells sim-xprop sim-xprop-bad port-scan-sim port-scan-sim-bad top-scan-sim

# Cell models from Liberty. Clock gates have no function there, so models/asap7_icg.v stands in.
sim-cells: $(SIM_CELLS)
$(SIM_CELLS):
	@mkdir -p $(@D)
	@test -n "$(SIM_LIBERTY)" || { echo "sim: no ASAP7 Liberty files under $(FLOW_HOME)" >&2; exit 1; }
	@echo "sim: cell models from $(words $(SIM_LIBERTY)) Liberty files"
	@yosys -q -l $(SIM_DIR)/cells.log -p '$(foreach lib,$(SIM_LIBERTY),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@.new'
	@mv $@.new $@

# Unknown outputs after reset, four-state RTL simulation of the top
XPROP_DIR := $(SIM_DIR)/xprop
XPROP_FILES = $(shell jq -r '.files[]' design.json) models/fakeregfile_128x64.v models/asap7_icg.v \
  $(SIM_CELLS) tb/kunzum_stm_xprop_tb.sv
XPROP_BAD_CASE ?= tests/cases/xprop_skip_reset.svh

# Icarus has no concurrent assertions, so -gsupported-assertions leaves the RTL's assert property
# statements out of this run and keeps the immediate ones.
define xprop_run
	@mkdir -p $(XPROP_DIR)
	@rm -f $(XPROP_DIR)/$(1).log
	@echo "$(1): compiling kunzum_stm and tb/kunzum_stm_xprop_tb.sv with iverilog $(2)"
	@iverilog -g2012 -gsupported-assertions $(2) -s kunzum_stm_xprop_tb -o $(XPROP_DIR)/$(1).vvp \
	  $(XPROP_FILES) >$(XPROP_DIR)/$(1)_compile.log 2>&1 || { cat $(XPROP_DIR)/$(1)_compile.log; exit 1; }
	@echo "$(1): $$(grep -c 'sorry: constant selects' $(XPROP_DIR)/$(1)_compile.log) iverilog notes on always_comb sensitivity in $(XPROP_DIR)/$(1)_compile.log, concurrent assertions not compiled"
	@grep -v 'sorry: constant selects' $(XPROP_DIR)/$(1)_compile.log || true
	@timeout $(SIM_TIMEOUT) vvp -n $(XPROP_DIR)/$(1).vvp 2>&1 | tee $(XPROP_DIR)/$(1).log; \
	  status=$${PIPESTATUS[0]}; echo "$(1): vvp exit status $$status"; \
	  test $$status -eq 0 && grep -q '^xprop: PASS' $(XPROP_DIR)/$(1).log
endef

sim-xprop: $(SIM_CELLS)
	$(call xprop_run,sim-xprop,)

# The same bench with one reset never asserted must report unknown outputs
sim-xprop-bad: $(SIM_CELLS)
	@echo "sim-xprop-bad: $(XPROP_BAD_CASE), expected to fail"
	@if $(MAKE) --no-print-directory xprop-case XPROP_CASE_FILE=$(XPROP_BAD_CASE); then \
	  echo "sim-xprop-bad: the case passed the check" >&2; exit 1; fi
	@grep -q '^xprop: FAIL, .* unknown' $(XPROP_DIR)/xprop-case.log || \
	  { echo "sim-xprop-bad: the case failed without an unknown output" >&2; exit 1; }
	@echo "sim-xprop-bad: the case failed the check, as expected"

.PHONY: xprop-case
xprop-case:
	$(call xprop_run,xprop-case,'-DXPROP_CASE="$(XPROP_CASE_FILE)"')

# Scan shift through every chain of a gate-level netlist
PORT_SCAN_ODB ?= build/stm_port/results/asap7/stm_port/base/6_final.odb
PORT_SCAN_NETLIST ?= $(SIM_DIR)/stm_port.v
PORT_SCAN_SIMULATOR ?= icarus
TOP_SCAN_ODB ?= build/kunzum_stm/results/asap7/kunzum_stm/base/6_final.odb
TOP_SCAN_NETLIST ?= $(SIM_DIR)/kunzum_stm.v
TOP_SCAN_PORT_NETLIST ?= build/stm_port/results/asap7/stm_port/base/6_final.v
TOP_SCAN_SIMULATOR ?= verilator
SCAN_PERIOD ?= 10
PORT_SCAN_BAD_EDITS ?= tests/cases/scan_sim_cut_enable.sed tests/cases/scan_sim_open_link.sed

SCAN_SIM = $(PYTHON_EXE) scripts/scan_sim.py $(addprefix --liberty ,$(SIM_LIBERTY)) --cells $(SIM_CELLS) \
  --model models/asap7_icg.v --period $(SCAN_PERIOD) --timeout $(SIM_TIMEOUT) --set scan_mode=1 --set scan_en=1
PORT_SCAN_ARGS = --top stm_port --clock clk_fab --clock clk_clus --set clus_rst_n=1 --set fab_rst_n=1 \
  --simulator $(PORT_SCAN_SIMULATOR)

# Netlist of a database, without physical-only cells
define sim_netlist
	@mkdir -p $(@D)
	@echo "sim: netlist of $< for simulation"
	@SIM_ODB=$< SIM_NETLIST=$@.new openroad -no_init -exit scripts/scan_sim_netlist.tcl >$@.log 2>&1 || { cat $@.log; exit 1; }
	@grep '^scan_sim_netlist:' $@.log
	@test -s $@.new
	@mv $@.new $@
endef

$(SIM_DIR)/stm_port.v: $(PORT_SCAN_ODB) scripts/scan_sim_netlist.tcl
	$(sim_netlist)

$(SIM_DIR)/kunzum_stm.v: $(TOP_SCAN_ODB) scripts/scan_sim_netlist.tcl
	$(sim_netlist)

port-scan-sim: $(SIM_CELLS) $(PORT_SCAN_NETLIST)
	@echo "port-scan-sim: scan_sim.py on $(PORT_SCAN_NETLIST)"
	@$(SCAN_SIM) $(PORT_SCAN_ARGS) --netlist $(PORT_SCAN_NETLIST) --work $(SIM_DIR)/port_scan

# Each edit breaks one chain of a copy of the netlist, and the check must fail on it
port-scan-sim-bad: $(SIM_CELLS) $(PORT_SCAN_NETLIST)
	@mkdir -p $(SIM_DIR)/port_scan_bad
	@for edit in $(PORT_SCAN_BAD_EDITS); do \
	  case=$$(basename $$edit .sed); copy=$(SIM_DIR)/port_scan_bad/$$case.v; \
	  echo "port-scan-sim-bad: $(PORT_SCAN_NETLIST) edited by $$edit, expected to fail"; \
	  sed -f $$edit $(PORT_SCAN_NETLIST) >$$copy || exit 1; \
	  if cmp -s $(PORT_SCAN_NETLIST) $$copy; then echo "port-scan-sim-bad: $$edit changed nothing" >&2; exit 1; fi; \
	  $(SCAN_SIM) $(PORT_SCAN_ARGS) --netlist $$copy --work $(SIM_DIR)/port_scan_bad/$$case \
	    | tee $(SIM_DIR)/port_scan_bad/$$case.log; \
	  if [ $${PIPESTATUS[0]} -eq 0 ]; then echo "port-scan-sim-bad: $$case passed the check" >&2; exit 1; fi; \
	  grep -q '^scan_sim: chain [0-9]*: FAIL' $(SIM_DIR)/port_scan_bad/$$case.log || \
	    { echo "port-scan-sim-bad: $$case failed without a chain failure" >&2; exit 1; }; \
	  echo "port-scan-sim-bad: $$case failed the check, as expected"; \
	done

# The top links the partition's netlist under each u_portK
top-scan-sim: $(SIM_CELLS) $(TOP_SCAN_NETLIST) $(TOP_SCAN_PORT_NETLIST)
	@echo "top-scan-sim: scan_sim.py on $(TOP_SCAN_NETLIST) with $(TOP_SCAN_PORT_NETLIST) under each u_portK"
	@$(SCAN_SIM) --top kunzum_stm --netlist $(TOP_SCAN_NETLIST) --netlist $(TOP_SCAN_PORT_NETLIST) \
	  --model models/fakeregfile_128x64.v --clock scan_clk \
	  --set fab_rst_n=1 --set clus_rst_n0=1 --set clus_rst_n1=1 --set clus_rst_n2=1 --set clus_rst_n3=1 \
	  --set apb_rst_n=1 --simulator $(TOP_SCAN_SIMULATOR) --work $(SIM_DIR)/top_scan

# Reset tests of the bench on a copy of the RTL with one reset fault each, which must fail
RESET_BAD_DIR := $(SIM_DIR)/reset_bad
RESET_BAD_CASES ?= $(sort $(wildcard tests/cases/bench_reset_*.sed))
RESET_BAD_THREADS ?= 2
RESET_BAD_PERIOD ?= 0.9375
RESET_BAD_FILES = $(shell jq -r '.files[]' design.json)
RESET_BAD_BENCH = $(shell jq -r '.bench.files[]' design.json)

# Build the bench in a folder from the given RTL: $(call verilate_bench,folder,rtl files)
define verilate_bench
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	    -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique --top-module kunzum_stm_tb \
	    --Mdir $(1)/obj -o bench -j $(RESET_BAD_THREADS) -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
	    $(SIM_CELLS) models/asap7_icg.v models/fakeregfile_128x64.v $(2) $(RESET_BAD_BENCH) >$(1)/build.log 2>&1
endef

# Each case begins with a line naming the RTL file, the bench run and the check that must report the fault.
# The bench is compiled without optimization, because one run is short and an optimized build takes minutes.
# The cases build side by side, since each build spends most of its time on one large file.
RESET_BAD_NAMES = $(basename $(notdir $(RESET_BAD_CASES)))

.PHONY: sim-reset-bad
sim-reset-bad: $(SIM_CELLS)
	@test -n "$(RESET_BAD_CASES)" || { echo "sim-reset-bad: no tests/cases/bench_reset_*.sed" >&2; exit 1; }
	@echo "sim-reset-bad: $(words $(RESET_BAD_NAMES)) cases side by side: $(RESET_BAD_NAMES)"
	@$(MAKE) --no-print-directory -j$(words $(RESET_BAD_NAMES)) $(addprefix reset-bad-,$(RESET_BAD_NAMES))
	@echo "sim-reset-bad: every case failed in its check, as expected"

reset-bad-%: $(SIM_CELLS)
	@edit=tests/cases/$*.sed; case=$*; work=$(RESET_BAD_DIR)/$$case; \
	  test -f $$edit || { echo "sim-reset-bad: $$edit is missing" >&2; exit 1; }; \
	  read -r mark file run check <$$edit; \
	  if [ "$$mark" != "#" ] || [ -z "$$check" ] || [ ! -f "$$file" ]; then \
	    echo "sim-reset-bad: $$edit does not begin with '# FILE RUN CHECK'" >&2; exit 1; fi; \
	  echo "sim-reset-bad: $$case: $$file edited by $$edit, +test=$$run expected to fail in $$check"; \
	  rm -rf $$work; mkdir -p $$work/rtl; \
	  sed -f $$edit $$file >$$work/rtl/$$(basename $$file) || exit 1; \
	  if cmp -s $$file $$work/rtl/$$(basename $$file); then echo "sim-reset-bad: $$edit changed nothing" >&2; exit 1; fi; \
	  sources=""; for source in $(RESET_BAD_FILES); do \
	    if [ "$$source" = "$$file" ]; then sources="$$sources $$work/rtl/$$(basename $$file)"; else sources="$$sources $$source"; fi; \
	  done; \
	  echo "sim-reset-bad: $$case: building the bench with verilator on $(RESET_BAD_THREADS) threads"; \
	  $(call verilate_bench,$$work,$$sources) \
	    || { tail -20 $$work/build.log; echo "sim-reset-bad: $$case: the bench did not build" >&2; exit 1; }; \
	  timeout $(SIM_TIMEOUT) $$work/obj/bench +test=$$run +period_ns=$(RESET_BAD_PERIOD) >$$work/run.log 2>&1; \
	  status=$$?; echo "sim-reset-bad: $$case: bench exit status $$status, $$(grep -c '^ERROR' $$work/run.log) errors"; \
	  grep -m 3 '^ERROR' $$work/run.log | sed "s/^/sim-reset-bad: $$case: /"; \
	  if tail -n 12 $$work/run.log | grep -q '^BENCH PASS'; then echo "sim-reset-bad: $$case passed the bench" >&2; exit 1; fi; \
	  grep -q "^ERROR at [0-9.]* ns, $$check:" $$work/run.log || \
	    { echo "sim-reset-bad: $$case failed without an error from $$check" >&2; exit 1; }; \
	  echo "sim-reset-bad: $$case failed in $$check, as expected"

# Release of fab_rst_n in scan capture mode, a known miss
# The ATB master's assertion that its enable never changes on a clk_atb edge holds only while clk_atb is
# the divided clock. In scan mode clk_atb is scan_clk, so the assertion fires at the release and stops the
# run. The step runs only here, and this target fails until the assertion takes scan_mode into account.
SCAN_FAB_DIR := $(SIM_DIR)/scan_fab_reset
.PHONY: sim-scan-fab-reset
sim-scan-fab-reset: $(SIM_CELLS)
	@rm -rf $(SCAN_FAB_DIR); mkdir -p $(SCAN_FAB_DIR)
	@echo "sim-scan-fab-reset: building the bench with verilator on $(RESET_BAD_THREADS) threads"
	@$(call verilate_bench,$(SCAN_FAB_DIR),$(RESET_BAD_FILES)) \
	  || { tail -20 $(SCAN_FAB_DIR)/build.log; echo "sim-scan-fab-reset: the bench did not build" >&2; exit 1; }
	@echo "sim-scan-fab-reset: +test=scan_capture +scan_fab_reset, log $(SCAN_FAB_DIR)/run.log"
	@timeout $(SIM_TIMEOUT) $(SCAN_FAB_DIR)/obj/bench +test=scan_capture +scan_fab_reset +period_ns=$(RESET_BAD_PERIOD) \
	  >$(SCAN_FAB_DIR)/run.log 2>&1; \
	  status=$$?; echo "sim-scan-fab-reset: bench exit status $$status"; \
	  grep -m 3 '^ERROR\|Assertion\|%Error' $(SCAN_FAB_DIR)/run.log; \
	  tail -n 12 $(SCAN_FAB_DIR)/run.log | grep -q '^BENCH PASS'
