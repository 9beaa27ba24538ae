VIEWS := $(BUILD)/views
VIEW_CORNERS ?= SS TT FF
VIEW_MODES ?= func shift
# two sessions of four threads side by side
VIEW_JOBS ?= 2
VIEWS_SDC = $(VIEWS)/$(DESIGN_NAME).views.sdc
VIEWS_SHIFT_SDC = $(VIEWS)/$(DESIGN_NAME)_shift.views.sdc
SIGNOFF_LAYOUT ?= build/signoff/$(SIGNOFF_NAME)/layout/final.v
SIGNOFF_PARASITICS ?= build/signoff/$(SIGNOFF_NAME)/parasitics
LIBERTY_VIEWS ?= $(VIEWS)
HANDOFF_SDC_DIR ?= $(VIEWS)
HANDOFF_SDC_MODES ?= $(VIEW_MODES)
HANDOFF_SDC_CORNERS ?= $(VIEW_CORNERS)
HANDOFF_SDC_GRADES ?= $(GRADES)
PIN_ORDER ?= $(VIEWS)/$(DESIGN_NAME)_pin_order.txt
PIN_ORDER_LEF ?= $(VIEWS)/$(DESIGN_NAME).lef
ABUTMENT_SDC ?= $(SDC_FUNC)
ABUTMENT_CORNERS ?= $(VIEW_CORNERS)
COLUMN_INSTANCES ?= 4
COLUMN_CORNERS ?= $(VIEW_CORNERS)
COLUMN_MODES ?= func=$(SDC_FUNC) shift=$(SDC_SHIFT)

define newline


endef

# speed grades of the hand-off constraints
# Sign-off and the layout take the 1.1 GHz grade. The 1.0 GHz product takes the same constraints with the core clock
# and the bounds of one core period at 1000 ps, and the same port budgets, which are absolute times.
GRADES ?= 1100mhz 1000mhz
SIGNOFF_GRADE = 1100mhz
GRADE_PERIODS = 1100mhz=909 1000mhz=1000
grade_period = $(patsubst $(1)=%,%,$(filter $(1)=%,$(GRADE_PERIODS)))

# names of a mode's views
# The functional views keep the plain names that the abutment check reads.
view_name = $(DESIGN_NAME)$(if $(filter-out func,$(1)),_$(1))_$(2)
views_sdc = $(if $(filter func,$(1)),$(VIEWS_SDC),$(VIEWS_SHIFT_SDC))
project_sdc = $(if $(filter func,$(1)),$(SDC_FUNC),$(SDC_SHIFT))
grade_sdc = $(if $(filter $(SIGNOFF_GRADE),$(2)),$(call project_sdc,$(1)),$(VIEWS)/$(BLOCK_NAME).$(1).$(2).sdc)
handoff_sdc_name = $(DESIGN_NAME)_$(1)_$(2)_$(3).sdc
GRADE_SDCS = $(foreach mode,$(VIEW_MODES),$(foreach grade,$(filter-out $(SIGNOFF_GRADE),$(GRADES)),$(call grade_sdc,$(mode),$(grade))))

VIEW_FILES = $(DESIGN_NAME).lef $(DESIGN_NAME)_pin_order.txt \
  $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
    $(call view_name,$(mode),$(corner)).lib $(call view_name,$(mode),$(corner)).arrival \
    $(foreach grade,$(GRADES),$(call handoff_sdc_name,$(mode),$(corner),$(grade)))))

.PHONY: views check_liberty_accuracy check_handoff_sdc check_pin_order check_abutment_ports check_abutment check_column checks_views_refuse_bad \
  handoff check_abstract check_abstract_refuses_bad spare_inventory spare_inventory_refuses_bad check_spare_inventory

# abstract, pin order, and a timing view and hand-off constraints for each mode at each corner
# Each view has a session of its own, because with several corners loaded the fast view takes the slow
# clock-to-output. The driving cells leave the constraints, or every arc would carry the clock port's driver.
views: $(addprefix $(VIEWS)/,$(filter-out %.lef %.arrival,$(VIEW_FILES)))
	@for view in $(VIEW_FILES); do \
	  test -s $(VIEWS)/$$view || { echo "FAIL $(VIEWS)/$$view was not written"; exit 1; }; \
	done
	@ls $(VIEWS)

