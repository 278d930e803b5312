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
PORT_LIB_TT := $(PORT_VIEWS)/tqe_port_tt.lib
PORT_LIB_FF := $(PORT_VIEWS)/tqe_port_ff.lib
PORT_GDS := $(BUILD)/tqe_port/final.gds
# the views come from the finished partition; place gives trial views with ideal clocks
PORT_VIEW_STAGE ?= finish

# levels
tqe_port_json := designs/tqe_port.json
tqe_port_sdc := constraints/tqe_port.func.sdc
tqe_port_blackboxes :=
tqe_port_synth_libs :=
tqe_port_synth_lefs :=
# The transmit byte count's two low bits are constant 0, since frames are whole words. Their
# registers go but for the MAC's output stage, which keeps every output of the partition registered.
tqe_port_keep_constant_registers := 0
tqe_port_keep_cells := u_tx_mac.mac_tx_empty*
tqe_port_lefs :=
tqe_port_libs_ss :=
tqe_port_libs_tt :=
tqe_port_libs_ff :=

tqe_top_json := design.json
tqe_top_sdc := constraints/tqe_top.func.sdc
tqe_top_blackboxes := tqe_port
tqe_top_synth_libs := $(MACRO_LIBS) $(PORT_LIB_SS)
tqe_top_synth_lefs := $(MACRO_LEFS) $(PORT_LEF)
tqe_top_lefs := $(MACRO_LEFS) $(PORT_LEF)
tqe_top_libs_ss := $(MACRO_LIBS) $(PORT_LIB_SS)
tqe_top_libs_tt := $(MACRO_LIBS) $(PORT_LIB_TT)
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
ADDITIONAL_LIBS_SS="$(strip $($(1)_libs_ss))" ADDITIONAL_LIBS_TT="$(strip $($(1)_libs_tt))" \
ADDITIONAL_LIBS_FF="$(strip $($(1)_libs_ff))"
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
	$$(call stamp,$$(SYNTH_VERSION) $$(SYNTH_SETTINGS) $$($(1)_keep_constant_registers) $$($(1)_keep_cells) $$($(1)_blackboxes) $$($(1)_includes))

$(BUILD)/$(1)/synth/netlist.v: $(BUILD)/$(1)/synth.stamp
	$$(call run_synth,$(1),$(BUILD)/$(1)/synth/files.f,$$($(1)_sdc),$$($(1)_synth_libs),$$($(1)_synth_lefs),$$($(1)_blackboxes),$$($(1)_includes))

$(foreach stage,$(STAGES),$(call stage_rules,$(1),$(stage)))

$(BUILD)/$(1)/checks.stamp: $(BUILD)/$(1)/place.odb flow/common/checks.tcl $$($(1)_sdc) FORCE
	$$(call stamp,$$(PNR_STAMP))

$(BUILD)/$(1)/checks.done: $(BUILD)/$(1)/checks.stamp
	rm -f $$@
	$$(call run_pnr,$(1),flow/common/checks.tcl,checks,$$(call flow_environment,$(1)) CHECK_STAGE=place)
	$$(call scan_log,$(BUILD)/$(1)/logs/checks.log)
	touch $$@
endef

# stages in order, each with the checkpoint that it starts from
STAGES := floorplan pdn scan place cts global_route route eco finish
floorplan_from := synth/netlist.v
pdn_from := floorplan.odb
scan_from := pdn.odb
place_from := scan.odb
cts_from := place.odb
global_route_from := cts.odb
route_from := global_route.odb
eco_from := route.odb
finish_from := eco.odb

# the common scripts that a stage script sources, and the settings that every script loads
stage_common = $(sort flow/common/load.tcl flow/common/settings.tcl \
  $(shell grep -ho 'flow/common/[a-z_]*\.tcl' $(1) 2>/dev/null))

