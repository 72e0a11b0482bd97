# Own simulation checks: four-state reset and scan shift

OWN_CHECKS := $(BUILD)/own_checks

.PHONY: fourstate fourstate-fault

fourstate:
	tests/fourstate/run.sh rtl $(OWN_CHECKS)/fourstate

# Leave the MISMATCHES counter of every bank without reset in a copy of the RTL,
# and expect the check to fail on that counter
fourstate-fault:
	rm -rf $(OWN_CHECKS)/fourstate_fault
	mkdir -p $(OWN_CHECKS)/fourstate_fault
	cp -r rtl $(OWN_CHECKS)/fourstate_fault/rtl
	perl -0pi -e 's/if \(!rst_n\) begin(\s*count\[k\] <= )/if (!rst_n && k != BCNT_MISMATCHES) begin$$1/' \
	  $(OWN_CHECKS)/fourstate_fault/rtl/bank/tsn_bank_counters.sv
	grep -q 'k != BCNT_MISMATCHES' $(OWN_CHECKS)/fourstate_fault/rtl/bank/tsn_bank_counters.sv
	if tests/fourstate/run.sh $(OWN_CHECKS)/fourstate_fault/rtl $(OWN_CHECKS)/fourstate_fault; then \
	  echo "fourstate-fault: the broken RTL passed, so the check is broken"; exit 1; \
	elif ! grep -q 'FAIL.*MISMATCHES' $(OWN_CHECKS)/fourstate_fault/sim.log; then \
	  echo "fourstate-fault: the check failed, but not on the counter left without reset"; exit 1; \
	else \
	  echo "fourstate-fault: the check failed on the broken RTL as it must"; \
	fi

# Scan shift through every chain of a placed level. Give SCAN_NETLIST to use a netlist as it is,
# else it is written from SCAN_ODB. SCAN_BLOCKS lists the netlists of hardened blocks inside it.
SCAN_TOP ?= tsn_bank
SCAN_ODB ?= $(BUILD)/$(SCAN_TOP)/3_place.odb
SCAN_NETLIST ?=
SCAN_BLOCKS ?=
SCAN_WORK := $(OWN_CHECKS)/scan/$(SCAN_TOP)
SCAN_USED := $(or $(SCAN_NETLIST),$(SCAN_WORK)/netlist.v)

.PHONY: scan-shift scan-shift-top scan-shift-fault scan-clock-fault

scan-shift:
	mkdir -p $(SCAN_WORK)
	$(if $(SCAN_NETLIST),,env ODB=$(SCAN_ODB) NETLIST=$(SCAN_WORK)/netlist.v \
	  openroad -no_init -exit tests/scan/write_netlist.tcl > $(SCAN_WORK)/write_netlist.log 2>&1)
	tests/scan/run.sh $(SCAN_TOP) $(SCAN_WORK) $(SCAN_USED) $(SCAN_BLOCKS)

# The top, with the bank's netlist under its four bank instances
scan-shift-top:
	mkdir -p $(OWN_CHECKS)/scan/tsn_bank
	env ODB=$(BUILD)/tsn_bank/3_place.odb NETLIST=$(OWN_CHECKS)/scan/tsn_bank/netlist.v \
	  openroad -no_init -exit tests/scan/write_netlist.tcl > $(OWN_CHECKS)/scan/tsn_bank/write_netlist.log 2>&1
	$(MAKE) scan-shift SCAN_TOP=tsn_top SCAN_BLOCKS=$(OWN_CHECKS)/scan/tsn_bank/netlist.v

# Cut the chain link into one scan flop, then tie the scan enable of one flop low, each in a
# copy of the netlist, and expect the trace to fail on the first and the shift on the second.
# On the top, also break the clocks of two chains.
scan-shift-fault: scan-shift
	python3 tests/scan/break_netlist.py cut $(SCAN_USED) $(OWN_CHECKS)/scan/fault_cut/netlist.v
	if tests/scan/run.sh $(SCAN_TOP) $(OWN_CHECKS)/scan/fault_cut $(OWN_CHECKS)/scan/fault_cut/netlist.v \
	    $(SCAN_BLOCKS); then \
	  echo "scan-shift-fault: the cut chain passed, so the check is broken"; exit 1; \
	elif ! grep -q 'FAIL chain' $(OWN_CHECKS)/scan/fault_cut/trace.log; then \
	  echo "scan-shift-fault: the trace did not find the cut link"; exit 1; \
	fi
	python3 tests/scan/break_netlist.py enable $(SCAN_USED) $(OWN_CHECKS)/scan/fault_enable/netlist.v
	if tests/scan/run.sh $(SCAN_TOP) $(OWN_CHECKS)/scan/fault_enable $(OWN_CHECKS)/scan/fault_enable/netlist.v \
	    $(SCAN_BLOCKS); then \
	  echo "scan-shift-fault: the flop without scan enable passed, so the check is broken"; exit 1; \
	elif ! grep -Eq ' [1-9][0-9]* wrong' $(OWN_CHECKS)/scan/fault_enable/sim.log; then \
	  echo "scan-shift-fault: the shift did not run on the flop without scan enable"; exit 1; \
	fi
	if [ "$(SCAN_TOP)" = tsn_top ]; then \
	  $(MAKE) --no-print-directory scan-clock-fault SCAN_FAULT=mix SCAN_FAULT_LINE='FAIL chain 18 mixes clocks' && \
	  $(MAKE) --no-print-directory scan-clock-fault SCAN_FAULT=sync SCAN_FAULT_LINE='samples a flop of reg_clk directly'; \
	fi
	@echo "scan-shift-fault: the check failed on every broken netlist as it must"

# Break the top's core_clk chain 18 against its reg_clk chain 19 in a copy of the netlist,
# and expect the trace to fail with the given line
scan-clock-fault:
	python3 tests/scan/break_netlist.py $(SCAN_FAULT) $(SCAN_USED) $(OWN_CHECKS)/scan/fault_$(SCAN_FAULT)/netlist.v \
	  $(SCAN_WORK)/members.txt 18 19
	if SCAN_TRACE_ONLY=1 tests/scan/run.sh $(SCAN_TOP) $(OWN_CHECKS)/scan/fault_$(SCAN_FAULT) \
	    $(OWN_CHECKS)/scan/fault_$(SCAN_FAULT)/netlist.v $(SCAN_BLOCKS); then \
	  echo "scan-clock-fault: the $(SCAN_FAULT) fault passed, so the check is broken"; exit 1; \
	elif ! grep -q '$(SCAN_FAULT_LINE)' $(OWN_CHECKS)/scan/fault_$(SCAN_FAULT)/trace.log; then \
	  echo "scan-clock-fault: the trace failed, but not on the $(SCAN_FAULT) fault"; exit 1; \
	else \
	  echo "scan-clock-fault: the trace failed on the $(SCAN_FAULT) fault as it must"; \
	fi
