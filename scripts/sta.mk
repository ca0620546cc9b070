# Flat timing and clock trees of the whole hierarchy

STA_WORK ?= build/sta
STA_TIMEOUT ?= 3600
STA_MODES ?= func shift
STA_CORNERS ?= slow fast

# Inputs: each level's whole sign-off run
STA_TOP_OUT ?= build/signoff/kunzum_stm
STA_PORT_OUT ?= build/signoff/stm_port
STA_TOP_NETLIST ?= $(STA_TOP_OUT)/layout/final.v
STA_PORT_NETLIST ?= $(STA_PORT_OUT)/layout/final.v
STA_PARASITICS ?= spef
STA_TOP_SPEF_slow ?= $(STA_TOP_OUT)/parasitics/SS.spef
STA_TOP_SPEF_fast ?= $(STA_TOP_OUT)/parasitics/FF.spef
STA_PORT_SPEF_slow ?= $(STA_PORT_OUT)/parasitics/SS.spef
STA_PORT_SPEF_fast ?= $(STA_PORT_OUT)/parasitics/FF.spef
STA_TOP_SDC_func ?= constraints/kunzum_stm.func.sdc
STA_TOP_SDC_shift ?= constraints/kunzum_stm.shift.sdc
STA_PORT_SDC_func ?= constraints/stm_port.func.sdc
STA_PORT_SDC_shift ?= constraints/stm_port.shift.sdc

# Libraries: the flow's slow (WC) and fast (BC) NLDM lists in every flavour, and the SRAM's own view
STA_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
STA_LIB_DIR ?= $(STA_PLATFORM)/lib/NLDM
STA_FLAVOURS ?= RVT LVT SLVT
sta_kit_libs = $(foreach vt,$(STA_FLAVOURS),$(addprefix $(STA_LIB_DIR)/asap7sc7p5t_,AO_$(vt)_$(1)_nldm_211120.lib.gz \
  INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib \
  SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz))
STA_SRAM_LIB ?= $(STA_LIB_DIR)/fakeregfile_128x64.lib
STA_LIBS_slow ?= $(call sta_kit_libs,SS) $(STA_SRAM_LIB)
STA_LIBS_fast ?= $(call sta_kit_libs,FF) $(STA_SRAM_LIB)

# Clock limits of the specification: clock, insertion and skew in ps
STA_CLOCK_LIMITS ?= clk_fab 595 100 clk_atb 420 80 clk_clus 350 80 clk_apb 350 80

# One sta session for a script, mode and corner: $(call sta_session,script,mode,corner)
define sta_session
	@mkdir -p $(STA_WORK)/$(1)
	@echo "$(1): $(2) mode, $(3) corner, log $(STA_WORK)/$(1)/$(2)_$(3).log"
	@set -o pipefail; STA_MODE=$(2) STA_CORNER=$(3) STA_LIBS='$(STA_LIBS_$(3))' \
	  STA_TOP_NETLIST=$(STA_TOP_NETLIST) STA_PORT_NETLIST=$(STA_PORT_NETLIST) \
	  STA_TOP_SDC=$(STA_TOP_SDC_$(2)) STA_PORT_SDC=$(STA_PORT_SDC_$(2)) STA_PARASITICS=$(STA_PARASITICS) \
	  STA_TOP_SPEF=$(STA_TOP_SPEF_$(3)) STA_PORT_SPEF=$(STA_PORT_SPEF_$(3)) \
	  STA_CLOCK_LIMITS='$(STA_CLOCK_LIMITS)' TMPDIR=/tmp \
	  timeout $(STA_TIMEOUT) sta -no_init -no_splash -threads 1 -exit scripts/$(1).tcl 2>&1 \
	  | tee $(STA_WORK)/$(1)/$(2)_$(3).log
endef

