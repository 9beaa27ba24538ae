SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec

include flow/config.mk

# A derivative of the block (derivative/NAME) is a level of its own, laid out anew by the same stages from patched
# copies of the RTL, with its own name, outline and settings. DERIVATIVE=NAME selects it.
DERIVATIVE ?=
ifneq ($(DERIVATIVE),)
include derivative/$(DERIVATIVE)/settings.mk
endif

include tools/tools.mk
include scripts/checks.mk

# A functional ECO on the routed database of the release (flow/eco.mk): with ECO=NAME every target works on the
# ECO's patches and settings in eco/NAME, its build folder and its sign-off configuration signoff/tuloma_fft_NAME.toml.
# The metal revision eco2 patches release 1.4's layout, which the RTL of release 1.8 no longer builds.
ECO ?=
ifeq ($(ECO),eco2)
$(error eco2 is the metal revision of release 1.4 and builds at commit b152ea1)
endif
SIGNOFF_NAME := $(DESIGN_NAME)$(if $(ECO),_$(ECO))
BASE_BUILD := build/$(DESIGN_NAME)
BUILD := build/$(SIGNOFF_NAME)
LOGS := $(BUILD)/logs
DESIGN_JSON ?= $(if $(ECO),eco/$(ECO)/design.json,design.json)
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
SDC_FUNC := constraints/$(BLOCK_NAME).func.sdc
SDC_SHIFT := constraints/$(BLOCK_NAME).shift.sdc

# drivers and loads of the abutting ports
# Both modes source the file that ABUTMENT_PORTS names, which sign-off, the hand-off and every check take from the
# level's own layout. The stages read fixed figures instead (constraints/abutment/as_built.sdc gives the reason).
export ABUTMENT_PORTS = constraints/abutment/$(DESIGN_NAME).sdc
ABUTMENT_TOML = signoff/$(DESIGN_NAME).abutment.toml
STAGE_ABUTMENT_PORTS = constraints/abutment/as_built.sdc
STAGE_TARGETS = $(addprefix $(BUILD)/,synth.v 2_floorplan.def 3_place.def 4_cts.def 5_route.def 6_final.def)
$(STAGE_TARGETS): ABUTMENT_PORTS = $(STAGE_ABUTMENT_PORTS)

LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
# the reference needs the kit cells that the RTL instantiates, besides the flops (the revision ties are RVT)
EQUIV_CELLS = $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib $(wildcard $(LIB_DIR)/asap7sc7p5t_*_LVT_SS_nldm_2*.lib.gz) \
  $(wildcard $(LIB_DIR)/asap7sc7p5t_SIMPLE_RVT_SS_nldm_2*.lib.gz)
EQUIV_MACRO = $(LIB_DIR)/fakeram_256x128.lib
EQUIV_LIBS = $(foreach vt,LVT SLVT RVT,$(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)) $(EQUIV_MACRO)
EQUIV_DIR = $(realpath build)/$(SIGNOFF_NAME)/equiv

.PHONY: all sources synth synth_refuses_bad floorplan place cts route final gds image floorplan_image route_probe signoff signoff_level signoff_excerpt signoff_excerpt_refuses_bad equiv repeat_trial early check_floorplan ci clean versions tools_used FORCE
all: place

# Each stage has a stamp that holds the hash of its inputs and settings. The stamp is rewritten only when that hash
# changes, so a stage reruns when the content of its inputs changes, not their dates.
define stamp
	@mkdir -p $(LOGS)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@) changed"; fi
endef

SYNTH_INPUTS = $(RTL_FILES) $(SDC_FUNC) $(STAGE_ABUTMENT_PORTS) tools/synth.tcl
FLOORPLAN_INPUTS = $(BUILD)/synth.v $(SDC_FUNC) $(STAGE_ABUTMENT_PORTS) flow/kit.tcl flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl flow/scan_swap.tcl
PLACE_INPUTS = $(BUILD)/2_floorplan.def $(SDC_FUNC) $(STAGE_ABUTMENT_PORTS) flow/kit.tcl tools/pnr_settings.tcl flow/place.tcl flow/ports.tcl flow/units.tcl flow/scan_stitch.tcl flow/spares.tcl
CTS_INPUTS = $(BUILD)/3_place.def $(SDC_FUNC) $(SDC_SHIFT) $(STAGE_ABUTMENT_PORTS) flow/kit.tcl tools/pnr_settings.tcl flow/timing.tcl flow/cts.tcl
ROUTE_INPUTS = $(BUILD)/4_cts.def $(SDC_FUNC) $(SDC_SHIFT) $(STAGE_ABUTMENT_PORTS) flow/kit.tcl tools/pnr_settings.tcl flow/timing.tcl flow/route.tcl
FINAL_INPUTS = $(BUILD)/5_route.def $(SDC_FUNC) $(SDC_SHIFT) $(STAGE_ABUTMENT_PORTS) flow/kit.tcl tools/pnr_settings.tcl flow/timing.tcl flow/final.tcl flow/final_reports.tcl
TIMING_ENV = CORNERS="$(CORNERS)" SDC_SHIFT=$(SDC_SHIFT)

