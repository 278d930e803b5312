ECO := $(BUILD)/eco
ECO_SOURCE := $(ECO)/src
ECO_PATCH_DIR := eco/abts
# rtl before bench: the bench's patch is written against the changed RTL
ECO_PATCHES := $(ECO_PATCH_DIR)/rtl.patch $(ECO_PATCH_DIR)/bench.patch
ECO_COPIED := rtl tb model design.json designs
ECO_LEVELS := tqe_port tqe_top
eco_originals := $(shell find $(ECO_COPIED) -type f 2>/dev/null | LC_ALL=C sort)
ECO_DESIGNS := $(ECO_SOURCE)/design.json $(ECO_SOURCE)/designs/tqe_port.json
eco_lists := $(foreach level,$(ECO_LEVELS),$(foreach list,files.f include.f sources.sha256,$(ECO)/$(level)/synth/$(list)))

# partition views of the ECO, which the top's synthesis and stages read
ECO_PORT_VIEWS := $(ECO)/tqe_port/views
ECO_PORT_LEF := $(ECO_PORT_VIEWS)/tqe_port.lef
ECO_PORT_LIB_SS := $(ECO_PORT_VIEWS)/tqe_port_ss.lib
ECO_PORT_LIB_TT := $(ECO_PORT_VIEWS)/tqe_port_tt.lib
ECO_PORT_LIB_FF := $(ECO_PORT_VIEWS)/tqe_port_ff.lib
ECO_PORT_GDS := $(ECO)/tqe_port/final.gds

# levels of the ECO, for flow_environment and synthesis
tqe_port_eco_sdc := $(tqe_port_sdc)
tqe_port_eco_synth_libs :=
tqe_port_eco_synth_lefs :=
tqe_port_eco_lefs :=
tqe_port_eco_libs_ss :=
tqe_port_eco_libs_tt :=
tqe_port_eco_libs_ff :=

tqe_top_eco_sdc := $(tqe_top_sdc)
tqe_top_eco_synth_libs := $(MACRO_LIBS) $(ECO_PORT_LIB_SS)
tqe_top_eco_synth_lefs := $(MACRO_LEFS) $(ECO_PORT_LEF)
tqe_top_eco_lefs := $(MACRO_LEFS) $(ECO_PORT_LEF)
tqe_top_eco_libs_ss := $(MACRO_LIBS) $(ECO_PORT_LIB_SS)
tqe_top_eco_libs_tt := $(MACRO_LIBS) $(ECO_PORT_LIB_TT)
tqe_top_eco_libs_ff := $(MACRO_LIBS) $(ECO_PORT_LIB_FF)

# hold buffer counts of the ECO's own stages, as --log STAGE FILE pairs, for the top's hold summary
ECO_HOLD_LOGS ?= --log eco_functional $(ECO)/tqe_top/logs/eco_functional.log

# patched copy of the sources
# Each design description of the copy is rewritten so that its paths into rtl/, tb/ and model/ name
# the copy, and each level gets its synthesis file list with a digest of the files that it names.
define eco_source_program
import hashlib, json, os, sys

source, eco = sys.argv[1], sys.argv[2]
root = os.path.relpath(source)
copied = ("rtl", "tb", "model")

def moved(value):
    if isinstance(value, dict):
        return {key: moved(item) for key, item in value.items()}
    if isinstance(value, list):
        return [moved(item) for item in value]
    if isinstance(value, str) and "/" in value and value.split("/")[0] in copied:
        path = os.path.join(root, value)
        if not os.path.exists(path):
            sys.exit(f"eco source: {value} is named by a design description and missing from the copy")
        return path
    return value

def digest(path):
    with open(path, "rb") as file:
        return hashlib.sha256(file.read()).hexdigest()

designs = [os.path.join(source, "design.json")] + sorted(
    os.path.join(source, "designs", name) for name in os.listdir(os.path.join(source, "designs")) if name.endswith(".json"))
for path in designs:
    with open(path) as file:
        design = moved(json.load(file))
    with open(path, "w") as file:
        json.dump(design, file, indent=2)
        file.write("\n")
    folder = os.path.join(eco, design["top"], "synth")
    os.makedirs(folder, exist_ok=True)
    files, includes = design["files"], design.get("inc") or []
    headers = sorted(os.path.join(top, name) for include in includes for top, _, names in os.walk(include) for name in names)
    with open(os.path.join(folder, "files.f"), "w") as file:
        file.write("".join(f"{name}\n" for name in files))
    with open(os.path.join(folder, "include.f"), "w") as file:
        file.write("".join(f"{name}\n" for name in includes))
    with open(os.path.join(folder, "sources.sha256"), "w") as file:
        file.write("".join(f"{digest(name)}  {name}\n" for name in files + headers))
endef
export eco_source_program

$(ECO)/src.stamp: $(ECO_PATCHES) $(eco_originals) FORCE
	$(call stamp,$(ECO_PATCHES) $(eco_originals))

