# Hand-off views

HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_THREADS ?= $(THREADS)
HANDOFF_OPENROAD = openroad -no_init -threads $(HANDOFF_THREADS) -exit
HANDOFF_CORNERS := slow fast typical
HANDOFF_MODES := func shift
HANDOFF_REVISIONS := base eco

# Take each level of a revision from its final database. Each top is timed
# against its bank's final views, so the bank's hand-off carries exactly
# those. The ECO moves no pin, so both revisions carry the pin order that
# the base top's floorplan wrote.
HANDOFF_FROM_base_tsn_bank = $(BANK)
HANDOFF_FROM_base_tsn_top = $(TOP)
HANDOFF_VIEWS_base = $(BANK_VIEWS_DIR)
HANDOFF_FROM_eco_tsn_bank = $(BANK_ECO)
HANDOFF_FROM_eco_tsn_top = $(TOP_ECO)
HANDOFF_VIEWS_eco = $(BANK_ECO_VIEWS)
HANDOFF_PIN_ORDER = $(TOP)/pin_order.txt

# Name the run of each revision in its manifest (HANDOFF_RUN_eco=NAME)
HANDOFF_RUN_base ?=
HANDOFF_RUN_eco ?=

# List the hand-off files of one level: $(1) revision, $(2) level
handoff_files = $(addprefix $(HANDOFF_DIR)/$(1)/$(2)/, \
  $(2).gds $(2).lef $(foreach corner,$(HANDOFF_CORNERS),$(2)_$(corner).lib) $(2).v $(2).spef \
  $(foreach mode,$(HANDOFF_MODES),$(2)_$(mode).sdc) \
  $(foreach corner,$(HANDOFF_CORNERS),$(2)_insertion_$(corner).txt) \
  $(if $(filter tsn_top,$(2)),pin_order.txt scan_chains.txt))

# Pair each hand-off file of a revision with every database or view that it
# comes from, as FILE=SOURCE: $(1) revision
handoff_sources = \
  $(foreach level,tsn_bank tsn_top, \
    $(foreach kind,gds v spef,$(level)/$(level).$(kind)=$(HANDOFF_FROM_$(1)_$(level))/6_final.$(kind)) \
    $(foreach mode,$(HANDOFF_MODES),$(level)/$(level)_$(mode).sdc=$(HANDOFF_FROM_$(1)_$(level))/6_final.odb)) \
  tsn_bank/tsn_bank.lef=$(HANDOFF_VIEWS_$(1))/tsn_bank.lef \
  tsn_top/tsn_top.lef=$(HANDOFF_FROM_$(1)_tsn_top)/6_final.odb \
  tsn_top/tsn_top.lef=$(HANDOFF_VIEWS_$(1))/tsn_bank.lef \
  $(foreach corner,$(HANDOFF_CORNERS), \
    $(foreach name,tsn_bank_$(corner).lib tsn_bank_insertion_$(corner).txt, \
      tsn_bank/$(name)=$(HANDOFF_VIEWS_$(1))/$(name)) \
    $(foreach name,tsn_top_$(corner).lib tsn_top_insertion_$(corner).txt, \
      tsn_top/$(name)=$(HANDOFF_FROM_$(1)_tsn_top)/6_final.odb \
      tsn_top/$(name)=$(HANDOFF_VIEWS_$(1))/tsn_bank_$(corner).lib)) \
  $(foreach mode,$(HANDOFF_MODES),tsn_top/tsn_top_$(mode).sdc=$(HANDOFF_VIEWS_$(1))/tsn_bank_slow.lib) \
  tsn_top/pin_order.txt=$(HANDOFF_PIN_ORDER) \
  tsn_top/scan_chains.txt=$(HANDOFF_FROM_$(1)_tsn_top)/6_final.v \
  tsn_top/scan_chains.txt=$(HANDOFF_FROM_$(1)_tsn_bank)/6_final.v

# Find the hash file of the stage that wrote a source: the final stage, the
# view session of its corner (the abstract comes with the slow one) or the
# top's floorplan
handoff_stamp = $(dir $(1))$(strip \
  $(if $(filter 6_final.%,$(notdir $(1))),6_final, \
  $(if $(filter pin_order.txt,$(notdir $(1))),2_1_floorplan, \
  $(if $(filter %.lef,$(1)),views_slow, \
  views_$(lastword $(subst _, ,$(basename $(notdir $(1))))))))).hash

