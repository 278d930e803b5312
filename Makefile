SHELL := /bin/bash
.DEFAULT_GOAL := help
.DELETE_ON_ERROR:

include mk/flow.mk

# the folder whose level folders hold the layouts that the checks and measurements read
LAYOUT_BUILD ?= $(BUILD)

-include mk/sim.mk
-include mk/model.mk
-include mk/checks.mk
-include mk/measure.mk
-include mk/handoff.mk
-include mk/pictures.mk

SIGNOFF_LEVELS := tqe_port tqe_top

.PHONY: help lock ci ci-signoff ci-early ci-checks signoff signoff-checks feed-points feed-points-selftest \
  measure-ir measure-ir-selftest FORCE

help:
	@echo "make ci          checks run on every landing"
	@echo "make signoff     every level from a clean checkout to GDS, then sign-off"
	@echo "make sim         the testbench's runs"
	@echo "make model       the protocol models"

lock:
	signoff lock

# function checks of both levels, from the sources alone; coverage since the RTL freeze
ci-signoff: lock
	@set -e; for level in $(SIGNOFF_LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench,coverage,mutants; \
	done

# constraints and taps of the placed partition, and constraints of the synthesized top
ci-early: ci-flow synth-top
	signoff run signoff/tqe_port.toml --early build/tqe_port/place.def
	signoff run signoff/tqe_top.toml --early build/tqe_top/synth/netlist.v

# project checks on the placed partition
ci-checks: ci-flow
	$(MAKE) check-floorplan LEVEL=tqe_port
	$(MAKE) check-floorplan-selftest
	$(MAKE) check-overflow-selftest
	$(MAKE) equivalence-port
	$(MAKE) x-check

# the workload's line rate at every accepted FIFO depth, which the sign-off bench, run at the
# partition's own depth, cannot vary
ci: ci-signoff sim-depth ci-flow ci-early ci-checks

# Feed points of the IR-drop analysis, from the finished layouts' grids: the committed copies must
# equal what the layouts give.
FEED_POINTS := $(LAYOUT_BUILD)/feed_points
feed-points: $(LAYOUT_BUILD)/tqe_top/final.def $(LAYOUT_BUILD)/tqe_port/final.def
	@mkdir -p $(FEED_POINTS)
	python3 signoff/feed_points.py --top-def $(LAYOUT_BUILD)/tqe_top/final.def --port-def $(LAYOUT_BUILD)/tqe_port/final.def \
	  --top-out $(FEED_POINTS)/tqe_top.feed.toml --port-out $(FEED_POINTS)/tqe_port.feed.toml
	@status=0; for level in tqe_top tqe_port; do \
	  cmp -s $(FEED_POINTS)/$$level.feed.toml signoff/$$level.feed.toml || \
	    { echo "signoff/$$level.feed.toml differs from the layout's grid; copy $(FEED_POINTS)/$$level.feed.toml"; status=1; }; \
	done; test $$status = 0 && echo "feed points: the committed copies match the layouts"

# a top without its M9 straps must give no feed points
feed-points-selftest: $(BUILD)/tqe_top/final.def $(BUILD)/tqe_port/final.def
	@mkdir -p $(FEED_POINTS)/selftest
	grep -v ' M9 ' $(BUILD)/tqe_top/final.def > $(FEED_POINTS)/selftest/no_m9.def
	@if python3 signoff/feed_points.py --top-def $(FEED_POINTS)/selftest/no_m9.def --port-def $(BUILD)/tqe_port/final.def \
	    --top-out $(FEED_POINTS)/selftest/top.toml --port-out $(FEED_POINTS)/selftest/port.toml 2> $(FEED_POINTS)/selftest/no_m9.log; then \
	  echo "selftest FAIL: a top without M9 straps gave feed points"; exit 1; fi
	@grep -q 'no stripe on M9' $(FEED_POINTS)/selftest/no_m9.log || { echo "selftest FAIL: the missing straps were not named"; exit 1; }
	@echo "feed points selftest: pass (the top without M9 straps failed)"

# static IR drop of each rail summed over the levels, from their sign-off runs
IR_RUNS := $(foreach level,$(SIGNOFF_LEVELS),--run $(level)=$(BUILD)/signoff/$(level))
measure-ir:
	@mkdir -p $(LAYOUT_BUILD)/measure
	python3 measure/ir_levels.py $(IR_RUNS) | tee $(LAYOUT_BUILD)/measure/ir_levels.log; test $${PIPESTATUS[0]} = 0

# a top whose VDD drops 2.95% must fail its share and the sum
IR_SELFTEST := $(BUILD)/measure/ir_selftest
measure-ir-selftest:
	rm -rf $(IR_SELFTEST)
	mkdir -p $(IR_SELFTEST)/tqe_top/ir
	cp $(BUILD)/signoff/tqe_top/ir/VSS.log $(IR_SELFTEST)/tqe_top/ir/
	sed -E 's/^(Percentage drop *: *)[0-9.]+/\12.95/' $(BUILD)/signoff/tqe_top/ir/VDD.log > $(IR_SELFTEST)/tqe_top/ir/VDD.log
	@! cmp -s $(BUILD)/signoff/tqe_top/ir/VDD.log $(IR_SELFTEST)/tqe_top/ir/VDD.log || { echo "selftest FAIL: no drop to change"; exit 1; }
	@if python3 measure/ir_levels.py --run tqe_port=$(BUILD)/signoff/tqe_port --run tqe_top=$(IR_SELFTEST)/tqe_top \
	    > $(IR_SELFTEST)/run.log; then echo "selftest FAIL: a 2.95% drop passed"; exit 1; fi
	@grep -q '^FAIL  tqe_top/VDD ' $(IR_SELFTEST)/run.log && grep -q '^FAIL  sum/VDD ' $(IR_SELFTEST)/run.log || \
	  { echo "selftest FAIL: the drop was not named"; exit 1; }
	@echo "IR selftest: pass (the 2.95% drop failed its share and the sum)"

# every level from a clean checkout to GDS, then the sign-off command and the project's own checks
# and measurements on the finished layouts; each part runs even when one before it fails, and the
# target fails at the end. SIGNOFF_RUN_FLAGS=--release runs the sign-off command at the release bars.
SIGNOFF_RUN_FLAGS ?=
signoff: signoff-inputs
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) signoff-checks

# the checks alone, on layouts already built; the partition's run comes first, as the top's reads it
signoff-checks:
	@failed=0; \
	$(MAKE) feed-points || failed=1; \
	for level in $(SIGNOFF_LEVELS); do signoff run signoff/$$level.toml $(SIGNOFF_RUN_FLAGS) || failed=1; done; \
	for level in $(SIGNOFF_LEVELS); do $(MAKE) check-floorplan LEVEL=$$level FLOORPLAN_STAGE=final || failed=1; done; \
	$(MAKE) check-overflow || failed=1; \
	$(MAKE) scan-shift-routed || failed=1; \
	$(MAKE) x-check || failed=1; \
	$(MAKE) measure-port || failed=1; \
	$(MAKE) measure-top || failed=1; \
	$(MAKE) measure-ir || failed=1; \
	test $$failed = 0
