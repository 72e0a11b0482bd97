# Hingham-TSN build

SHELL := /bin/bash
BUILD ?= build
THREADS ?= 4

.PHONY: help
help:
	@echo "make test      the checks that CI runs"
	@echo "make bench-own   the top's bench with bank probes, at both compare widths"
	@echo "make model     protocol model checks"
	@echo "make signoff   every level to GDS, then sign-off and the own checks (make -j2 overlaps them)"
	@echo "make gds-bank, make gds-top   one level to GDS"
	@echo "make handoff   the hand-off views of both levels in both revisions"
	@echo "make dispatcher-proof   the proof behind the surviving dispatcher mutant"
	@echo "make merge-gate-proof   the proof behind the surviving merge gate mutant of the bank"
	@echo "make release-equiv-proof   the equivalence proof of the rewritten release arbiter"

-include mk/*.mk
