# Clock tree, routing and GDS of both levels

# Routing results depend on the thread count, so it is fixed
BACKEND_THREADS := 8
BACKEND_OPENROAD = openroad -no_init -threads $(BACKEND_THREADS) -exit
BACKEND_COMMON = flow/platform.tcl flow/bank_views.tcl flow/clock_nets.tcl flow/guides.tcl
# The post-route repair mends hold to this margin over the constraints' uncertainty,
# and slew to this share under the limit. The bank's margin is 12: with 8,
# the repair's wires left 3.3 ps at FF as the flow extracts them and
# sign-off read -0.6 ps on two input-port paths (trial E2). The top's is 12
# too, because flat timing holds the bank ports to 10 ps of uncertainty
# where the base's constraints give 5, and a bank output's arc in its view
# still reads 3.6 ps later than flat timing at FF (run T18's worst path,
# with the bank's early derate in the top's constraints).
REPAIR_HOLD_MARGIN := 12
REPAIR_HOLD_MARGIN_BANK := 12
# The slew margin is 25%: at 15% the second route left 8 pins up to 6.5 ps
# over the limit (E6). Setup is repaired to 15 ps over the constraints.
REPAIR_SLEW_MARGIN := 25
REPAIR_SETUP_MARGIN := 15
# The top's long spine nets lost up to 60 ps when every signal net was routed
# again after its repair (run T16), so its setup margin is wider
REPAIR_SETUP_MARGIN_TOP := 40
BANK_VIEWS_DIR = $(BANK)/views
BANK_ROUTE_VIEWS_DIR = $(BANK)/views_route
BANK_BACKEND = LEVEL=tsn_bank OUT_DIR=$(BANK) TOP_LAYER=M6 BANK_VIEWS=
TOP_BACKEND = LEVEL=tsn_top OUT_DIR=$(TOP) TOP_LAYER=M7 BANK_VIEWS=$(BANK_ROUTE_VIEWS_DIR)
TOP_BANK_VIEWS = $(BANK_ROUTE_VIEWS_DIR)/tsn_bank.lef $(BANK_ROUTE_VIEWS_DIR)/tsn_bank_slow.lib \
  $(BANK_ROUTE_VIEWS_DIR)/tsn_bank_fast.lib $(BANK_ROUTE_VIEWS_DIR)/tsn_bank_insertion_slow.txt \
  $(BANK_ROUTE_VIEWS_DIR)/tsn_bank_insertion_fast.txt
# Inputs of the top's stages from its global route on: the bank's views and
# the incremental routes that keep untouched nets on their guides
TOP_ROUTE_INPUTS = $(TOP_BANK_VIEWS) flow/overflow.tcl

.PHONY: route-bank repair-bank gds-bank views-bank-route views-bank-routed
.PHONY: route-top repair-top rounds-top gds-top

# One session of a level's clock tree: level, its folder, its environment,
# extra inputs, its tree script followed by the scripts that only the tree
# sources, the stage it starts from, the stage it writes, and its step
define tree_stage
	$(STAGE) -s $(2)/$(7).hash -o $(2)/$(7).odb -l $(2)/$(7).log \
	  -i $(2)/$(6).odb $(5) constraints/$(1).sdc $(BACKEND_COMMON) $(4) -- \
	  env $(3) $(if $(8),CTS_STEP=$(8)) $(BACKEND_OPENROAD) $(firstword $(5))
	@grep '^cts: ' $(2)/$(7).log | grep -v 'hung on\|buffers added'
endef

# Global and detailed routing of one level: level, its folder, its
# environment, extra inputs of every stage, its own global-route script,
# if any, and the stage that the global route starts from, if not the tree
define route_stages
	$(STAGE) -s $(2)/5_1_grt.hash -o $(2)/5_1_grt.odb -l $(2)/5_1_grt.log \
	  -i $(2)/$(or $(6),4_cts).odb flow/route.tcl $(5) constraints/$(1).sdc $(BACKEND_COMMON) $(4) -- \
	  env $(3) ROUTE_STEP=global $(if $(6),GLOBAL_FROM=$(6)) $(BACKEND_OPENROAD) $(or $(5),flow/route.tcl)
	@grep '^grt: ' $(2)/5_1_grt.log
	$(STAGE) -s $(2)/5_route.hash -o $(2)/5_route.odb -l $(2)/5_route.log \
	  -i $(2)/5_1_grt.odb flow/route.tcl constraints/$(1).sdc $(BACKEND_COMMON) $(4) -- \
	  env $(3) ROUTE_STEP=detailed $(BACKEND_OPENROAD) flow/route.tcl
	@grep '^route: ' $(2)/5_route.log
endef

