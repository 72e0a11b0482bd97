# Hand-off views

HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_STAGE ?= 6_final
HANDOFF_REVISION ?= base
HANDOFF_THREADS ?= $(THREADS)
HANDOFF_OPENROAD = openroad -no_init -threads $(HANDOFF_THREADS) -exit
HANDOFF_RUN := flow/stage.sh
HANDOFF_CORNERS := slow fast typical
HANDOFF_MODES := func shift

# Take each level from its final database. The top is timed against the
# routed bank's views, so the bank's hand-off carries exactly those.
HANDOFF_NEEDS ?= gds-bank views-bank-routed gds-top
HANDOFF_LEVELS ?= tsn_bank tsn_top
HANDOFF_FROM_tsn_bank ?= $(BUILD)/tsn_bank
HANDOFF_FROM_tsn_top ?= $(BUILD)/tsn_top
HANDOFF_BANK_VIEWS ?= $(BUILD)/tsn_bank/views

# Read these parasitics in the view and SDC sessions, none before routing
HANDOFF_SPEF_tsn_bank ?= $(HANDOFF_FROM_tsn_bank)/$(HANDOFF_STAGE).spef
HANDOFF_SPEF_tsn_top ?= $(HANDOFF_FROM_tsn_top)/$(HANDOFF_STAGE).spef

# Take the bank's insertion delays, which exist once its clock tree is built
handoff_insertion = $(if $(filter 3_place,$(HANDOFF_STAGE)),, \
  $(foreach corner,$(HANDOFF_CORNERS),tsn_bank_insertion_$(corner).txt))

# List the hand-off files of one level: $(1) level
handoff_files = $(addprefix $(HANDOFF_DIR)/$(1)/, \
  $(1).gds $(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib) $(1).v $(1).spef \
  $(foreach mode,$(HANDOFF_MODES),$(1)_$(mode).sdc) \
  $(if $(filter tsn_bank,$(1)),$(handoff_insertion)) \
  $(if $(filter tsn_top,$(1)),pin_order.txt $(handoff_top_insertion) scan_chains.txt))

# Take the top's insertion delays, which exist once its clock tree is built
handoff_top_insertion = $(if $(filter 3_place,$(HANDOFF_STAGE)),, \
  $(foreach corner,$(HANDOFF_CORNERS),tsn_top_insertion_$(corner).txt))

# Write one mode's constraints as plain SDC. The project's SDC sources the
# sign-off helper for its port budgets, which an integrator does not have,
# so the budgets are resolved here against the final layout.
define handoff_sdc_tcl
# Constraints of one mode for integration

source flow/platform.tcl
set level $$::env(LEVEL)

# Load the slow corner, which sets the port budgets' reference registers
read_lef $$tech_lef
foreach lef [concat $$cell_lefs $$macro_lefs] {
  read_lef $$lef
}
foreach lib [concat $$cell_libs(slow) $$macro_libs] {
  read_liberty $$lib
}
if {$$::env(BANK_VIEWS) ne ""} {
  read_lef $$::env(BANK_VIEWS)/tsn_bank.lef
  read_liberty $$::env(BANK_VIEWS)/tsn_bank_slow.lib
}
read_db $$::env(OUT_DIR)/$$::env(STAGE).odb

# Read the parasitics ahead of the constraints, so that each port budget
# refers to the register nearest the extracted mean clock arrival
if {$$::env(SPEF) ne ""} {
  read_spef $$::env(SPEF)
}
set ::clock_tree_built [expr {$$::env(STAGE) ne "3_place"}]
set MODE $$::env(MODE)
read_sdc constraints/$$level.sdc

# Write the constraints as read
write_sdc -no_timestamp $$::env(SDC_FILE)
puts "sdc: $$level $$MODE written to $$::env(SDC_FILE)"
endef

# Write the manifest: the folder, then its files
define handoff_manifest_sh
# Hand-off manifest

