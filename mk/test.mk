# CI checks

.PHONY: test
test:
	THREADS=$(THREADS) bash .ci/steps.sh