$(ECO_DESIGNS) $(eco_lists) &: $(ECO)/src.stamp
	@unlisted="$(filter-out $(ECO_PATCHES),$(wildcard $(ECO_PATCH_DIR)/*.patch))"; \
	  test -z "$$unlisted" || { echo "eco source: $$unlisted not in ECO_PATCHES, so its order is not set"; exit 1; }
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -R $(ECO_COPIED) $(ECO_SOURCE)/
	@for patch in $(ECO_PATCHES); do \
	  echo "patch -p1 < $$patch"; \
	  patch -p1 -f --fuzz=0 --no-backup-if-mismatch --reject-file=- -d $(ECO_SOURCE) < $$patch || \
	    { echo "eco source: $$patch does not apply to the frozen sources"; rm -rf $(ECO_SOURCE); exit 1; }; \
	done
	@stray="$$(cd $(ECO_SOURCE) && ls -A | grep -v -x -F $(foreach name,$(ECO_COPIED),-e $(name)))"; \
	  test -z "$$stray" || { echo "eco source: the patches reach outside the copied sources ($$stray)"; rm -rf $(ECO_SOURCE); exit 1; }
	python3 -c "$$eco_source_program" $(ECO_SOURCE) $(ECO) || { rm -rf $(ECO_SOURCE); exit 1; }

# synthesis of the patched RTL
# run_synth writes below $(BUILD)/LEVEL, so each ECO synthesis sees BUILD as the ECO folder. The
# setting is private, so that it does not reach the rules of the prerequisites, and overrides
# a BUILD given on the command line.
# $(call eco_synth_rules,level)
define eco_synth_rules
$(ECO)/$(1)/synth.stamp: $(ECO)/$(1)/synth/files.f $(ECO)/$(1)/synth/include.f $(ECO)/$(1)/synth/sources.sha256 \
    $$($(1)_sdc) $$($(1)_eco_synth_libs) tools/synth.tcl FORCE
	$$(call stamp,$$(SYNTH_VERSION) $$(SYNTH_SETTINGS) $$($(1)_blackboxes))

$(ECO)/$(1)/synth/netlist.v $(ECO)/$(1)/synth/reports/registers.tsv: private override BUILD := $(ECO)
$(ECO)/$(1)/synth/netlist.v $(ECO)/$(1)/synth/reports/registers.tsv &: $(ECO)/$(1)/synth.stamp
	$$(call run_synth,$(1),$(ECO)/$(1)/synth/files.f,$$($(1)_sdc),$$($(1)_eco_synth_libs),$$($(1)_eco_synth_lefs),$$($(1)_blackboxes),$$$$(cat $(ECO)/$(1)/synth/include.f))
endef

$(foreach level,$(ECO_LEVELS),$(eval $(call eco_synth_rules,$(level))))

.PHONY: eco-source eco-synth-port eco-synth-top eco-layout-port eco-views-port eco-layout-top eco-measure-offsets sim-eco \
  signoff-inputs-eco signoff-inputs-eco-port signoff-inputs-eco-top

eco-source: $(ECO_DESIGNS)
eco-synth-port: $(ECO)/tqe_port/synth/netlist.v
eco-synth-top: $(ECO)/tqe_top/synth/netlist.v
eco-layout-port: $(foreach file,finish.odb final.def final.v final.spef final.gds,$(ECO)/tqe_port/$(file))
eco-views-port: $(ECO_PORT_LEF) $(ECO_PORT_LIB_SS) $(ECO_PORT_LIB_TT) $(ECO_PORT_LIB_FF)
eco-layout-top: $(foreach file,finish.odb final.def final.v final.spef final.gds,$(ECO)/tqe_top/$(file))

# exactly the files that sign-off reads of the ECO at each level
signoff-inputs-eco-port: $(ECO_DESIGNS) $(ECO)/tqe_port/final.def $(ECO_PORT_GDS) $(ECO)/tqe_port/synth/netlist.v
signoff-inputs-eco-top: $(ECO_DESIGNS) $(ECO)/tqe_top/final.def $(ECO)/tqe_top/final.gds $(ECO)/tqe_top/synth/netlist.v \
  $(ECO_PORT_LEF) $(ECO_PORT_LIB_SS) $(ECO_PORT_LIB_TT) $(ECO_PORT_LIB_FF)
signoff-inputs-eco: signoff-inputs-eco-port signoff-inputs-eco-top

# settings under which the project's checks and measurements read the ECO's layouts and sources
# The hold summary starts from the release's placed netlist and stage logs, since the ECO keeps
# their cells, and adds the ECO's own stages.
# make signoff runs two more on the ECO: the project's equivalence run of the partition, which stands in
# for the sign-off check that a pending row names, and the report of the mended clock net's rule.
eco_settings = LAYOUT_BUILD=$(ECO) SIGNOFF_SUFFIX=_eco X_SOURCE=$(ECO_SOURCE) SIGNOFF_MORE_CHECKS="eco-equivalence-port eco-clock-rule-report" \
  FINAL_CHAIN_REPORT=eco.chains.txt FINAL_CHAIN_ORDER= MEASURE_TOP_PLACED=$(BUILD)/tqe_top/place.v MEASURE_TOP_LOGS=$(BUILD)/tqe_top/logs \
  MEASURE_MORE_HOLD_LOGS="$(ECO_HOLD_LOGS)"

eco-measure-offsets:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) measure-offsets $(eco_settings)

# the bench's runs on the patched sources, as the patched design description lists them
eco_sim_runs = python3 -c 'import json, sys; \
  print(" ".join(run.replace("+test=", "").replace(" +", "+") for run in json.load(open(sys.argv[1]))["bench"]["plusargs"]))'
sim-eco: eco-source
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) sim SIM_SOURCE=$(ECO_SOURCE) SIM_BUILD=$(ECO)/sim \
	  SIM_RUNS="$$($(eco_sim_runs) $(ECO_SOURCE)/design.json)"
