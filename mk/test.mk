# CI checks

.PHONY: test
test:
	THREADS=$(THREADS) bash .ci/steps.sh

# Own bench of the top, with bank probes, at both compare widths
.PHONY: bench-own
bench-own:
	THREADS=$(THREADS) tests/bench/run.sh $(BUILD)/own_bench
