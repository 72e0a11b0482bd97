# Flat timing of the top with its four banks, and the clock balance across the bank boundary

FLAT := $(BUILD)/flat
FLAT_STA := sta -no_init -no_splash -threads 2 -exit
FLAT_OPENROAD := openroad -no_init -threads 2 -exit
FLAT_BANK_NETLIST ?= $(BUILD)/tsn_bank/6_final.v
FLAT_BANK_SPEF ?= $(BUILD)/tsn_bank/6_final.spef
FLAT_TOP_NETLIST ?= $(BUILD)/tsn_top/6_final.v
FLAT_TOP_SPEF ?= $(BUILD)/tsn_top/6_final.spef
FLAT_INPUTS = BANK_NETLIST=$(FLAT_BANK_NETLIST) BANK_SPEF=$(FLAT_BANK_SPEF) \
  TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF)
FLAT_PROGRESS := grep --line-buffered -E '^(flat|boundary):|^(PASS|FAIL)$$'

.PHONY: flat-timing flat-timing-fault boundary-clock boundary-clock-fault boundary-clock-fault-register \
  boundary-clock-fault-gate flat-netlists

# Run one session for each mode and corner, and fail if any of them fails
flat-timing:
	mkdir -p $(FLAT)/timing
	set -o pipefail; failed=0; \
	for session in func_slow func_fast shift_slow shift_fast; do \
	  env MODE=$${session%_*} CORNER=$${session#*_} REPORT_DIR=$(FLAT)/timing/$$session $(FLAT_INPUTS) \
	    $(FLAT_STA) checks/flat_timing.tcl 2>&1 | tee $(FLAT)/timing/$$session.log | $(FLAT_PROGRESS) \
	    || failed=1; \
	done; \
	grep -h 'took' $(FLAT)/timing/*.log; \
	if [ $$failed = 1 ]; then echo "flat-timing: FAIL"; exit 1; fi; \
	echo "flat-timing: PASS"

# Run the slow session for the report and the fast one against the limit
boundary-clock:
	mkdir -p $(FLAT)/boundary
	set -o pipefail; failed=0; \
	for corner in slow fast; do \
	  env MODE=func CORNER=$$corner REPORT_DIR=$(FLAT)/boundary/$$corner $(FLAT_INPUTS) \
	    $(FLAT_STA) checks/boundary_clock.tcl 2>&1 | tee $(FLAT)/boundary/$$corner.log | $(FLAT_PROGRESS) \
	    || failed=1; \
	done; \
	if [ $$failed = 1 ]; then echo "boundary-clock: FAIL"; exit 1; fi; \
	echo "boundary-clock: PASS"

# Scale the ground capacitance of the bank's in_valid net a million times in a copy
# of the bank parasitics, and expect the slow functional session to fail on setup by
# more than 20 ns, which only that net can cause
flat-timing-fault:
	mkdir -p $(FLAT)/fault
	awk -v port=in_valid -v scale=1000000 ' \
	  /^\*[0-9]+ / && $$2 == port { id = $$1 } \
	  /^\*D_NET / { inside = ($$2 == id || $$2 == port) } \
	  /^\*CAP/ { ground = inside } \
	  /^\*RES/ { ground = 0 } \
	  ground && NF == 3 && $$1 ~ /^[0-9]+$$/ { $$3 = $$3 * scale; scaled++ } \
	  { print } \
	  END { exit scaled == 0 }' $(FLAT_BANK_SPEF) > $(FLAT)/fault/tsn_bank.spef
	set -o pipefail; \
	if env MODE=func CORNER=slow REPORT_DIR=$(FLAT)/fault/timing $(FLAT_INPUTS) \
	    BANK_SPEF=$(FLAT)/fault/tsn_bank.spef \
	    $(FLAT_STA) checks/flat_timing.tcl 2>&1 | tee $(FLAT)/fault/timing.log | $(FLAT_PROGRESS); then \
	  echo "flat-timing-fault: the scaled net passed, so the check is broken"; exit 1; \
	elif ! awk '/^flat: func slow setup WNS/ { found = ($$6 < -20000) } END { exit !found }' \
	    $(FLAT)/fault/timing.log; then \
	  echo "flat-timing-fault: the check failed, but not on the scaled net"; exit 1; \
	else \
	  echo "flat-timing-fault: the check failed on the scaled net as it must"; \
	fi

# Put ten buffers in front of the clock pin of the top register, and then of the
# top clock gate, that captures bank 0's out_valid, and expect the fast session
# to fail each time with a pair of that register or gate over its limits
boundary-clock-fault: boundary-clock-fault-register boundary-clock-fault-gate
boundary-clock-fault-register boundary-clock-fault-gate: boundary-clock-fault-%:
	mkdir -p $(FLAT)/fault/$*
	set -o pipefail; env $(FLAT_INPUTS) FAULT_KIND=$* FAULT_NETLIST=$(FLAT)/fault/$*/tsn_top_full.v \
	  $(FLAT_STA) checks/flat_fault.tcl 2>&1 | grep '^flat-fault:'
	awk '/^module tsn_bank / { skip = 1 } !skip { print } /^endmodule/ { skip = 0 }' \
	  $(FLAT)/fault/$*/tsn_top_full.v > $(FLAT)/fault/$*/tsn_top.v
	set -o pipefail; target=$$(cat $(FLAT)/fault/$*/tsn_top_full.v.target); \
	if env MODE=func CORNER=fast REPORT_DIR=$(FLAT)/fault/$*/boundary $(FLAT_INPUTS) \
	    TOP_NETLIST=$(FLAT)/fault/$*/tsn_top.v \
	    $(FLAT_STA) checks/boundary_clock.tcl 2>&1 | tee $(FLAT)/fault/$*/boundary.log | $(FLAT_PROGRESS); then \
	  echo "boundary-clock-fault: the late $* passed, so the check is broken"; exit 1; \
	elif ! awk -v kind=$* -v capture="$$target/CLK" \
	    '$$3 == kind && $$8 == capture && ($$5 > 10 || $$5 < (kind == "gate" ? -$$6 - 10 : -10)) { found = 1 } \
	    END { exit !found }' $(FLAT)/fault/$*/boundary/pairs.txt; then \
	  echo "boundary-clock-fault: the check failed, but not on $$target"; exit 1; \
	else \
	  echo "boundary-clock-fault: the check failed on the $* $$target as it must"; \
	fi

# Write netlists from databases, and a placement estimate of the top's wires,
# for levels that have no final netlist yet
FLAT_BANK_ODB ?= $(BUILD)/tsn_bank/6_final.odb
FLAT_TOP_ODB ?= $(BUILD)/tsn_top/3_place.odb
flat-netlists:
	mkdir -p $(FLAT)/netlists
	set -o pipefail; env ODB=$(FLAT_BANK_ODB) NETLIST=$(FLAT)/netlists/tsn_bank.v \
	  $(FLAT_OPENROAD) checks/flat_netlist.tcl 2>&1 | grep '^flat:'
	set -o pipefail; env ODB=$(FLAT_TOP_ODB) NETLIST=$(FLAT)/netlists/tsn_top.v \
	  ESTIMATE_SPEF=$(FLAT)/netlists/tsn_top.spef \
	  $(FLAT_OPENROAD) checks/flat_netlist.tcl 2>&1 | grep '^flat:'
