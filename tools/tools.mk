SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
THREADS ?= 8

SYNTH_VERSION := $(shell $(SYNTH_TOOL) --version 2>/dev/null)
PNR_VERSION := $(shell $(PNR_TOOL) --version 2>/dev/null)
# settings that every stage applies after loading its design, with the procedures that it sources,
# and the stamp text that carries the tool's version and their digest, so that a change of either
# redoes the stages
PNR_SESSION := tools/session.tcl
PNR_SESSION_FILES := $(PNR_SESSION) tools/congestion.tcl
PNR_STAMP = $(PNR_VERSION) session=$(firstword $(shell cat $(PNR_SESSION_FILES) 2>/dev/null | sha256sum))

# leakage price on the SLVT twins; 0.2 kept SLVT near 15% of instances at 1.11 ns
SYNTH_LEAK_PRICE ?= 0.2
SYNTH_EFFORT ?= medium
SYNTH_SETTINGS = $(SYNTH_LEAK_PRICE) $(SYNTH_EFFORT)

# $(call run_synth,level,file list,sdc,macro libs,macro lefs,blackboxes,include dirs)
define run_synth
	@mkdir -p $(BUILD)/$(1)/synth $(BUILD)/$(1)/logs
	rm -f $(BUILD)/$(1)/synth/netlist.v
	env SYNTH_TOP=$(1) SYNTH_OUT=$(BUILD)/$(1)/synth SYNTH_FILE_LIST=$(2) SYNTH_SDC=$(3) \
	  SYNTH_MACRO_LIBS="$(strip $(4))" SYNTH_MACRO_LEFS="$(strip $(5))" SYNTH_BLACKBOXES="$(strip $(6))" \
	  SYNTH_INCLUDE_DIRS="$(strip $(7))" SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	  SYNTH_KEEP_CONSTANT_REGISTERS=$(if $(filter 0,$($(1)_keep_constant_registers)),0,1) \
	  SYNTH_KEEP_CELLS="$($(1)_keep_cells)" \
	  PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
	  $(SYNTH_TOOL) tools/synth.tcl > $(BUILD)/$(1)/logs/synth.log 2>&1 \
	  || { tail -40 $(BUILD)/$(1)/logs/synth.log; exit 1; }
	@grep -h "FLOW-040" $(BUILD)/$(1)/logs/synth.log || true
endef

# $(call run_pnr,level,script,log name,extra environment)
define run_pnr
	@mkdir -p $(BUILD)/$(1)/logs
	env DESIGN_NAME=$(1) BUILD_DIR=$(BUILD)/$(1) PLATFORM_DIR=$(PLATFORM_DIR) PNR_SESSION=$(PNR_SESSION) $(4) \
	  $(PNR_TOOL) -exit -no_splash -threads $(THREADS) $(2) > $(BUILD)/$(1)/logs/$(3).log 2>&1 \
	  || { tail -40 $(BUILD)/$(1)/logs/$(3).log; exit 1; }
endef

# messages that turn a flow check into a failure: a constraint or cell pattern that matches
# nothing, a delay that is dropped, and any error
FLOW_FAIL_MESSAGES := STA-0101 STA-0349 STA-0351 STA-0361 STA-0363 STA-0366 STA-0440 STA-0471 ERROR

# $(call scan_log,log file)
define scan_log
	@! grep -n -E "$(subst $(space),|,$(FLOW_FAIL_MESSAGES))" $(1) || { echo "flow check failed: $(1)"; exit 1; }
endef
empty :=
space := $(empty) $(empty)
