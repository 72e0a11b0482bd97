# Hingham-TSN build

SHELL := /bin/bash
BUILD ?= build
THREADS ?= 4

.PHONY: help
help:
	@echo "make test      the checks that CI runs"
	@echo "make model     protocol model checks"
	@echo "make signoff   every level to GDS, then sign-off"

-include mk/*.mk