# synthesis
$(BUILD)/1_synth.stamp: FORCE
	$(call stamp,$(SYNTH_INPUTS),$(SYNTH_THREADS)$(if $(SYNTH_KEEP_MODULES), $(SYNTH_KEEP_MODULES)))

$(BUILD)/synth.v: $(BUILD)/1_synth.stamp
	$(run_synth)

synth: $(BUILD)/synth.v

# Synthesis must stop on a constraint line that does not run, here the source of a missing abutment file.
SYNTH_BAD = $(BUILD)_synth_bad
synth_refuses_bad:
	rm -rf $(SYNTH_BAD)
	@if $(MAKE) --no-print-directory synth BUILD=$(SYNTH_BAD) ABUTMENT_PORTS=constraints/abutment/missing.sdc \
	  > $(SYNTH_BAD).log 2>&1; then echo "FAIL synthesis passed a constraint line that did not run"; exit 1; fi
	@grep 'missing.sdc' $(SYNTH_BAD)/logs/1_synth.log | head -1
	@grep 'a constraint line did not run' $(SYNTH_BAD).log || { tail -5 $(SYNTH_BAD).log; exit 1; }
	@echo "PASS synthesis refuses a constraint line that does not run"

ifeq ($(ECO),)
# floorplan, pins, taps, power grid and scan flops
$(BUILD)/2_floorplan.stamp: $(BUILD)/synth.v FORCE
	$(call stamp,$(FLOORPLAN_INPUTS),$(CORE_WIDTH) $(CORE_HEIGHT) $(CORE_MARGIN) $(MACRO_CHANNEL) $(MACRO_HALO) $(TAP_DISTANCE) $(EAST_PINS_CENTRE))

$(BUILD)/2_floorplan.def: $(BUILD)/2_floorplan.stamp
	NETLIST_IN=$(abspath $(BUILD))/synth.v DESIGN_NAME=$(DESIGN_NAME) $(call run_pnr,flow/floorplan.tcl,2_floorplan)

floorplan: $(BUILD)/2_floorplan.def

# global placement, scan stitching and legal placement
$(BUILD)/3_place.stamp: $(BUILD)/2_floorplan.def FORCE
	$(call stamp,$(PLACE_INPUTS),$(PLACE_DENSITY) $(PORT_FENCE_WIDTH) $(PORT_FENCE_MARGIN) $(PORT_REGISTER_REACH) $(COLUMN_UNITS) $(CORE_CHAINS) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(SPARE_CELLS) $(SPARE_GRID) $(SPARE_TILE_CELLS) $(SPARE_TILE_SPLIT) $(SPARE_COVER) $(SPARE_REACH))

$(BUILD)/3_place.def: $(BUILD)/3_place.stamp
	STAGE_IN=$(abspath $(BUILD))/2_floorplan.odb $(call run_pnr,flow/place.tcl,3_place)

place: $(BUILD)/3_place.def

# clock tree, then setup and hold repair against it
$(BUILD)/4_cts.stamp: $(BUILD)/3_place.def FORCE
	$(call stamp,$(CTS_INPUTS),$(CORNERS) $(MACRO_HALO) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(MIN_CLOCK_ROUTING_LAYER) $(CTS_ROOT_BUFFER) $(CTS_BUFFERS) $(CTS_MAX_SKEW) $(CTS_CLUSTER_DIAMETER) $(SETUP_SLACK_MARGIN) $(HOLD_SLACK_MARGIN) $(SRAM_CLOCK_OFFSET) $(SRAM_CLOCK_BUFFERS) $(SRAM_CLOCK_GATES) $(SRAM_CLOCK_LEVELS) $(SRAM_CLOCK_ROUNDS))

