# Floorplan, power grid and placement

PNR_THREADS ?= 6
OPENROAD := openroad -no_init -threads $(PNR_THREADS) -exit
# The placement stage saves its picture, which needs the GUI, drawn offscreen
OPENROAD_PICTURE := env QT_QPA_PLATFORM=offscreen openroad -no_init -gui -threads $(PNR_THREADS) -exit
STAGE := flow/stage.sh
BANK := $(BUILD)/tsn_bank
TOP := $(BUILD)/tsn_top

# Bank settings, by stage. A pin channel takes the 270 pins of two SRAM edges
# and their hold buffers. The core of 172.80 um by 557 rows gives 53% on the
# routed bank, whose cells, taps and macros came to 13,764 um2 (run E6). The
# placed bank reads about 50% (49.4% after global placement alone), which the
# placement check holds within three points; the routed 53% is held by make
# targets. A clock gate feeds at most CLONE_GROUP registers after placement.
BANK_FLOORPLAN := CORE_WIDTH=172.800 CORE_ROWS=557 CORE_MARGIN=1.08 MACRO_HALO=2.16 PIN_CHANNEL=10.8
BANK_PLACE := PLACE_DENSITY=0.62 SCAN_CHAINS="core_clk 4" GLOBAL_ROUTE=1 CLONE_GROUP=40
BANK_CHECK := UTILIZATION=50 UTIL_TOLERANCE=3 MACRO_HALO=2.16 PIN_LAYERS="M3 M5" \
  SCAN_CHAIN_COUNT=4 BLOCK_CHAIN_COUNT=0

# Top settings, by stage. The staging channel holds the release registers
# between the two staging macros. The top has no utilization target. The M7
# strap pitch is shared by the grid and the bank row, which steps by whole
# pitches. The top is laid out on the routed bank's abstract and slow
# timing view, the abstract that the bank's GDS is judged against. A clock
# gate feeds at most CLONE_GROUP registers after placement.
TOP_M7_PITCH := 10.8
TOP_BANK_LEF := $(BANK)/views_route/tsn_bank.lef
TOP_BANK_LIB := $(BANK)/views_route/tsn_bank_slow.lib
TOP_VIEWS := EXTRA_LEFS=$(TOP_BANK_LEF) EXTRA_LIBS=$(TOP_BANK_LIB)
TOP_FLOORPLAN := CORE_MARGIN=1.08 MACRO_HALO=2.16 BANK_CHANNEL=8.0 M7_STRAP_PITCH=$(TOP_M7_PITCH) SPINE_HEIGHT=85 \
  POLICY_GAP=10.8 STAGING_CHANNEL=21.6
TOP_PLACE := PLACE_DENSITY=0.62 SCAN_CHAINS="core_clk 3 reg_clk 1" GLOBAL_ROUTE=1 CLONE_GROUP=40
TOP_CHECK := UTILIZATION= UTIL_TOLERANCE= MACRO_HALO=2.16 PIN_LAYERS="M5 M7" \
  SCAN_CHAIN_COUNT=4 BLOCK_CHAIN_COUNT=16

PNR_COMMON := flow/platform.tcl flow/scan.tcl flow/clock_nets.tcl flow/pins.tcl

.PHONY: floorplan-bank place-bank place-bank-ci views-bank floorplan-top place-top
.PHONY: check-floorplan check-floorplan-bank check-floorplan-top check-floorplan-damaged check-floorplan-ci

floorplan-bank: synth-bank
	$(STAGE) -s $(BANK)/2_1_floorplan.hash -o $(BANK)/2_1_floorplan.odb -l $(BANK)/2_1_floorplan.log \
	  -i $(BANK)/1_synth.v flow/floorplan_bank.tcl $(PNR_COMMON) -- \
	  env LEVEL=tsn_bank OUT_DIR=$(BANK) NETLIST=$(BANK)/1_synth.v $(BANK_FLOORPLAN) \
	  $(OPENROAD) flow/floorplan_bank.tcl
	$(STAGE) -s $(BANK)/2_2_pdn.hash -o $(BANK)/2_2_pdn.odb -l $(BANK)/2_2_pdn.log \
	  -i $(BANK)/2_1_floorplan.odb flow/pdn_bank.tcl flow/platform.tcl -- \
	  env OUT_DIR=$(BANK) $(OPENROAD) flow/pdn_bank.tcl