# The post-route repair on one level's routed database: level, its folder, its environment,
# extra inputs, the level's own repair scripts, run ahead of the common ones,
# its hold margin and, if not the common one, its setup margin
define repair_stage
	$(STAGE) -s $(2)/5_3_repair.hash -o $(2)/5_3_repair.odb -o $(2)/5_3_repair.spef -l $(2)/5_3_repair.log \
	  -i $(2)/5_route.odb $(2)/5_route.spef flow/repair.tcl constraints/$(1).sdc $(BACKEND_COMMON) $(4) $(5) -- \
	  env $(3) REPAIR_HOLD_MARGIN=$(6) REPAIR_SLEW_MARGIN=$(REPAIR_SLEW_MARGIN) REPAIR_SETUP_MARGIN=$(or $(7),$(REPAIR_SETUP_MARGIN)) REPAIR_SCRIPTS="$(5)" \
	  $(BACKEND_OPENROAD) flow/repair.tcl
	@grep '^repair: ' $(2)/5_3_repair.log
endef


# The bank's clock tree and routing
route-bank: place-bank
	$(call tree_stage,tsn_bank,$(BANK),$(BANK_BACKEND),,flow/cts.tcl flow/mirror.tcl,3_place,4_cts,)
	$(call route_stages,tsn_bank,$(BANK),$(BANK_BACKEND),,)

repair-bank: route-bank
	$(call repair_stage,tsn_bank,$(BANK),$(BANK_BACKEND),,flow/repair_setup.tcl,$(REPAIR_HOLD_MARGIN_BANK))

# The bank is finished from the post-route repair of its detailed route
gds-bank: repair-bank
	$(STAGE) -s $(BANK)/6_final.hash -o $(BANK)/6_final.odb -o $(BANK)/6_final.gds \
	  -o $(BANK)/6_final.v -o $(BANK)/6_final.spef -l $(BANK)/6_final.log \
	  -i $(BANK)/5_3_repair.odb flow/finish.tcl flow/platform.tcl -- \
	  env $(BANK_BACKEND) ROUTED_STAGE=5_3_repair PYTHON_EXE=$(PYTHON_EXE) $(BACKEND_OPENROAD) flow/finish.tcl
	@grep '^finish: \|^stream: ' $(BANK)/6_final.log

# The routed bank's views, one corner a session, with its insertion delay at
# its port registers. The top is built on the views of the bank as routed,
# and judged and handed off with those of the final bank, which has its fill.
views-bank-route: route-bank
	$(foreach corner,slow fast typical, \
	  $(STAGE) -s $(BANK_ROUTE_VIEWS_DIR)/views_$(corner).hash -o $(BANK_ROUTE_VIEWS_DIR)/tsn_bank_$(corner).lib \
	    -o $(BANK_ROUTE_VIEWS_DIR)/tsn_bank_insertion_$(corner).txt -l $(BANK_ROUTE_VIEWS_DIR)/views_$(corner).log \
	    -i $(BANK)/5_route.odb $(BANK)/5_route.spef flow/views.tcl constraints/tsn_bank.sdc flow/platform.tcl -- \
	    env LEVEL=tsn_bank OUT_DIR=$(BANK) VIEWS_DIR=$(BANK_ROUTE_VIEWS_DIR) STAGE=5_route CORNER=$(corner) \
	    SPEF=$(BANK)/5_route.spef $(OPENROAD) flow/views.tcl &&) true
	@cat $(BANK_ROUTE_VIEWS_DIR)/tsn_bank_insertion_*.txt

views-bank-routed: gds-bank
	$(foreach corner,slow fast typical, \
	  $(STAGE) -s $(BANK_VIEWS_DIR)/views_$(corner).hash -o $(BANK_VIEWS_DIR)/tsn_bank_$(corner).lib \
	    -o $(BANK_VIEWS_DIR)/tsn_bank_insertion_$(corner).txt -l $(BANK_VIEWS_DIR)/views_$(corner).log \
	    -i $(BANK)/6_final.odb $(BANK)/6_final.spef flow/views.tcl constraints/tsn_bank.sdc flow/platform.tcl -- \
	    env LEVEL=tsn_bank OUT_DIR=$(BANK) VIEWS_DIR=$(BANK_VIEWS_DIR) STAGE=6_final CORNER=$(corner) \
	    SPEF=$(BANK)/6_final.spef $(OPENROAD) flow/views.tcl &&) true
	@cat $(BANK_VIEWS_DIR)/tsn_bank_insertion_*.txt

