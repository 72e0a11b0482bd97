# Sign-off of every level

SIGNOFF_OUT ?= $(BUILD)/signoff_runs
SIGNOFF_CORES ?= $(THREADS)
SIGNOFF_PENDING ?= signoff/pending
# --record renews runs/signoff.csv from the runs (CI can't record)
SIGNOFF_FLAGS ?=
SIGNOFF_LEVEL_RESULTS = $(SIGNOFF_OUT)/levels.txt
SIGNOFF_OWN_RESULTS = $(SIGNOFF_OUT)/own.txt

# Run the sign-off command on one level and keep its verdict line in a file
# of its own: $(1) level
define signoff_level
	@mkdir -p $(SIGNOFF_OUT)
	@rm -f $(SIGNOFF_OUT)/level_$(1).txt
	@echo "signoff: running $(1), log in $(SIGNOFF_OUT)/$(1).log"
	@set -o pipefail; \
	status=0; \
	signoff run signoff/$(1).toml --out $(BUILD)/signoff/$(1) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) 2>&1 \
	  | tee $(SIGNOFF_OUT)/$(1).log || status=$$?; \
	verdict=$$(grep '^SIGNOFF ' $(SIGNOFF_OUT)/$(1).log | tail -n 1); \
	if [ "$$status" -ne 0 ] || [ -z "$$verdict" ]; then result=fail; else result=pass; fi; \
	echo "signoff|$(1)|$$result|$${verdict:-no verdict, exit status $$status}" > $(SIGNOFF_OUT)/level_$(1).txt
endef

# Run one of the project's own checks: $(1) target, $(2) level, $(3) its
# variables. A failure is open where the pending list has a row for it,
# under the key TARGET-LEVEL.
define signoff_own
	@echo "signoff: running $(1) $(2), log in $(SIGNOFF_OUT)/own/$(1)_$(2).log"
	@key=$(1)-$(2); \
	if $(MAKE) --no-print-directory $(1) $(3) > $(SIGNOFF_OUT)/own/$(1)_$(2).log 2>&1; then \
	  result=PASS; \
	  if grep -qs "^$$key[[:space:]]" $(SIGNOFF_PENDING); then \
	    echo "signoff: $(1) $(2) passes, so its row $$key can leave $(SIGNOFF_PENDING)"; \
	  fi; \
	else \
	  tail -n 15 $(SIGNOFF_OUT)/own/$(1)_$(2).log; \
	  if grep -qs "^$$key[[:space:]]" $(SIGNOFF_PENDING); then result=OPEN; else result=FAIL; fi; \
	fi; \
	echo "signoff: $(1) $(2) $$result"; \
	echo "$(1)|$(2)|$$(echo $$result | tr A-Z a-z)|$$result" >> $(SIGNOFF_OWN_RESULTS)
endef

.PHONY: signoff signoff-bank signoff-top signoff-checks signoff-summary

# Build both levels to GDS in both revisions, then judge them. Each
# sign-off run waits only for its layouts, so with make -j2 the bank's go
# beside the top's flow. The own checks of each revision follow its levels,
# and one table gives every result of both.
signoff: signoff-base-results signoff-eco-results
	@$(MAKE) --no-print-directory signoff-summary \
	  SIGNOFF_RESULTS="$(SIGNOFF_LEVEL_RESULTS) $(SIGNOFF_OWN_RESULTS) $(ECO_SIGNOFF_OUT)/levels.txt $(ECO_SIGNOFF_OUT)/own.txt"

.PHONY: signoff-base signoff-base-results signoff-eco-results

# The base revision alone, with its own table
signoff-base: signoff-base-results
	@$(MAKE) --no-print-directory signoff-summary

signoff-base-results: signoff-bank signoff-top
	@cat $(SIGNOFF_OUT)/level_tsn_bank.txt $(SIGNOFF_OUT)/level_tsn_top.txt > $(SIGNOFF_LEVEL_RESULTS)
	@$(MAKE) --no-print-directory signoff-checks

signoff-bank: gds-bank views-bank-routed supply-points
	$(call signoff_level,tsn_bank)

# The top's levels check reads the bank's sign-off report, which a bank run
# empties when it starts, so the top's run waits for the bank's
signoff-top: gds-top views-bank-routed supply-points signoff-bank
	$(call signoff_level,tsn_top)

# Run the own checks on the final layouts, also alone after a sign-off run
signoff-checks:
	@rm -rf $(SIGNOFF_OUT)/own $(SIGNOFF_OWN_RESULTS)
	@mkdir -p $(SIGNOFF_OUT)/own
	$(call signoff_own,scan-shift,tsn_bank,SCAN_TOP=tsn_bank SCAN_NETLIST=$(BUILD)/tsn_bank/6_final.v)
	$(call signoff_own,scan-shift,tsn_top,SCAN_TOP=tsn_top SCAN_NETLIST=$(BUILD)/tsn_top/6_final.v \
	  SCAN_BLOCKS=$(BUILD)/tsn_bank/6_final.v)
	$(call signoff_own,fourstate,tsn_top,)
	$(call signoff_own,clock-slew,tsn_bank,LEVEL=tsn_bank)
	$(call signoff_own,clock-slew,tsn_top,LEVEL=tsn_top)
	$(call signoff_own,targets,tsn_bank,LEVEL=tsn_bank)
	$(call signoff_own,targets,tsn_top,LEVEL=tsn_top)
	$(call signoff_own,ir-drop,tsn_bank,LEVEL=tsn_bank)
	$(call signoff_own,ir-drop,tsn_top,LEVEL=tsn_top)
	$(call signoff_own,flat-timing,tsn_top,LEVEL=tsn_top)
	$(call signoff_own,boundary-clock,tsn_top,LEVEL=tsn_top)

# Print one row a check, and fail if any check failed or none ran
SIGNOFF_RESULTS ?= $(SIGNOFF_LEVEL_RESULTS) $(SIGNOFF_OWN_RESULTS)
signoff-summary:
	@for file in $(SIGNOFF_RESULTS); do \
	  if [ ! -s "$$file" ]; then echo "signoff: no results in $$file"; exit 1; fi; \
	done; \
	rows=$$(cat $(SIGNOFF_RESULTS)); \
	{ \
	  printf '%-16s %-12s %s\n' Check Level Result; \
	  while IFS='|' read -r check level result shown; do \
	    printf '%-16s %-12s %s\n' "$$check" "$$level" "$$shown"; \
	  done <<< "$$rows"; \
	} | tee $(SIGNOFF_OUT)/summary.txt; \
	failed=$$(grep -c '^[^|]*|[^|]*|fail|' <<< "$$rows" || true); \
	if [ "$$failed" -ne 0 ]; then \
	  echo "signoff: $$failed of $$(wc -l <<< "$$rows") checks failed"; \
	  exit 1; \
	fi; \
	echo "signoff: no check failed"
