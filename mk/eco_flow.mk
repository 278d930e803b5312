# Functional ECO of the released layouts. Each level's stage starts from the release database,
# patches it from the release and new synthesized netlists, and writes its final views into
# $(ECO)/LEVEL; the top reads the patched partition's views and GDS. The ECO's folder, views and
# level lists come with its synthesis rules.
tqe_port_eco_gds :=
tqe_top_eco_gds := $(ECO_PORT_GDS)

# The top starts from the database whose clock net got the tree's rule back, where that stage exists.
ECO_CLOCK_RULE_SCRIPT := $(wildcard flow/tqe_top/eco_clock_rule.tcl)
eco_tqe_port_start := $(BUILD)/tqe_port/finish.odb
eco_tqe_top_start := $(if $(ECO_CLOCK_RULE_SCRIPT),$(ECO)/tqe_top/clock_rule.odb,$(BUILD)/tqe_top/finish.odb)

# run_pnr names the level's folder; the design name follows it in the environment
define eco_environment
DESIGN_NAME=$(1) SDC_FILE=$($(1)_sdc) ADDITIONAL_LEFS="$(strip $($(1)_eco_lefs))" \
ADDITIONAL_LIBS_SS="$(strip $($(1)_eco_libs_ss))" ADDITIONAL_LIBS_TT="$(strip $($(1)_eco_libs_tt))" \
ADDITIONAL_LIBS_FF="$(strip $($(1)_eco_libs_ff))"
endef

ECO_PATCH_FILES := flow/common/eco_patch.py flow/common/eco_patch.tcl

# $(call eco_rules,level)
define eco_rules
$(ECO)/$(1)/eco_functional.stamp: $(eco_$(1)_start) $(BUILD)/$(1)/synth/netlist.v $(BUILD)/$(1)/synth/reports/registers.tsv \
    $(ECO)/$(1)/synth/netlist.v $(ECO)/$(1)/synth/reports/registers.tsv flow/$(1)/eco_functional.tcl flow/$(1)/settings.tcl \
    $(ECO_PATCH_FILES) $(call stage_common,flow/$(1)/eco_functional.tcl) $$($(1)_sdc) $($(1)_eco_lefs) \
    $($(1)_eco_libs_ss) $($(1)_eco_libs_ff) FORCE
	$$(call stamp,$$(PNR_STAMP))

$(ECO)/$(1)/finish.odb $(ECO)/$(1)/final.def $(ECO)/$(1)/final.v $(ECO)/$(1)/final.spef \
    $(ECO)/$(1)/reports/global_route.overflow.txt &: $(ECO)/$(1)/eco_functional.stamp
	rm -f $(ECO)/$(1)/finish.odb $(ECO)/$(1)/final.def $(ECO)/$(1)/final.v $(ECO)/$(1)/final.spef
	$$(call run_pnr,eco/$(1),flow/$(1)/eco_functional.tcl,eco_functional,$$(call eco_environment,$(1)) \
	  ECO_START_DB=$(eco_$(1)_start) ECO_OLD_NETLIST=$(BUILD)/$(1)/synth/netlist.v ECO_NEW_NETLIST=$(ECO)/$(1)/synth/netlist.v)
	$$(call scan_log,$(ECO)/$(1)/logs/eco_functional.log)

$(ECO)/$(1)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	@mkdir -p $$(dir $$@)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $$< --output $$@ \
	  --lef-files $(CELL_LEFS) $($(1)_eco_lefs) --reference-dir $(ECO)/$(1)

$(ECO)/$(1)/final.gds: $(ECO)/$(1)/final.def $(ECO)/$(1)/klayout.lyt $($(1)_eco_gds)
	rm -f $$@
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' $(KLAYOUT) -zz -rd design_name=$(1) -rd in_def=$(ECO)/$(1)/final.def \
	  -rd in_files="$(CELL_GDS) $($(1)_eco_gds)" -rd seal_file="" -rd out_file=$$@ \
	  -rd tech_file=$(ECO)/$(1)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ECO)/$(1)/logs/gds.log 2>&1 || { tail -20 $(ECO)/$(1)/logs/gds.log; exit 1; }
	@! grep -n ERROR $(ECO)/$(1)/logs/gds.log

# corner reports on the patched layout, each corner in a session of its own
$(ECO)/$(1)/reports/corner_ss.clocks.txt $(ECO)/$(1)/reports/corner_tt.clocks.txt $(ECO)/$(1)/reports/corner_ff.clocks.txt &: \
    $(ECO)/$(1)/finish.odb $(ECO)/$(1)/final.spef flow/common/corner_report.tcl $($(1)_eco_libs_tt)
	$$(call run_pnr,eco/$(1),flow/common/corner_report.tcl,corner_ss,$$(call eco_environment,$(1)) REPORT_CORNER=ss)
	$$(call run_pnr,eco/$(1),flow/common/corner_report.tcl,corner_tt,$$(call eco_environment,$(1)) REPORT_CORNER=tt)
	$$(call run_pnr,eco/$(1),flow/common/corner_report.tcl,corner_ff,$$(call eco_environment,$(1)) REPORT_CORNER=ff)
endef

$(foreach level,tqe_port tqe_top,$(eval $(call eco_rules,$(level))))

# the tree's rule restored on the released top's clock net before its patch
ifneq ($(ECO_CLOCK_RULE_SCRIPT),)
$(ECO)/tqe_top/clock_rule.stamp: $(BUILD)/tqe_top/finish.odb $(ECO_CLOCK_RULE_SCRIPT) flow/tqe_top/settings.tcl \
    $(call stage_common,$(ECO_CLOCK_RULE_SCRIPT)) $(tqe_top_sdc) $(tqe_top_lefs) $(tqe_top_libs_ss) $(tqe_top_libs_ff) FORCE
	$(call stamp,$(PNR_STAMP))