# $(call stage_rules,level,stage)
define stage_rules
$(BUILD)/$(1)/$(2).stamp: $(BUILD)/$(1)/$($(2)_from) flow/$(1)/$(2).tcl flow/$(1)/settings.tcl \
    $(call stage_common,flow/$(1)/$(2).tcl) $$($(1)_sdc) $$($(1)_lefs) $$($(1)_libs_ss) $$($(1)_libs_ff) FORCE
	$$(call stamp,$$(PNR_STAMP))

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).stamp
	rm -f $$@
	$$(call run_pnr,$(1),flow/$(1)/$(2).tcl,$(2),$$(call flow_environment,$(1)) NETLIST=$(BUILD)/$(1)/synth/netlist.v)

endef

$(foreach level,tqe_port tqe_top,$(eval $(call level_rules,$(level))))

# partition views for the top
# Each corner is written in a session of its own, from constraints without the driving cells that
# name the slow library. A finished partition gives its extracted wires to the views.
$(PORT_VIEWS)/tqe_port.views.sdc: $(tqe_port_sdc)
	@mkdir -p $(dir $@)
	grep -v set_driving_cell $< > $@

port_view_environment = SDC_FILE=$(PORT_VIEWS)/tqe_port.views.sdc VIEW_STAGE=$(PORT_VIEW_STAGE)
port_view_inputs := $(BUILD)/tqe_port/$(PORT_VIEW_STAGE).odb $(if $(filter-out place,$(PORT_VIEW_STAGE)),$(BUILD)/tqe_port/final.spef)

$(BUILD)/tqe_port/views.stamp: $(port_view_inputs) flow/tqe_port/views.tcl $(FLOW_COMMON) \
    $(PORT_VIEWS)/tqe_port.views.sdc FORCE
	$(call stamp,$(PNR_STAMP) $(PORT_VIEW_STAGE))

$(PORT_LEF) $(PORT_LIB_SS) $(PORT_LIB_TT) $(PORT_LIB_FF) &: $(BUILD)/tqe_port/views.stamp
	rm -f $(PORT_LEF) $(PORT_LIB_SS) $(PORT_LIB_TT) $(PORT_LIB_FF)
	$(call run_pnr,tqe_port,flow/tqe_port/views.tcl,views_ss,$(port_view_environment) VIEW_CORNER=ss)
	$(call run_pnr,tqe_port,flow/tqe_port/views.tcl,views_tt,$(port_view_environment) VIEW_CORNER=tt)
	$(call run_pnr,tqe_port,flow/tqe_port/views.tcl,views_ff,$(port_view_environment) VIEW_CORNER=ff)

# reports on a finished layout, each corner in a session of its own: clock trees and slack at ss,
# tt and ff, and at the top the scheduled offsets with the slack of their paths with and without them
$(BUILD)/%/reports/corner_ss.clocks.txt $(BUILD)/%/reports/corner_tt.clocks.txt $(BUILD)/%/reports/corner_ff.clocks.txt &: \
    $(BUILD)/%/finish.odb $(BUILD)/%/final.spef flow/common/corner_report.tcl
	$(call run_pnr,$*,flow/common/corner_report.tcl,corner_ss,$(call flow_environment,$*) REPORT_CORNER=ss)
	$(call run_pnr,$*,flow/common/corner_report.tcl,corner_tt,$(call flow_environment,$*) REPORT_CORNER=tt)
	$(call run_pnr,$*,flow/common/corner_report.tcl,corner_ff,$(call flow_environment,$*) REPORT_CORNER=ff)

$(BUILD)/tqe_top/reports/offsets_ss.txt $(BUILD)/tqe_top/reports/offsets_ff.txt &: $(BUILD)/tqe_top/finish.odb \
    $(BUILD)/tqe_top/final.spef flow/tqe_top/offsets.tcl flow/tqe_top/settings.tcl
	$(call run_pnr,tqe_top,flow/tqe_top/offsets.tcl,offsets_ss,$(call flow_environment,tqe_top) REPORT_CORNER=ss)
	$(call run_pnr,tqe_top,flow/tqe_top/offsets.tcl,offsets_ff,$(call flow_environment,tqe_top) REPORT_CORNER=ff)

