# ECO stages, included with ECO set
# The release's RTL, testbench and stage scripts stay as they are. The changes are patches in eco/$(ECO), applied to
# copies under the ECO's build folder, and the layout starts from the routed database of the release. eco/$(ECO)
# holds the patches, design.json (naming the patched copies) and settings.mk (ECO_REGISTERS).
ECO_SRC := $(BUILD)/src
.PHONY: sources
ECO_PATCHES := $(sort $(wildcard eco/$(ECO)/*.patch))
ECO_REGISTERS ?=
-include eco/$(ECO)/settings.mk

# patched copies of the RTL and the testbench
$(BUILD)/0_sources.stamp: FORCE
	$(call stamp,$(wildcard rtl/*.sv tb/*.sv tb/*.svh tb/*.v tb/cells/*.v) $(ECO_PATCHES),)

$(ECO_SRC)/.patched: $(BUILD)/0_sources.stamp
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

sources: $(ECO_SRC)/.patched

$(BUILD)/1_synth.stamp: $(ECO_SRC)/.patched

# the release database, rebuilt by its own stages
$(BASE_BUILD)/6_final.odb: FORCE
	$(MAKE) --no-print-directory ECO= final

# the change carried into the routed database
# Besides the registers that the change adds, ECO_REGISTERS names changed registers whose new logic the cone
# comparison finds only by chance, such as registers behind a wide decode (release 1.1: the ring node's read data).
ECO_INPUTS = $(BASE_BUILD)/6_final.odb $(BASE_BUILD)/6_final.v $(BUILD)/synth.v $(SDC_FUNC) $(SDC_SHIFT) flow/kit.tcl \
  tools/pnr_settings.tcl flow/timing.tcl flow/eco.tcl scripts/eco_cones.py

$(BUILD)/5_route.stamp: $(BASE_BUILD)/6_final.odb $(BUILD)/synth.v FORCE
	$(call stamp,$(ECO_INPUTS),$(CORNERS) $(ECO_REGISTERS) $(ROUTING_ADJUSTMENT) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(SETUP_SLACK_MARGIN) $(HOLD_SLACK_MARGIN))

$(BUILD)/5_route.def: $(BUILD)/5_route.stamp
	python3 scripts/eco_cones.py $(BASE_BUILD)/6_final.v $(BUILD)/synth.v $(BUILD)/eco_cones.tcl --prefix $(ECO)_ \
	  --registers $(foreach register,$(ECO_REGISTERS),'$(register)') > $(LOGS)/5_eco_cones.log 2>&1 || { tail -20 $(LOGS)/5_eco_cones.log; exit 1; }
	STAGE_IN=$(abspath $(BASE_BUILD))/6_final.odb ECO_CONES=$(abspath $(BUILD))/eco_cones.tcl $(TIMING_ENV) \
	  $(call run_pnr,flow/eco.tcl,5_eco,$(ROUTE_THREADS))

route: $(BUILD)/5_route.def