folder=$$1
shift
{
  echo "Hingham-TSN hand-off, $$REVISION revision"
  echo "Checkout $$CHECKOUT, databases of stage $$STAGE"
  echo
  echo "Each level has a folder with its layout (GDS), abstract (LEF), timing models"
  echo "at the slow, fast and typical corners (Liberty), netlist, extracted parasitics"
  echo "(SPEF) and one SDC for each mode (func, shift). Times are in ps and"
  echo "capacitances in fF, as in the ASAP7 Liberty. Each SDC names the register that"
  echo "sets its port budgets, so it goes with the netlist beside it. The bank's views"
  echo "are those that the top was judged with, and tsn_bank_insertion_CORNER.txt"
  echo "gives the bank's clock insertion delay in ps, which the top's tree allows for."
  echo "The top's pin_order.txt lists its north-edge pins from west to east, each with"
  echo "its layer and x position in um. tsn_top_insertion_CORNER.txt gives the top's own"
  echo "insertion delay in ps: for core_clk at the segment and release pin registers and"
  echo "for reg_clk at the register port's pin registers, the count of registers and"
  echo "their mean, earliest and latest clock arrival. scan_chains.txt lists each scan"
  echo "chain's flops in shift order from scan_in, traced on the final netlists, because"
  echo "the top's chains are stitched again after its clock tree; bank flops appear under"
  echo "their instance. Timing rests on SRAM models with a typical view only, so its"
  echo "figures are estimates."
  echo
  printf '%-40s %10s  %s\n' File Bytes SHA-256
  for file in "$$@"; do
    size=$$(stat -c %s "$$file")
    sum=$$(sha256sum < "$$file" | cut -d' ' -f1)
    printf '%-40s %10s  %s\n' "$${file#$$folder/}" "$$size" "$$sum"
  done
} > "$$folder/MANIFEST.txt"
endef

# Copy one file into the hand-off: $(1) source, $(2) level, $(3) name
define handoff_copy
	$(HANDOFF_RUN) -s $(HANDOFF_WORK)/$(2)/$(3).hash -o $(HANDOFF_DIR)/$(2)/$(3) -i $(1) -- \
	  cp $(1) $(HANDOFF_DIR)/$(2)/$(3)
endef

# Copy the layout, netlist and parasitics, and write one SDC a mode: $(1) level
define handoff_level
	$(call handoff_copy,$(HANDOFF_FROM_$(1))/$(HANDOFF_STAGE).gds,$(1),$(1).gds)
	$(call handoff_copy,$(HANDOFF_FROM_$(1))/$(HANDOFF_STAGE).v,$(1),$(1).v)
	$(call handoff_copy,$(HANDOFF_FROM_$(1))/$(HANDOFF_STAGE).spef,$(1),$(1).spef)
	$(foreach mode,$(HANDOFF_MODES), \
	  $(HANDOFF_RUN) -s $(HANDOFF_WORK)/$(1)/$(1)_$(mode).sdc.hash -o $(HANDOFF_DIR)/$(1)/$(1)_$(mode).sdc \
	    -l $(HANDOFF_WORK)/$(1)/$(1)_$(mode).sdc.log \
	    -i $(HANDOFF_FROM_$(1))/$(HANDOFF_STAGE).odb $(HANDOFF_SPEF_$(1)) $(HANDOFF_WORK)/write_sdc.tcl \
	      constraints/$(1).sdc /opt/signoff/sdc.tcl flow/platform.tcl \
	      $(if $(filter tsn_top,$(1)),$(HANDOFF_BANK_VIEWS)/tsn_bank.lef $(HANDOFF_BANK_VIEWS)/tsn_bank_slow.lib) -- \
	    env LEVEL=$(1) OUT_DIR=$(HANDOFF_FROM_$(1)) STAGE=$(HANDOFF_STAGE) MODE=$(mode) REVISION=$(HANDOFF_REVISION) \
	      SPEF=$(HANDOFF_SPEF_$(1)) BANK_VIEWS=$(if $(filter tsn_top,$(1)),$(HANDOFF_BANK_VIEWS)) \
	      SDC_FILE=$(HANDOFF_DIR)/$(1)/$(1)_$(mode).sdc \
	      $(HANDOFF_OPENROAD) $(HANDOFF_WORK)/write_sdc.tcl &&) true
	@grep -h '^sdc: ' $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/$(1)/$(1)_$(mode).sdc.log)
endef

.PHONY: handoff handoff-scripts handoff-tsn_bank handoff-tsn_top

# Write the session and manifest scripts, which the stages take as inputs
handoff-scripts:
	@mkdir -p $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_LEVELS))
	$(shell mkdir -p $(HANDOFF_WORK))$(file >$(HANDOFF_WORK)/write_sdc.tcl,$(handoff_sdc_tcl))
	$(file >$(HANDOFF_WORK)/manifest.sh,$(handoff_manifest_sh))

# Copy the routed bank's views and insertion delays
handoff-tsn_bank: $(HANDOFF_NEEDS) handoff-scripts
	$(call handoff_copy,$(HANDOFF_BANK_VIEWS)/tsn_bank.lef,tsn_bank,tsn_bank.lef)
	$(foreach name,$(foreach corner,$(HANDOFF_CORNERS),tsn_bank_$(corner).lib) $(handoff_insertion), \
	  $(call handoff_copy,$(HANDOFF_BANK_VIEWS)/$(name),tsn_bank,$(name)) &&) true
	$(call handoff_level,tsn_bank)

# Write the top's views from its final database, one corner a session, with
# the routed bank's views under its four instances
handoff-tsn_top: $(HANDOFF_NEEDS) handoff-scripts
	$(foreach corner,$(HANDOFF_CORNERS), \
	  $(HANDOFF_RUN) -s $(HANDOFF_WORK)/tsn_top/views_$(corner).hash \
	    -o $(HANDOFF_DIR)/tsn_top/tsn_top_$(corner).lib $(if $(filter slow,$(corner)),-o $(HANDOFF_DIR)/tsn_top/tsn_top.lef) \
	    $(if $(handoff_top_insertion),-o $(HANDOFF_DIR)/tsn_top/tsn_top_insertion_$(corner).txt) \
	    -l $(HANDOFF_WORK)/tsn_top/views_$(corner).log \
	    -i $(HANDOFF_FROM_tsn_top)/$(HANDOFF_STAGE).odb $(HANDOFF_SPEF_tsn_top) flow/views.tcl \
	      constraints/tsn_top.sdc /opt/signoff/sdc.tcl flow/platform.tcl \
	      $(HANDOFF_BANK_VIEWS)/tsn_bank.lef $(HANDOFF_BANK_VIEWS)/tsn_bank_$(corner).lib -- \
	    env LEVEL=tsn_top OUT_DIR=$(HANDOFF_FROM_tsn_top) VIEWS_DIR=$(HANDOFF_DIR)/tsn_top \
	      STAGE=$(HANDOFF_STAGE) REVISION=$(HANDOFF_REVISION) CORNER=$(corner) SPEF=$(HANDOFF_SPEF_tsn_top) \
	      BANK_VIEWS=$(HANDOFF_BANK_VIEWS) $(HANDOFF_OPENROAD) flow/views.tcl &&) true
	$(call handoff_copy,$(HANDOFF_FROM_tsn_top)/pin_order.txt,tsn_top,pin_order.txt)
	$(HANDOFF_RUN) -s $(HANDOFF_WORK)/tsn_top/scan_chains.hash -o $(HANDOFF_DIR)/tsn_top/scan_chains.txt \
	  -l $(HANDOFF_WORK)/tsn_top/scan_chains.log \
	  -i $(HANDOFF_FROM_tsn_top)/$(HANDOFF_STAGE).v $(HANDOFF_FROM_tsn_bank)/$(HANDOFF_STAGE).v \
	    tests/scan/run.sh tests/scan/scan_prep.py -- \
	  bash -c 'SCAN_TRACE_ONLY=1 tests/scan/run.sh tsn_top $(HANDOFF_WORK)/scan \
	    $(HANDOFF_FROM_tsn_top)/$(HANDOFF_STAGE).v $(HANDOFF_FROM_tsn_bank)/$(HANDOFF_STAGE).v && \
	    cp $(HANDOFF_WORK)/scan/members.txt $(HANDOFF_DIR)/tsn_top/scan_chains.txt'
	$(call handoff_level,tsn_top)

# List every file with its size and checksum
handoff: $(addprefix handoff-,$(HANDOFF_LEVELS))
	$(HANDOFF_RUN) -s $(HANDOFF_WORK)/MANIFEST.hash -o $(HANDOFF_DIR)/MANIFEST.txt \
	  -i $(HANDOFF_WORK)/manifest.sh $(foreach level,$(HANDOFF_LEVELS),$(call handoff_files,$(level))) -- \
	  env CHECKOUT=$$(git rev-parse --short HEAD) STAGE=$(HANDOFF_STAGE) REVISION=$(HANDOFF_REVISION) \
	  bash $(HANDOFF_WORK)/manifest.sh $(HANDOFF_DIR) \
	    $(foreach level,$(HANDOFF_LEVELS),$(call handoff_files,$(level)))
	@cat $(HANDOFF_DIR)/MANIFEST.txt