# Add the stage's hash file to each pair: $(1) revision
handoff_records = $(foreach pair,$(sort $(call handoff_sources,$(1))), \
  $(pair)=$(call handoff_stamp,$(lastword $(subst =, ,$(pair)))))
handoff_stamps = $(sort $(foreach record,$(call handoff_records,$(1)),$(lastword $(subst =, ,$(record)))))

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
read_db $$::env(OUT_DIR)/6_final.odb

# Read the parasitics ahead of the constraints, so that each port budget
# refers to the register nearest the extracted mean clock arrival
read_spef $$::env(OUT_DIR)/6_final.spef
set ::clock_tree_built 1
set MODE $$::env(MODE)
read_sdc constraints/$$level.sdc

# Write the constraints as read
write_sdc -no_timestamp $$::env(SDC_FILE)
puts "sdc: $$::env(REVISION) $$level $$MODE written to $$::env(SDC_FILE)"
endef

# Write the manifest: the folder, its files, then each file's sources with
# the hash files of their stages as FILE=SOURCE=HASH_FILE
define handoff_manifest_sh
# Hand-off manifest

set -euo pipefail
folder=$$1
shift
files=()
while [[ $$1 != -- ]]; do
  files+=("$$1")
  shift
done
shift

# Check every file, source and stage hash before writing
status=0
for file in "$${files[@]}"; do
  [[ -f $$file ]] || { echo "manifest: missing file $$file" >&2; status=1; }
done
for record in "$$@"; do
  IFS== read -r file source stamp <<< "$$record"
  [[ -f $$folder/$$file ]] || { echo "manifest: missing file $$folder/$$file" >&2; status=1; }
  [[ -f $$source ]] || { echo "manifest: missing source $$source of $$file" >&2; status=1; }
  if ! grep -qx '[0-9a-f]\{64\}' "$$stamp" 2>/dev/null; then
    echo "manifest: no stage hash in $$stamp for $$source" >&2
    status=1
  fi
done
((status == 0)) || exit 1

{
  echo "Hingham-TSN hand-off, $$REVISION revision"
  if [[ -n $$RUN ]]; then
    echo "Run $$RUN"
  else
    echo "No run name was given for this revision."
  fi
  echo "Checkout $$CHECKOUT, databases of stage 6_final"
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
  if [[ $$REVISION == eco ]]; then
    echo "The SDC of this revision set 10 ps of hold uncertainty and a maximum"
    echo "transition of 110 ps. The ECO moves no pin, so pin_order.txt is the base's."
  fi
  echo
  printf '%-40s %10s  %s\n' File Bytes SHA-256
  for file in "$${files[@]}"; do
    size=$$(stat -c %s "$$file")
    sum=$$(sha256sum < "$$file" | cut -d' ' -f1)
    printf '%-40s %10s  %s\n' "$${file#$$folder/}" "$$size" "$$sum"
  done
  echo
  echo "Each file comes from the databases and views below. The stage hash is that"
  echo "of the flow stage that wrote the source, over its command and the content of"
  echo "its inputs."
  echo
  printf '%-40s %-56s %-14s %s\n' File Source Stage 'Stage hash'
  for record in "$$@"; do
    IFS== read -r file source stamp <<< "$$record"
    printf '%-40s %-56s %-14s %s\n' "$$file" "$$source" "$$(basename "$$stamp" .hash)" "$$(cat "$$stamp")"
  done
} > "$$folder/MANIFEST.txt"
endef

# Copy one file into the hand-off: $(1) revision, $(2) source, $(3) level, $(4) name
define handoff_copy
	$(STAGE) -s $(HANDOFF_WORK)/$(1)/$(3)/$(4).hash -o $(HANDOFF_DIR)/$(1)/$(3)/$(4) -i $(2) -- \
	  cp $(2) $(HANDOFF_DIR)/$(1)/$(3)/$(4)
endef