# The level's abutment file is written into the copy, so that its drivers leave it too.
define views_sdc_copy
	@mkdir -p $(VIEWS) $(LOGS)
	sed -e '/^source $$::env(ABUTMENT_PORTS)$$/{r $(ABUTMENT_PORTS)' -e 'd}' $< | grep -v '^set_driving_cell' > $@
	@grep -q '^set_load .*timebase_out' $@ || { echo "FAIL $@ lacks the south output loads of $(ABUTMENT_PORTS)"; exit 1; }
	@if grep -q '^source .*ABUTMENT_PORTS' $@; then echo "FAIL $@ still sources the abutment file"; exit 1; fi
endef

$(VIEWS_SDC): $(SDC_FUNC) $(ABUTMENT_PORTS)
	$(views_sdc_copy)

$(VIEWS_SHIFT_SDC): $(SDC_SHIFT) $(ABUTMENT_PORTS)
	$(views_sdc_copy)

# the abstract comes with the slow functional view
$(VIEWS)/$(DESIGN_NAME)_%.lib: $(BUILD)/6_final.odb $(VIEWS_SDC) flow/views.tcl
	@test -f $(SIGNOFF_PARASITICS)/$*.spef || { echo "FAIL $(SIGNOFF_PARASITICS)/$*.spef does not exist"; exit 1; }
	VIEW_CORNER=$* VIEW_NAME=$(DESIGN_NAME)_$* VIEWS_DIR=$(abspath $(VIEWS)) VIEWS_SDC=$(abspath $(VIEWS_SDC)) \
	  $(if $(filter SS,$*),VIEWS_LEF=$(abspath $(VIEWS))/$(DESIGN_NAME).lef) \
	  VIEWS_SPEF=$(abspath $(SIGNOFF_PARASITICS))/$*.spef $(call run_pnr,flow/views.tcl,6_views_$*)

$(VIEWS)/$(DESIGN_NAME)_shift_%.lib: $(BUILD)/6_final.odb $(VIEWS_SHIFT_SDC) flow/views.tcl
	@test -f $(SIGNOFF_PARASITICS)/$*.spef || { echo "FAIL $(SIGNOFF_PARASITICS)/$*.spef does not exist"; exit 1; }
	VIEW_CORNER=$* VIEW_NAME=$(DESIGN_NAME)_shift_$* VIEWS_DIR=$(abspath $(VIEWS)) VIEWS_SDC=$(abspath $(VIEWS_SHIFT_SDC)) \
	  VIEWS_SPEF=$(abspath $(SIGNOFF_PARASITICS))/$*.spef $(call run_pnr,flow/views.tcl,6_views_shift_$*)

# project constraints of the other grades
$(VIEWS)/$(BLOCK_NAME).%.sdc: scripts/grade_sdc.py $(SDC_FUNC) $(SDC_SHIFT)
	@mkdir -p $(VIEWS)
	python3 scripts/grade_sdc.py constraints/$(BLOCK_NAME).$(word 1,$(subst ., ,$*)).sdc \
	  --period $(call grade_period,$(SIGNOFF_GRADE)) --grade-period $(call grade_period,$(word 2,$(subst ., ,$*))) -o $@

# hand-off constraints of a mode, corner and grade (DESIGN_NAME_MODE_CORNER_GRADE.sdc), with every clock reference
# resolved at the corner
handoff_part = $(word $(1),$(subst _, ,$*))
$(VIEWS)/$(DESIGN_NAME)_%.sdc: $(BUILD)/6_final.odb $(SDC_FUNC) $(SDC_SHIFT) $(ABUTMENT_PORTS) $(GRADE_SDCS) \
  scripts/handoff_sdc.tcl scripts/timing_common.tcl
	@test -f $(SIGNOFF_PARASITICS)/$(call handoff_part,2).spef \
	  || { echo "FAIL $(SIGNOFF_PARASITICS)/$(call handoff_part,2).spef does not exist"; exit 1; }
	@mkdir -p $(VIEWS) $(LOGS)
	MODE=$(call handoff_part,1) CORNER=$(call handoff_part,2) GRADE=$(call handoff_part,3) \
	  PROJECT_SOURCE=$(call project_sdc,$(call handoff_part,1)) \
	  PROJECT_SDC=$(call grade_sdc,$(call handoff_part,1),$(call handoff_part,3)) HANDOFF_SDC=$(abspath $@) \
	  SPEF=$(abspath $(SIGNOFF_PARASITICS))/$(call handoff_part,2).spef $(call run_pnr,scripts/handoff_sdc.tcl,6_handoff_sdc_$*)

