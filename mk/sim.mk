BUILD ?= build
SIM_BUILD := $(BUILD)/sim
SIM_THREADS ?= 4
VERILATOR ?= verilator

# SIM_SOURCE names another tree of RTL, bench and models to simulate (the ECO's patched copy).
SIM_SOURCE ?=
sim_source := $(if $(SIM_SOURCE),$(SIM_SOURCE)/)
SIM_PARTITION := $(sim_source)rtl/port/tqe_port.sv
SIM_RTL := $(sim_source)rtl/common/tqe_pkg.sv $(filter-out $(sim_source)rtl/common/tqe_pkg.sv,$(wildcard $(sim_source)rtl/common/*.sv)) \
  $(wildcard $(sim_source)rtl/port/*.sv) $(wildcard $(sim_source)rtl/top/*.sv)
SIM_MODELS := $(sim_source)model/cells/ICGx1_ASAP7_75t_R.sv $(wildcard $(sim_source)model/macros/*.sv)
SIM_BENCH := $(sim_source)model/tqe_model_pkg.sv $(wildcard $(sim_source)tb/*.sv)
SIM_FILES := $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH)

# our own runs start from random flop and memory contents
SIM_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module tqe_tb \
  --x-assign unique --x-initial unique -j $(SIM_THREADS)
SIM_PERIOD ?= 1.111
SIM_RUNS := workload pointer abort reset_port reset_core reset_reg reset_min errors tags responses \
  random+seed=1 random+seed=2

# $(call sim_build,folder,,partition source in place of the checked-in one)
define sim_build
	@mkdir -p $(1)
	$(VERILATOR) $(SIM_FLAGS) --Mdir $(1)/obj \
	  $(if $(3),$(filter-out $(SIM_PARTITION),$(SIM_FILES)) $(3),$(SIM_FILES)) > $(1)/build.log 2>&1 || \
	  { tail -20 $(1)/build.log; exit 1; }
endef

# $(call sim_run,folder,run name): the run passes only when its last line, before the simulator's own
# closing lines, is BENCH PASS
define sim_run
	@plusargs="+test=$(subst +, +,$(2))"; log=$(1)/$(subst +,_,$(subst =,,$(2))).log; \
	$(1)/obj/Vtqe_tb $$plusargs +verilator+rand+reset+2 +verilator+seed+7 +period_ns=$(SIM_PERIOD) \
	  > $$log 2>&1; \
	grep '^FIGURE' $$log; \
	if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then echo "pass $(2)"; \
	else grep -m 10 '^ERROR' $$log; echo "FAIL $(2) ($$log)"; exit 1; fi
endef

.PHONY: sim sim-one sim-depth sim-depth-one sim-build

$(SIM_BUILD)/obj/Vtqe_tb: $(SIM_FILES) mk/sim.mk
	$(call sim_build,$(SIM_BUILD))

sim-build: $(SIM_BUILD)/obj/Vtqe_tb

sim: $(SIM_BUILD)/obj/Vtqe_tb
	@failed=0; for run in $(SIM_RUNS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) sim-one TEST=$$run || failed=1; \
	done; test $$failed = 0

sim-one: $(SIM_BUILD)/obj/Vtqe_tb
	$(call sim_run,$(SIM_BUILD),$(TEST))

# The bench cannot override the partition's parameter, and the simulator takes a defparam of one
# level only, so each depth builds from a copy of the partition with its default changed.
SIM_DEPTHS := 6 8 12
.PRECIOUS: $(SIM_BUILD)/depth%/tqe_port.sv

$(SIM_BUILD)/depth%/tqe_port.sv: $(SIM_PARTITION)
	@mkdir -p $(dir $@)
	sed 's/\(parameter int PORT_FIFO_DEPTH = \)[0-9]*/\1$*/' $< > $@
	@test "$$(grep -c 'parameter int PORT_FIFO_DEPTH = $*$$' $@)" = 1 || \
	  { echo "PORT_FIFO_DEPTH not set to $* in $@"; rm -f $@; exit 1; }

$(SIM_BUILD)/depth%/obj/Vtqe_tb: $(SIM_BUILD)/depth%/tqe_port.sv $(SIM_FILES) mk/sim.mk
	$(call sim_build,$(SIM_BUILD)/depth$*,,$(SIM_BUILD)/depth$*/tqe_port.sv)

sim-depth: $(foreach depth,$(SIM_DEPTHS),$(SIM_BUILD)/depth$(depth)/obj/Vtqe_tb)
	@failed=0; for depth in $(SIM_DEPTHS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) sim-depth-one DEPTH=$$depth || failed=1; \
	done; \
	awk '$$1 == "FIGURE" && $$2 == "line_rate_pct" { if (!found || $$3 < value) value = $$3; found = 1 } \
	  END { print "line_rate_pct " (found ? value : "missing") ", lowest over the phases at depths $(SIM_DEPTHS)" }' \
	  $(foreach depth,$(SIM_DEPTHS),$(SIM_BUILD)/depth$(depth)/workload.log); \
	test $$failed = 0

# line_rate_pct, the lowest over the workload's phases, must reach 100 at every accepted depth; the line
# rate is reported even when the run fails
sim-depth-one: $(SIM_BUILD)/depth$(DEPTH)/obj/Vtqe_tb
	-$(call sim_run,$(SIM_BUILD)/depth$(DEPTH),workload)
	@awk '$$1 == "FIGURE" && $$2 ~ /^line_rate_pct_[a-z]/ && $$2 !~ /_p[0-9]$$/ { \
	    phases = phases sprintf("%s%s %s", phases == "" ? "" : ", ", substr($$2, 15), $$3) } \
	  $$1 == "FIGURE" && $$2 == "line_rate_pct" { found = 1; value = $$3 } \
	  END { if (!found) { print "depth $(DEPTH): no line_rate_pct"; exit 1 } \
	        print "depth $(DEPTH): line_rate_pct " value " (" phases ")"; \
	        if (value < 100) { print "depth $(DEPTH): line_rate_pct " value " below 100"; exit 1 } }' \
	  $(SIM_BUILD)/depth$(DEPTH)/workload.log
	@test "$$(grep -v '^- ' $(SIM_BUILD)/depth$(DEPTH)/workload.log | tail -n 1)" = "BENCH PASS" && \
	  ! grep -q 'BENCH FAIL' $(SIM_BUILD)/depth$(DEPTH)/workload.log
