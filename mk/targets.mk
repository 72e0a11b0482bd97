# Own target checks on the final layouts

TARGETS_OPENROAD := openroad -no_init -threads 2 -exit
TARGETS_DIR := $(BUILD)/targets

# The level to check, and its layout. The top reads the bank's views.
LEVEL ?= tsn_bank
ODB ?= $(BUILD)/$(LEVEL)/6_final.odb
SPEF ?= $(BUILD)/$(LEVEL)/6_final.spef
BANK_VIEWS ?= $(if $(filter tsn_top,$(LEVEL)),$(BUILD)/tsn_bank/views)
TARGETS_WORK := $(TARGETS_DIR)/$(LEVEL)

# Both levels for the IR drop
IR_BANK_ODB ?= $(BUILD)/tsn_bank/6_final.odb
IR_BANK_SPEF ?= $(BUILD)/tsn_bank/6_final.spef
IR_TOP_ODB ?= $(BUILD)/tsn_top/6_final.odb
IR_TOP_SPEF ?= $(BUILD)/tsn_top/6_final.spef
IR_VIEWS ?= $(BUILD)/tsn_bank/views
IR_WORK ?= $(TARGETS_DIR)/ir_drop

.PHONY: clock-slew targets ir-drop clock-slew-fault targets-fault ir-drop-fault

# One session a corner, since several corners in one session mix their slews
clock-slew:
	@mkdir -p $(TARGETS_WORK)
	@status=0; \
	for corner in slow fast typical; do \
	  log=$(TARGETS_WORK)/clock_slew_$$corner.log; \
	  env LEVEL=$(LEVEL) CORNER=$$corner ODB=$(ODB) SPEF=$(SPEF) BANK_VIEWS=$(BANK_VIEWS) \
	    $(TARGETS_OPENROAD) checks/clock_slew.tcl > $$log 2>&1 || status=1; \
	  grep -E '^(clock_slew: |Error|\[ERROR)' $$log || tail -n 20 $$log; \
	done; \
	if [ $$status = 0 ]; then echo "clock-slew: $(LEVEL) PASS"; else echo "clock-slew: $(LEVEL) FAIL"; exit 1; fi

targets:
	@mkdir -p $(TARGETS_WORK)
	@log=$(TARGETS_WORK)/targets.log; status=0; \
	env LEVEL=$(LEVEL) ODB=$(ODB) BANK_VIEWS=$(BANK_VIEWS) \
	  $(TARGETS_OPENROAD) checks/targets.tcl > $$log 2>&1 || status=1; \
	grep -E '^(targets: |Error|\[ERROR)' $$log || tail -n 20 $$log; \
	exit $$status

# Landings on the top first, then the bank fed at them, then the top fed at
# its bumps with the bank's power and drop
ir-drop:
	@mkdir -p $(IR_WORK)
	@rm -f $(IR_WORK)/landings_*.csv $(IR_WORK)/bank.txt
	@status=0; \
	for step in landings bank top; do \
	  log=$(IR_WORK)/$$step.log; \
	  env STEP=$$step OUT_DIR=$(IR_WORK) ODB=$(IR_BANK_ODB) SPEF=$(IR_BANK_SPEF) \
	    TOP_ODB=$(IR_TOP_ODB) TOP_SPEF=$(IR_TOP_SPEF) BANK_VIEWS=$(IR_VIEWS) \
	    $(TARGETS_OPENROAD) checks/ir_drop.tcl > $$log 2>&1 || status=1; \
	  grep -E '^(ir_drop: |Error|\[ERROR)' $$log || tail -n 20 $$log; \
	  if [ ! -s $(IR_WORK)/bank.txt ] && [ $$step != landings ]; then break; fi; \
	done; \
	if [ $$status = 0 ]; then echo "ir-drop: PASS"; else echo "ir-drop: FAIL"; exit 1; fi

