# Production revision: the hold-and-slew ECO of both levels

# Routing results depend on the thread count, so it is fixed (8 from run P4;
# P1 to P3 ran at 4)
ECO_THREADS := 8
ECO_OPENROAD = openroad -no_init -threads $(ECO_THREADS) -exit
BANK_ECO := $(BUILD)/tsn_bank_eco
TOP_ECO := $(BUILD)/tsn_top_eco
BANK_ECO_VIEWS := $(BANK_ECO)/views
ECO_COMMON := flow/rounds.sh eco/eco.tcl flow/route_full.tcl flow/routed.tcl flow/extract.tcl flow/platform.tcl \
  flow/bank_views.tcl /opt/signoff/sdc.tcl
TOP_BANK_ECO_VIEWS := $(BANK_ECO_VIEWS)/tsn_bank.lef $(BANK_ECO_VIEWS)/tsn_bank_slow.lib \
  $(BANK_ECO_VIEWS)/tsn_bank_fast.lib

.PHONY: eco-bank eco-top views-bank-eco

# The ECO on one level's final database, then its fill, netlist, extraction
# and GDS: level, base folder, ECO folder, bank views, extra inputs, bank GDS
define eco_stages
	$(STAGE) -s $(3)/5_eco.hash -o $(3)/5_eco.odb -o $(3)/5_eco.spef -o $(3)/reports/eco_report.txt \
	  -l $(3)/5_eco.log \
	  -i $(2)/6_final.odb $(2)/6_final.spef eco/$(1).tcl constraints/$(1).sdc $(ECO_COMMON) $(5) -- \
	  env BASE_DIR=$(2) OUT_DIR=$(3) BANK_VIEWS=$(4) TOP_LAYER=$(if $(filter tsn_top,$(1)),M7,M6) \
	  flow/rounds.sh eco 5_eco eco/$(1).tcl $(ECO_OPENROAD)
	@grep '^eco_report: ' $(3)/5_eco.log
	$(STAGE) -s $(3)/6_final.hash -o $(3)/6_final.odb -o $(3)/6_final.gds -o $(3)/6_final.v \
	  -o $(3)/6_final.spef -l $(3)/6_final.log \
	  -i $(3)/5_eco.odb flow/finish.tcl flow/platform.tcl $(6) -- \
	  env LEVEL=$(1) OUT_DIR=$(3) ROUTED_STAGE=5_eco BANK_VIEWS=$(4) BANK_GDS=$(6) \
	  PYTHON_EXE=$(PYTHON_EXE) $(ECO_OPENROAD) flow/finish.tcl
	@grep '^finish: \|^stream: ' $(3)/6_final.log
endef

eco-bank: gds-bank
	$(call eco_stages,tsn_bank,$(BANK),$(BANK_ECO),,,)

# The bank's views in the revision, one corner a session, as the base's
views-bank-eco: eco-bank
	$(foreach corner,slow fast typical, \
	  $(STAGE) -s $(BANK_ECO_VIEWS)/views_$(corner).hash -o $(BANK_ECO_VIEWS)/tsn_bank_$(corner).lib \
	    -o $(BANK_ECO_VIEWS)/tsn_bank_insertion_$(corner).txt -l $(BANK_ECO_VIEWS)/views_$(corner).log \
	    -i $(BANK_ECO)/6_final.odb $(BANK_ECO)/6_final.spef flow/views.tcl constraints/tsn_bank.sdc \
	      flow/platform.tcl -- \
	    env LEVEL=tsn_bank OUT_DIR=$(BANK_ECO) VIEWS_DIR=$(BANK_ECO_VIEWS) STAGE=6_final CORNER=$(corner) \
	    SPEF=$(BANK_ECO)/6_final.spef REVISION=eco $(ECO_OPENROAD) flow/views.tcl &&) true
	@cat $(BANK_ECO_VIEWS)/tsn_bank_insertion_*.txt

# The top's, on the bank's views in the revision
eco-top: gds-top views-bank-eco
	$(call eco_stages,tsn_top,$(TOP),$(TOP_ECO),$(BANK_ECO_VIEWS),$(TOP_BANK_ECO_VIEWS),$(BANK_ECO)/6_final.gds)

# Sign-off of the revision: each level's own configuration, then the own
# checks on the ECO's layouts, with a table of results of their own
ECO_SIGNOFF_OUT := $(BUILD)/signoff_runs_eco
ECO_CHECKS := $(BUILD)/eco_checks

.PHONY: signoff-eco signoff-bank-eco signoff-top-eco signoff-checks-eco