# The top's, on the routed bank's views. Its tree takes two sessions, one
# that builds it and one that routes its clock nets again, judges them and
# repairs timing (flow/cts_top.tcl).
# Its global route first routes every net once and gives the clock nets
# the tree stage's routes again (5_0_grt), and its repairs then time the
# clock nets on those.
TOP_TREE = flow/cts_top.tcl flow/scan.tcl flow/clone_gates.tcl flow/mirror.tcl
# The top's repairs at global route keep wider margins than the bank's
# (flow/route_top.tcl)
TOP_ROUTE_BACKEND = $(TOP_BACKEND) KEEP_CLOCK_ROUTES=1 GRT_SLEW_MARGIN=30 GRT_HOLD_MARGIN=14 GRT_SETUP_MARGIN=50
route-top: place-top views-bank-route
	$(call tree_stage,tsn_top,$(TOP),$(TOP_BACKEND),$(TOP_BANK_VIEWS),$(TOP_TREE),3_place,4_1_cts,build)
	$(call tree_stage,tsn_top,$(TOP),$(TOP_BACKEND),$(TOP_BANK_VIEWS),$(TOP_TREE),4_1_cts,4_cts,repair)
	$(STAGE) -s $(TOP)/5_0_grt.hash -o $(TOP)/5_0_grt.odb -l $(TOP)/5_0_grt.log \
	  -i $(TOP)/4_cts.odb flow/route.tcl flow/route_top.tcl constraints/tsn_top.sdc $(BACKEND_COMMON) $(TOP_ROUTE_INPUTS) -- \
	  env $(TOP_ROUTE_BACKEND) ROUTE_STEP=all $(BACKEND_OPENROAD) flow/route_top.tcl
	@grep '^grt: ' $(TOP)/5_0_grt.log
	$(call route_stages,tsn_top,$(TOP),$(TOP_ROUTE_BACKEND),$(TOP_ROUTE_INPUTS),flow/route_top.tcl,5_0_grt)

# The top's post-route repair keeps the tree's clock routes through any
# full route again, and then takes the bank's setup step
repair-top: route-top
	$(call repair_stage,tsn_top,$(TOP),$(TOP_ROUTE_BACKEND),$(TOP_ROUTE_INPUTS),flow/repair_top.tcl flow/repair_setup.tcl,$(REPAIR_HOLD_MARGIN),$(REPAIR_SETUP_MARGIN_TOP))

# The top's rounds on its repaired wires: each repairs what the check on
# the extraction finds, and a full route in a session of its own follows
ROUNDS_INPUTS = flow/rounds.sh flow/rounds.tcl flow/route_full.tcl flow/routed.tcl flow/extract.tcl flow/platform.tcl flow/bank_views.tcl
rounds-top: repair-top
	$(STAGE) -s $(TOP)/5_4_rounds.hash -o $(TOP)/5_4_rounds.odb -o $(TOP)/5_4_rounds.spef -l $(TOP)/5_4_rounds.log \
	  -i $(TOP)/5_3_repair.odb $(TOP)/5_3_repair.spef $(ROUNDS_INPUTS) constraints/tsn_top.sdc $(TOP_BANK_VIEWS) -- \
	  env $(TOP_BACKEND) REPAIR_SLEW_MARGIN=$(REPAIR_SLEW_MARGIN) flow/rounds.sh rounds 5_4_rounds flow/rounds.tcl $(BACKEND_OPENROAD)
	@grep '^rounds: ' $(TOP)/5_4_rounds.log

# The top is finished from its rounds, whose incremental routes leave the
# nets that they do not touch on their guides
gds-top: rounds-top
	$(STAGE) -s $(TOP)/6_final.hash -o $(TOP)/6_final.odb -o $(TOP)/6_final.gds \
	  -o $(TOP)/6_final.v -o $(TOP)/6_final.spef -l $(TOP)/6_final.log \
	  -i $(TOP)/5_4_rounds.odb $(BANK_ROUTE_VIEWS_DIR)/tsn_bank.lef $(BANK)/6_final.gds flow/finish.tcl flow/platform.tcl -- \
	  env $(TOP_BACKEND) ROUTED_STAGE=5_4_rounds BANK_GDS=$(BANK)/6_final.gds PYTHON_EXE=$(PYTHON_EXE) $(BACKEND_OPENROAD) flow/finish.tcl
	@grep '^finish: \|^stream: ' $(TOP)/6_final.log

# Pictures of the routed levels for the records
.PHONY: pictures
pictures: gds-bank gds-top
	env OUT_DIR=$(BANK) WIDTH=800 PICTURE=$(BANK)/reports/6_final.png $(OPENROAD_PICTURE) flow/picture.tcl
	env OUT_DIR=$(TOP) BANK_VIEWS=$(BANK_ROUTE_VIEWS_DIR) WIDTH=1200 PICTURE=$(TOP)/reports/6_final.png \
	  $(OPENROAD_PICTURE) flow/picture.tcl
