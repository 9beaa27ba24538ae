SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec

include flow/config.mk
include tools/tools.mk

BUILD := build/$(DESIGN_NAME)
LOGS := $(BUILD)/logs
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FUNC := constraints/$(DESIGN_NAME).func.sdc
SDC_SHIFT := constraints/$(DESIGN_NAME).shift.sdc

LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_CELLS = $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
EQUIV_MACRO = $(LIB_DIR)/fakeram_256x128.lib
EQUIV_LIBS = $(foreach vt,LVT SLVT RVT,$(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)) $(EQUIV_MACRO)
EQUIV_DIR = $(realpath build)/$(DESIGN_NAME)/equiv

.PHONY: all synth floorplan place equiv early check_floorplan ci clean versions tools_used FORCE
all: place

# Each stage has a stamp that holds the hash of its inputs and settings. The stamp is rewritten only when that hash
# changes, so a stage reruns when the content of its inputs changes, not their dates.
define stamp
	@mkdir -p $(LOGS)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@) changed"; fi
endef

SYNTH_INPUTS = $(RTL_FILES) $(SDC_FUNC) tools/synth.tcl
FLOORPLAN_INPUTS = $(BUILD)/synth.v $(SDC_FUNC) flow/kit.tcl flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl flow/scan_swap.tcl
PLACE_INPUTS = $(BUILD)/2_floorplan.def $(SDC_FUNC) flow/kit.tcl flow/place.tcl flow/scan_stitch.tcl

# synthesis
$(BUILD)/1_synth.stamp: FORCE
	$(call stamp,$(SYNTH_INPUTS),$(SYNTH_THREADS))

$(BUILD)/synth.v: $(BUILD)/1_synth.stamp
	$(run_synth)

synth: $(BUILD)/synth.v

# floorplan, pins, taps, power grid and scan flops
$(BUILD)/2_floorplan.stamp: $(BUILD)/synth.v FORCE
	$(call stamp,$(FLOORPLAN_INPUTS),$(CORE_WIDTH) $(CORE_HEIGHT) $(CORE_MARGIN) $(MACRO_CHANNEL) $(MACRO_HALO) $(TAP_DISTANCE))

$(BUILD)/2_floorplan.def: $(BUILD)/2_floorplan.stamp
	NETLIST_IN=$(abspath $(BUILD))/synth.v DESIGN_NAME=$(DESIGN_NAME) $(call run_pnr,flow/floorplan.tcl,2_floorplan)

floorplan: $(BUILD)/2_floorplan.def

# global placement, scan stitching and legal placement
$(BUILD)/3_place.stamp: $(BUILD)/2_floorplan.def FORCE
	$(call stamp,$(PLACE_INPUTS),$(PLACE_DENSITY) $(PORT_FENCE_WIDTH) $(PORT_FENCE_MARGIN) $(CORE_CHAINS) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER))

$(BUILD)/3_place.def: $(BUILD)/3_place.stamp
	STAGE_IN=$(abspath $(BUILD))/2_floorplan.odb $(call run_pnr,flow/place.tcl,3_place)

place: $(BUILD)/3_place.def

# checks of the placed design
equiv: $(BUILD)/3_place.def
	$(run_equiv)

early: $(BUILD)/3_place.def
	signoff run signoff/$(DESIGN_NAME).toml --early $(BUILD)/3_place.def

# The floorplan check reads the settings of flow/config.mk from the environment.
PLACED_DEF ?= $(BUILD)/3_place.def
check_floorplan: $(PLACED_DEF)
	DEF=$(PLACED_DEF) openroad -threads 4 -exit scripts/check_floorplan.tcl > $(LOGS)/check_floorplan.log 2>&1 \
	  || { grep -E '^FAIL|^Error' $(LOGS)/check_floorplan.log | head -40; exit 1; }
	grep -E '^(utilization|chain|[0-9]+ checks)' $(LOGS)/check_floorplan.log

ci: place equiv early check_floorplan

versions: tool_versions

tools_used: tool_names

clean:
	rm -rf $(BUILD)

FORCE:
