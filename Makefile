SHELL := /bin/bash
.DEFAULT_GOAL := help
.DELETE_ON_ERROR:

include mk/flow.mk
-include mk/sim.mk
-include mk/model.mk
-include mk/checks.mk

SIGNOFF_LEVELS := tqe_port tqe_top

.PHONY: help lock ci ci-signoff ci-early signoff FORCE

help:
	@echo "make ci          checks run on every landing"
	@echo "make signoff     every level from a clean checkout to GDS, then sign-off"
	@echo "make sim         the testbench's runs"
	@echo "make model       the protocol models"

lock:
	signoff lock

# function checks of both levels, from the sources alone
ci-signoff: lock
	@set -e; for level in $(SIGNOFF_LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench,mutants; \
	done

# constraints and taps of the placed partition, before routing
ci-early: ci-flow
	signoff run signoff/tqe_port.toml --early build/tqe_port/place.def

# project checks on the placed partition
ci-checks: ci-flow
	$(MAKE) check-floorplan LEVEL=tqe_port
	$(MAKE) check-floorplan-selftest
	$(MAKE) eqcheck-port
	$(MAKE) x-check

ci: ci-signoff ci-flow ci-early ci-checks
