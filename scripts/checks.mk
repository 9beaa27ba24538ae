include tools/sim.mk

CHECKS ?= $(BUILD)/checks
# testbenches of the level, patched copies for a derivative
TB_DIR ?= tb
CHECK_STAGE ?= 6_final
CHECK_LAYOUT ?= $(BUILD)/$(CHECK_STAGE).def
CHECK_SPEF ?= $(BUILD)/$(CHECK_STAGE).spef
SCAN_NETLIST ?= $(BUILD)/3_place.v
RESET_CHECK_RTL ?= $(RTL_FILES)
CLOCK_SDC ?= constraints/$(BLOCK_NAME).func.sdc
CLOCK_CORNERS ?= SS TT FF
TIMEBASE_NETLIST ?= $(SCAN_NETLIST)
POWER_RUN ?= build/signoff/$(SIGNOFF_NAME)
QUEUE_TAGS_RTL ?= $(filter %/tuloma_queue.sv %/tuloma_scheduler.sv %/tuloma_icg.sv,$(RTL_FILES))
QUEUE_TAGS_PATCH ?=

# The spare map of an ECO's metal fix. The spare checks take the spares that it uses for logic, and with no map every
# spare is free.
SPARE_MAP ?= $(if $(ECO),$(wildcard eco/$(ECO)/spare_map.txt))
export SPARE_MAP

.PHONY: checks check_scan_shift check_reset_x check_vt_share check_clock_tree check_timebase checks_refuse_bad \
  power_breakdown check_spare_record_refuses_bad spares_map_refuses_bad check_queue_tags

checks: check_scan_shift check_reset_x check_vt_share check_clock_tree check_timebase

# scan shift through every chain on the netlist
check_scan_shift:
	@mkdir -p $(CHECKS)
	@test -f $(SCAN_NETLIST) || { echo "FAIL $(SCAN_NETLIST) does not exist"; exit 1; }
	$(call write_gate_models,$(SCAN_NETLIST),$(CHECKS)/scan_cells.v,$(CHECKS)/scan_cells.log)
	NETLIST=$(SCAN_NETLIST) CHAIN_LIST=$(CHECKS)/scan_chains.txt openroad -threads 4 -exit -no_init \
	  scripts/scan_chains.tcl > $(CHECKS)/scan_chains.log 2>&1 || { grep '^FAIL' $(CHECKS)/scan_chains.log; exit 1; }
	$(call run_sim,scan_shift_tb,$(GATE_SIM_OPTIONS) $(TB_DIR)/scan_shift_tb.sv $(SCAN_NETLIST) $(CHECKS)/scan_cells.v \
	  $(TB_DIR)/cells/ICGx1_ASAP7_75t_L.v $(TB_DIR)/fakeram_256x128.v +chains=$(CHECKS)/scan_chains.txt,$(CHECKS)/scan_shift.log)
	@grep -E '^(chain|PASS)' $(CHECKS)/scan_shift.log

