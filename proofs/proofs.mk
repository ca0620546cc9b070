# Proofs of the timing exceptions

PROOF_WORK ?= build/proofs
PROOF_PORT_ODB ?= build/stm_port/results/asap7/stm_port/base/6_final.odb
PROOF_TOP_ODB ?= build/kunzum_stm/results/asap7/kunzum_stm/base/6_final.odb
PROOF_JOBS ?= 2
PROOF_TIMEOUT ?= 3600
PROOF_SELECT := $(PROOF_WORK)/scan_select
PROOF_BAD_EDIT ?= tests/cases/scan_select_tie_se.sed
PROOF_BAD_FLOP ?= u_packer.u_words.g_word[5].payload_q[17]

.PHONY: proofs proof-atb-enable proof-scan-select proof-scan-select-port proof-scan-select-top proof-scan-select-bad
.PHONY: proof-reset-bypass proof-reset-bypass-bad proof-atb-enable-bad

proofs: proof-atb-enable proof-reset-bypass proof-scan-select

# Top: the multicycle path from the ATB handshake enable, on the RTL
proof-atb-enable:
	@echo "proofs: ATB handshake enable on the RTL of kunzum_stm"
	sby -f -j $(PROOF_JOBS) --prefix $(PROOF_WORK)/atb_enable proofs/atb_enable.sby

# The same proof must fail on an enable that toggles on every clk_fab edge
PROOF_ATB_RTL := rtl/stm_atb_master.sv
PROOF_ATB_BAD_EDIT ?= tests/cases/atb_enable_toggle.sed
PROOF_ATB_BAD := $(PROOF_WORK)/atb_enable_bad
proof-atb-enable-bad:
	@echo "proof-atb-enable-bad: $(PROOF_ATB_RTL) with $(PROOF_ATB_BAD_EDIT), expected to fail"
	@mkdir -p $(PROOF_ATB_BAD)
	sed -f $(PROOF_ATB_BAD_EDIT) $(PROOF_ATB_RTL) >$(PROOF_ATB_BAD)/stm_atb_master.sv
	@if cmp -s $(PROOF_ATB_RTL) $(PROOF_ATB_BAD)/stm_atb_master.sv; then \
	  echo "proof-atb-enable-bad: $(PROOF_ATB_BAD_EDIT) changed nothing" >&2; exit 1; fi
	sed 's|^$(PROOF_ATB_RTL)$$|$(abspath $(PROOF_ATB_BAD))/stm_atb_master.sv|' proofs/atb_enable.sby >$(PROOF_ATB_BAD)/atb_enable.sby
	@grep -q '^$(abspath $(PROOF_ATB_BAD))/stm_atb_master.sv$$' $(PROOF_ATB_BAD)/atb_enable.sby \
	  || { echo "proof-atb-enable-bad: proofs/atb_enable.sby does not read $(PROOF_ATB_RTL)" >&2; exit 1; }
	@if sby -f -j $(PROOF_JOBS) --prefix $(PROOF_ATB_BAD)/run $(PROOF_ATB_BAD)/atb_enable.sby prove; then \
	  echo "proof-atb-enable-bad: the toggling enable passed" >&2; exit 1; fi
	@grep -q "Assert failed" $(PROOF_ATB_BAD)/run_prove/logfile.txt \
	  || { echo "proof-atb-enable-bad: the run stopped without failing an assertion" >&2; exit 1; }
	@echo "proof-atb-enable-bad: the toggling enable failed the proof, as expected"

# Both levels: the reset synchronizer's bypass in scan mode, on the RTL, behind the shift false paths
# at its flops' reset pins
PROOF_RESET_SYNC ?= rtl/stm_reset_sync.sv
PROOF_RESET_BAD_EDIT ?= tests/cases/reset_bypass_drop.sed
proof-reset-bypass:
	@echo "proofs: reset synchronizer bypass on $(PROOF_RESET_SYNC)"
	RESET_SYNC_RTL=$(abspath $(PROOF_RESET_SYNC)) sby -f -j $(PROOF_JOBS) --prefix $(PROOF_WORK)/reset_bypass proofs/reset_bypass.sby
	@test -e $(PROOF_WORK)/reset_bypass_prove/PASS && test -e $(PROOF_WORK)/reset_bypass_cover/PASS

# The same proof must fail on a synchronizer without its bypass
proof-reset-bypass-bad:
	@echo "proof-reset-bypass-bad: $(PROOF_RESET_SYNC) with $(PROOF_RESET_BAD_EDIT), expected to fail"
	@mkdir -p $(PROOF_WORK)/reset_bypass_bad
	sed -f $(PROOF_RESET_BAD_EDIT) $(PROOF_RESET_SYNC) >$(PROOF_WORK)/reset_bypass_bad/stm_reset_sync.sv
	@if cmp -s $(PROOF_RESET_SYNC) $(PROOF_WORK)/reset_bypass_bad/stm_reset_sync.sv; then \
	  echo "proof-reset-bypass-bad: $(PROOF_RESET_BAD_EDIT) changed nothing" >&2; exit 1; fi
	@if RESET_SYNC_RTL=$(abspath $(PROOF_WORK)/reset_bypass_bad/stm_reset_sync.sv) \
	  sby -f -j $(PROOF_JOBS) --prefix $(PROOF_WORK)/reset_bypass_bad/run proofs/reset_bypass.sby prove; then \
	  echo "proof-reset-bypass-bad: the synchronizer without its bypass passed" >&2; exit 1; fi
	@grep -q "Assert failed" $(PROOF_WORK)/reset_bypass_bad/run_prove/logfile.txt \
	  || { echo "proof-reset-bypass-bad: the run stopped without failing the bypass check" >&2; exit 1; }
	@echo "proof-reset-bypass-bad: the synchronizer without its bypass failed the proof, as expected"