place-bank: floorplan-bank
	$(STAGE) -s $(BANK)/3_place.hash -o $(BANK)/3_place.odb -l $(BANK)/3_place.log \
	  -i $(BANK)/2_2_pdn.odb flow/place.tcl flow/place_gates.tcl flow/clone_gates.tcl flow/mirror.tcl \
	    constraints/tsn_bank.sdc $(PNR_COMMON) -- \
	  env LEVEL=tsn_bank OUT_DIR=$(BANK) EXTRA_LEFS= EXTRA_LIBS= $(BANK_PLACE) \
	  $(OPENROAD_PICTURE) flow/place_gates.tcl
	@cat $(BANK)/reports/3_place_summary.txt

# The bank through global placement alone, legalized, for quick checks
place-bank-ci: floorplan-bank
	$(STAGE) -s $(BANK)/3_gpl.hash -o $(BANK)/3_gpl.odb -l $(BANK)/3_gpl.log \
	  -i $(BANK)/2_2_pdn.odb flow/place.tcl constraints/tsn_bank.sdc $(PNR_COMMON) -- \
	  env LEVEL=tsn_bank OUT_DIR=$(BANK) EXTRA_LEFS= EXTRA_LIBS= PLACE_STOP=global $(BANK_PLACE) \
	  $(OPENROAD) flow/place.tcl

# One corner a session; the abstract comes with the slow one. These views of
# the placed bank serve the top's early checks; the top's layout uses the
# routed bank's views.
views-bank: place-bank
	$(foreach corner,slow fast typical, \
	  $(STAGE) -s $(BANK)/views_$(corner).hash -o $(BANK)/tsn_bank_$(corner).lib \
	    -l $(BANK)/views_$(corner).log \
	    -i $(BANK)/3_place.odb flow/views.tcl constraints/tsn_bank.sdc flow/platform.tcl -- \
	    env LEVEL=tsn_bank OUT_DIR=$(BANK) VIEWS_DIR=$(BANK) STAGE=3_place CORNER=$(corner) \
	    $(OPENROAD) flow/views.tcl &&) true

floorplan-top: synth-top views-bank-route
	$(STAGE) -s $(TOP)/2_1_floorplan.hash -o $(TOP)/2_1_floorplan.odb -l $(TOP)/2_1_floorplan.log \
	  -i $(TOP)/1_synth.v $(TOP_BANK_LEF) $(TOP_BANK_LIB) flow/floorplan_top.tcl $(PNR_COMMON) -- \
	  env LEVEL=tsn_top OUT_DIR=$(TOP) NETLIST=$(TOP)/1_synth.v $(TOP_VIEWS) $(TOP_FLOORPLAN) \
	  $(OPENROAD) flow/floorplan_top.tcl
	$(STAGE) -s $(TOP)/2_2_pdn.hash -o $(TOP)/2_2_pdn.odb -l $(TOP)/2_2_pdn.log \
	  -i $(TOP)/2_1_floorplan.odb $(TOP_BANK_LEF) flow/pdn_top.tcl flow/platform.tcl -- \
	  env OUT_DIR=$(TOP) $(TOP_VIEWS) M7_STRAP_PITCH=$(TOP_M7_PITCH) $(OPENROAD) flow/pdn_top.tcl

place-top: floorplan-top
	$(STAGE) -s $(TOP)/3_place.hash -o $(TOP)/3_place.odb -l $(TOP)/3_place.log \
	  -i $(TOP)/2_2_pdn.odb $(TOP_BANK_LEF) $(TOP_BANK_LIB) flow/place.tcl flow/place_gates.tcl \
	    flow/clone_gates.tcl flow/mirror.tcl constraints/tsn_top.sdc $(PNR_COMMON) -- \
	  env LEVEL=tsn_top OUT_DIR=$(TOP) $(TOP_VIEWS) $(TOP_PLACE) $(OPENROAD_PICTURE) flow/place_gates.tcl
	@cat $(TOP)/reports/3_place_summary.txt