signoff-bank-eco: SIGNOFF_OUT = $(ECO_SIGNOFF_OUT)
signoff-bank-eco: eco-bank views-bank-eco
	$(call signoff_level,tsn_bank-eco)

# The top's levels check reads the bank's revision run, so it waits for it
signoff-top-eco: SIGNOFF_OUT = $(ECO_SIGNOFF_OUT)
signoff-top-eco: eco-top signoff-bank-eco
	$(call signoff_level,tsn_top-eco)

# The revision alone, with its own table
signoff-eco: signoff-eco-results
	@$(MAKE) --no-print-directory signoff-summary SIGNOFF_OUT=$(ECO_SIGNOFF_OUT)

signoff-eco-results: signoff-bank-eco signoff-top-eco
	@cat $(ECO_SIGNOFF_OUT)/level_tsn_bank-eco.txt $(ECO_SIGNOFF_OUT)/level_tsn_top-eco.txt \
	  > $(ECO_SIGNOFF_OUT)/levels.txt
	@$(MAKE) --no-print-directory signoff-checks-eco SIGNOFF_OUT=$(ECO_SIGNOFF_OUT)

# Run the own checks on the revision's layouts, each under the key
# TARGET-LEVEL-eco in the pending list
signoff-checks-eco:
	@rm -rf $(SIGNOFF_OUT)/own $(SIGNOFF_OWN_RESULTS)
	@mkdir -p $(SIGNOFF_OUT)/own
	$(call signoff_own,scan-shift,tsn_bank-eco,SCAN_TOP=tsn_bank SCAN_NETLIST=$(BANK_ECO)/6_final.v \
	  SCAN_WORK=$(ECO_CHECKS)/scan/tsn_bank)
	$(call signoff_own,scan-shift,tsn_top-eco,SCAN_TOP=tsn_top SCAN_NETLIST=$(TOP_ECO)/6_final.v \
	  SCAN_BLOCKS=$(BANK_ECO)/6_final.v SCAN_WORK=$(ECO_CHECKS)/scan/tsn_top)
	$(call signoff_own,clock-slew,tsn_bank-eco,LEVEL=tsn_bank ODB=$(BANK_ECO)/6_final.odb \
	  SPEF=$(BANK_ECO)/6_final.spef BANK_VIEWS= TARGETS_WORK=$(ECO_CHECKS)/tsn_bank)
	$(call signoff_own,clock-slew,tsn_top-eco,LEVEL=tsn_top ODB=$(TOP_ECO)/6_final.odb \
	  SPEF=$(TOP_ECO)/6_final.spef BANK_VIEWS=$(BANK_ECO_VIEWS) TARGETS_WORK=$(ECO_CHECKS)/tsn_top)
	$(call signoff_own,targets,tsn_bank-eco,LEVEL=tsn_bank ODB=$(BANK_ECO)/6_final.odb BANK_VIEWS= \
	  TARGETS_WORK=$(ECO_CHECKS)/tsn_bank)
	$(call signoff_own,targets,tsn_top-eco,LEVEL=tsn_top ODB=$(TOP_ECO)/6_final.odb \
	  BANK_VIEWS=$(BANK_ECO_VIEWS) TARGETS_WORK=$(ECO_CHECKS)/tsn_top)
	$(call signoff_own,ir-drop,tsn_top-eco,IR_BANK_ODB=$(BANK_ECO)/6_final.odb IR_BANK_SPEF=$(BANK_ECO)/6_final.spef \
	  IR_TOP_ODB=$(TOP_ECO)/6_final.odb IR_TOP_SPEF=$(TOP_ECO)/6_final.spef IR_VIEWS=$(BANK_ECO_VIEWS) \
	  IR_WORK=$(ECO_CHECKS)/ir_drop)
	$(call signoff_own,flat-timing,tsn_top-eco,REVISION=eco FLAT=$(ECO_CHECKS)/flat \
	  FLAT_BANK_NETLIST=$(BANK_ECO)/6_final.v FLAT_BANK_SPEF=$(BANK_ECO)/6_final.spef \
	  FLAT_TOP_NETLIST=$(TOP_ECO)/6_final.v FLAT_TOP_SPEF=$(TOP_ECO)/6_final.spef)
	$(call signoff_own,boundary-clock,tsn_top-eco,REVISION=eco FLAT=$(ECO_CHECKS)/flat \
	  FLAT_BANK_NETLIST=$(BANK_ECO)/6_final.v FLAT_BANK_SPEF=$(BANK_ECO)/6_final.spef \
	  FLAT_TOP_NETLIST=$(TOP_ECO)/6_final.v FLAT_TOP_SPEF=$(TOP_ECO)/6_final.spef)
