# ECO stages, included with ECO set
# The release's RTL, testbench and stage scripts stay as they are. The changes are patches in eco/, applied to
# copies under the ECO's build folder, and the layout starts from the routed database of the release.
ECO_SRC := $(BUILD)/src
.PHONY: sources check_abstract check_abstract_refuses_bad
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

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
# Besides the registers that the change adds, the read data registers of the ring node take a new address decode,
# which the cone comparison finds only by chance, so they are named.
ECO_REGISTERS = $(foreach bit,0 1 2 3 4,u_ring_node.ring_out_data[$(bit)])
ECO_INPUTS = $(BASE_BUILD)/6_final.odb $(BASE_BUILD)/6_final.v $(BUILD)/synth.v $(SDC_FUNC) $(SDC_SHIFT) flow/kit.tcl \
  tools/pnr_settings.tcl flow/timing.tcl flow/eco.tcl scripts/eco_cones.py

$(BUILD)/5_route.stamp: $(BASE_BUILD)/6_final.odb $(BUILD)/synth.v FORCE
	$(call stamp,$(ECO_INPUTS),$(CORNERS) $(ECO_REGISTERS) $(ROUTING_ADJUSTMENT) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(SETUP_SLACK_MARGIN) $(HOLD_SLACK_MARGIN))

$(BUILD)/5_route.def: $(BUILD)/5_route.stamp
	python3 scripts/eco_cones.py $(BASE_BUILD)/6_final.v $(BUILD)/synth.v $(BUILD)/eco_cones.tcl \
	  --registers $(foreach register,$(ECO_REGISTERS),'$(register)') > $(LOGS)/5_eco_cones.log 2>&1 || { tail -20 $(LOGS)/5_eco_cones.log; exit 1; }
	STAGE_IN=$(abspath $(BASE_BUILD))/6_final.odb ECO_CONES=$(abspath $(BUILD))/eco_cones.tcl $(TIMING_ENV) \
	  $(call run_pnr,flow/eco.tcl,5_eco,$(ROUTE_THREADS))

route: $(BUILD)/5_route.def

# The ECO moves no pin and keeps the outline, so its abstract must equal the release's.
ABSTRACT_LEF ?= $(BUILD)/views/$(DESIGN_NAME).lef
check_abstract:
	@mkdir -p $(CHECKS)
	@test -s $(BASE_BUILD)/views/$(DESIGN_NAME).lef || { echo "FAIL the release has no abstract"; exit 1; }
	@test -s $(ABSTRACT_LEF) || { echo "FAIL $(ABSTRACT_LEF) is missing"; exit 1; }
	@if diff <(grep -v '^# generated-by' $(BASE_BUILD)/views/$(DESIGN_NAME).lef) <(grep -v '^# generated-by' $(ABSTRACT_LEF)) \
	  > $(CHECKS)/abstract.diff; then echo "PASS the abstract equals the release's"; \
	else head -5 $(CHECKS)/abstract.diff; echo "FAIL the abstract differs from the release's"; exit 1; fi

check_abstract_refuses_bad:
	@mkdir -p $(CHECKS)/bad
	python3 tests/cases/move_lef_pin.py $(BASE_BUILD)/views/$(DESIGN_NAME).lef 'ring_out_data[3]' 0.144 $(CHECKS)/bad/moved_pin.lef
	@if $(MAKE) -s check_abstract ABSTRACT_LEF=$(CHECKS)/bad/moved_pin.lef CHECKS=$(CHECKS)/bad > $(CHECKS)/bad/abstract.log 2>&1; then \
	  echo "FAIL the abstract check passed a moved pin"; exit 1; fi
	@grep -q '^FAIL the abstract differs' $(CHECKS)/bad/abstract.log || { tail -3 $(CHECKS)/bad/abstract.log; exit 1; }
	@echo "PASS the abstract check refuses a moved pin"