# Copy the layout, netlist and parasitics, and write one SDC a mode:
# $(1) revision, $(2) level
define handoff_level
	$(foreach kind,gds v spef, \
	  $(call handoff_copy,$(1),$(HANDOFF_FROM_$(1)_$(2))/6_final.$(kind),$(2),$(2).$(kind)) &&) true
	$(foreach mode,$(HANDOFF_MODES), \
	  $(STAGE) -s $(HANDOFF_WORK)/$(1)/$(2)/$(2)_$(mode).sdc.hash -o $(HANDOFF_DIR)/$(1)/$(2)/$(2)_$(mode).sdc \
	    -l $(HANDOFF_WORK)/$(1)/$(2)/$(2)_$(mode).sdc.log \
	    -i $(HANDOFF_FROM_$(1)_$(2))/6_final.odb $(HANDOFF_FROM_$(1)_$(2))/6_final.spef $(HANDOFF_WORK)/write_sdc.tcl \
	      constraints/$(2).sdc /opt/signoff/sdc.tcl flow/platform.tcl \
	      $(if $(filter tsn_top,$(2)),$(HANDOFF_VIEWS_$(1))/tsn_bank.lef $(HANDOFF_VIEWS_$(1))/tsn_bank_slow.lib) -- \
	    env LEVEL=$(2) OUT_DIR=$(HANDOFF_FROM_$(1)_$(2)) MODE=$(mode) REVISION=$(1) \
	      BANK_VIEWS=$(if $(filter tsn_top,$(2)),$(HANDOFF_VIEWS_$(1))) \
	      SDC_FILE=$(HANDOFF_DIR)/$(1)/$(2)/$(2)_$(mode).sdc \
	      $(HANDOFF_OPENROAD) $(HANDOFF_WORK)/write_sdc.tcl &&) true
	@grep -h '^sdc: ' $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/$(1)/$(2)/$(2)_$(mode).sdc.log)
	@wc -l $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(1)/$(2)/$(2)_$(mode).sdc)
endef

# Copy the bank's final views and insertion delays: $(1) revision
define handoff_bank
	@mkdir -p $(HANDOFF_DIR)/$(1)/tsn_bank
	$(call handoff_copy,$(1),$(HANDOFF_VIEWS_$(1))/tsn_bank.lef,tsn_bank,tsn_bank.lef)
	$(foreach name,$(foreach corner,$(HANDOFF_CORNERS),tsn_bank_$(corner).lib tsn_bank_insertion_$(corner).txt), \
	  $(call handoff_copy,$(1),$(HANDOFF_VIEWS_$(1))/$(name),tsn_bank,$(name)) &&) true
	@grep -H . $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/tsn_bank/tsn_bank_insertion_$(corner).txt)
	$(call handoff_level,$(1),tsn_bank)
endef