$(BUILD)/4_cts.def: $(BUILD)/4_cts.stamp
	STAGE_IN=$(abspath $(BUILD))/3_place.odb $(TIMING_ENV) $(call run_pnr,flow/cts.tcl,4_cts)

cts: $(BUILD)/4_cts.def

# global route, repair on it, detailed route
$(BUILD)/5_route.stamp: $(BUILD)/4_cts.def FORCE
	$(call stamp,$(ROUTE_INPUTS),$(CORNERS) $(ROUTING_ADJUSTMENT) $(ROUTED_HOLD_MARGIN) $(ROUTED_SLEW_MARGIN) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(MIN_CLOCK_ROUTING_LAYER) $(SETUP_SLACK_MARGIN) $(HOLD_SLACK_MARGIN) $(SRAM_HOLD_UNCERTAINTY))

$(BUILD)/5_route.def: $(BUILD)/5_route.stamp
	STAGE_IN=$(abspath $(BUILD))/4_cts.odb $(TIMING_ENV) $(call run_pnr,flow/route.tcl,5_route,$(ROUTE_THREADS))

route: $(BUILD)/5_route.def

else
include flow/eco.mk
endif

# The testbench stays as frozen at release 1.4, and the block's later tests come as a patch to a copy of it.
ifeq ($(ECO)$(DERIVATIVE),)
SOURCE_PATCHES = bench/tuloma_fft_tb.patch
TB_DIR = $(BUILD)/src/tb
endif

ifeq ($(ECO),)
include flow/sources.mk
endif

# fill, final database, DEF and netlist
# A metal-only fix keeps the release's fill and writes its final layout in flow/eco.mk.
ifneq ($(ECO_KIND),metal)
$(BUILD)/6_final.stamp: $(BUILD)/5_route.def FORCE
	$(call stamp,$(FINAL_INPUTS),$(CORNERS) $(FILL_CELLS))

$(BUILD)/6_final.def: $(BUILD)/6_final.stamp
	STAGE_IN=$(abspath $(BUILD))/5_route.odb $(TIMING_ENV) $(call run_pnr,flow/final.tcl,6_final)
endif

final: $(BUILD)/6_final.def

# GDS
# The cells' layouts come from the kit, and the SRAMs, which have none, stay empty black boxes.
$(BUILD)/6_final.gds: $(BUILD)/6_final.def flow/stream_gds.py
	python3 flow/stream_gds.py $(DESIGN_NAME) $(BUILD)/6_final.def $@ > $(LOGS)/6_gds.log 2>&1 || { tail -20 $(LOGS)/6_gds.log; exit 1; }

gds: $(BUILD)/6_final.gds

# layout picture
$(BUILD)/6_final.png: $(BUILD)/6_final.def scripts/layout_image.tcl
	DEF=$(BUILD)/6_final.def IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -threads 4 -exit scripts/layout_image.tcl \
	  > $(LOGS)/6_image.log 2>&1 || { tail -20 $(LOGS)/6_image.log; exit 1; }

image: $(BUILD)/6_final.png

# floorplan picture of the README: macros, pins and cells by unit, without routes
FLOORPLAN_DEF ?= $(BUILD)/6_final.def
floorplan_image: $(FLOORPLAN_DEF) scripts/floorplan_image.py
	@mkdir -p $(LOGS)
	python3 scripts/floorplan_image.py $(FLOORPLAN_DEF) -o $(BUILD)/floorplan.png > $(LOGS)/floorplan_image.log 2>&1 \
	  || { grep -E '^(FAIL|ERROR)' $(LOGS)/floorplan_image.log; exit 1; }
	@ls -l $(BUILD)/floorplan.png