$(ECO)/tqe_top/clock_rule.odb: $(ECO)/tqe_top/clock_rule.stamp
	rm -f $@
	$(call run_pnr,eco/tqe_top,$(ECO_CLOCK_RULE_SCRIPT),eco_clock_rule,$(call flow_environment,tqe_top) \
	  DESIGN_NAME=tqe_top ECO_FROM=$(BUILD)/tqe_top/finish.odb)
endif

# the patched partition's views for the top, each corner in a session of its own
$(ECO_PORT_VIEWS)/tqe_port.views.sdc: $(tqe_port_sdc)
	@mkdir -p $(dir $@)
	grep -v set_driving_cell $< > $@

eco_port_view_environment = DESIGN_NAME=tqe_port SDC_FILE=$(ECO_PORT_VIEWS)/tqe_port.views.sdc VIEW_STAGE=finish

$(ECO)/tqe_port/views.stamp: $(ECO)/tqe_port/finish.odb $(ECO)/tqe_port/final.spef flow/tqe_port/views.tcl $(FLOW_COMMON) \
    $(ECO_PORT_VIEWS)/tqe_port.views.sdc FORCE
	$(call stamp,$(PNR_STAMP) finish)

$(ECO_PORT_LEF) $(ECO_PORT_LIB_SS) $(ECO_PORT_LIB_TT) $(ECO_PORT_LIB_FF) &: $(ECO)/tqe_port/views.stamp
	rm -f $(ECO_PORT_LEF) $(ECO_PORT_LIB_SS) $(ECO_PORT_LIB_TT) $(ECO_PORT_LIB_FF)
	$(call run_pnr,eco/tqe_port,flow/tqe_port/views.tcl,views_ss,$(eco_port_view_environment) VIEW_CORNER=ss)
	$(call run_pnr,eco/tqe_port,flow/tqe_port/views.tcl,views_tt,$(eco_port_view_environment) VIEW_CORNER=tt)
	$(call run_pnr,eco/tqe_port,flow/tqe_port/views.tcl,views_ff,$(eco_port_view_environment) VIEW_CORNER=ff)

# the top's scheduled offsets on the patched layout
$(ECO)/tqe_top/reports/offsets_ss.txt $(ECO)/tqe_top/reports/offsets_ff.txt &: $(ECO)/tqe_top/finish.odb \
    $(ECO)/tqe_top/final.spef flow/tqe_top/offsets.tcl flow/tqe_top/settings.tcl
	$(call run_pnr,eco/tqe_top,flow/tqe_top/offsets.tcl,offsets_ss,$(call eco_environment,tqe_top) REPORT_CORNER=ss)
	$(call run_pnr,eco/tqe_top,flow/tqe_top/offsets.tcl,offsets_ff,$(call eco_environment,tqe_top) REPORT_CORNER=ff)

.PHONY: eco-functional-port eco-functional-top eco-gds-port eco-gds-top eco-reports-port eco-reports-top eco-clock-rule-top

eco-functional-port: $(ECO)/tqe_port/final.def
eco-functional-top: $(ECO)/tqe_top/final.def
eco-gds-port: $(ECO)/tqe_port/final.gds
eco-gds-top: $(ECO)/tqe_top/final.gds
eco-reports-port: $(ECO)/tqe_port/reports/corner_ss.clocks.txt
eco-reports-top: $(ECO)/tqe_top/reports/corner_ss.clocks.txt $(ECO)/tqe_top/reports/offsets_ss.txt
eco-clock-rule-top: $(eco_tqe_top_start)

# the rule and spacing of the top's clock net that the clock-rule stage mended, on the ECO's final database
eco-clock-rule-report: $(ECO)/tqe_top/finish.odb
	$(call run_pnr,eco/tqe_top,flow/tqe_top/clock_rule_report.tcl,clock_rule_report,$(call eco_environment,tqe_top) \
	  REPORT_DB=$(ECO)/tqe_top/finish.odb)
	cat $(ECO)/tqe_top/reports/final.clock_rule.spacing.txt

# equivalence of the patched partition with the patched RTL, by the project's rule
eco-equivalence-port: $(ECO)/tqe_port/final.v $(ECO)/tqe_port/synth/netlist.v
	$(call equivalence_run,tqe_port,$(ECO)/tqe_port/final.v,$(ECO)/tqe_port/synth/stages,$(ECO)/src/designs/tqe_port.json,tqe_port_eco)

# every compare point of each patched layout against the new synthesized netlist, proved
ECO_VERIFY_LIBS = $(sort $(foreach vt,R L SL,$(foreach group,SEQ AO INVBUF OA SIMPLE, \
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_2*.lib*)))) $($(1)_eco_libs_ss)

define eco_verify_rule
eco-verify-$(1): $(ECO)/$(1)/final.v $(ECO)/$(1)/synth/netlist.v
	python3 flow/common/eco_patch.py --top $(1) --old $(BUILD)/$(1)/synth/netlist.v --new $(ECO)/$(1)/synth/netlist.v \
	  --layout $(ECO)/$(1)/start.v --verify $(ECO)/$(1)/final.v --liberty $$(call ECO_VERIFY_LIBS,$(1)) --out /dev/null \
	  --report $(ECO)/$(1)/reports/eco.verify.txt --work $(ECO)/$(1)/verify_work --ignore-outputs scan_out
endef

$(foreach level,tqe_port tqe_top,$(eval $(call eco_verify_rule,$(level))))

.PHONY: eco-equivalence-port eco-verify-tqe_port eco-verify-tqe_top eco-clock-rule-report