$(VIEWS)/$(DESIGN_NAME)_pin_order.txt: $(BUILD)/6_final.odb scripts/pin_order.tcl
	@mkdir -p $(VIEWS) $(LOGS)
	PIN_ORDER=$(abspath $@) $(call run_pnr,scripts/pin_order.tcl,6_pin_order)

# sequential libraries for the timing checks
# The kit's clock gates hold their clock arc to the condition ENA + !ENA * SE, which OpenSTA takes as false once
# scan_en holds SE at 1, so every gated register would go unclocked in shift mode. The checks read copies without it.
KIT_SEQUENTIAL := $(BUILD)/kit
KIT_SEQUENTIAL_VIEWS = $(foreach corner,$(VIEW_CORNERS),$(foreach vt,LVT SLVT RVT,\
  $(KIT_SEQUENTIAL)/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))

$(KIT_SEQUENTIAL)/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib
	@mkdir -p $(KIT_SEQUENTIAL)
	grep -v 'when : "(ENA) + (!ENA \* SE)";' $< > $@
	@if cmp -s $< $@; then echo "FAIL $< has no clock gate condition to leave out"; rm $@; exit 1; fi

# port arcs of each view against flat timing of the routed design
# The model is timed in a harness first, and the flat session compares. A report must end in a PASS line.
LIBERTY_CASES = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
  $(mode):$(corner):$(call view_name,$(mode),$(corner)):$(call views_sdc,$(mode))))

check_liberty_accuracy: $(foreach mode,$(VIEW_MODES),$(call views_sdc,$(mode))) $(KIT_SEQUENTIAL_VIEWS)
	@mkdir -p $(CHECKS)
	@for case in $(LIBERTY_CASES); do \
	  IFS=: read -r mode corner name sdc <<< "$$case"; \
	  ( for side in model flat; do \
	      MODE=$$mode CORNER=$$corner SIDE=$$side OUT_DIR=$(CHECKS)/liberty LIBERTY=$(LIBERTY_VIEWS)/$$name.lib \
	        NETLIST=$(SIGNOFF_LAYOUT) SPEF=$(SIGNOFF_PARASITICS)/$$corner.spef SDC=$$sdc KIT_SEQUENTIAL=$(KIT_SEQUENTIAL) \
	        sta -threads 4 -no_init -exit scripts/check_liberty_accuracy.tcl > $(CHECKS)/liberty_$${mode}_$${corner}_$$side.log 2>&1 \
	        || break; \
	    done ) & \
	  while [ $$(jobs -rp | wc -l) -ge $(VIEW_JOBS) ]; do wait -n; done; \
	done; wait
	@status=0; for case in $(LIBERTY_CASES); do \
	  IFS=: read -r mode corner name sdc <<< "$$case"; \
	  log=$(CHECKS)/liberty_$${mode}_$${corner}_flat.log; \
	  grep -h -E '^(FAIL|Error)' $(CHECKS)/liberty_$${mode}_$${corner}_model.log | head -5 || true; \
	  grep -E "^($$mode $$corner:|FAIL|PASS|Error)" $$log | head -20 || true; \
	  tail -1 $$log | grep -q '^PASS' || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "FAIL liberty accuracy"; exit 1; fi

# the hand-off constraints alone against the project constraints of their grade, on the routed design
# The project side runs first and records its slacks, and the hand-off side compares. A grade's files must then equal
# the sign-off grade's but for the core period, since both grades' project constraints come from one file.
HANDOFF_SDC_CASES = $(foreach mode,$(HANDOFF_SDC_MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS),$(foreach grade,$(HANDOFF_SDC_GRADES),\
  $(mode):$(corner):$(grade):$(call grade_period,$(grade)):$(call grade_sdc,$(mode),$(grade)))))

handoff_case = $(word 1,$(subst :, ,$(1)))_$(word 2,$(subst :, ,$(1)))_$(word 3,$(subst :, ,$(1)))