# Hold the placed levels to the floorplan and scan targets
check-floorplan: check-floorplan-bank check-floorplan-damaged

check-floorplan-bank: place-bank
	env LEVEL=tsn_bank ODB=$(BANK)/3_place.odb EXTRA_LEFS= $(BANK_CHECK) $(OPENROAD) flow/check_floorplan.tcl

check-floorplan-top: place-top
	env LEVEL=tsn_top ODB=$(TOP)/3_place.odb $(TOP_VIEWS) $(TOP_CHECK) $(OPENROAD) flow/check_floorplan.tcl

# The same on the globally placed bank, as CI runs it
check-floorplan-ci: place-bank-ci
	env LEVEL=tsn_bank ODB=$(BANK)/3_gpl.odb EXTRA_LEFS= $(BANK_CHECK) $(OPENROAD) flow/check_floorplan.tcl
	$(MAKE) --no-print-directory damaged-check DAMAGE_SOURCE=$(BANK)/3_gpl.odb

check-floorplan-damaged: place-bank
	$(MAKE) --no-print-directory damaged-check DAMAGE_SOURCE=$(BANK)/3_place.odb

# Damage a copy of a placed bank, one pin to the south edge and one macro
# turned a quarter, and expect the check to fail on it
DAMAGE_SOURCE ?= $(BANK)/3_place.odb
DAMAGE_DIR := $(BUILD)/check_floorplan
.PHONY: damaged-check
damaged-check:
	@mkdir -p $(DAMAGE_DIR)
	printf '%s\n' \
	  'source flow/platform.tcl' \
	  'read_lef $$tech_lef' \
	  'foreach lef [concat $$cell_lefs $$macro_lefs] { read_lef $$lef }' \
	  'read_db $(DAMAGE_SOURCE)' \
	  'set block [ord::get_db_block]' \
	  'place_pin -pin_name in_valid -layer M5 -location {20.0 0.0} -pin_size {0.024 0.216} -force_to_die_boundary' \
	  'set macro [lindex [lsearch -all -inline -not [lmap i [$$block getInsts] {expr {[[$$i getMaster] isBlock] ? $$i : ""}}] {}] 0]' \
	  '$$macro setPlacementStatus PLACED' \
	  '$$macro setOrient R90' \
	  'write_db $(DAMAGE_DIR)/damaged_bank.odb' \
	  > $(DAMAGE_DIR)/damage.tcl
	$(OPENROAD) $(DAMAGE_DIR)/damage.tcl > $(DAMAGE_DIR)/damage.log 2>&1
	if env LEVEL=tsn_bank ODB=$(DAMAGE_DIR)/damaged_bank.odb EXTRA_LEFS= $(BANK_CHECK) \
	    $(OPENROAD) flow/check_floorplan.tcl; then \
	  echo "check_floorplan: the damaged bank passed, so the check is broken"; exit 1; \
	else \
	  echo "check_floorplan: the damaged bank failed as it must"; \
	fi

# Supply points of both levels' IR-drop runs, from the top's grid. The lists
# in signoff/ must equal the ones written here; supply-points-update renews them.
.PHONY: supply-points supply-points-update
supply-points: floorplan-top
	env ODB=$(TOP)/2_2_pdn.odb BANK_LEF=$(TOP_BANK_LEF) BANK_OUT=$(TOP)/tsn_bank.power.toml \
	  TOP_OUT=$(TOP)/tsn_top.power.toml $(OPENROAD) flow/supply_points.tcl > $(TOP)/supply_points.log 2>&1
	@grep '^supply_points: ' $(TOP)/supply_points.log
	diff -u signoff/tsn_bank.power.toml $(TOP)/tsn_bank.power.toml
	diff -u signoff/tsn_top.power.toml $(TOP)/tsn_top.power.toml

supply-points-update: floorplan-top
	env ODB=$(TOP)/2_2_pdn.odb BANK_LEF=$(TOP_BANK_LEF) BANK_OUT=signoff/tsn_bank.power.toml \
	  TOP_OUT=signoff/tsn_top.power.toml $(OPENROAD) flow/supply_points.tcl > $(TOP)/supply_points.log 2>&1
	@grep '^supply_points: ' $(TOP)/supply_points.log
