VIEWS := $(BUILD)/views
VIEW_CORNERS ?= SS TT FF
VIEWS_SDC = $(VIEWS)/$(DESIGN_NAME).views.sdc
SIGNOFF_LAYOUT ?= build/signoff/$(DESIGN_NAME)/layout/final.v
SIGNOFF_PARASITICS ?= build/signoff/$(DESIGN_NAME)/parasitics
LIBERTY_VIEWS ?= $(VIEWS)
ABUTMENT_SDC ?= $(SDC_FUNC)
ABUTMENT_CORNERS ?= $(VIEW_CORNERS)
COLUMN_INSTANCES ?= 4
COLUMN_CORNERS ?= $(VIEW_CORNERS)
COLUMN_MODES ?= func=$(SDC_FUNC) shift=$(SDC_SHIFT)

.PHONY: views check_liberty_accuracy check_abutment check_column checks_views_refuse_bad handoff

# abstract and one timing view a corner
# Each corner has a session of its own, because with several corners loaded the fast view takes the slow
# clock-to-output. The driving cells leave the constraints, or every arc would carry the clock port's driver.
views: $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN_NAME)_$(corner).lib)
	@for view in $(DESIGN_NAME).lef $(foreach corner,$(VIEW_CORNERS),$(DESIGN_NAME)_$(corner).lib $(DESIGN_NAME)_$(corner).arrival); do \
	  test -s $(VIEWS)/$$view || { echo "FAIL $(VIEWS)/$$view was not written"; exit 1; }; \
	done
	@ls $(VIEWS)

$(VIEWS_SDC): $(SDC_FUNC)
	@mkdir -p $(VIEWS) $(LOGS)
	grep -v '^set_driving_cell' $(SDC_FUNC) > $@

# the abstract comes with the slow view
$(VIEWS)/$(DESIGN_NAME)_%.lib: $(BUILD)/6_final.odb $(VIEWS_SDC) flow/views.tcl
	@test -f $(SIGNOFF_PARASITICS)/$*.spef || { echo "FAIL $(SIGNOFF_PARASITICS)/$*.spef does not exist"; exit 1; }
	VIEW_CORNER=$* VIEWS_DIR=$(abspath $(VIEWS)) VIEWS_SDC=$(abspath $(VIEWS_SDC)) \
	  VIEWS_SPEF=$(abspath $(SIGNOFF_PARASITICS))/$*.spef $(call run_pnr,flow/views.tcl,6_views_$*)

# port arcs of each view against flat timing of the routed design
# The model is timed in a harness first, and the flat session compares. A report must end in a PASS line.
check_liberty_accuracy:
	@mkdir -p $(CHECKS)
	@for corner in $(VIEW_CORNERS); do \
	  ( for side in model flat; do \
	      CORNER=$$corner SIDE=$$side OUT_DIR=$(CHECKS)/liberty LIBERTY=$(LIBERTY_VIEWS)/$(DESIGN_NAME)_$$corner.lib \
	        NETLIST=$(SIGNOFF_LAYOUT) SPEF=$(SIGNOFF_PARASITICS)/$$corner.spef SDC=$(VIEWS_SDC) \
	        sta -threads 4 -no_init -exit scripts/check_liberty_accuracy.tcl > $(CHECKS)/liberty_$${corner}_$$side.log 2>&1 || break; \
	    done ) & \
	done; wait
	@status=0; for corner in $(VIEW_CORNERS); do \
	  log=$(CHECKS)/liberty_$${corner}_flat.log; \
	  grep -h -E '^(FAIL|Error)' $(CHECKS)/liberty_$${corner}_model.log | head -5 || true; \
	  grep -E '^(corner|FAIL|PASS|Error)' $$log | head -20 || true; \
	  tail -1 $$log | grep -q '^PASS' || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "FAIL liberty accuracy"; exit 1; fi

# two instances abutted in a column, timed with the views
check_abutment:
	@mkdir -p $(CHECKS)
	@for corner in $(ABUTMENT_CORNERS); do \
	  CORNER=$$corner OUT_DIR=$(CHECKS)/abutment VIEWS_DIR=$(LIBERTY_VIEWS) NETLIST=$(SIGNOFF_LAYOUT) BLOCK_SDC=$(ABUTMENT_SDC) \
	    sta -threads 4 -no_init -exit scripts/check_abutment.tcl > $(CHECKS)/abutment_$$corner.log 2>&1 & \
	done; wait
	@status=0; for corner in $(ABUTMENT_CORNERS); do \
	  log=$(CHECKS)/abutment_$$corner.log; \
	  grep -E "^($$corner |FAIL|PASS|Error)" $$log || true; \
	  tail -1 $$log | grep -q '^PASS' || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "FAIL abutment"; exit 1; fi

