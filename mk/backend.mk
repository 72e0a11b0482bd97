# Clock tree, routing and GDS of the bank

BACKEND_THREADS ?= $(THREADS)
BACKEND_OPENROAD = openroad -no_init -threads $(BACKEND_THREADS) -exit
BACKEND_COMMON = constraints/tsn_bank.sdc flow/platform.tcl

.PHONY: cts-bank route-bank gds-bank

cts-bank: place-bank
	$(STAGE) -s $(BANK)/4_cts.hash -o $(BANK)/4_cts.odb -l $(BANK)/4_cts.log \
	  -i $(BANK)/3_place.odb flow/cts.tcl $(BACKEND_COMMON) -- \
	  env OUT_DIR=$(BANK) $(BACKEND_OPENROAD) flow/cts.tcl
	@grep '^cts: ' $(BANK)/4_cts.log

# Global routing is kept as its own checkpoint, because detailed routing
# takes most of an hour and starts only from a route without overflow
route-bank: cts-bank
	$(STAGE) -s $(BANK)/5_1_grt.hash -o $(BANK)/5_1_grt.odb -l $(BANK)/5_1_grt.log \
	  -i $(BANK)/4_cts.odb flow/route.tcl $(BACKEND_COMMON) -- \
	  env OUT_DIR=$(BANK) ROUTE_STEP=global $(BACKEND_OPENROAD) flow/route.tcl
	@grep '^grt: ' $(BANK)/5_1_grt.log
	$(STAGE) -s $(BANK)/5_route.hash -o $(BANK)/5_route.odb -l $(BANK)/5_route.log \
	  -i $(BANK)/5_1_grt.odb flow/route.tcl $(BACKEND_COMMON) -- \
	  env OUT_DIR=$(BANK) ROUTE_STEP=detailed $(BACKEND_OPENROAD) flow/route.tcl
	@grep '^route: ' $(BANK)/5_route.log

gds-bank: route-bank
	$(STAGE) -s $(BANK)/6_final.hash -o $(BANK)/6_final.odb -o $(BANK)/6_final.gds -l $(BANK)/6_final.log \
	  -i $(BANK)/5_route.odb flow/finish.tcl flow/platform.tcl -- \
	  env OUT_DIR=$(BANK) PYTHON_EXE=$(PYTHON_EXE) $(BACKEND_OPENROAD) flow/finish.tcl
	@grep '^finish: \|^stream: ' $(BANK)/6_final.log
