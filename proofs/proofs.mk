# Proofs of the timing exceptions

PROOF_WORK ?= build/proofs
PROOF_PORT_ODB ?= build/stm_port/results/asap7/stm_port/base/6_final.odb
PROOF_JOBS ?= 2
PROOF_SELECT := $(PROOF_WORK)/scan_select

.PHONY: proofs proof-atb-enable proof-scan-select

proofs: proof-atb-enable proof-scan-select

# Top: the multicycle path from the ATB handshake enable, on the RTL
proof-atb-enable:
	@echo "proofs: ATB handshake enable on the RTL of kunzum_stm"
	sby -f -j $(PROOF_JOBS) --prefix $(PROOF_WORK)/atb_enable proofs/atb_enable.sby

# Partition: the scan select of the flops behind the hold false paths, on the netlist of PROOF_PORT_ODB
$(PROOF_SELECT)/netlist.v: $(PROOF_PORT_ODB) proofs/scan_select.tcl
	@mkdir -p $(@D)
	@echo "proofs: netlist of $(PROOF_PORT_ODB)"
	PROOF_ODB=$< PROOF_NETLIST=$(abspath $@) PROOF_CHECKS=$(abspath $(@D)/checks.v) \
	  openroad -no_init -exit proofs/scan_select.tcl >$(@D)/netlist.log 2>&1 || { cat $(@D)/netlist.log; exit 1; }
	@grep '^scan_select:' $(@D)/netlist.log

proof-scan-select: $(PROOF_SELECT)/netlist.v
	@echo "proofs: scan select of stm_port in shift and functional mode"
	PROOF_NETLIST=$(abspath $<) PROOF_CHECKS=$(abspath $(PROOF_SELECT)/checks.v) \
	  sby -f -j $(PROOF_JOBS) --prefix $(PROOF_SELECT)/run proofs/scan_select.sby

# The RTL proof takes seconds, so CI runs it
CI_TARGETS += proof-atb-enable