# flat timing of the stacked column, routed netlists with their parasitics
# Each session times one mode at one corner, and three run side by side to stay within memory.
check_column:
	@mkdir -p $(CHECKS)/column
	@for corner in $(COLUMN_CORNERS); do \
	  test -f $(SIGNOFF_PARASITICS)/$$corner.spef || { echo "FAIL $(SIGNOFF_PARASITICS)/$$corner.spef does not exist"; exit 1; }; \
	  python3 scripts/column_spef.py $(SIGNOFF_PARASITICS)/$$corner.spef $(COLUMN_INSTANCES) \
	    $(CHECKS)/column/column_$$corner.spef || exit 1; \
	done
	@for pair in $(COLUMN_MODES); do \
	  mode=$${pair%%=*}; \
	  for corner in $(COLUMN_CORNERS); do \
	    CORNER=$$corner MODE=$$mode OUT_DIR=$(CHECKS)/column COLUMN_INSTANCES=$(COLUMN_INSTANCES) NETLIST=$(SIGNOFF_LAYOUT) \
	      BLOCK_SPEF=$(SIGNOFF_PARASITICS)/$$corner.spef COLUMN_SPEF=$(CHECKS)/column/column_$$corner.spef \
	      BLOCK_SDC=$${pair#*=} sta -threads 4 -no_init -exit scripts/check_column.tcl \
	      > $(CHECKS)/column_$${mode}_$$corner.log 2>&1 & \
	  done; wait; \
	done
	@status=0; for pair in $(COLUMN_MODES); do \
	  mode=$${pair%%=*}; \
	  for corner in $(COLUMN_CORNERS); do \
	    log=$(CHECKS)/column_$${mode}_$$corner.log; \
	    grep -E "^($$corner $$mode |FAIL|PASS|Error)" $$log || true; \
	    tail -1 $$log | grep -q '^PASS' || status=1; \
	  done; \
	done; \
	if [ $$status -ne 0 ]; then echo "FAIL column"; exit 1; fi

# each check refuses its bad input, for the reason the input was made for
checks_views_refuse_bad:
	@mkdir -p $(CHECKS)/bad/views
	cp $(VIEWS)/$(DESIGN_NAME)_SS.arrival $(CHECKS)/bad/views/
	python3 tests/cases/shift_liberty_arc.py $(VIEWS)/$(DESIGN_NAME)_SS.lib 'timebase_in[3]' setup_rising 20 \
	  $(CHECKS)/bad/views/$(DESIGN_NAME)_SS.lib
	sed 's/^create_clock -name clk -period 1000 /create_clock -name clk -period 350 /' $(SDC_FUNC) > $(CHECKS)/bad/column_fast_clock.sdc
	grep -q -- '-period 350 ' $(CHECKS)/bad/column_fast_clock.sdc
	@for case in "timebase_in\[3\]|check_liberty_accuracy LIBERTY_VIEWS=$(CHECKS)/bad/views VIEW_CORNERS=SS" \
	  "timebase chain misses setup|check_abutment ABUTMENT_SDC=tests/cases/abutment_tight.sdc ABUTMENT_CORNERS=SS" \
	  "func timebase chain misses setup|check_column COLUMN_MODES=func=$(CHECKS)/bad/column_fast_clock.sdc COLUMN_CORNERS=SS"; do \
	  pattern=$${case%%|*}; \
	  target=$${case#*|}; \
	  name=$${target%% *}; \
	  log=$(CHECKS)/bad/$$name.log; \
	  if $(MAKE) -s $(foreach file,$(MAKEFILE_LIST),-f $(file)) $$target CHECKS=$(CHECKS)/bad/$$name > $$log 2>&1; then \
	    echo "FAIL $$name passed its bad input"; exit 1; \
	  fi; \
	  grep -E '^(FAIL|ERROR)' $$log | grep -m 1 "$$pattern" || { tail -5 $$log; echo "FAIL $$name failed for another reason"; exit 1; }; \
	done
	@echo "PASS every view check refuses its bad input"

# hand-off views in one folder
HANDOFF := $(BUILD)/handoff
handoff: views
	@mkdir -p $(HANDOFF)
	cp $(BUILD)/6_final.gds $(BUILD)/6_final.v $(VIEWS)/$(DESIGN_NAME).lef $(VIEWS)/$(DESIGN_NAME)_*.lib $(HANDOFF)/
	for corner in $(VIEW_CORNERS); do cp $(SIGNOFF_PARASITICS)/$$corner.spef $(HANDOFF)/$(DESIGN_NAME)_$$corner.spef; done
	cp $(SDC_FUNC) $(SDC_SHIFT) flow/pins.tcl $(HANDOFF)/
	@ls $(HANDOFF)