# Global route of the placed layout, judged before the clock tree: overflow by layer, a congestion map and the
# nets that cross the band between the tiers at its west end, middle and east end.
ROUTE_PROBE = $(BUILD)/route_probe
route_probe: $(BUILD)/3_place.def scripts/route_probe.tcl scripts/congestion_map.py
	@mkdir -p $(ROUTE_PROBE)
	DEF=$(BUILD)/3_place.def OUT_DIR=$(ROUTE_PROBE) QT_QPA_PLATFORM=offscreen openroad -threads 8 -exit \
	  scripts/route_probe.tcl > $(ROUTE_PROBE)/route_probe.log 2>&1 || { tail -5 $(ROUTE_PROBE)/route_probe.log; exit 1; }
	sed -n '/Final congestion report/,/Total wirelength/p' $(ROUTE_PROBE)/route_probe.log
	python3 scripts/congestion_map.py $(ROUTE_PROBE)/route.guide $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	  --image $(ROUTE_PROBE)/congestion.png --band $(ROUTE_PROBE)/band.txt | tee $(ROUTE_PROBE)/congestion.txt

# the derivative that make signoff signs off beside the block
DERIVATIVE_LEVEL = square

# Sign-off rebuilds every stage from the sources and runs the whole check. It runs for long, so its output goes to a
# file beside the build.
# The own checks cover what sign-off does not measure. SIGNOFF_ARGS=--record renews runs/signoff.csv.
# The derivative shares no stage with the block, so it is built and checked beside it. Whole sign-off runs take a
# lock one at a time, because two of them at once need more memory than one machine is sure to have.
SIGNOFF_LOCK = build/signoff.lock
BESIDE_LOG = build/signoff_$(DERIVATIVE_LEVEL).log
signoff:
ifeq ($(ECO)$(DERIVATIVE),)
	@mkdir -p build
	status=0; \
	$(MAKE) --no-print-directory signoff_level DERIVATIVE=$(DERIVATIVE_LEVEL) > $(BESIDE_LOG) 2>&1 & beside=$$!; \
	$(MAKE) --no-print-directory signoff_level || status=1; \
	wait $$beside || status=1; \
	echo "=== level $(DERIVATIVE_LEVEL) ($(BESIDE_LOG))"; tail -25 $(BESIDE_LOG); exit $$status
else
	$(MAKE) --no-print-directory signoff_level
endif

# the record of a make signoff run, from each level's build folder; it must refuse a level whose log has no verdict
SIGNOFF_LEVELS = $(DESIGN_NAME) $(DESIGN_NAME)_$(DERIVATIVE_LEVEL)
SIGNOFF_EXCERPT ?= runs/signoff_clean_checkout.txt
signoff_excerpt:
	python3 scripts/signoff_excerpt.py $$(git rev-parse --short HEAD) $(SIGNOFF_LEVELS) > $(SIGNOFF_EXCERPT).new
	mv $(SIGNOFF_EXCERPT).new $(SIGNOFF_EXCERPT)
	@grep -E '^(SIGNOFF|own)' $(SIGNOFF_EXCERPT)

signoff_excerpt_refuses_bad: $(BUILD)/6_final.def
	rm -rf $(CHECKS)/bad/excerpt && mkdir -p $(CHECKS)/bad/excerpt/$(SIGNOFF_NAME)
	grep -v '^SIGNOFF ' $(BUILD)/signoff.log > $(CHECKS)/bad/excerpt/$(SIGNOFF_NAME)/signoff.log
	ln -s $(abspath $(BUILD))/6_final.def $(CHECKS)/bad/excerpt/$(SIGNOFF_NAME)/6_final.def
	@if BUILD_ROOT=$(CHECKS)/bad/excerpt python3 scripts/signoff_excerpt.py bad $(SIGNOFF_NAME) > /dev/null 2> $(CHECKS)/bad/excerpt.log; then \
	  echo "FAIL the record passed a sign-off log without a verdict"; exit 1; fi
	@grep '^FAIL .*no verdict' $(CHECKS)/bad/excerpt.log
	@echo "PASS the record refuses a sign-off log without a verdict"

# One level: a failed sign-off or own check lets the other checks run, and the level fails at the end. A metal fix builds no
# stage from its synthesis, but sign-off reads it, so it is a prerequisite here.
SIGNOFF_SYNTH ?= $(BUILD)/synth.v
signoff_level: $(BUILD)/6_final.gds $(SIGNOFF_SYNTH)
	rm -f $(BUILD)/own_checks.failed
	status=0; flock $(SIGNOFF_LOCK) signoff run signoff/$(SIGNOFF_NAME).toml $(SIGNOFF_ARGS) > $(BUILD)/signoff.log 2>&1 \
	  || status=$$?; \
	  echo $$status > $(BUILD)/signoff.status
	tail -3 $(BUILD)/signoff.log
	$(MAKE) power_breakdown || echo power_breakdown >> $(BUILD)/own_checks.failed
	$(MAKE) checks SCAN_NETLIST=$(BUILD)/6_final.v || echo checks >> $(BUILD)/own_checks.failed
	$(MAKE) check_floorplan floorplan_image PLACED_DEF=$(BUILD)/6_final.def || echo check_floorplan >> $(BUILD)/own_checks.failed
	$(MAKE) worst_paths port_paths paths_refuse_bad || echo paths >> $(BUILD)/own_checks.failed
	$(MAKE) views check_liberty_accuracy check_handoff_sdc check_pin_order check_abutment_ports check_abutment check_column checks_views_refuse_bad \
	  || echo views >> $(BUILD)/own_checks.failed
ifeq ($(ECO_KIND),metal)
	$(MAKE) equiv_final equiv_final_refuses_bad equiv_eco_synth equiv_eco_synth_refuses_bad eco_check_refuses_bad mask_list mask_list_refuses_bad \
	  check_capture check_capture_refuses_bad check_capture_map_refuses_bad spares_map_refuses_bad \
	  || echo metal_fix >> $(BUILD)/own_checks.failed
endif
ifeq ($(ECO),)
	$(MAKE) check_capture check_capture_refuses_bad || echo capture >> $(BUILD)/own_checks.failed
endif
ifneq ($(DERIVATIVE),)
	$(MAKE) equiv_final repeat_trial || echo derivative >> $(BUILD)/own_checks.failed
endif
	$(MAKE) check_abstract check_abstract_refuses_bad spare_inventory_refuses_bad || echo abstract >> $(BUILD)/own_checks.failed
	@if [ -f $(BUILD)/own_checks.failed ]; then echo "FAIL own checks of $(SIGNOFF_NAME): $$(tr '\n' ' ' < $(BUILD)/own_checks.failed)"; fi
	@test "$$(cat $(BUILD)/signoff.status)" = 0 || { echo "FAIL sign-off of $(SIGNOFF_NAME): $$(tail -1 $(BUILD)/signoff.log)"; exit 1; }
	@test ! -f $(BUILD)/own_checks.failed

# checks of the placed design
equiv: $(BUILD)/3_place.def
	$(run_equiv)

# The final netlist against the RTL. It must fail on the release's own final netlist, which lacks the fix.
EQUIV_FINAL_NETLIST ?= $(BUILD)/6_final.v
equiv_final: $(BUILD)/6_final.def
	$(call run_equiv,$(EQUIV_FINAL_NETLIST))

# $(1) is a netlist without the fix, $(2) a folder of its own and $(3) what the netlist is.
define equiv_refuses
	@mkdir -p $(LOGS)/$(2)
	if $(MAKE) --no-print-directory equiv_final -o $(BUILD)/6_final.def EQUIV_FINAL_NETLIST=$(1) \
	  EQUIV_DIR=$(EQUIV_DIR)_$(2) LOGS=$(LOGS)/$(2) > $(LOGS)/$(2).log 2>&1; then \
	  echo "FAIL the equivalence check passed $(3)"; exit 1; fi
	$(call equiv_refused,$(LOGS)/$(2)/5_equiv.log) \
	  || { echo "FAIL the equivalence check failed for another reason"; tail -5 $(LOGS)/$(2).log; exit 1; }
	$(call equiv_verdict,$(LOGS)/$(2)/5_equiv.log)
	@echo "PASS the equivalence check refuses $(3)"
endef