# Write the top's views from its final database, one corner a session, with
# the bank's final views under its four instances, then its pin order and
# scan chains: $(1) revision
define handoff_top
	@mkdir -p $(HANDOFF_DIR)/$(1)/tsn_top
	$(foreach corner,$(HANDOFF_CORNERS), \
	  $(STAGE) -s $(HANDOFF_WORK)/$(1)/tsn_top/views_$(corner).hash \
	    -o $(HANDOFF_DIR)/$(1)/tsn_top/tsn_top_$(corner).lib \
	    $(if $(filter slow,$(corner)),-o $(HANDOFF_DIR)/$(1)/tsn_top/tsn_top.lef) \
	    -o $(HANDOFF_DIR)/$(1)/tsn_top/tsn_top_insertion_$(corner).txt \
	    -l $(HANDOFF_WORK)/$(1)/tsn_top/views_$(corner).log \
	    -i $(HANDOFF_FROM_$(1)_tsn_top)/6_final.odb $(HANDOFF_FROM_$(1)_tsn_top)/6_final.spef flow/views.tcl \
	      constraints/tsn_top.sdc /opt/signoff/sdc.tcl flow/platform.tcl \
	      $(HANDOFF_VIEWS_$(1))/tsn_bank.lef $(HANDOFF_VIEWS_$(1))/tsn_bank_$(corner).lib -- \
	    env LEVEL=tsn_top OUT_DIR=$(HANDOFF_FROM_$(1)_tsn_top) VIEWS_DIR=$(HANDOFF_DIR)/$(1)/tsn_top \
	      STAGE=6_final REVISION=$(1) CORNER=$(corner) SPEF=$(HANDOFF_FROM_$(1)_tsn_top)/6_final.spef \
	      BANK_VIEWS=$(HANDOFF_VIEWS_$(1)) $(HANDOFF_OPENROAD) flow/views.tcl &&) true
	@grep -h '^views: ' $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/$(1)/tsn_top/views_$(corner).log)
	$(call handoff_copy,$(1),$(HANDOFF_PIN_ORDER),tsn_top,pin_order.txt)
	$(STAGE) -s $(HANDOFF_WORK)/$(1)/tsn_top/scan_chains.hash -o $(HANDOFF_DIR)/$(1)/tsn_top/scan_chains.txt \
	  -l $(HANDOFF_WORK)/$(1)/tsn_top/scan_chains.log \
	  -i $(HANDOFF_FROM_$(1)_tsn_top)/6_final.v $(HANDOFF_FROM_$(1)_tsn_bank)/6_final.v \
	    tests/scan/run.sh tests/scan/scan_prep.py -- \
	  bash -c 'SCAN_TRACE_ONLY=1 tests/scan/run.sh tsn_top $(HANDOFF_WORK)/$(1)/scan \
	    $(HANDOFF_FROM_$(1)_tsn_top)/6_final.v $(HANDOFF_FROM_$(1)_tsn_bank)/6_final.v && \
	    cp $(HANDOFF_WORK)/$(1)/scan/members.txt $(HANDOFF_DIR)/$(1)/tsn_top/scan_chains.txt'
	$(call handoff_level,$(1),tsn_top)
endef

# List every file with its size, checksum, sources and their stage hashes:
# $(1) revision
define handoff_manifest
	$(STAGE) -s $(HANDOFF_WORK)/$(1)/MANIFEST.hash -o $(HANDOFF_DIR)/$(1)/MANIFEST.txt \
	  -i $(HANDOFF_WORK)/manifest.sh $(call handoff_files,$(1),tsn_bank) $(call handoff_files,$(1),tsn_top) \
	    $(call handoff_stamps,$(1)) -- \
	  env CHECKOUT=$$(git rev-parse --short HEAD) REVISION=$(1) RUN='$(HANDOFF_RUN_$(1))' \
	  bash $(HANDOFF_WORK)/manifest.sh $(HANDOFF_DIR)/$(1) \
	    $(call handoff_files,$(1),tsn_bank) $(call handoff_files,$(1),tsn_top) -- $(call handoff_records,$(1))
	@cat $(HANDOFF_DIR)/$(1)/MANIFEST.txt
endef

.PHONY: handoff handoff-scripts $(foreach revision,$(HANDOFF_REVISIONS),handoff-$(revision) \
  handoff-$(revision)-tsn_bank handoff-$(revision)-tsn_top)

# Write the session and manifest scripts, which the stages take as inputs
handoff-scripts:
	$(shell mkdir -p $(HANDOFF_WORK))$(file >$(HANDOFF_WORK)/write_sdc.tcl,$(handoff_sdc_tcl))
	$(file >$(HANDOFF_WORK)/manifest.sh,$(handoff_manifest_sh))

# The base revision, the engineering sample
handoff-base-tsn_bank: gds-bank views-bank-routed handoff-scripts
	$(call handoff_bank,base)

handoff-base-tsn_top: gds-top views-bank-routed handoff-scripts
	$(call handoff_top,base)

handoff-base: handoff-base-tsn_bank handoff-base-tsn_top
	$(call handoff_manifest,base)

# The ECO revision, the production stepping
handoff-eco-tsn_bank: eco-bank views-bank-eco handoff-scripts
	$(call handoff_bank,eco)

handoff-eco-tsn_top: eco-top views-bank-eco handoff-scripts
	$(call handoff_top,eco)

handoff-eco: handoff-eco-tsn_bank handoff-eco-tsn_top
	$(call handoff_manifest,eco)

handoff: handoff-base handoff-eco
