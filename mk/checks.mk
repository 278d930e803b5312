BUILD ?= build
LAYOUT_BUILD ?= $(BUILD)
CHECKS_BUILD := $(LAYOUT_BUILD)/checks
CHECKS_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
CHECKS_THREADS ?= 4
CHECKS_VERILATOR ?= verilator
CHECKS_OPENROAD ?= openroad
LEVEL ?= tqe_port

include tools/checks.mk

.PHONY: check-floorplan check-floorplan-selftest check-floorplan-bad check-floorplan-selftest-top check-floorplan-bad-top scan-shift scan-shift-selftest scan-shift-broken \
  x-check x-check-port x-check-top x-check-selftest x-check-undriven

# floorplan and scan targets on the placed design
FLOORPLAN_STAGE ?= place
CHECKS_LEF_DIR := $(CHECKS_PLATFORM)/lef
CHECKS_CELL_LEFS := $(CHECKS_LEF_DIR)/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(CHECKS_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
tqe_port_check_lefs := $(CHECKS_CELL_LEFS)
tqe_top_check_lefs := $(CHECKS_CELL_LEFS) \
  $(foreach macro,fakeram_256x128 fakeram_256x64 fakeregfile_128x64,$(CHECKS_LEF_DIR)/$(macro).lef) \
  $(LAYOUT_BUILD)/tqe_port/views/tqe_port.lef

# $(call floorplan_check,level,def,settings,chain report,log,stage)
define floorplan_check
	@mkdir -p $(dir $(5))
	env PLATFORM_DIR=$(CHECKS_PLATFORM) CHECK_LEVEL=$(1) CHECK_DEF=$(2) CHECK_SETTINGS="flow/common/settings.tcl $(3)" CHECK_CHAINS=$(4) \
	  CHECK_STAGE=$(6) \
	  CHECK_LEFS="$($(1)_check_lefs)" \
	  $(CHECKS_OPENROAD) -no_init -no_splash -threads $(CHECKS_THREADS) -exit checks/floorplan.tcl > $(5) 2>&1; \
	  status=$$?; grep -E '^(pass|FAIL) ' $(5); grep -E '^floorplan checks of ' $(5) || tail -5 $(5); \
	  test $$status = 0 && grep -q ' 0 failed$$' $(5)
endef

# The placed database is checked against the stitch report, and the final one against the chain
# order that the tree stage left. An ECO's layout has one report with both (FINAL_CHAIN_ORDER empty).
FINAL_CHAIN_REPORT ?= scan.chains.txt
FINAL_CHAIN_ORDER ?= cts.chains.txt
final_chain_report = $(LAYOUT_BUILD)/$(1)/reports/$(FINAL_CHAIN_REPORT)
final_chain_order = $(if $(FINAL_CHAIN_ORDER),$(LAYOUT_BUILD)/$(1)/reports/$(FINAL_CHAIN_ORDER))
FLOORPLAN_CHAINS := $(CHECKS_BUILD)/floorplan/$(LEVEL).$(FLOORPLAN_STAGE).chains.txt
check-floorplan:
	@mkdir -p $(CHECKS_BUILD)/floorplan
	$(if $(filter final,$(FLOORPLAN_STAGE)), \
	  $(call scan_chain_file,$(call final_chain_report,$(LEVEL)),$(call final_chain_order,$(LEVEL)),$(FLOORPLAN_CHAINS)), \
	  $(call scan_chain_file,$(LAYOUT_BUILD)/$(LEVEL)/reports/scan.chains.txt,,$(FLOORPLAN_CHAINS)))
	$(call floorplan_check,$(LEVEL),$(LAYOUT_BUILD)/$(LEVEL)/$(FLOORPLAN_STAGE).def,flow/$(LEVEL)/settings.tcl,$(FLOORPLAN_CHAINS),$(CHECKS_BUILD)/floorplan/$(LEVEL).$(FLOORPLAN_STAGE).log,$(FLOORPLAN_STAGE))

# The checker must fail on a partition with one MAC pin moved to the east edge, and on settings
# with another utilization, each on its own line.
CHECKS_BAD := $(CHECKS_BUILD)/floorplan/bad
check-floorplan-selftest:
	@mkdir -p $(CHECKS_BAD)
	python3 checks/move_pin.py $(BUILD)/tqe_port/$(FLOORPLAN_STAGE).def $(CHECKS_BAD)/pin.def mac_rx_valid
	sed 's/^set utilization .*/set utilization 0.62/' flow/tqe_port/settings.tcl > $(CHECKS_BAD)/settings.tcl
	@grep -q '^set utilization 0.62$$' $(CHECKS_BAD)/settings.tcl || { echo "selftest FAIL: no utilization to change"; exit 1; }
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-floorplan-bad \
	    BAD_DEF=$(CHECKS_BAD)/pin.def BAD_SETTINGS=flow/tqe_port/settings.tcl BAD_LOG=$(CHECKS_BAD)/pin.log; then \
	  echo "selftest FAIL: a MAC pin on the east edge passed"; exit 1; fi
	@grep -q '^FAIL  pin_sides .*mac_rx_valid on east' $(CHECKS_BAD)/pin.log || { echo "selftest FAIL: the moved pin was not named"; exit 1; }
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-floorplan-bad \
	    BAD_DEF=$(BUILD)/tqe_port/$(FLOORPLAN_STAGE).def BAD_SETTINGS=$(CHECKS_BAD)/settings.tcl BAD_LOG=$(CHECKS_BAD)/settings.log; then \
	  echo "selftest FAIL: a utilization of 0.62 passed"; exit 1; fi
	@grep -q '^FAIL  settings_utilization ' $(CHECKS_BAD)/settings.log || { echo "selftest FAIL: the utilization was not named"; exit 1; }
	@echo "floorplan selftest: pass (both bad inputs failed on their own check)"

check-floorplan-bad:
	$(call floorplan_check,tqe_port,$(BAD_DEF),$(BAD_SETTINGS),$(BUILD)/tqe_port/reports/scan.chains.txt,$(BAD_LOG),$(FLOORPLAN_STAGE))

# The top's final check must fail on its keep-out when a VDD stripe on M5 crosses the square.
check-floorplan-selftest-top:
	@mkdir -p $(CHECKS_BAD)
	python3 checks/add_stripe.py $(LAYOUT_BUILD)/tqe_top/final.def $(CHECKS_BAD)/stripe.def VDD M5 75.0 270.0 75.0 292.0
	$(call scan_chain_file,$(call final_chain_report,tqe_top),$(call final_chain_order,tqe_top),$(CHECKS_BAD)/top.chains.txt)
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-floorplan-bad-top \
	    BAD_DEF=$(CHECKS_BAD)/stripe.def BAD_LOG=$(CHECKS_BAD)/stripe.log; then \
	  echo "selftest FAIL: a supply stripe on M5 in the keep-out passed"; exit 1; fi
	@grep -q '^FAIL  keepout_supply .*M5 VDD' $(CHECKS_BAD)/stripe.log || { echo "selftest FAIL: the stripe was not named"; exit 1; }
	@echo "floorplan selftest of the top: pass (the stripe in the keep-out failed)"

check-floorplan-bad-top:
	$(call floorplan_check,tqe_top,$(BAD_DEF),flow/tqe_top/settings.tcl,$(CHECKS_BAD)/top.chains.txt,$(BAD_LOG),final)

# The global route of each level must end with no gcell edge over the router's reserve.
OVERFLOW_LEVELS ?= tqe_port tqe_top
check-overflow:
	python3 checks/overflow.py $(foreach level,$(OVERFLOW_LEVELS),--report $(level) $(LAYOUT_BUILD)/$(level)/reports/global_route.overflow.txt)

# The check must fail on a report with one track over, on a missing report and on a line it does
# not know, and pass on a clean one.
OVERFLOW_BAD := $(CHECKS_BUILD)/overflow
check-overflow-selftest:
	@mkdir -p $(OVERFLOW_BAD)
	@printf 'overflow_tracks 0\noverflow_edges 0\n' > $(OVERFLOW_BAD)/clean.txt
	@printf 'overflow_tracks 1\noverflow_edges 1\n' > $(OVERFLOW_BAD)/over.txt
	@printf 'overflow_tracks 0\noverflow_edges 0\ntracks left 2\n' > $(OVERFLOW_BAD)/unknown.txt
	@rm -f $(OVERFLOW_BAD)/missing.txt
	@python3 checks/overflow.py --report clean $(OVERFLOW_BAD)/clean.txt > $(OVERFLOW_BAD)/clean.log || \
	  { cat $(OVERFLOW_BAD)/clean.log; echo "selftest FAIL: a clean report failed"; exit 1; }
	@for bad in over unknown missing; do \
	  if python3 checks/overflow.py --report clean $(OVERFLOW_BAD)/clean.txt --report $$bad $(OVERFLOW_BAD)/$$bad.txt \
	      > $(OVERFLOW_BAD)/$$bad.log; then echo "selftest FAIL: the $$bad report passed"; exit 1; fi; \
	  grep -q "^FAIL  overflow  $$bad: " $(OVERFLOW_BAD)/$$bad.log || { echo "selftest FAIL: the $$bad report was not named"; exit 1; }; \
	done
	@echo "overflow selftest: pass (a report one track over, a missing one and an unknown line failed)"

# scan shift through every chain of the stitched netlist, cells from the slow Liberty
SCAN_BUILD := $(CHECKS_BUILD)/scan_shift
SCAN_NETLIST ?= $(LAYOUT_BUILD)/$(LEVEL)/place.v
SCAN_PARTITION_NETLIST ?= $(LAYOUT_BUILD)/tqe_port/place.v
# the chain order of the netlist: scan.chains.txt at placement, cts.chains.txt once the tree has reordered it
SCAN_CHAINS ?= $(LAYOUT_BUILD)/$(LEVEL)/reports/scan.chains.txt
SCAN_PARTITION_CHAINS ?= $(LAYOUT_BUILD)/tqe_port/reports/scan.chains.txt
SCAN_ORDER ?=
SCAN_LIBS := $(sort $(foreach vt,R L SL,$(foreach group,SEQ AO INVBUF OA SIMPLE, \
  $(wildcard $(CHECKS_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_*.lib*))))
# read_liberty leaves out the clock gates, whose models stand in model/cells
SCAN_MODELS := $(SCAN_BUILD)/cells.v $(wildcard model/cells/ICG*.sv)
tqe_top_scan_options = --partition-netlist $(SCAN_PARTITION_NETLIST) \
  --partition-chains $(SCAN_PARTITION_CHAINS) --models $(SCAN_MODELS) $(wildcard model/macros/*.sv)
tqe_port_scan_options = --models $(SCAN_MODELS)
SCAN_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module scan_shift_tb \
  --x-assign unique --x-initial unique -j $(CHECKS_THREADS)

$(SCAN_BUILD)/cells.v: mk/checks.mk
	@test -n "$(SCAN_LIBS)" || { echo "no cell libraries under $(CHECKS_PLATFORM)"; exit 1; }
	@mkdir -p $(dir $@)
	yosys -q -p "read_liberty -ignore_miss_func -overwrite $(SCAN_LIBS); write_verilog -noattr $@.new" \
	  > $(SCAN_BUILD)/cells.log 2>&1 || { tail -20 $(SCAN_BUILD)/cells.log; exit 1; }
	mv $@.new $@

# The tree stage reorders the chains and reports only the new order, so a chain file for a netlist
# after it takes the chain list from the stitch report and the flop order from the reorder report.
# $(call scan_chain_file,stitch report,reorder report or empty,out)
define scan_chain_file
	@test -f $(1) || { echo "scan shift: chain report $(1) is missing"; exit 1; }
	$(if $(2),@test -f $(2) || { echo "scan shift: chain order $(2) is missing"; exit 1; })
	$(if $(2),sed -n '/^chain clock/$(comma)/^$$/p' $(1) > $(3); cat $(2) >> $(3),cp $(1) $(3))
endef
comma := ,

# $(call scan_shift_run,folder,extra generator options)
define scan_shift_run
	rm -rf $(1)
	mkdir -p $(1)
	$(call scan_chain_file,$(SCAN_CHAINS),$(SCAN_ORDER),$(1)/chains.txt)
	python3 checks/scan_shift/generate.py --level $(LEVEL) --netlist $(SCAN_NETLIST) \
	  --chains $(1)/chains.txt $($(LEVEL)_scan_options) --out $(1) $(2)
	$(CHECKS_VERILATOR) $(SCAN_FLAGS) --Mdir $(1)/obj -f $(1)/files.f > $(1)/build.log 2>&1 || \
	  { tail -20 $(1)/build.log; exit 1; }
	$(1)/obj/Vscan_shift_tb +verilator+rand+reset+2 +verilator+seed+3 > $(1)/run.log 2>&1; \
	  status=$$?; grep -E '^chain [0-9]+:' $(1)/run.log | head -40; \
	  if [ $$status -eq 0 ] && grep -q '^SCAN SHIFT PASS$$' $(1)/run.log; then \
	    echo "scan shift of $(LEVEL): pass"; else echo "scan shift of $(LEVEL): FAIL ($(1)/run.log)"; exit 1; fi
endef

scan-shift: $(SCAN_BUILD)/cells.v
	$(call scan_shift_run,$(SCAN_BUILD)/$(LEVEL))

# a copy of the netlist with one scan input tied low must fail
scan-shift-selftest: $(SCAN_BUILD)/cells.v
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scan-shift-broken LEVEL=$(LEVEL); then \
	  echo "selftest FAIL: a broken chain passed"; exit 1; fi
	@grep -q -E '^chain [0-9]+: [0-9]+ flops, [0-9]+ bits compared, [1-9][0-9]* wrong' $(SCAN_BUILD)/$(LEVEL)_broken/run.log || \
	  { echo "selftest FAIL: the broken chain did not fail on its bits"; exit 1; }
	@echo "scan shift selftest: pass (the broken chain failed)"

scan-shift-broken: $(SCAN_BUILD)/cells.v
	$(call scan_shift_run,$(SCAN_BUILD)/$(LEVEL)_broken,--break-chain)

# four-state simulation of each level's RTL from all X through its resets
# X_SOURCE names another tree of design descriptions and models to read (the ECO's patched copy).
X_SOURCE ?=
x_source := $(if $(X_SOURCE),$(X_SOURCE)/)
X_BUILD := $(CHECKS_BUILD)/x_check
X_MODELS := $(x_source)model/cells/ICGx1_ASAP7_75t_R.sv $(wildcard $(x_source)model/macros/*.sv)
X_WINDOW_NS := 400
tqe_top_x_design := $(x_source)design.json
tqe_top_x_reset_ns := 160
tqe_port_x_design := $(x_source)designs/tqe_port.json
tqe_port_x_reset_ns := 36

# $(call x_check_run,level,folder,extra generator options)
define x_check_run
	rm -rf $(2)
	python3 checks/x_check/generate.py --design $($(1)_x_design) --reset-ns $($(1)_x_reset_ns) \
	  --window-ns $(X_WINDOW_NS) --models $(X_MODELS) --out $(2) $(3)
	$(call four_state_sim,$(2)/files.f,x_check_tb,$(2)/run.log); status=$$?; \
	  grep -E " is [01xz]+ at |unknown in|sampled|resets released" $(2)/run.log | head -40; \
	  if [ $$status -eq 0 ] && grep -q '^X CHECK PASS$$' $(2)/run.log; then echo "x check of $(1): pass"; \
	  else grep -q '^X CHECK FAIL' $(2)/run.log || tail -20 $(2)/run.log; echo "x check of $(1): FAIL ($(2)/run.log)"; exit 1; fi
endef

x-check:
	@failed=0; for level in port top; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) x-check-$$level || failed=1; \
	done; test $$failed = 0

x-check-port:
	$(call x_check_run,tqe_port,$(X_BUILD)/tqe_port)

x-check-top:
	$(call x_check_run,tqe_top,$(X_BUILD)/tqe_top)

# a copy of the partition whose scan outputs are left undriven must fail on them
X_UNDRIVEN := $(X_BUILD)/undriven
x-check-selftest:
	@mkdir -p $(X_UNDRIVEN)
	sed '/assign scan_out = /d' rtl/port/tqe_port.sv > $(X_UNDRIVEN)/tqe_port.sv
	@! cmp -s rtl/port/tqe_port.sv $(X_UNDRIVEN)/tqe_port.sv || { echo "selftest FAIL: no scan_out driver to remove"; exit 1; }
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) x-check-undriven; then \
	  echo "selftest FAIL: an undriven output passed"; exit 1; fi
	@grep -q -E '^scan_out is [xz]+ ' $(X_UNDRIVEN)/bench/run.log || { echo "selftest FAIL: scan_out was not seen as unknown"; exit 1; }
	@echo "x check selftest: pass (the undriven scan_out failed)"

x-check-undriven:
	$(call x_check_run,tqe_port,$(X_UNDRIVEN)/bench,--replace rtl/port/tqe_port.sv $(X_UNDRIVEN)/tqe_port.sv)

# equivalence of the placed partition's netlist with the RTL
.PHONY: equivalence-port equivalence-port-selftest
EQUIVALENCE_PORT_NETLIST ?= $(BUILD)/tqe_port/place.v
EQUIVALENCE_JOB ?= tqe_port

equivalence-port:
	$(call equivalence_run,tqe_port,$(EQUIVALENCE_PORT_NETLIST),$(BUILD)/tqe_port/synth/stages,designs/tqe_port.json,$(EQUIVALENCE_JOB))

# the output buffer of cmd_valid turned into an inverter must be found not equivalent
EQUIVALENCE_BAD := $(BUILD)/checks/equivalence_bad
equivalence-port-selftest:
	@mkdir -p $(EQUIVALENCE_BAD)
	perl -0pe 's/\bBUFx\d+f?_ASAP7_75t_([A-Z]+)(\s+\S+\s+\(\.A\([^)]*\),\s*\.Y\(cmd_valid\)\))/INVx2_ASAP7_75t_$$1$$2/ or die "no buffer drives cmd_valid\n"' \
	  $(EQUIVALENCE_PORT_NETLIST) > $(EQUIVALENCE_BAD)/tqe_port.v
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) equivalence-port EQUIVALENCE_PORT_NETLIST=$(EQUIVALENCE_BAD)/tqe_port.v \
	    EQUIVALENCE_JOB=tqe_port_inverted; then \
	  echo "selftest FAIL: an inverted cmd_valid passed"; exit 1; fi
	@grep -q '$(EQUIVALENCE_DIFFERENCE)' $(EQUIVALENCE_ROOT)/tqe_port_inverted/run.log || { echo "selftest FAIL: the checker gave no difference"; exit 1; }
	@echo "equivalence selftest: pass (the inverted output was found)"

# scan shift on the routed netlists of both levels, with the chain order that the tree stage left
.PHONY: scan-shift-routed scan-shift-routed-top
SCAN_ROUTED_PORT_CHAINS := $(SCAN_BUILD)/tqe_port_routed.chains.txt
scan-shift-routed: $(SCAN_BUILD)/cells.v
	@failed=0; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scan-shift LEVEL=tqe_port SCAN_NETLIST=$(LAYOUT_BUILD)/tqe_port/final.v \
	  SCAN_CHAINS=$(call final_chain_report,tqe_port) SCAN_ORDER=$(call final_chain_order,tqe_port) || failed=1; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scan-shift-routed-top || failed=1; \
	test $$failed = 0

scan-shift-routed-top: $(SCAN_BUILD)/cells.v
	$(call scan_chain_file,$(call final_chain_report,tqe_port),$(call final_chain_order,tqe_port),$(SCAN_ROUTED_PORT_CHAINS))
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scan-shift LEVEL=tqe_top SCAN_NETLIST=$(LAYOUT_BUILD)/tqe_top/final.v \
	  SCAN_CHAINS=$(call final_chain_report,tqe_top) SCAN_ORDER=$(call final_chain_order,tqe_top) \
	  SCAN_PARTITION_NETLIST=$(LAYOUT_BUILD)/tqe_port/final.v SCAN_PARTITION_CHAINS=$(SCAN_ROUTED_PORT_CHAINS)
