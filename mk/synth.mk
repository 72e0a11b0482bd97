# Synthesis

SYNTH_RTL_BANK := rtl/pkg/tsn_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/bank/*.sv))
SYNTH_RTL_TOP := $(SYNTH_RTL_BANK) $(sort $(wildcard rtl/top/*.sv))

.PHONY: synth synth-bank synth-top

synth: synth-bank synth-top

# Synthesize one level and report its cells and timing: $(1) level, $(2) RTL files
define synth_level
	@mkdir -p $(BUILD)/$(1)
	flow/stage.sh -s $(BUILD)/$(1)/1_synth.hash -o $(BUILD)/$(1)/1_synth.v -l $(BUILD)/$(1)/1_synth.log \
	  -i $(2) flow/synth.tcl flow/platform.tcl -- \
	  env LEVEL=$(1) OUT_DIR=$(BUILD)/$(1) THREADS=$(THREADS) RTL_FILES="$(2)" yosys -c flow/synth.tcl
	flow/stage.sh -s $(BUILD)/$(1)/1_synth_report.hash -o $(BUILD)/$(1)/1_synth_timing.rpt \
	  -l $(BUILD)/$(1)/1_synth_report.log \
	  -i $(BUILD)/$(1)/1_synth.v flow/synth_report.tcl flow/platform.tcl constraints/$(1).sdc -- \
	  env LEVEL=$(1) OUT_DIR=$(BUILD)/$(1) sta -no_init -exit -threads $(THREADS) flow/synth_report.tcl
	@cat $(BUILD)/$(1)/1_synth_cells.rpt
endef

synth-bank:
	$(call synth_level,tsn_bank,$(SYNTH_RTL_BANK))

synth-top:
	$(call synth_level,tsn_top,$(SYNTH_RTL_TOP))
