EQCHECK_TOOL := eqcheck
EQCHECK_REF_TOOL := gatesyn
EQCHECK_BUDGET_S ?= 600
EQCHECK_THREADS ?= 4
EQCHECK_PLATFORM ?= $(FLOW_HOME)/platforms/asap7

# the slow-corner cell libraries that synthesis maps to, every threshold
EQCHECK_LIBS := $(sort $(foreach vt,R L SL,$(foreach group,SEQ AO INVBUF OA SIMPLE, \
  $(wildcard $(EQCHECK_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_*.lib*))))

# The checker refuses paths through a link and inputs in its own folder, and build/ is a link, so
# each job runs in the resolved folder with its inputs in in/ below it.
EQCHECK_ROOT = $(abspath $(shell realpath -m $(BUILD)))/checks/eqcheck

# per level: clocks, scan outputs that the RTL ties off, netlist
tqe_port_eq_clocks := clk_core clk_mac
tqe_port_eq_scan_outputs := scan_out
EQCHECK_PORT_NETLIST ?= $(BUILD)/tqe_port/place.v
EQCHECK_JOB ?= tqe_port

eq_empty :=
eq_space := $(eq_empty) $(eq_empty)
eq_comma := ,
eq_quoted = $(subst $(eq_space),$(eq_comma)$(eq_space),$(strip $(foreach word,$(1),'$(word)')))

# Registers are matched freely (mode replace), guided by the synthesis stages, because the scan
# flops of the kit have QN alone and hold the complement of their RTL registers. The clocks are
# asynchronous, so the pulse rule is off and crossings are left to sign-off. Scan shift is held off.
# $(call eqcheck_run,level,netlist,stages folder,design description,job folder)
define eqcheck_run
	@test -f $(2) || { echo "eqcheck: netlist $(2) is missing"; exit 1; }
	@test -f $(3)/hints.lec || { echo "eqcheck: synthesis stages $(3) are missing"; exit 1; }
	@test -n "$(EQCHECK_LIBS)" || { echo "eqcheck: no cell libraries under $(EQCHECK_PLATFORM)"; exit 1; }
	rm -rf $(EQCHECK_ROOT)/$(5)
	mkdir -p $(EQCHECK_ROOT)/$(5)/in
	$(EQCHECK_REF_TOOL) ref --top $(1) --threads $(EQCHECK_THREADS) $(foreach lib,$(EQCHECK_LIBS),--lib $(lib)) \
	  $(foreach port,$($(1)_eq_scan_outputs),--remove-port $(port)) \
	  --findings $(EQCHECK_ROOT)/$(5)/in/ref.findings -o $(EQCHECK_ROOT)/$(5)/in/ref.v \
	  $$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(4)) \
	  > $(EQCHECK_ROOT)/$(5)/ref.log 2>&1 || { tail -20 $(EQCHECK_ROOT)/$(5)/ref.log; exit 1; }
	python3 tools/eqcheck/remove_ports.py $(2) $(EQCHECK_ROOT)/$(5)/in/net.v $(1) $($(1)_eq_scan_outputs)
	cp -r $(3) $(EQCHECK_ROOT)/$(5)/in/stages
	sed -e "s|@TOP@|$(1)|" -e "s|@LIBERTY@|$(call eq_quoted,$(EQCHECK_LIBS))|" \
	  -e "s|@CLOCKS@|$(call eq_quoted,$($(1)_eq_clocks))|" -e "s|@CONSTANTS@|scan_en: 0|" \
	  -e "s|@BUDGET@|$(EQCHECK_BUDGET_S)|" -e "s|@THREADS@|$(EQCHECK_THREADS)|" \
	  tools/eqcheck/job.yaml > $(EQCHECK_ROOT)/$(5)/job.yaml
	@! grep -n '@[A-Z]*@' $(EQCHECK_ROOT)/$(5)/job.yaml
	cd $(EQCHECK_ROOT)/$(5) && $(EQCHECK_TOOL) --config job.yaml > run.log 2>&1; \
	  status=$$?; grep -h "Verdict" $(EQCHECK_ROOT)/$(5)/run.log; \
	  if [ $$status -ne 0 ]; then tail -15 $(EQCHECK_ROOT)/$(5)/run.log; \
	    echo "equivalence of $(1): FAIL (exit $$status, $(EQCHECK_ROOT)/$(5)/run.log)"; exit 1; fi
	@echo "equivalence of $(1): pass ($(2) against the RTL)"
endef

.PHONY: eqcheck-port eqcheck-port-selftest

eqcheck-port:
	$(call eqcheck_run,tqe_port,$(EQCHECK_PORT_NETLIST),$(BUILD)/tqe_port/synth/stages,designs/tqe_port.json,$(EQCHECK_JOB))

# the output buffer of cmd_valid turned into an inverter must be found not equivalent
EQCHECK_BAD := $(BUILD)/checks/eqcheck_bad
eqcheck-port-selftest:
	@mkdir -p $(EQCHECK_BAD)
	perl -0pe 's/\bBUFx\d+f?_ASAP7_75t_([A-Z]+)(\s+\S+\s+\(\.A\([^)]*\),\s*\.Y\(cmd_valid\)\))/INVx2_ASAP7_75t_$$1$$2/ or die "no buffer drives cmd_valid\n"' \
	  $(EQCHECK_PORT_NETLIST) > $(EQCHECK_BAD)/tqe_port.v
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eqcheck-port EQCHECK_PORT_NETLIST=$(EQCHECK_BAD)/tqe_port.v \
	    EQCHECK_JOB=tqe_port_inverted; then \
	  echo "selftest FAIL: an inverted cmd_valid passed"; exit 1; fi
	@grep -q 'exit 1)' $(EQCHECK_ROOT)/tqe_port_inverted/run.log || { echo "selftest FAIL: the checker gave no difference"; exit 1; }
	@echo "equivalence selftest: pass (the inverted output was found)"