# Give the clock buffer with the most loads the smallest buffer in a copy of
# the layout, and expect the slew check to fail on it
FAULT_DIR := $(TARGETS_DIR)/faults
clock-slew-fault:
	@mkdir -p $(FAULT_DIR)
	env FAULT=clock ODB=$(ODB) BANK_VIEWS=$(BANK_VIEWS) OUT=$(FAULT_DIR)/clock_$(LEVEL).odb \
	  $(TARGETS_OPENROAD) checks/break_layout.tcl > $(FAULT_DIR)/clock.log 2>&1
	@grep '^break_layout' $(FAULT_DIR)/clock.log
	@if $(MAKE) --no-print-directory clock-slew ODB=$(FAULT_DIR)/clock_$(LEVEL).odb \
	    TARGETS_WORK=$(FAULT_DIR)/clock_slew; then \
	  echo "clock-slew-fault: the damaged tree passed, so the check is broken"; exit 1; \
	else \
	  echo "clock-slew-fault: the check failed on the damaged tree as it must"; \
	fi

# Add a macro to a copy of the bank and rename cells as hold buffers, then move
# a bank 20 um east in a copy of the top and make cells SLVT. Expect the check to
# fail on each of the four figures.
TARGETS_FAULT_BANK ?= $(BUILD)/tsn_bank/6_final.odb
TARGETS_FAULT_TOP ?= $(BUILD)/tsn_top/6_final.odb
targets-fault:
	@mkdir -p $(FAULT_DIR)
	env FAULT=bank ODB=$(TARGETS_FAULT_BANK) BANK_VIEWS= OUT=$(FAULT_DIR)/targets_bank.odb \
	  $(TARGETS_OPENROAD) checks/break_layout.tcl > $(FAULT_DIR)/targets_bank.log 2>&1
	env FAULT=top ODB=$(TARGETS_FAULT_TOP) BANK_VIEWS=$(IR_VIEWS) OUT=$(FAULT_DIR)/targets_top.odb \
	  $(TARGETS_OPENROAD) checks/break_layout.tcl > $(FAULT_DIR)/targets_top.log 2>&1
	@grep -h '^break_layout' $(FAULT_DIR)/targets_bank.log $(FAULT_DIR)/targets_top.log
	@if $(MAKE) --no-print-directory targets LEVEL=tsn_bank ODB=$(FAULT_DIR)/targets_bank.odb \
	    TARGETS_WORK=$(FAULT_DIR)/targets_bank; then \
	  echo "targets-fault: the damaged bank passed, so the check is broken"; exit 1; \
	fi
	@if $(MAKE) --no-print-directory targets LEVEL=tsn_top ODB=$(FAULT_DIR)/targets_top.odb \
	    BANK_VIEWS=$(IR_VIEWS) TARGETS_WORK=$(FAULT_DIR)/targets_top; then \
	  echo "targets-fault: the damaged top passed, so the check is broken"; exit 1; \
	fi
	@for figure in 'utilization' 'hold-buffer share'; do \
	  grep -q "^targets: $$figure .*FAIL" $(FAULT_DIR)/targets_bank/targets.log || \
	    { echo "targets-fault: the bank's $$figure did not fail"; exit 1; }; \
	done
	@for figure in 'channel u_bank2 to u_bank3' 'SLVT share'; do \
	  grep -q "^targets: $$figure .*FAIL" $(FAULT_DIR)/targets_top/targets.log || \
	    { echo "targets-fault: the top's $$figure did not fail"; exit 1; }; \
	done
	@echo "targets-fault: the check failed on every damaged figure as it must"

# Cut the top's M7 straps over the second bank down to the westmost one in a
# copy of the top, and expect the bank's share to fail
ir-drop-fault:
	@mkdir -p $(FAULT_DIR)
	env FAULT=supply ODB=$(IR_TOP_ODB) BANK_VIEWS=$(IR_VIEWS) OUT=$(FAULT_DIR)/supply_top.odb \
	  $(TARGETS_OPENROAD) checks/break_layout.tcl > $(FAULT_DIR)/supply.log 2>&1
	@grep '^break_layout' $(FAULT_DIR)/supply.log
	@if $(MAKE) --no-print-directory ir-drop IR_TOP_ODB=$(FAULT_DIR)/supply_top.odb \
	    IR_WORK=$(FAULT_DIR)/ir_drop; then \
	  echo "ir-drop-fault: the cut straps passed, so the check is broken"; exit 1; \
	elif ! grep -q '^ir_drop: .* tsn_bank (at u_bank1) .*FAIL' $(FAULT_DIR)/ir_drop/top.log; then \
	  echo "ir-drop-fault: the check failed, but not on the bank under the cut straps"; exit 1; \
	else \
	  echo "ir-drop-fault: the check failed on the cut straps as it must"; \
	fi
