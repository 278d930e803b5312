CHECKS_SIM_TOOL := poppy
CHECKS_SIM_THREADS ?= 4

# $(call four_state_sim,file list,top,log)
# Every variable starts at X, and the run exits 1 on $error or a failed assertion.
define four_state_sim
	$(CHECKS_SIM_TOOL) sim -f $(1) --top $(2) --timescale 1ns/1ps --threads $(CHECKS_SIM_THREADS) --seed 1 > $(3) 2>&1
endef

include tools/eqcheck.mk