# Both levels: the scan select of every SDFH flop, behind the shift hold false
# paths to their D pins and the functional ones from scan_in and the lockup
# latches, on the routed netlists of PROOF_PORT_ODB and PROOF_TOP_ODB
proof-scan-select: proof-scan-select-port proof-scan-select-top

# Netlist and checking cells of one level: $(call scan_select_netlist,odb)
define scan_select_netlist
	@mkdir -p $(@D)
	@echo "proofs: netlist of $(1)"
	PROOF_ODB=$(1) PROOF_NETLIST=$(abspath $@) PROOF_CHECKS=$(abspath $(@D)/checks.v) \
	  openroad -no_init -threads 1 -exit proofs/scan_select.tcl >$(@D)/netlist.log 2>&1 || { cat $(@D)/netlist.log; exit 1; }
	@grep '^scan_select:' $(@D)/netlist.log
endef

# One level's proof in both modes: $(call scan_select_run,level,design)
define scan_select_run
	@echo "proofs: scan select of $(2) in shift and functional mode, at most $(PROOF_TIMEOUT) s"
	@start=$$(date +%s); \
	PROOF_NETLIST=$(abspath $(PROOF_SELECT)/$(1)/netlist.v) PROOF_CHECKS=$(abspath $(PROOF_SELECT)/$(1)/checks.v) \
	  timeout $(PROOF_TIMEOUT) sby -f -j $(PROOF_JOBS) --prefix $(PROOF_SELECT)/$(1)/run proofs/scan_select.sby \
	  $(1)_shift $(1)_func; status=$$?; \
	for task in $(1)_shift $(1)_func; do \
	  echo "proofs: $$task $$(cat $(PROOF_SELECT)/$(1)/run_$$task/status 2>/dev/null || echo 'gave no status')"; \
	done; \
	echo "proofs: $(2) took $$(( $$(date +%s) - start )) s"; \
	if [ $$status -eq 124 ]; then echo "proofs: $(2) did not finish within $(PROOF_TIMEOUT) s" >&2; fi; \
	exit $$status
	@test -e $(PROOF_SELECT)/$(1)/run_$(1)_shift/PASS && test -e $(PROOF_SELECT)/$(1)/run_$(1)_func/PASS
endef

$(PROOF_SELECT)/port/netlist.v: $(PROOF_PORT_ODB) proofs/scan_select.tcl
	$(call scan_select_netlist,$(PROOF_PORT_ODB))

$(PROOF_SELECT)/top/netlist.v: $(PROOF_TOP_ODB) proofs/scan_select.tcl
	$(call scan_select_netlist,$(PROOF_TOP_ODB))

proof-scan-select-port: $(PROOF_SELECT)/port/netlist.v
	$(call scan_select_run,port,stm_port)

proof-scan-select-top: $(PROOF_SELECT)/top/netlist.v
	$(call scan_select_run,top,kunzum_stm)

# Check that must fail on a bad input
# The partition's netlist gets one payload flop with SE tied low, so that it
# takes D while the chain shifts. The shift proof must fail on that flop.
proof-scan-select-bad: $(PROOF_SELECT)/port/netlist.v
	@echo "proof-scan-select-bad: stm_port with $(PROOF_BAD_EDIT), expected to fail"
	@mkdir -p $(PROOF_SELECT)/bad
	sed -f $(PROOF_BAD_EDIT) $< >$(PROOF_SELECT)/bad/netlist.v
	@if cmp -s $< $(PROOF_SELECT)/bad/netlist.v; then \
	  echo "proof-scan-select-bad: $(PROOF_BAD_EDIT) changed nothing" >&2; exit 1; fi
	@if PROOF_NETLIST=$(abspath $(PROOF_SELECT)/bad/netlist.v) PROOF_CHECKS=$(abspath $(PROOF_SELECT)/port/checks.v) \
	  timeout $(PROOF_TIMEOUT) sby -f -j $(PROOF_JOBS) --prefix $(PROOF_SELECT)/bad/run proofs/scan_select.sby port_shift; then \
	  echo "proof-scan-select-bad: the bad netlist passed" >&2; exit 1; fi
	@line=$$(grep -n 'assert (SE);' proofs/scan_select.sv | cut -d: -f1); \
	witness=$$(echo '$(PROOF_BAD_FLOP)' | tr -c 'A-Za-z0-9\n' _); \
	grep "Assert failed in scan_select_port: scan_select.sv:$$line\..*dut__$${witness}_" $(PROOF_SELECT)/bad/run_port_shift/logfile.txt \
	  || { echo "proof-scan-select-bad: the run stopped without failing the SE check of $(PROOF_BAD_FLOP), see $(PROOF_SELECT)/bad/run_port_shift/logfile.txt" >&2; exit 1; }
	@echo "proof-scan-select-bad: the bad netlist failed the proof, as expected"

# The RTL proof takes seconds, so CI runs it
CI_TARGETS += proof-atb-enable proof-atb-enable-bad proof-reset-bypass proof-reset-bypass-bad
