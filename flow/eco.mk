# ECO stages, included with ECO set
# The release's RTL, testbench and stage scripts stay as they are. The changes are patches in eco/$(ECO), applied to
# copies under the ECO's build folder, and the layout starts from the routed database of the release. eco/$(ECO)
# holds the patches, design.json (naming the patched copies) and settings.mk (ECO_REGISTERS).
SOURCE_PATCHES := $(sort $(wildcard eco/$(ECO)/*.patch))
ECO_REGISTERS ?=
-include eco/$(ECO)/settings.mk

# A net named in ECO_BRANCH_NETS keeps its release wire, and only the branch to its new pins is routed, in a second
# pass up to ECO_BRANCH_MAX_LAYER and around ECO_BRANCH_BLOCKAGES ({LAYER X0 Y0 X1 Y1} in um). Release 1.5 names
# none.
ECO_BRANCH_NETS ?=
ECO_BRANCH_MAX_LAYER ?= $(ECO_MAX_LAYER)
ECO_BRANCH_BLOCKAGES ?=
include flow/sources.mk

# the release database, rebuilt by its own stages
$(BASE_BUILD)/6_final.odb: FORCE
	$(MAKE) --no-print-directory ECO= final

$(BASE_BUILD)/6_final.def: $(BASE_BUILD)/6_final.odb ;
$(BASE_BUILD)/synth.v: $(BASE_BUILD)/6_final.odb ;

# ECO synthesis, the netlist that sign-off's equivalence compares with the final layout
# The release's synthesized netlist takes the cones of the fresh synthesis that differ from it in function, so the
# logic that the change does not touch keeps the release's mapping. A fresh mapping of unchanged multipliers had
# left sign-off's equivalence undecided (release 1.5).
ECO_SYNTH_INPUTS = $(BASE_BUILD)/synth.v $(BUILD)/synth.v flow/kit.tcl flow/eco_synth.tcl flow/eco_edits.tcl \
  scripts/eco_cones.py
SIGNOFF_SYNTH = $(BUILD)/eco_synth.v

$(BUILD)/eco_synth.stamp: $(BASE_BUILD)/synth.v $(BUILD)/synth.v FORCE
	$(call stamp,$(ECO_SYNTH_INPUTS),$(ECO_REGISTERS) $(ECO_BASE_SYNTH_SHA256))

$(BUILD)/eco_synth.v: $(BUILD)/eco_synth.stamp
	@test -z "$(ECO_BASE_SYNTH_SHA256)" || test "$$(sha256sum < $(BASE_BUILD)/synth.v | cut -d' ' -f1)" = $(ECO_BASE_SYNTH_SHA256) \
	  || { echo "FAIL $(BASE_BUILD)/synth.v is not the synthesis of the release's layout ($(ECO_BASE_SYNTH_SHA256))"; exit 1; }
	python3 scripts/eco_cones.py $(BASE_BUILD)/synth.v $(BUILD)/synth.v $(BUILD)/eco_synth_cones.tcl --prefix $(ECO)_ \
	  --enables --registers $(foreach register,$(ECO_REGISTERS),'$(register)') > $(LOGS)/1_eco_synth_cones.log 2>&1 \
	  || { tail -20 $(LOGS)/1_eco_synth_cones.log; exit 1; }
	NETLIST_IN=$(abspath $(BASE_BUILD))/synth.v DESIGN_NAME=$(DESIGN_NAME) ECO_CONES=$(abspath $(BUILD))/eco_synth_cones.tcl \
	  $(call run_pnr,flow/eco_synth.tcl,1_eco_synth)
	grep '^eco synthesis' $(LOGS)/1_eco_synth.log

eco_synth: $(BUILD)/eco_synth.v

ifeq ($(ECO_KIND),metal)
# A metal-only fix: the spares and ties of the spare map are wired on the release's final layout, the changed nets
# are routed with every other wire held, and the release's cells and fill stay as they are.
ECO_METAL_INPUTS = $(BASE_BUILD)/6_final.odb $(BASE_BUILD)/6_final.def $(SPARE_MAP) flow/kit.tcl flow/eco_connect.tcl \
  flow/eco_route.tcl flow/eco_splice.py flow/eco_wires.tcl flow/eco_check.tcl

$(BUILD)/5_route.stamp: $(BASE_BUILD)/6_final.odb FORCE
	$(call stamp,$(ECO_METAL_INPUTS),$(ECO_MIN_LAYER) $(ECO_MAX_LAYER) $(ECO_BRANCH_NETS) $(ECO_BRANCH_MAX_LAYER) $(ECO_BRANCH_BLOCKAGES))

$(BUILD)/5_route.def: $(BUILD)/5_route.stamp
	STAGE_IN=$(abspath $(BASE_BUILD))/6_final.odb SPARE_MAP=$(abspath $(SPARE_MAP)) ECO_BRANCH_NETS='$(ECO_BRANCH_NETS)' \
	  $(call run_pnr,flow/eco_connect.tcl,5_1_connect)
	ECO_MIN_LAYER=$(ECO_MIN_LAYER) ECO_MAX_LAYER=$(ECO_MAX_LAYER) ECO_BRANCH_MAX_LAYER=$(ECO_BRANCH_MAX_LAYER) \
	  ECO_BRANCH_BLOCKAGES='$(ECO_BRANCH_BLOCKAGES)' \
	  $(call run_pnr,flow/eco_route.tcl,5_2_route,$(ROUTE_THREADS))
	python3 flow/eco_splice.py $(BASE_BUILD)/6_final.def $(BUILD)/5_1_connected.def $(BUILD)/5_2_eco_routed.def \
	  $(BUILD)/5_2_eco_branches.def $(BUILD)/eco_changed_nets.txt --branches $(BUILD)/eco_branches.txt -o $@ \
	  > $(LOGS)/5_3_splice.log 2>&1 || { tail -5 $(LOGS)/5_3_splice.log; exit 1; }
	$(call run_pnr,flow/eco_check.tcl,5_4_check,$(ROUTE_THREADS))
	@if [ -s $(BUILD)/5_2_eco_route_drc.rpt ]; then echo "FAIL the spliced wiring has router DRC violations:"; \
	  grep -c '^violation' $(BUILD)/5_2_eco_route_drc.rpt; rm $@; exit 1; fi
	@$(call wiring_clean,$(LOGS)/5_4_check.log) || { echo "FAIL the spliced wiring has opens"; rm $@; exit 1; }

route: $(BUILD)/5_route.def

# The whole-layout check must fail on the spliced layout with a held net's M2 segment copied onto a changed net (a
# short) and with a wire segment of a changed net removed (an open).
ECO_CHECK_BAD = $(CHECKS)/bad/eco_check
eco_check_refuses_bad: $(BUILD)/5_route.def
	rm -rf $(ECO_CHECK_BAD) && mkdir -p $(ECO_CHECK_BAD)/short $(ECO_CHECK_BAD)/open
	for kind in short open; do \
	  cp $(BUILD)/eco_changed_nets.txt $(ECO_CHECK_BAD)/$$kind/ && \
	  python3 tests/cases/changed_net_fault.py $$kind $(BUILD)/5_route.def $(BUILD)/eco_changed_nets.txt \
	    $(ECO_CHECK_BAD)/$$kind/5_route.def || exit 1; \
	done
	ECO_CHECK_DIR=$(abspath $(ECO_CHECK_BAD))/short $(call run_pnr,flow/eco_check.tcl,eco_check_short,$(ROUTE_THREADS))
	@test -s $(ECO_CHECK_BAD)/short/5_2_eco_route_drc.rpt || { echo "FAIL the whole-layout check passed a short"; exit 1; }
	ECO_CHECK_DIR=$(abspath $(ECO_CHECK_BAD))/open $(call run_pnr,flow/eco_check.tcl,eco_check_open,$(ROUTE_THREADS))
	@if $(call wiring_clean,$(LOGS)/eco_check_open.log) > /dev/null; then echo "FAIL the whole-layout check passed an open"; exit 1; fi
	@echo "PASS the whole-layout check refuses a short ($$(grep -c '^violation' $(ECO_CHECK_BAD)/short/5_2_eco_route_drc.rpt) violations) and an open"

ECO_FINAL_INPUTS = $(BUILD)/5_route.def $(SDC_FUNC) $(SDC_SHIFT) $(STAGE_ABUTMENT_PORTS) flow/kit.tcl tools/pnr_settings.tcl flow/timing.tcl \
  flow/eco_final.tcl flow/final_reports.tcl

$(BUILD)/6_final.stamp: $(BUILD)/5_route.def FORCE
	$(call stamp,$(ECO_FINAL_INPUTS),$(CORNERS))

$(BUILD)/6_final.def: $(BUILD)/6_final.stamp
	$(TIMING_ENV) $(call run_pnr,flow/eco_final.tcl,6_final)

else
# the change carried into the routed database
# Besides the registers that the change adds, ECO_REGISTERS names changed registers whose new logic the cone
# comparison finds only by chance, such as registers behind a wide decode (release 1.1: the ring node's read data).
ECO_INPUTS = $(BASE_BUILD)/6_final.odb $(BASE_BUILD)/6_final.v $(BUILD)/synth.v $(SDC_FUNC) $(SDC_SHIFT) $(STAGE_ABUTMENT_PORTS) flow/kit.tcl \
  tools/pnr_settings.tcl flow/timing.tcl flow/eco.tcl flow/eco_edits.tcl scripts/eco_cones.py

$(BUILD)/5_route.stamp: $(BASE_BUILD)/6_final.odb $(BUILD)/synth.v FORCE
	$(call stamp,$(ECO_INPUTS),$(CORNERS) $(ECO_REGISTERS) $(ROUTING_ADJUSTMENT) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(SETUP_SLACK_MARGIN) $(HOLD_SLACK_MARGIN))

$(BUILD)/5_route.def: $(BUILD)/5_route.stamp
	python3 scripts/eco_cones.py $(BASE_BUILD)/6_final.v $(BUILD)/synth.v $(BUILD)/eco_cones.tcl --prefix $(ECO)_ \
	  --registers $(foreach register,$(ECO_REGISTERS),'$(register)') > $(LOGS)/5_eco_cones.log 2>&1 || { tail -20 $(LOGS)/5_eco_cones.log; exit 1; }
	STAGE_IN=$(abspath $(BASE_BUILD))/6_final.odb ECO_CONES=$(abspath $(BUILD))/eco_cones.tcl $(TIMING_ENV) \
	  $(call run_pnr,flow/eco.tcl,5_eco,$(ROUTE_THREADS))

route: $(BUILD)/5_route.def

endif