equiv_final_refuses_bad: $(BASE_BUILD)/6_final.def
	$(call equiv_refuses,$(BASE_BUILD)/6_final.v,equiv_bad,the release's final netlist without the fix)

# The ECO synthesis, which sign-off compares with the final layout, against the RTL. It must fail on the release's
# own synthesized netlist.
equiv_eco_synth: $(BUILD)/eco_synth.v
	@mkdir -p $(LOGS)/equiv_eco_synth
	$(MAKE) --no-print-directory equiv_final -o $(BUILD)/6_final.def EQUIV_FINAL_NETLIST=$(BUILD)/eco_synth.v \
	  EQUIV_DIR=$(EQUIV_DIR)_eco_synth LOGS=$(LOGS)/equiv_eco_synth

# The bad input is the ECO synthesis built without the clock gate enables, which keeps the ring node's old payload
# gate enable.
ECO_SYNTH_BAD = $(CHECKS)/bad/eco_synth_without_enables
equiv_eco_synth_refuses_bad: $(BUILD)/eco_synth.v
	rm -rf $(ECO_SYNTH_BAD) && mkdir -p $(ECO_SYNTH_BAD)
	python3 scripts/eco_cones.py $(BASE_BUILD)/synth.v $(BUILD)/synth.v $(ECO_SYNTH_BAD)/cones.tcl --prefix $(ECO)_ \
	  --registers $(foreach register,$(ECO_REGISTERS),'$(register)') > $(ECO_SYNTH_BAD)/cones.log 2>&1 \
	  || { tail -5 $(ECO_SYNTH_BAD)/cones.log; exit 1; }
	NETLIST_IN=$(abspath $(BASE_BUILD))/synth.v DESIGN_NAME=$(DESIGN_NAME) ECO_CONES=$(abspath $(ECO_SYNTH_BAD))/cones.tcl \
	  ECO_SYNTH_OUT=$(abspath $(ECO_SYNTH_BAD))/eco_synth.v $(call run_pnr,flow/eco_synth.tcl,eco_synth_bad)
	$(call equiv_refuses,$(ECO_SYNTH_BAD)/eco_synth.v,equiv_eco_synth_bad,the ECO synthesis without the clock gate enables)

# Synthesis repeat trial: a copy of the level's RTL with one expression rewritten (REPEAT_TRIAL_PATCH, no change of
# function) is synthesized afresh, and sign-off's equivalence compares it with the level's final layout, as it
# would compare the fresh synthesis of a later metal fix.
REPEAT_TRIAL_PATCH ?= derivative/$(DERIVATIVE)/repeat_trial.patch
TRIAL = $(BUILD)_trial
repeat_trial: $(BUILD)/6_final.def
	@test -f "$(REPEAT_TRIAL_PATCH)" || { echo "FAIL no trial patch $(REPEAT_TRIAL_PATCH)"; exit 1; }
	rm -rf $(TRIAL)
	$(MAKE) --no-print-directory synth BUILD=$(TRIAL) SOURCE_PATCHES="$(SOURCE_PATCHES) $(REPEAT_TRIAL_PATCH)" \
	  RTL_FILES="$(subst $(BUILD)/src/,$(TRIAL)/src/,$(RTL_FILES))"
	cmp -s $(BUILD)/synth.v $(TRIAL)/synth.v && { echo "FAIL the rewritten copy gave the same netlist, which tests nothing"; exit 1; } || true
	sed 's|^synth = .*|synth = "$(TRIAL)/synth.v"|' signoff/$(SIGNOFF_NAME).toml > $(TRIAL)/trial.toml
	grep -q '^synth = "$(TRIAL)/synth.v"' $(TRIAL)/trial.toml
	signoff run $(TRIAL)/trial.toml --only equiv --out $(TRIAL)/signoff > $(TRIAL)/signoff.log 2>&1 || true
	grep -E '^(PASS|FAIL|ERROR) +equiv' -A3 $(TRIAL)/signoff.log || { tail -5 $(TRIAL)/signoff.log; exit 1; }
	grep -qE '^PASS +equiv' $(TRIAL)/signoff.log

early: $(BUILD)/3_place.def
	signoff run signoff/$(SIGNOFF_NAME).toml --early $(BUILD)/3_place.def

# The floorplan check reads the settings of flow/config.mk from the environment.
PLACED_DEF ?= $(BUILD)/3_place.def
check_floorplan: $(PLACED_DEF)
	DEF=$(PLACED_DEF) openroad -threads 4 -exit scripts/check_floorplan.tcl > $(LOGS)/check_floorplan.log 2>&1 \
	  || { grep -E '^FAIL|^Error' $(LOGS)/check_floorplan.log | head -40; exit 1; }
	grep -E '^(outline|utilization|port registers|macro clock gates|region|chain|spare|revision|[0-9]+ checks)' $(LOGS)/check_floorplan.log

ci: place equiv early check_floorplan

versions: tool_versions

tools_used: tool_names

clean:
	rm -rf $(BUILD)

FORCE:

include scripts/views.mk
include scripts/paths.mk
include scripts/masks.mk
include scripts/capture.mk
