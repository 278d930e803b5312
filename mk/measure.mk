BUILD ?= build
LAYOUT_BUILD ?= $(BUILD)
MEASURE_BUILD := $(LAYOUT_BUILD)/measure
MEASURE_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
MEASURE_STA ?= sta
MEASURE_THREADS ?= 3
MEASURE_MODES := func shift
MEASURE_TIMING_CORNERS := ss ff
MEASURE_TREE_CORNERS := ss tt ff
MEASURE_OFFSET_CORNERS := ss ff

.PHONY: measure-port measure-top measure-selftest measure-selftest-top measure-inputs-port measure-inputs-top measure-run \
  measure-offsets measure-shares measure-hold-classes measure-selftest-hold-classes

# the finished layouts that the measurements read
MEASURE_PORT_NETLIST ?= $(LAYOUT_BUILD)/tqe_port/final.v
MEASURE_PORT_SPEF ?= $(LAYOUT_BUILD)/tqe_port/final.spef
MEASURE_PORT_DEF ?= $(LAYOUT_BUILD)/tqe_port/final.def
MEASURE_TOP_NETLIST ?= $(LAYOUT_BUILD)/tqe_top/final.v
MEASURE_TOP_SPEF ?= $(LAYOUT_BUILD)/tqe_top/final.spef
MEASURE_TOP_DEF ?= $(LAYOUT_BUILD)/tqe_top/final.def
measure_port_files := $(MEASURE_PORT_NETLIST) $(MEASURE_PORT_SPEF) $(MEASURE_PORT_DEF)
measure_top_files := $(MEASURE_TOP_NETLIST) $(MEASURE_TOP_SPEF) $(MEASURE_TOP_DEF)

MEASURE_LEF_DIR := $(MEASURE_PLATFORM)/lef
measure_cell_lefs := $(MEASURE_LEF_DIR)/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(MEASURE_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
tqe_port_measure_lefs := $(measure_cell_lefs)
tqe_top_measure_lefs := $(measure_cell_lefs) \
  $(foreach macro,fakeram_256x128 fakeram_256x64 fakeregfile_128x64,$(MEASURE_LEF_DIR)/$(macro).lef) \
  $(LAYOUT_BUILD)/tqe_port/views/tqe_port.lef
tqe_port_hold_limit := 8
tqe_top_hold_limit := 10
MEASURE_SLVT_LIMIT := 28

MEASURE_TOP_PLACED ?= $(LAYOUT_BUILD)/tqe_top/place.v
MEASURE_TOP_LOGS ?= $(LAYOUT_BUILD)/tqe_top/logs
# --log STAGE FILE pairs of later stages that insert hold buffers, after those of the build
MEASURE_MORE_HOLD_LOGS ?=

measure_environment = PLATFORM_DIR=$(MEASURE_PLATFORM) \
  MEASURE_PORT_NETLIST=$(MEASURE_PORT_NETLIST) MEASURE_PORT_SPEF=$(MEASURE_PORT_SPEF) \
  MEASURE_TOP_NETLIST=$(MEASURE_TOP_NETLIST) MEASURE_TOP_SPEF=$(MEASURE_TOP_SPEF) \
  MEASURE_HOLD_ORIGIN=$(MEASURE_TOP_PLACED)

# one session of sta: its result lines, then pass only where it finished with nothing failed
MEASURE_RUN_LEVEL ?= tqe_port
MEASURE_RUN_MODE ?= func
MEASURE_RUN_LOG ?= $(MEASURE_BUILD)/$(MEASURE_RUN_LEVEL)/$(MEASURE_RUN_SCRIPT).$(MEASURE_RUN_MODE).$(MEASURE_RUN_CORNER).log
measure-run:
	@mkdir -p $(dir $(MEASURE_RUN_LOG))
	@echo "$(MEASURE_RUN_SCRIPT) of $(MEASURE_RUN_LEVEL), $(MEASURE_RUN_MODE) at $(MEASURE_RUN_CORNER)"
	@env $(measure_environment) MEASURE_LEVEL=$(MEASURE_RUN_LEVEL) MEASURE_MODE=$(MEASURE_RUN_MODE) MEASURE_CORNER=$(MEASURE_RUN_CORNER) \
	  MEASURE_SDC=$(MEASURE_RUN_SDC) MEASURE_TABLE=$(MEASURE_RUN_TABLE) \
	  $(MEASURE_STA) -no_init -no_splash -threads $(MEASURE_THREADS) -exit measure/$(MEASURE_RUN_SCRIPT).tcl > $(MEASURE_RUN_LOG) 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|N/A) ' $(MEASURE_RUN_LOG); \
	  grep -E '^measured ' $(MEASURE_RUN_LOG) || { grep -E '^Error' $(MEASURE_RUN_LOG) | head -5; echo "FAIL  $(MEASURE_RUN_SCRIPT) did not finish ($(MEASURE_RUN_LOG))"; }; \
	  test $$status = 0 && grep -q ' 0 failed$$' $(MEASURE_RUN_LOG)

# $(call measure_sessions,level,script,modes,corners,extra variables)
define measure_sessions
for mode in $(3); do for corner in $(4); do \
  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) measure-run MEASURE_RUN_SCRIPT=$(2) MEASURE_RUN_LEVEL=$(1) \
    MEASURE_RUN_MODE=$$mode MEASURE_RUN_CORNER=$$corner $(5) || failed=$$((failed + 1)); \
done; done
endef

measure-shares:
	@mkdir -p $(MEASURE_BUILD)/$(MEASURE_RUN_LEVEL)
	@python3 measure/cell_shares.py --level $(MEASURE_RUN_LEVEL) --def $(MEASURE_RUN_DEF) --lef $($(MEASURE_RUN_LEVEL)_measure_lefs) \
	  --settings flow/common/settings.tcl --sdc $(wildcard constraints/*.sdc) \
	  --hold-limit $($(MEASURE_RUN_LEVEL)_hold_limit) --slvt-limit $(MEASURE_SLVT_LIMIT) > $(MEASURE_BUILD)/$(MEASURE_RUN_LEVEL)/cell_shares.log 2>&1; \
	  status=$$?; cat $(MEASURE_BUILD)/$(MEASURE_RUN_LEVEL)/cell_shares.log; test $$status = 0

measure-inputs-port:
	@missing=0; for file in $(measure_port_files); do \
	  test -s $$file || { echo "FAIL  input  $$file is missing: the partition is not finished"; missing=1; }; \
	done; test $$missing = 0

measure-inputs-top: measure-inputs-port
	@missing=0; for file in $(measure_top_files); do \
	  test -s $$file || { echo "FAIL  input  $$file is missing: the top is not routed yet"; missing=1; }; \
	done; test $$missing = 0

# the partition alone, in its own constraints
measure-port: measure-inputs-port
	@failed=0; \
	$(call measure_sessions,tqe_port,flat_timing,$(MEASURE_MODES),$(MEASURE_TIMING_CORNERS)); \
	$(call measure_sessions,tqe_port,clock_tree,func,$(MEASURE_TREE_CORNERS)); \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) measure-shares MEASURE_RUN_LEVEL=tqe_port \
	  MEASURE_RUN_DEF=$(MEASURE_PORT_DEF) || failed=$$((failed + 1)); \
	if [ $$failed = 0 ]; then echo "measure-port: pass"; else echo "measure-port: FAIL ($$failed runs failed)"; exit 1; fi

# the top with the four partitions read flat, and the offset table
measure-top: measure-inputs-top
	@failed=0; \
	$(call measure_sessions,tqe_top,flat_timing,$(MEASURE_MODES),$(MEASURE_TIMING_CORNERS)); \
	$(call measure_sessions,tqe_top,clock_tree,func,$(MEASURE_TREE_CORNERS)); \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) measure-offsets || failed=$$((failed + 1)); \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) measure-shares MEASURE_RUN_LEVEL=tqe_top \
	  MEASURE_RUN_DEF=$(MEASURE_TOP_DEF) || failed=$$((failed + 1)); \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) measure-hold-classes || failed=$$((failed + 1)); \
	if [ $$failed = 0 ]; then echo "measure-top: pass"; else echo "measure-top: FAIL ($$failed runs failed)"; exit 1; fi

MEASURE_OFFSET_TABLE := $(MEASURE_BUILD)/tqe_top/offsets.rst
measure-offsets: measure-inputs-top
	@failed=0; \
	for corner in $(MEASURE_OFFSET_CORNERS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) measure-run MEASURE_RUN_SCRIPT=offsets MEASURE_RUN_LEVEL=tqe_top \
	    MEASURE_RUN_CORNER=$$corner MEASURE_RUN_TABLE=$(MEASURE_BUILD)/tqe_top/offsets.$$corner.tsv || failed=1; \
	done; \
	python3 measure/offset_table.py $(foreach corner,$(MEASURE_OFFSET_CORNERS),--table $(corner) $(MEASURE_BUILD)/tqe_top/offsets.$(corner).tsv) \
	  --out $(MEASURE_OFFSET_TABLE) || failed=1; \
	test $$failed = 0

# hold padding at the top by the class of path that each chain pads, in every hold session
MEASURE_HOLD_TABLE := $(MEASURE_BUILD)/tqe_top/hold_classes.rst
measure_hold_sessions = $(foreach mode,$(MEASURE_MODES),$(foreach corner,$(MEASURE_TIMING_CORNERS),\
  --session $(mode) $(corner) $(MEASURE_BUILD)/tqe_top/hold_classes.$(mode).$(corner).tsv))
measure_hold_logs = $(foreach stage,cts global_route eco,--log $(stage) $(MEASURE_TOP_LOGS)/$(stage).log) $(MEASURE_MORE_HOLD_LOGS)
measure-hold-classes: measure-inputs-top
	@failed=0; \
	$(call measure_sessions,tqe_top,hold_classes,$(MEASURE_MODES),$(MEASURE_TIMING_CORNERS),\
	  MEASURE_RUN_TABLE=$(MEASURE_BUILD)/tqe_top/hold_classes.$$mode.$$corner.tsv); \
	python3 measure/hold_classes.py $(measure_hold_sessions) --lef $(tqe_top_measure_lefs) $(measure_hold_logs) \
	  --out $(MEASURE_HOLD_TABLE) > $(MEASURE_BUILD)/tqe_top/hold_classes.log 2>&1 || failed=$$((failed + 1)); \
	cat $(MEASURE_BUILD)/tqe_top/hold_classes.log; \
	if [ $$failed = 0 ]; then echo "measure-hold-classes: pass"; else echo "measure-hold-classes: FAIL ($$failed steps failed)"; exit 1; fi

# Each measurement must fail on a bad input of the partition, on the item that the input breaks.
MEASURE_SELFTEST := $(MEASURE_BUILD)/selftest
measure-selftest: measure-inputs-port
	@mkdir -p $(MEASURE_SELFTEST)
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) measure-run MEASURE_RUN_SCRIPT=flat_timing MEASURE_RUN_CORNER=ss \
	    MEASURE_PORT_SPEF=$(MEASURE_SELFTEST)/absent.spef MEASURE_RUN_LOG=$(MEASURE_SELFTEST)/flat_timing.absent.log > /dev/null; then \
	  echo "selftest FAIL: flat timing passed without parasitics"; exit 1; fi
	@grep -q '^FAIL  input  missing or empty .*absent.spef' $(MEASURE_SELFTEST)/flat_timing.absent.log || \
	  { echo "selftest FAIL: flat timing did not name the missing parasitics"; exit 1; }
	sed 's/^set core_period 1111$$/set core_period 400/' constraints/tqe_port.func.sdc > $(MEASURE_SELFTEST)/fast.sdc
	@! cmp -s constraints/tqe_port.func.sdc $(MEASURE_SELFTEST)/fast.sdc || { echo "selftest FAIL: no clk_core period to change"; exit 1; }
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) measure-run MEASURE_RUN_SCRIPT=flat_timing MEASURE_RUN_CORNER=ss \
	    MEASURE_RUN_SDC=$(MEASURE_SELFTEST)/fast.sdc MEASURE_RUN_LOG=$(MEASURE_SELFTEST)/flat_timing.fast.log > /dev/null; then \
	  echo "selftest FAIL: flat timing passed a 400 ps clk_core"; exit 1; fi
	@grep -q '^FAIL  func/ss/setup/wns ' $(MEASURE_SELFTEST)/flat_timing.fast.log || \
	  { echo "selftest FAIL: flat timing did not fail on setup"; exit 1; }
	cp constraints/tqe_port.shift.sdc $(MEASURE_SELFTEST)/held_gates.sdc
	printf '%s\n' 'set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "name == SE"]' \
	  >> $(MEASURE_SELFTEST)/held_gates.sdc
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) measure-run MEASURE_RUN_SCRIPT=flat_timing MEASURE_RUN_CORNER=ff \
	    MEASURE_RUN_MODE=shift MEASURE_RUN_SDC=$(MEASURE_SELFTEST)/held_gates.sdc MEASURE_RUN_LOG=$(MEASURE_SELFTEST)/flat_timing.held_gates.log > /dev/null; then \
	  echo "selftest FAIL: flat timing passed with the clock gates' test enables held"; exit 1; fi
	@grep -q '^FAIL  shift/ff/unclocked_registers ' $(MEASURE_SELFTEST)/flat_timing.held_gates.log || \
	  { echo "selftest FAIL: flat timing did not fail on the registers behind the held gates"; exit 1; }
	cp constraints/tqe_port.func.sdc $(MEASURE_SELFTEST)/late_leaf.sdc
	printf '%s\n' 'set late_sink [lindex [all_registers -clock_pins -clock [get_clocks clk_core] -edge_triggered] end]' \
	  'set_assigned_delay -net -from [get_pins -of_objects [get_nets -of_objects $$late_sink] -filter "direction == output"] -to $$late_sink 400' \
	  >> $(MEASURE_SELFTEST)/late_leaf.sdc
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) measure-run MEASURE_RUN_SCRIPT=clock_tree MEASURE_RUN_CORNER=ss \
	    MEASURE_RUN_SDC=$(MEASURE_SELFTEST)/late_leaf.sdc MEASURE_RUN_LOG=$(MEASURE_SELFTEST)/clock_tree.late_leaf.log > /dev/null; then \
	  echo "selftest FAIL: the clock tree passed a register 400 ps late"; exit 1; fi
	@grep -q '^FAIL  ss/clk_core/skew ' $(MEASURE_SELFTEST)/clock_tree.late_leaf.log && \
	  grep -q '^FAIL  ss/clk_core/insertion ' $(MEASURE_SELFTEST)/clock_tree.late_leaf.log || \
	  { echo "selftest FAIL: the clock tree did not fail on skew and insertion"; exit 1; }
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) measure-run MEASURE_RUN_SCRIPT=offsets MEASURE_RUN_CORNER=ss \
	    MEASURE_RUN_TABLE=$(MEASURE_SELFTEST)/offsets.tsv MEASURE_RUN_LOG=$(MEASURE_SELFTEST)/offsets.partition.log > /dev/null; then \
	  echo "selftest FAIL: the offsets passed a layout without the early macros"; exit 1; fi
	@grep -q '^FAIL  ss/submission_macros ' $(MEASURE_SELFTEST)/offsets.partition.log && \
	  grep -q '^FAIL  ss/offset_pins ' $(MEASURE_SELFTEST)/offsets.partition.log || \
	  { echo "selftest FAIL: the offsets did not fail on the missing macros"; exit 1; }
	sed -E 's/^( +- )[^ ]+ ([A-Za-z0-9]+_ASAP7_75t)_R /\1hold1 \2_SL /' $(MEASURE_PORT_DEF) > $(MEASURE_SELFTEST)/slvt_hold.def
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) measure-shares MEASURE_RUN_LEVEL=tqe_port \
	    MEASURE_RUN_DEF=$(MEASURE_SELFTEST)/slvt_hold.def MEASURE_BUILD=$(MEASURE_SELFTEST) > /dev/null; then \
	  echo "selftest FAIL: the cell shares passed a layout of SLVT hold buffers"; exit 1; fi
	@grep -q '^FAIL  tqe_port/hold_buffer_share ' $(MEASURE_SELFTEST)/tqe_port/cell_shares.log && \
	  grep -q '^FAIL  tqe_port/slvt_share ' $(MEASURE_SELFTEST)/tqe_port/cell_shares.log || \
	  { echo "selftest FAIL: the cell shares did not fail on both shares"; exit 1; }
	@mkdir -p $(MEASURE_SELFTEST)/constraints
	cp constraints/tqe_port.func.sdc $(MEASURE_SELFTEST)/constraints/clock_slew.sdc
	echo 'set_max_transition -clock_path 60 [all_clocks]' >> $(MEASURE_SELFTEST)/constraints/clock_slew.sdc
	@if python3 measure/cell_shares.py --level tqe_port --def $(MEASURE_PORT_DEF) --lef $(tqe_port_measure_lefs) \
	    --settings flow/common/settings.tcl --sdc $(MEASURE_SELFTEST)/constraints/clock_slew.sdc \
	    --hold-limit $(tqe_port_hold_limit) --slvt-limit $(MEASURE_SLVT_LIMIT) > $(MEASURE_SELFTEST)/clock_slew.log 2>&1; then \
	  echo "selftest FAIL: a clock-path slew limit passed unmeasured"; exit 1; fi
	@grep -q '^FAIL  clock_path_slew ' $(MEASURE_SELFTEST)/clock_slew.log || \
	  { echo "selftest FAIL: the unmeasured clock-path slew limit was not named"; exit 1; }
	@echo "measure selftest: pass (each bad input failed on its own item)"

# The offsets must fail where a submission-buffer macro is clocked 300 ps later than built.
measure-selftest-top: measure-inputs-top
	@mkdir -p $(MEASURE_SELFTEST)
	cp constraints/tqe_top.func.sdc $(MEASURE_SELFTEST)/late_macro.sdc
	printf '%s\n' 'set late_sink [get_pins -of_objects [lindex [get_cells -hierarchical -filter "ref_name == fakeram_256x128" *sq_buffer*] 0] -filter "name == clk"]' \
	  'set_assigned_delay -net -from [get_pins -of_objects [get_nets -of_objects $$late_sink] -filter "direction == output"] -to $$late_sink 300' \
	  >> $(MEASURE_SELFTEST)/late_macro.sdc
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) measure-run MEASURE_RUN_SCRIPT=offsets MEASURE_RUN_LEVEL=tqe_top MEASURE_RUN_CORNER=ss \
	    MEASURE_RUN_SDC=$(MEASURE_SELFTEST)/late_macro.sdc MEASURE_RUN_TABLE=$(MEASURE_SELFTEST)/late_macro.tsv MEASURE_RUN_LOG=$(MEASURE_SELFTEST)/offsets.late_macro.log > /dev/null; then \
	  echo "selftest FAIL: the offsets passed a macro clocked late"; exit 1; fi
	@grep -q '^FAIL  ss/early/.*sq_buffer' $(MEASURE_SELFTEST)/offsets.late_macro.log || \
	  { echo "selftest FAIL: the late macro was not named"; exit 1; }
	@echo "measure selftest of the top: pass (the late macro failed)"

# The summary must fail on a session line that it cannot read, on a stage count that the
# layout does not match and on a chain that misses hold through its padding.
MEASURE_HOLD_SELFTEST := $(MEASURE_SELFTEST)/hold_classes
measure_hold_check = python3 measure/hold_classes.py --session func ff $(1) --lef $(tqe_top_measure_lefs) $(2) \
  --out $(MEASURE_HOLD_SELFTEST)/table.rst > $(3) 2>&1
measure-selftest-hold-classes: measure-inputs-top
	@mkdir -p $(MEASURE_HOLD_SELFTEST)
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) measure-run MEASURE_RUN_SCRIPT=hold_classes MEASURE_RUN_LEVEL=tqe_top \
	  MEASURE_RUN_MODE=func MEASURE_RUN_CORNER=ff MEASURE_RUN_TABLE=$(MEASURE_HOLD_SELFTEST)/func.ff.tsv \
	  MEASURE_RUN_LOG=$(MEASURE_HOLD_SELFTEST)/func.ff.log > /dev/null || { echo "selftest FAIL: the good layout did not pass"; exit 1; }
	@$(call measure_hold_check,$(MEASURE_HOLD_SELFTEST)/func.ff.tsv,$(measure_hold_logs),$(MEASURE_HOLD_SELFTEST)/good.log) || \
	  { echo "selftest FAIL: the summary failed the good layout"; exit 1; }
	sed '2s/\t[-+0-9.noe]*\t\([-+0-9.noe]*\)\t\([^\t]*\)$$/\tbad\t\1\t\2/' $(MEASURE_HOLD_SELFTEST)/func.ff.tsv > $(MEASURE_HOLD_SELFTEST)/unparsed.tsv
	@! cmp -s $(MEASURE_HOLD_SELFTEST)/func.ff.tsv $(MEASURE_HOLD_SELFTEST)/unparsed.tsv || { echo "selftest FAIL: no slack to spoil"; exit 1; }
	@if $(call measure_hold_check,$(MEASURE_HOLD_SELFTEST)/unparsed.tsv,$(measure_hold_logs),$(MEASURE_HOLD_SELFTEST)/unparsed.log); then \
	  echo "selftest FAIL: the summary passed an unreadable slack"; exit 1; fi
	@grep -q '^FAIL  input  .*unparsed slack' $(MEASURE_HOLD_SELFTEST)/unparsed.log || { echo "selftest FAIL: the unreadable slack was not named"; exit 1; }
	sed 's/Inserted \([0-9]*\)4 hold buffers/Inserted \15 hold buffers/' $(MEASURE_TOP_LOGS)/cts.log > $(MEASURE_HOLD_SELFTEST)/cts.log
	@! cmp -s $(MEASURE_TOP_LOGS)/cts.log $(MEASURE_HOLD_SELFTEST)/cts.log || { echo "selftest FAIL: no count to change"; exit 1; }
	@if $(call measure_hold_check,$(MEASURE_HOLD_SELFTEST)/func.ff.tsv,--log cts $(MEASURE_HOLD_SELFTEST)/cts.log \
	    $(wordlist 4,9,$(measure_hold_logs)),$(MEASURE_HOLD_SELFTEST)/stages.log); then \
	  echo "selftest FAIL: the summary passed a log that counts another number of cells"; exit 1; fi
	@grep -q '^FAIL  stages ' $(MEASURE_HOLD_SELFTEST)/stages.log || { echo "selftest FAIL: the stage count was not named"; exit 1; }
	awk -F '\t' 'BEGIN { OFS = "\t" } $$1 == "chain" && !done { $$8 = "-3.00"; done = 1 } { print }' \
	  $(MEASURE_HOLD_SELFTEST)/func.ff.tsv > $(MEASURE_HOLD_SELFTEST)/failing.tsv
	@if $(call measure_hold_check,$(MEASURE_HOLD_SELFTEST)/failing.tsv,$(measure_hold_logs),$(MEASURE_HOLD_SELFTEST)/failing.log); then \
	  echo "selftest FAIL: the summary passed a chain that misses hold"; exit 1; fi
	@grep -q '^FAIL  func/ff/.* hold fails through padding' $(MEASURE_HOLD_SELFTEST)/failing.log || \
	  { echo "selftest FAIL: the failing chain was not named"; exit 1; }
	@echo "measure selftest of the hold classes: pass (each bad input failed on its own item)"