# four-state reset on the RTL
check_reset_x:
	@mkdir -p $(CHECKS)
	$(call run_sim,tuloma_reset_xcheck_tb,$(TB_DIR)/cells/*.v $(TB_DIR)/fakeram_256x128.v $(RESET_CHECK_RTL) \
	  $(TB_DIR)/tuloma_reset_xcheck_tb.sv,$(CHECKS)/reset_x.log)
	@tail -1 $(CHECKS)/reset_x.log

# slot tags of the deadline queue, proved by induction from reset on the RTL
# The queue runs with the scheduler and free inputs in place of every other unit. The entries hold at most one tag per
# slot, so the first untagged entry lies within entries 0 to 2, and no input reaches a deeper one.
check_queue_tags:
	@rm -rf $(CHECKS)/queue_tags
	@mkdir -p $(CHECKS)/queue_tags/src
	cp $(QUEUE_TAGS_RTL) scripts/queue_tags.sv scripts/queue_tags.sby $(CHECKS)/queue_tags/src/
	$(if $(QUEUE_TAGS_PATCH),patch -s -d $(CHECKS)/queue_tags/src -p2 < $(QUEUE_TAGS_PATCH))
	(cd $(CHECKS)/queue_tags/src && sby -f queue_tags.sby -d ../proof) > $(CHECKS)/queue_tags/proof.log 2>&1 \
	  || { grep -E 'failed assertion|ERROR' $(CHECKS)/queue_tags/proof.log | sed 's/^.*summary: */FAIL queue tags: /'; \
	       echo "FAIL queue tags not proved"; exit 1; }
	@grep -q 'successful proof by k-induction' $(CHECKS)/queue_tags/proof.log \
	  || { tail -5 $(CHECKS)/queue_tags/proof.log; echo "FAIL queue tags not proved"; exit 1; }
	@echo "PASS queue tags: one entry per slot, first untagged entry within entries 0 to 2, tags written to 0 or 1"

# SLVT share of the logic cells
check_vt_share:
	@mkdir -p $(CHECKS)
	LAYOUT=$(CHECK_LAYOUT) openroad -threads 4 -exit -no_init scripts/check_vt_share.tcl > $(CHECKS)/vt_share.log 2>&1 \
	  || { grep -E '^(FAIL|Error)' $(CHECKS)/vt_share.log; exit 1; }
	@tail -1 $(CHECKS)/vt_share.log | grep -q '^PASS' || { tail -5 $(CHECKS)/vt_share.log; echo "FAIL no PASS line"; exit 1; }
	@grep -E '^([0-9]+ logic|SLVT|LVT|RVT|PASS)' $(CHECKS)/vt_share.log

# insertion delay, skew and port registers at each corner
# A report must end in a PASS line, so a crash or a cut-off run fails too. The corners run side by side, each in
# its own session, because a pin's arrival is read for one corner at a time.
check_clock_tree:
	@mkdir -p $(CHECKS)
	@for corner in $(CLOCK_CORNERS); do \
	  CORNER=$$corner LAYOUT=$(CHECK_LAYOUT) SPEF=$(CHECK_SPEF) EXTRACTED_SPEF=$(CHECKS)/clock_tree_$$corner.spef \
	    SDC=$(CLOCK_SDC) openroad -threads 4 -exit -no_init \
	    scripts/check_clock_tree.tcl > $(CHECKS)/clock_tree_$$corner.log 2>&1 & \
	done; wait
	@status=0; for corner in $(CLOCK_CORNERS); do \
	  log=$(CHECKS)/clock_tree_$$corner.log; \
	  grep -E '^(corner|clk|ring_clk|FAIL|PASS|Error)' $$log || true; \
	  tail -1 $$log | grep -q '^PASS' || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "FAIL clock tree"; exit 1; fi

# timebase pins and register with no logic between
check_timebase:
	@mkdir -p $(CHECKS)
	NETLIST=$(TIMEBASE_NETLIST) sta -no_init -exit scripts/check_timebase.tcl > $(CHECKS)/timebase.log 2>&1 \
	  || { grep -E '^(FAIL|Error)' $(CHECKS)/timebase.log; exit 1; }
	@tail -1 $(CHECKS)/timebase.log | grep '^PASS' || { tail -5 $(CHECKS)/timebase.log; echo "FAIL no PASS line"; exit 1; }

# every check refuses its bad input, for the reason the input was made for
# power by group, unit and cell class from a sign-off run's per-instance report
power_breakdown:
	@mkdir -p $(CHECKS)
	python3 scripts/power_breakdown.py $(POWER_RUN) > $(CHECKS)/power_breakdown.txt 2>&1 \
	  || { grep -E '^(FAIL|Traceback)' $(CHECKS)/power_breakdown.txt; exit 1; }
	@head -8 $(CHECKS)/power_breakdown.txt

# The flow's spare record must stop a stage that moved, resized or removed a spare.
check_spare_record_refuses_bad:
	@mkdir -p $(CHECKS)/bad
	@test -f $(BUILD)/3_place.odb || { echo "FAIL $(BUILD)/3_place.odb does not exist"; exit 1; }
	@if FLOW_DIR=$(abspath flow) STAGE_DIR=$(abspath $(BUILD)) STAGE_IN=$(abspath $(BUILD))/3_place.odb \
	  $(PNR_TOOL) -threads 4 -exit tests/cases/spares_changed.tcl > $(CHECKS)/bad/spares_changed.log 2>&1; then \
	  echo "FAIL the spare record passed a layout with changed spares"; exit 1; fi
	@for change in "spare_c00_nand0 was" "spare_c01_dff0 was" "spare_c02_xor0 removed"; do \
	  grep -q "spares changed in test:.*$$change" $(CHECKS)/bad/spares_changed.log \
	    || { tail -3 $(CHECKS)/bad/spares_changed.log; echo "FAIL the spare record did not report: $$change"; exit 1; }; \
	done
	@echo "PASS the spare record refuses a moved, a resized and a removed spare"

checks_refuse_bad:
	@mkdir -p $(CHECKS)/bad
	@for case in "chain 4:|check_scan_shift SCAN_NETLIST=tests/cases/scan_shift_bad.v" \
	  "is unknown|check_reset_x RESET_CHECK_RTL='$(filter-out rtl/tuloma_reset_sync.sv,$(RTL_FILES)) tests/cases/reset_sync_unreset.sv'" \
	  "SLVT share|check_vt_share CHECK_LAYOUT=tests/cases/vt_share_bad.def" \
	  "skew|check_clock_tree CHECK_LAYOUT=tests/cases/clock_tree_bad.def CLOCK_SDC=tests/cases/clock_tree_bad.sdc CLOCK_CORNERS=SS" \
	  "timebase_out\[1\] is driven|check_timebase TIMEBASE_NETLIST=tests/cases/timebase_bad.v" \
	  "has no components|floorplan_image FLOORPLAN_DEF=tests/cases/floorplan_image_bad.def" \
	  "is not parsed|power_breakdown POWER_RUN=tests/cases/power_unparsed" \
	  "failed assertion|check_queue_tags QUEUE_TAGS_PATCH=tests/cases/scheduler_retag.patch"; do \
	  pattern=$${case%%|*}; \
	  target=$${case#*|}; \
	  name=$${target%% *}; \
	  log=$(CHECKS)/bad/$$name.log; \
	  if eval $(MAKE) -s -f $(firstword $(MAKEFILE_LIST)) $$target CHECKS=$(CHECKS)/bad/$$name > $$log 2>&1; then \
	    echo "FAIL $$name passed its bad input"; exit 1; \
	  fi; \
	  grep -E '^(FAIL|ERROR)' $$log | grep -m 1 "$$pattern" || { tail -5 $$log; echo "FAIL $$name failed for another reason"; exit 1; }; \
	done
	@echo "PASS every check refuses its bad input"

# Every spare check must refuse a layout in which spares that the map uses are wired as before the fix (a register's
# clock and another's scan input), and one in which a free spare register sits on a chain net and a clock net and a
# free inverter drives a logic net. Each case runs once and must fail for every reason given after its target.
SPARE_MAP_LAYOUT ?= $(BUILD)/6_final.def
SPARE_MAP_NETLIST ?= $(BUILD)/6_final.v
SPARE_MAP_BAD = $(CHECKS)/bad/spare_map
spares_map_refuses_bad:
	@test -n "$(SPARE_MAP)" || { echo "FAIL no spare map is given, so no spare is in use"; exit 1; }
	@mkdir -p $(SPARE_MAP_BAD)
	@for case in wired free; do \
	  python3 tests/cases/spare_map_bad.py $(SPARE_MAP_LAYOUT) $(SPARE_MAP) $$case $(SPARE_MAP_BAD)/$$case.def \
	    && python3 tests/cases/spare_map_bad.py $(SPARE_MAP_NETLIST) $(SPARE_MAP) $$case $(SPARE_MAP_BAD)/$$case.v \
	    || exit 1; \
	done
	@for case in \
	  "floorplan_wired|check_floorplan PLACED_DEF=$(SPARE_MAP_BAD)/wired.def|_dff0/CLK is on net spare_c[0-9]*_low, the spare map gives|_dff0/SI is on net spare_c[0-9]*_low, the spare map gives" \
	  "floorplan_free|check_floorplan PLACED_DEF=$(SPARE_MAP_BAD)/free.def|reaches the free spare spare_c[0-9]*_dff0|spare output spare_c[0-9]*_inv0/Y drives net" \
	  "scan_wired|check_scan_shift SCAN_NETLIST=$(SPARE_MAP_BAD)/wired.v|ends after [0-9]* flops without reaching scan_out" \
	  "scan_free|check_scan_shift SCAN_NETLIST=$(SPARE_MAP_BAD)/free.v|reaches the free spare spare_c[0-9]*_dff0" \
	  "clock_wired|check_clock_tree CHECK_LAYOUT=$(SPARE_MAP_BAD)/wired.def CHECK_SPEF= CLOCK_CORNERS=SS|that the spare map uses has no clock arrival" \
	  "clock_free|check_clock_tree CHECK_LAYOUT=$(SPARE_MAP_BAD)/free.def CHECK_SPEF= CLOCK_CORNERS=SS|free spare register spare_c[0-9]*_dff0 is clocked from clk" \
	  "inventory_wired|check_spare_inventory SPARE_INVENTORY_DEF=$(SPARE_MAP_BAD)/wired.def|_dff0/CLK is on net spare_c[0-9]*_low, the spare map gives" \
	  "inventory_free|check_spare_inventory SPARE_INVENTORY_DEF=$(SPARE_MAP_BAD)/free.def|free spare output spare_c[0-9]*_inv0/Y drives net"; do \
	  name=$${case%%|*}; \
	  rest=$${case#*|}; \
	  target=$${rest%%|*}; \
	  patterns=$${rest#*|}; \
	  log=$(SPARE_MAP_BAD)/$$name.log; \
	  mkdir -p $(SPARE_MAP_BAD)/$$name; \
	  if $(MAKE) -s -f $(firstword $(MAKEFILE_LIST)) $$target CHECKS=$(SPARE_MAP_BAD)/$$name \
	    LOGS=$(SPARE_MAP_BAD)/$$name > $$log 2>&1; then \
	    echo "FAIL $$name passed its bad input"; exit 1; \
	  fi; \
	  while [ -n "$$patterns" ]; do \
	    pattern=$${patterns%%|*}; \
	    [ "$$pattern" = "$$patterns" ] && patterns= || patterns=$${patterns#*|}; \
	    grep -E '^(FAIL|ERROR)' $$log | grep -m 1 -e "$$pattern" \
	      || { tail -5 $$log; echo "FAIL $$name did not report: $$pattern"; exit 1; }; \
	  done; \
	done
	@echo "PASS every spare check refuses a used spare wired other than the map gives and a free spare on logic nets"