check_handoff_sdc: $(GRADE_SDCS)
	@mkdir -p $(CHECKS)
	@for case in $(HANDOFF_SDC_CASES); do \
	  IFS=: read -r mode corner grade period project <<< "$$case"; \
	  ( for side in project handoff; do \
	      sdc=$$project; \
	      if [ $$side = handoff ]; then sdc=$(HANDOFF_SDC_DIR)/$(DESIGN_NAME)_$${mode}_$${corner}_$$grade.sdc; fi; \
	      MODE=$$mode CORNER=$$corner GRADE=$$grade GRADE_PERIOD=$$period SIDE=$$side SDC=$$sdc \
	        OUT_DIR=$(abspath $(CHECKS))/handoff_sdc STAGE_DIR=$(abspath $(BUILD)) SPEF=$(SIGNOFF_PARASITICS)/$$corner.spef \
	        $(PNR_TOOL) -threads 4 -exit scripts/check_handoff_sdc.tcl \
	        > $(CHECKS)/handoff_sdc_$${mode}_$${corner}_$${grade}_$$side.log 2>&1 || break; \
	    done ) & \
	  while [ $$(jobs -rp | wc -l) -ge $(VIEW_JOBS) ]; do wait -n; done; \
	done; wait
	$(foreach case,$(HANDOFF_SDC_CASES),$(call check_pnr_log,$(CHECKS)/handoff_sdc_$(call handoff_case,$(case))_handoff.log)$(newline))
	@status=0; for case in $(HANDOFF_SDC_CASES); do \
	  IFS=: read -r mode corner grade period project <<< "$$case"; \
	  log=$(CHECKS)/handoff_sdc_$${mode}_$${corner}_$${grade}_handoff.log; \
	  grep -h -E '^(FAIL|Error)' $(CHECKS)/handoff_sdc_$${mode}_$${corner}_$${grade}_project.log | head -5 || true; \
	  grep -E "^($$mode $$corner $$grade |FAIL|PASS|Error)" $$log | head -20 || true; \
	  tail -1 $$log | grep -q '^PASS' || status=1; \
	done; \
	for case in $(HANDOFF_SDC_CASES); do \
	  IFS=: read -r mode corner grade period project <<< "$$case"; \
	  [ $$grade = $(SIGNOFF_GRADE) ] && continue; \
	  python3 scripts/compare_grades.py $(VIEWS)/$(DESIGN_NAME)_$${mode}_$${corner}_$(SIGNOFF_GRADE).sdc \
	    $(HANDOFF_SDC_DIR)/$(DESIGN_NAME)_$${mode}_$${corner}_$$grade.sdc \
	    --periods $(call grade_period,$(SIGNOFF_GRADE)) $$period || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "FAIL hand-off constraints"; exit 1; fi

# pin order against the abstract
check_pin_order:
	@mkdir -p $(CHECKS)
	python3 scripts/check_pin_order.py $(PIN_ORDER_LEF) $(PIN_ORDER) > $(CHECKS)/pin_order.log 2>&1 \
	  || { grep -E '^(FAIL|Error|Traceback)' $(CHECKS)/pin_order.log | head -20; exit 1; }
	@tail -1 $(CHECKS)/pin_order.log | grep -q '^PASS' || { tail -5 $(CHECKS)/pin_order.log; echo "FAIL no PASS line"; exit 1; }
	@grep -E '^([0-9]+ pins|PASS)' $(CHECKS)/pin_order.log

# The outline and the pins stay those of the previous release, so the abstract must equal its abstract: for an ECO
# the release's, built beside it, and for the release the committed abstract of the release before it.
ABSTRACT_LEF ?= $(VIEWS)/$(DESIGN_NAME).lef
ABSTRACT_REFERENCE ?= $(if $(ECO),$(BASE_BUILD)/views/$(DESIGN_NAME).lef,runs/abstract/$(DESIGN_NAME)_release_1_1.lef)
# The pins are compared in name order, since the order of the LEF follows the database, which a layout read back
# from DEF orders otherwise. Edges and order along them are the pin order check's.
check_abstract:
	@mkdir -p $(CHECKS)
	@test -s $(ABSTRACT_REFERENCE) || { echo "FAIL $(ABSTRACT_REFERENCE) is missing"; exit 1; }
	@test -s $(ABSTRACT_LEF) || { echo "FAIL $(ABSTRACT_LEF) is missing"; exit 1; }
	@python3 scripts/lef_canonical.py $(ABSTRACT_REFERENCE) > $(CHECKS)/abstract_reference.lef
	@python3 scripts/lef_canonical.py $(ABSTRACT_LEF) > $(CHECKS)/abstract.lef
	@if diff $(CHECKS)/abstract_reference.lef $(CHECKS)/abstract.lef > $(CHECKS)/abstract.diff; then \
	  echo "PASS the abstract equals $(ABSTRACT_REFERENCE)"; \
	else head -5 $(CHECKS)/abstract.diff; echo "FAIL the abstract differs from $(ABSTRACT_REFERENCE)"; exit 1; fi