# Run every session of a script, then list the verdicts: $(call sta_all,script)
define sta_all
	@status=0; $(MAKE) --no-print-directory -k $(foreach mode,$(STA_MODES),$(foreach corner,$(STA_CORNERS),$(1)-$(mode)-$(corner))) \
	  || status=1; \
	echo "$(1): verdicts"; \
	for mode in $(STA_MODES); do for corner in $(STA_CORNERS); do \
	  log=$(STA_WORK)/$(subst -,_,$(1))/$${mode}_$${corner}.log; \
	  grep -h "^$(subst -,_,$(1)): $$mode $$corner \(PASS\|FAIL\)" $$log 2>/dev/null \
	    || echo "$(subst -,_,$(1)): $$mode $$corner gave no verdict, see $$log"; \
	done; done; \
	exit $$status
endef

.PHONY: flat-sta clock-tree flat-sta-bad flat-sta-bad-constant clock-tree-bad

flat-sta:
	$(call sta_all,flat-sta)

flat-sta-%:
	$(call sta_session,flat_sta,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)))

clock-tree:
	$(call sta_all,clock-tree)

clock-tree-%:
	$(call sta_session,clock_tree,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)))

# Checks that must fail on a bad input
# The flat run gets an SDC with 500 ps of setup uncertainty on clk_fab, as a period of 437.5 ps would.
# A second flat run gets a shift SDC that leaves one AXI input free.
# The clock tree run gets a clk_clus skew limit of 5 ps, which no built tree meets.
flat-sta-bad:
	@echo "flat-sta-bad: flat_sta.tcl with tests/cases/flat_sta_bad.sdc, expected to fail"
	@if $(MAKE) --no-print-directory flat-sta-func-slow STA_WORK=$(STA_WORK)/bad \
	  STA_TOP_SDC_func=tests/cases/flat_sta_bad.sdc; then \
	  echo "flat-sta-bad: the bad SDC passed" >&2; exit 1; fi
	@grep "^flat_sta: func slow FAIL: \(.*; \)\?setup WNS" $(STA_WORK)/bad/flat_sta/func_slow.log \
	  || { echo "flat-sta-bad: the run stopped without a setup verdict, see $(STA_WORK)/bad/flat_sta/func_slow.log" >&2; exit 1; }
	@echo "flat-sta-bad: the bad SDC failed the check, as expected"

# The shift run gets a top SDC that leaves axi0_awvalid free, which the partition holds at 0.
flat-sta-bad-constant:
	@echo "flat-sta-bad-constant: flat_sta.tcl with tests/cases/flat_sta_free_axi.sdc, expected to fail"
	@if $(MAKE) --no-print-directory flat-sta-shift-slow STA_WORK=$(STA_WORK)/bad \
	  STA_TOP_SDC_shift=tests/cases/flat_sta_free_axi.sdc; then \
	  echo "flat-sta-bad-constant: the bad SDC passed" >&2; exit 1; fi
	@grep "under u_port0: the top SDC does not hold 1 of [0-9]* pins at 0, u_port0/axi_awvalid (X) first" \
	  $(STA_WORK)/bad/flat_sta/shift_slow.log \
	  || { echo "flat-sta-bad-constant: the run stopped without naming u_port0/axi_awvalid, see $(STA_WORK)/bad/flat_sta/shift_slow.log" >&2; exit 1; }
	@echo "flat-sta-bad-constant: the bad SDC failed the check, as expected"

clock-tree-bad:
	@echo "clock-tree-bad: clock_tree.tcl with tests/cases/clock_tree_bad.mk, expected to fail"
	@if $(MAKE) --no-print-directory -f Makefile -f tests/cases/clock_tree_bad.mk clock-tree-func-slow \
	  STA_WORK=$(STA_WORK)/bad; then \
	  echo "clock-tree-bad: the bad limits passed" >&2; exit 1; fi
	@grep "^clock_tree: func slow FAIL: .*clk_clus[0-3] skew" $(STA_WORK)/bad/clock_tree/func_slow.log \
	  || { echo "clock-tree-bad: the run stopped without a clk_clus skew verdict, see $(STA_WORK)/bad/clock_tree/func_slow.log" >&2; exit 1; }
	@echo "clock-tree-bad: the bad limits failed the check, as expected"

