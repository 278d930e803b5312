SHELL := /bin/bash
.DEFAULT_GOAL := help
.DELETE_ON_ERROR:

include mk/flow.mk
-include mk/sim.mk
-include mk/model.mk
-include mk/checks.mk
-include mk/measure.mk

SIGNOFF_LEVELS := tqe_port tqe_top

.PHONY: help lock ci ci-signoff ci-early ci-checks signoff picture FORCE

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

# constraints and taps of the placed partition, and constraints of the synthesized top
ci-early: ci-flow synth-top
	signoff run signoff/tqe_port.toml --early build/tqe_port/place.def
	signoff run signoff/tqe_top.toml --early build/tqe_top/synth/netlist.v

# project checks on the placed partition
ci-checks: ci-flow
	$(MAKE) check-floorplan LEVEL=tqe_port
	$(MAKE) check-floorplan-selftest
	$(MAKE) eqcheck-port
	$(MAKE) x-check

ci: ci-signoff ci-flow ci-early ci-checks

# every level from a clean checkout to GDS, then the sign-off command and the project's own checks;
# a level's run goes on to the next even when it fails, and the target fails at the end
signoff: signoff-inputs
	@failed=0; \
	for level in $(SIGNOFF_LEVELS); do signoff run signoff/$$level.toml || failed=1; done; \
	$(MAKE) check-floorplan LEVEL=tqe_port || failed=1; \
	$(MAKE) check-floorplan LEVEL=tqe_top || failed=1; \
	$(MAKE) scan-shift LEVEL=tqe_port SCAN_NETLIST=build/tqe_port/final.v \
	  SCAN_ORDER=build/tqe_port/reports/cts.chains.txt || failed=1; \
	$(MAKE) scan-shift LEVEL=tqe_top || failed=1; \
	$(MAKE) x-check || failed=1; \
	$(MAKE) measure-port || failed=1; \
	$(MAKE) measure-top || failed=1; \
	test $$failed = 0

# layout picture for the README, from the top's GDS
picture: build/tqe_top/final.gds
	$${PYTHON_EXE:-python3} doc/pictures/layout_picture.py $< $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp \
	  doc/pictures/tqe_top.png 420