check_abstract_refuses_bad:
	@mkdir -p $(CHECKS)/bad
	python3 tests/cases/move_lef_pin.py $(ABSTRACT_REFERENCE) 'ring_out_data[3]' 0.144 $(CHECKS)/bad/moved_pin.lef
	@if $(MAKE) -s check_abstract ABSTRACT_LEF=$(CHECKS)/bad/moved_pin.lef CHECKS=$(CHECKS)/bad > $(CHECKS)/bad/abstract.log 2>&1; then \
	  echo "FAIL the abstract check passed a moved pin"; exit 1; fi
	@grep -q '^FAIL the abstract differs' $(CHECKS)/bad/abstract.log || { tail -3 $(CHECKS)/bad/abstract.log; exit 1; }
	@echo "PASS the abstract check refuses a moved pin"

# the level's abutment constraints and sign-off entries against its own timing views and final netlist
ABUTMENT_CHECKED ?= $(ABUTMENT_PORTS)
check_abutment_ports: views
	@mkdir -p $(CHECKS)
	@grep -q '^abutment_ports = "$(ABUTMENT_PORTS)"$$' signoff/$(SIGNOFF_NAME).toml \
	  || { echo "FAIL signoff/$(SIGNOFF_NAME).toml does not take $(ABUTMENT_PORTS)"; exit 1; }
	@grep -q '"$(ABUTMENT_TOML)"' signoff/$(SIGNOFF_NAME).toml \
	  || { echo "FAIL signoff/$(SIGNOFF_NAME).toml does not include $(ABUTMENT_TOML)"; exit 1; }
	python3 scripts/abutment_ports.py --level $(SIGNOFF_NAME) --netlist $(BUILD)/6_final.v --def $(BUILD)/6_final.def \
	  --liberty $(foreach corner,SS TT FF,$(LIBERTY_VIEWS)/$(call view_name,func,$(corner)).lib) \
	  --sdc $(ABUTMENT_CHECKED) --toml $(ABUTMENT_TOML) --check \
	  > $(CHECKS)/abutment_ports.log 2>&1 || { cat $(CHECKS)/abutment_ports.log; exit 1; }
	@cat $(CHECKS)/abutment_ports.log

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
check_column: $(KIT_SEQUENTIAL_VIEWS)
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
	      BLOCK_SDC=$${pair#*=} KIT_SEQUENTIAL=$(KIT_SEQUENTIAL) sta -threads 4 -no_init -exit scripts/check_column.tcl \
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
# The bad views move one arc of each mode's slow model, one port budget of the hand-off constraints and one pin
# of the abstract. The project constraints stand in for hand-off constraints that still source the sign-off SDC library.
BAD := $(CHECKS)/bad
checks_views_refuse_bad:
	@mkdir -p $(BAD)/views $(BAD)/handoff_budget $(BAD)/handoff_sourced $(BAD)/handoff_grade $(BAD)/handoff_bounds
	cp $(VIEWS)/$(DESIGN_NAME)_SS.arrival $(BAD)/views/
	python3 tests/cases/shift_liberty_arc.py $(VIEWS)/$(DESIGN_NAME)_SS.lib 'timebase_in[3]' setup_rising 20 \
	  $(BAD)/views/$(DESIGN_NAME)_SS.lib
	python3 tests/cases/shift_liberty_arc.py $(VIEWS)/$(DESIGN_NAME)_shift_SS.lib rst_n hold_rising 20 \
	  $(BAD)/views/$(DESIGN_NAME)_shift_SS.lib
	python3 tests/cases/shift_port_delay.py $(VIEWS)/$(call handoff_sdc_name,func,SS,1100mhz) set_input_delay 'timebase_in[3]' max 20 \
	  $(BAD)/handoff_budget/$(call handoff_sdc_name,func,SS,1100mhz)
	cp $(SDC_FUNC) $(BAD)/handoff_sourced/$(call handoff_sdc_name,func,SS,1100mhz)
	sed 's/^create_clock -name clk -period 1000.0000 /create_clock -name clk -period 909.0000 /' \
	  $(VIEWS)/$(call handoff_sdc_name,func,SS,1000mhz) > $(BAD)/handoff_grade/$(call handoff_sdc_name,func,SS,1000mhz)
	grep -q -- '-period 909.0000 ' $(BAD)/handoff_grade/$(call handoff_sdc_name,func,SS,1000mhz)
	sed 's/^\(set_max_delay .*\) 1000.0000$$/\1 909.0000/' \
	  $(VIEWS)/$(call handoff_sdc_name,func,SS,1000mhz) > $(BAD)/handoff_bounds/$(call handoff_sdc_name,func,SS,1000mhz)
	grep -q -- '^set_max_delay .* 909.0000$$' $(BAD)/handoff_bounds/$(call handoff_sdc_name,func,SS,1000mhz)
	sed '0,/^set_load [0-9.]* /s//set_load 0.5000 /' $(ABUTMENT_PORTS) > $(BAD)/abutment_ports.sdc
	@if cmp -s $(ABUTMENT_PORTS) $(BAD)/abutment_ports.sdc; then echo "FAIL no load was changed"; exit 1; fi
	python3 tests/cases/move_lef_pin.py $(VIEWS)/$(DESIGN_NAME).lef 'timebase_out[3]' 0.144 $(BAD)/$(DESIGN_NAME).lef
	sed 's/^create_clock -name clk -period 909 /create_clock -name clk -period 350 /' $(SDC_FUNC) > $(BAD)/column_fast_clock.sdc
	grep -q -- '-period 350 ' $(BAD)/column_fast_clock.sdc
	@for case in \
	  "liberty_func|func SS setup timebase_in\[3\]|check_liberty_accuracy LIBERTY_VIEWS=$(BAD)/views VIEW_MODES=func VIEW_CORNERS=SS" \
	  "liberty_shift|shift SS hold rst_n|check_liberty_accuracy LIBERTY_VIEWS=$(BAD)/views VIEW_MODES=shift VIEW_CORNERS=SS" \
	  "handoff_budget|func SS 1100mhz setup at timebase_in\[3\]|check_handoff_sdc HANDOFF_SDC_DIR=$(BAD)/handoff_budget HANDOFF_SDC_MODES=func HANDOFF_SDC_CORNERS=SS HANDOFF_SDC_GRADES=1100mhz" \
	  "handoff_sourced|source is no SDC command|check_handoff_sdc HANDOFF_SDC_DIR=$(BAD)/handoff_sourced HANDOFF_SDC_MODES=func HANDOFF_SDC_CORNERS=SS HANDOFF_SDC_GRADES=1100mhz" \
	  "handoff_grade|func SS 1000mhz: clk has a period of 909|check_handoff_sdc HANDOFF_SDC_DIR=$(BAD)/handoff_grade HANDOFF_SDC_MODES=func HANDOFF_SDC_CORNERS=SS HANDOFF_SDC_GRADES=1000mhz" \
	  "handoff_bounds|does not hold the grade's 1000 ps: set_max_delay|check_handoff_sdc HANDOFF_SDC_DIR=$(BAD)/handoff_bounds HANDOFF_SDC_MODES=func HANDOFF_SDC_CORNERS=SS HANDOFF_SDC_GRADES=1000mhz" \
	  "pin_order|timebase_out\[3\]|check_pin_order PIN_ORDER_LEF=$(BAD)/$(DESIGN_NAME).lef" \
	  "abutment_ports|is not what the views and netlist|check_abutment_ports ABUTMENT_CHECKED=$(BAD)/abutment_ports.sdc" \
	  "abutment|timebase chain misses setup|check_abutment ABUTMENT_SDC=tests/cases/abutment_tight.sdc ABUTMENT_CORNERS=SS" \
	  "column|func timebase chain misses setup|check_column COLUMN_MODES=func=$(BAD)/column_fast_clock.sdc COLUMN_CORNERS=SS"; do \
	  name=$${case%%|*}; \
	  rest=$${case#*|}; \
	  pattern=$${rest%%|*}; \
	  target=$${rest#*|}; \
	  log=$(BAD)/$$name.log; \
	  if $(MAKE) -s $(foreach file,$(MAKEFILE_LIST),-f $(file)) $$target CHECKS=$(BAD)/$$name > $$log 2>&1; then \
	    echo "FAIL $$name passed its bad input"; exit 1; \
	  fi; \
	  grep -E '^(FAIL|ERROR)' $$log | grep -m 1 "$$pattern" || { tail -5 $$log; echo "FAIL $$name failed for another reason"; exit 1; }; \
	done
	@echo "PASS every view check refuses its bad input"

# spare cells and revision ties of the routed layout
SPARE_LIST := $(VIEWS)/$(DESIGN_NAME)_spares.txt
# With a spare map, every spare is listed as used or free, and the layout must be wired as the map gives.
$(SPARE_LIST): $(BUILD)/6_final.def scripts/spare_inventory.py scripts/floorplan_image.py $(SPARE_MAP)
	@mkdir -p $(VIEWS) $(LOGS)
	python3 scripts/spare_inventory.py $< --cells "$(SPARE_CELLS)" --map "$(SPARE_MAP)" -o $@ > $(LOGS)/spare_list.log 2>&1 \
	  || { grep -E '^(FAIL|Traceback)' $(LOGS)/spare_list.log; exit 1; }
	@grep -E '^(spares|revision)' $(LOGS)/spare_list.log

# spare table of the integration notes
SPARE_DOC ?= doc/integration.rst
spare_inventory: $(BUILD)/6_final.def
	python3 scripts/spare_inventory.py $< --cells "$(SPARE_CELLS)" --map "$(SPARE_MAP)" --rst $(SPARE_DOC)

# the inventory's checks alone, on any layout
SPARE_INVENTORY_DEF ?= $(BUILD)/6_final.def
check_spare_inventory:
	@mkdir -p $(CHECKS)
	python3 scripts/spare_inventory.py $(SPARE_INVENTORY_DEF) --cells "$(SPARE_CELLS)" --map "$(SPARE_MAP)" \
	  > $(CHECKS)/spare_inventory.log 2>&1 || { grep -E '^(FAIL|Traceback)' $(CHECKS)/spare_inventory.log; exit 1; }
	@grep -E '^(spares|revision)' $(CHECKS)/spare_inventory.log

spare_inventory_refuses_bad: $(BUILD)/6_final.def
	@mkdir -p $(CHECKS)/bad
	python3 tests/cases/remove_component.py $< spare_c03_nand0 $(CHECKS)/bad/spare_removed.def
	@if python3 scripts/spare_inventory.py $(CHECKS)/bad/spare_removed.def --cells "$(SPARE_CELLS)" --map "$(SPARE_MAP)" \
	  > $(CHECKS)/bad/spare_inventory.log 2>&1; then \
	  echo "FAIL the spare inventory passed a layout without spare_c03_nand0"; exit 1; fi
	@grep '^FAIL cluster c03 lacks spare_c03_nand0' $(CHECKS)/bad/spare_inventory.log \
	  || { tail -3 $(CHECKS)/bad/spare_inventory.log; echo "FAIL the spare inventory failed for another reason"; exit 1; }
	@echo "PASS the spare inventory refuses a layout without spare_c03_nand0"

# hand-off views in one folder
# The netlist is the sign-off one, which the parasitics were extracted from and which leaves out the fill cells.
HANDOFF := $(BUILD)/handoff
HANDOFF_FILES = $(BUILD)/6_final.gds=$(DESIGN_NAME).gds $(SIGNOFF_LAYOUT)=$(DESIGN_NAME).v \
  $(foreach view,$(filter-out %.arrival,$(VIEW_FILES)),$(VIEWS)/$(view)=$(view)) \
  $(foreach corner,$(VIEW_CORNERS),$(SIGNOFF_PARASITICS)/$(corner).spef=$(DESIGN_NAME)_$(corner).spef) \
  $(SPARE_LIST)=$(DESIGN_NAME)_spares.txt $(if $(filter metal,$(ECO_KIND)),$(MASK_LIST)=$(DESIGN_NAME)_mask_list.txt)

handoff: views $(SPARE_LIST)
	@rm -rf $(HANDOFF)
	@mkdir -p $(HANDOFF)
	@for pair in $(HANDOFF_FILES); do \
	  source=$${pair%%=*}; \
	  test -s $$source || { echo "FAIL $$source is missing or empty"; exit 1; }; \
	  cp $$source $(HANDOFF)/$${pair#*=}; \
	done
	@ls $(HANDOFF)
