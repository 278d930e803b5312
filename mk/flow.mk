BUILD ?= build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

include tools/tools.mk

FLOW_COMMON := $(filter-out flow/common/checks.tcl,$(wildcard flow/common/*.tcl))
MACRO_NAMES := fakeram_256x128 fakeram_256x64 fakeregfile_128x64
MACRO_LEFS := $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
MACRO_LIBS := $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

PORT_VIEWS := $(BUILD)/tqe_port/views
PORT_LEF := $(PORT_VIEWS)/tqe_port.lef
PORT_LIB_SS := $(PORT_VIEWS)/tqe_port_ss.lib
PORT_LIB_FF := $(PORT_VIEWS)/tqe_port_ff.lib

# levels
tqe_port_json := designs/tqe_port.json
tqe_port_sdc := constraints/tqe_port.func.sdc
tqe_port_blackboxes :=
tqe_port_synth_libs :=
tqe_port_synth_lefs :=
tqe_port_lefs :=
tqe_port_libs_ss :=
tqe_port_libs_ff :=

tqe_top_json := design.json
tqe_top_sdc := constraints/tqe_top.func.sdc
tqe_top_blackboxes := tqe_port
tqe_top_synth_libs := $(MACRO_LIBS) $(PORT_LIB_SS)
tqe_top_synth_lefs := $(MACRO_LEFS) $(PORT_LEF)
tqe_top_lefs := $(MACRO_LEFS) $(PORT_LEF)
tqe_top_libs_ss := $(MACRO_LIBS) $(PORT_LIB_SS)
tqe_top_libs_ff := $(MACRO_LIBS) $(PORT_LIB_FF)

json_list = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get(sys.argv[2]) or []))' $(1) $(2) 2>/dev/null)

# content stamps
# A stamp holds a digest of its prerequisites' contents and is rewritten only when that digest
# changes, so a stage is redone when its inputs change, not when their dates do.
define stamp
	@mkdir -p $(dir $@)
	@{ echo '$(1)'; sha256sum $(filter-out FORCE,$^) | cut -d ' ' -f 1; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "inputs of $@ changed"; fi
endef

define flow_environment
SDC_FILE=$($(1)_sdc) ADDITIONAL_LEFS="$(strip $($(1)_lefs))" \
ADDITIONAL_LIBS_SS="$(strip $($(1)_libs_ss))" ADDITIONAL_LIBS_FF="$(strip $($(1)_libs_ff))"
endef

# $(call level_rules,level)
define level_rules
$(1)_sources := $$(call json_list,$$($(1)_json),files)
$(1)_includes := $$(call json_list,$$($(1)_json),inc)

$(BUILD)/$(1)/synth/files.f: $$($(1)_json) FORCE
	@mkdir -p $$(dir $$@)
	@printf '%s\n' $$($(1)_sources) > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; fi

$(BUILD)/$(1)/synth.stamp: $(BUILD)/$(1)/synth/files.f $$($(1)_sources) $$($(1)_sdc) $$($(1)_synth_libs) \
    tools/synth.tcl FORCE
	$$(call stamp,$$(SYNTH_VERSION) $$(SYNTH_SETTINGS) $$($(1)_blackboxes) $$($(1)_includes))

$(BUILD)/$(1)/synth/netlist.v: $(BUILD)/$(1)/synth.stamp
	$$(call run_synth,$(1),$(BUILD)/$(1)/synth/files.f,$$($(1)_sdc),$$($(1)_synth_libs),$$($(1)_synth_lefs),$$($(1)_blackboxes),$$($(1)_includes))

$(foreach stage,$(STAGES),$(call stage_rules,$(1),$(stage)))

$(BUILD)/$(1)/checks.stamp: $(BUILD)/$(1)/place.odb flow/common/checks.tcl $$($(1)_sdc) FORCE
	$$(call stamp,$$(PNR_VERSION))

$(BUILD)/$(1)/checks.done: $(BUILD)/$(1)/checks.stamp
	rm -f $$@
	$$(call run_pnr,$(1),flow/common/checks.tcl,checks,$$(call flow_environment,$(1)) CHECK_STAGE=place)
	$$(call scan_log,$(BUILD)/$(1)/logs/checks.log)
	touch $$@
endef

# stages in order, each with the checkpoint that it starts from; the clock tree, routing, ECO and
# finishing stages join this table with their scripts
STAGES := floorplan pdn scan place
floorplan_from := synth/netlist.v
pdn_from := floorplan.odb
scan_from := pdn.odb
place_from := scan.odb

# $(call stage_rules,level,stage)
define stage_rules
$(BUILD)/$(1)/$(2).stamp: $(BUILD)/$(1)/$($(2)_from) flow/$(1)/$(2).tcl flow/$(1)/settings.tcl $(FLOW_COMMON) $$($(1)_sdc) $$($(1)_lefs) \
    $$($(1)_libs_ss) $$($(1)_libs_ff) FORCE
	$$(call stamp,$$(PNR_VERSION))

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).stamp
	rm -f $$@
	$$(call run_pnr,$(1),flow/$(1)/$(2).tcl,$(2),$$(call flow_environment,$(1)) NETLIST=$(BUILD)/$(1)/synth/netlist.v)

endef

$(foreach level,tqe_port tqe_top,$(eval $(call level_rules,$(level))))

# partition views for the top
# The trial views come from the placed partition, with ideal clocks; the final ones will come from
# the routed database. Each corner is written in a session of its own, from constraints without
# the driving cells that name the slow library.
$(PORT_VIEWS)/tqe_port.views.sdc: $(tqe_port_sdc)
	@mkdir -p $(dir $@)
	grep -v set_driving_cell $< > $@

$(BUILD)/tqe_port/views.stamp: $(BUILD)/tqe_port/place.odb flow/tqe_port/views.tcl $(FLOW_COMMON) \
    $(PORT_VIEWS)/tqe_port.views.sdc FORCE
	$(call stamp,$(PNR_VERSION))

$(PORT_LEF) $(PORT_LIB_SS) $(PORT_LIB_FF) &: $(BUILD)/tqe_port/views.stamp
	rm -f $(PORT_LEF) $(PORT_LIB_SS) $(PORT_LIB_FF)
	$(call run_pnr,tqe_port,flow/tqe_port/views.tcl,views_ss,SDC_FILE=$(PORT_VIEWS)/tqe_port.views.sdc VIEW_CORNER=ss VIEW_STAGE=place)
	$(call run_pnr,tqe_port,flow/tqe_port/views.tcl,views_ff,SDC_FILE=$(PORT_VIEWS)/tqe_port.views.sdc VIEW_CORNER=ff VIEW_STAGE=place)

.PRECIOUS: $(BUILD)/%.odb $(BUILD)/%.stamp $(BUILD)/%/synth/netlist.v

.PHONY: FORCE synth-port place-port views-port synth-top place-top ci-flow clean-port clean-top
FORCE:

synth-port: $(BUILD)/tqe_port/synth/netlist.v
place-port: $(BUILD)/tqe_port/place.odb
views-port: $(PORT_LEF) $(PORT_LIB_SS) $(PORT_LIB_FF)
synth-top: $(BUILD)/tqe_top/synth/netlist.v
place-top: $(BUILD)/tqe_top/place.odb
ci-flow: $(BUILD)/tqe_port/checks.done

clean-port:
	rm -rf $(BUILD)/tqe_port
clean-top:
	rm -rf $(BUILD)/tqe_top