reports-port: $(BUILD)/tqe_port/reports/corner_ss.clocks.txt
reports-top: $(BUILD)/tqe_top/reports/corner_ss.clocks.txt $(BUILD)/tqe_top/reports/offsets_ss.txt

# finished layouts
$(BUILD)/%/final.def $(BUILD)/%/final.spef $(BUILD)/%/final.v: $(BUILD)/%/finish.odb
	@test -f $@

# GDS by KLayout: the DEF with the platform's cell layouts (and, at the top, the partition's) merged
# in. The technology file's LEF paths count from the DEF's folder.
KLAYOUT ?= klayout
PYTHON_EXE ?= python3
GDS_ALLOW_EMPTY := fake.*
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
tqe_port_gds :=
tqe_top_gds := $(PORT_GDS)

# $(call gds_rules,level)
define gds_rules
$(BUILD)/$(1)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $$< --output $$@ \
	  --lef-files $(CELL_LEFS) $($(1)_lefs) --reference-dir $(BUILD)/$(1)

$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/final.def $(BUILD)/$(1)/klayout.lyt $($(1)_gds)
	rm -f $$@
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' $(KLAYOUT) -zz -rd design_name=$(1) -rd in_def=$(BUILD)/$(1)/final.def \
	  -rd in_files="$(CELL_GDS) $($(1)_gds)" -rd seal_file="" -rd out_file=$$@ \
	  -rd tech_file=$(BUILD)/$(1)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(BUILD)/$(1)/logs/gds.log 2>&1 || { tail -20 $(BUILD)/$(1)/logs/gds.log; exit 1; }
	@! grep -n ERROR $(BUILD)/$(1)/logs/gds.log
endef

$(foreach level,tqe_port tqe_top,$(eval $(call gds_rules,$(level))))

.PRECIOUS: $(BUILD)/%.odb $(BUILD)/%.stamp $(BUILD)/%/synth/netlist.v $(BUILD)/%/final.def $(BUILD)/%/final.spef

.PHONY: FORCE synth-port place-port cts-port global-route-port route-port eco-port finish-port gds-port views-port \
  synth-top place-top cts-top global-route-top route-top eco-top finish-top gds-top \
  signoff-inputs signoff-inputs-port signoff-inputs-top reports-port reports-top ci-flow clean-port clean-top
FORCE:

synth-port: $(BUILD)/tqe_port/synth/netlist.v
place-port: $(BUILD)/tqe_port/place.odb
views-port: $(PORT_LEF) $(PORT_LIB_SS) $(PORT_LIB_TT) $(PORT_LIB_FF)
cts-port: $(BUILD)/tqe_port/cts.odb
global-route-port: $(BUILD)/tqe_port/global_route.odb
route-port: $(BUILD)/tqe_port/route.odb
eco-port: $(BUILD)/tqe_port/eco.odb
finish-port: $(BUILD)/tqe_port/finish.odb
gds-port: $(PORT_GDS)
synth-top: $(BUILD)/tqe_top/synth/netlist.v
place-top: $(BUILD)/tqe_top/place.odb
cts-top: $(BUILD)/tqe_top/cts.odb
global-route-top: $(BUILD)/tqe_top/global_route.odb
route-top: $(BUILD)/tqe_top/route.odb
eco-top: $(BUILD)/tqe_top/eco.odb
finish-top: $(BUILD)/tqe_top/finish.odb
gds-top: $(BUILD)/tqe_top/final.gds

# exactly the files that sign-off reads at each level
signoff-inputs-port: $(BUILD)/tqe_port/final.def $(PORT_GDS) $(BUILD)/tqe_port/synth/netlist.v
signoff-inputs-top: $(BUILD)/tqe_top/final.def $(BUILD)/tqe_top/final.gds $(BUILD)/tqe_top/synth/netlist.v
signoff-inputs: signoff-inputs-port signoff-inputs-top
ci-flow: $(BUILD)/tqe_port/checks.done

clean-port:
	rm -rf $(BUILD)/tqe_port
clean-top:
	rm -rf $(BUILD)/tqe_top
