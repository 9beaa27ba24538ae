PATHS_SIGNOFF ?= build/signoff/$(DESIGN_NAME)
PATHS_DIR ?= $(BUILD)/paths
WORST_PATHS_OUT ?= runs/worst_paths.rst
PORT_PATHS_OUT ?= runs/port_paths.txt
PORT_PATHS_SDC ?= $(SDC_FUNC)
PORT_PATHS_RUNS ?= SS=setup FF=hold

.PHONY: worst_paths port_paths paths_refuse_bad

# worst setup and hold path of each mode at SS and FF, from the sign-off reports
worst_paths:
	@mkdir -p $(PATHS_DIR)
	python3 scripts/worst_paths.py $(PATHS_SIGNOFF) --output $(WORST_PATHS_OUT) > $(PATHS_DIR)/worst_paths.log 2>&1 \
	  || { grep -E '^(FAIL|Traceback)' $(PATHS_DIR)/worst_paths.log; exit 1; }
	@cat $(PATHS_DIR)/worst_paths.log
	@tail -1 $(PATHS_DIR)/worst_paths.log | grep -q '^PASS' || { echo "FAIL no PASS line"; exit 1; }

# limiting path of each port budget, setup at SS and hold at FF
# Each corner has a session of its own, as in the views, and the two run side by side.
port_paths:
	@mkdir -p $(PATHS_DIR)
	@for run in $(PORT_PATHS_RUNS); do \
	  corner=$${run%%=*}; \
	  test -f $(PATHS_SIGNOFF)/parasitics/$$corner.spef || { echo "FAIL $(PATHS_SIGNOFF)/parasitics/$$corner.spef does not exist"; exit 1; }; \
	done
	@for run in $(PORT_PATHS_RUNS); do \
	  corner=$${run%%=*}; \
	  CORNER=$$corner CHECK=$${run#*=} NETLIST=$(PATHS_SIGNOFF)/layout/final.v SPEF=$(PATHS_SIGNOFF)/parasitics/$$corner.spef \
	    SDC=$(PORT_PATHS_SDC) sta -threads 4 -no_init -exit scripts/port_paths.tcl > $(PATHS_DIR)/port_paths_$$corner.log 2>&1 & \
	done; wait
	@status=0; rows=$(PATHS_DIR)/port_paths.rows; : > $$rows; \
	for run in $(PORT_PATHS_RUNS); do \
	  log=$(PATHS_DIR)/port_paths_$${run%%=*}.log; \
	  grep -E '^(FAIL|PASS|Error)' $$log || true; \
	  tail -1 $$log | grep -q '^PASS' || status=1; \
	  grep -m 1 '^budget ' $$log > $(PATHS_DIR)/port_paths.header || true; \
	  grep -E "^\w+ +(setup|hold) +$${run%%=*} " $$log >> $$rows || true; \
	done; \
	if [ $$status -ne 0 ]; then echo "FAIL port paths"; exit 1; fi; \
	mkdir -p $(dir $(PORT_PATHS_OUT)); \
	cat $(PATHS_DIR)/port_paths.header $$rows > $(PORT_PATHS_OUT); \
	cat $(PORT_PATHS_OUT)
	@echo "PASS port paths in $(PORT_PATHS_OUT)"

# both refuse their bad input, for the reason the input was made for
paths_refuse_bad:
	@mkdir -p $(PATHS_DIR)/bad
	@for case in "func SS setup: .* no slack line|worst_paths PATHS_SIGNOFF=tests/cases/worst_paths_truncated WORST_PATHS_OUT=$(PATHS_DIR)/bad/worst_paths.rst" \
	  "SS timebase_in has no setup path|port_paths PORT_PATHS_SDC=tests/cases/port_paths_unbudgeted.sdc PORT_PATHS_RUNS=SS=setup PORT_PATHS_OUT=$(PATHS_DIR)/bad/port_paths.txt"; do \
	  pattern=$${case%%|*}; \
	  target=$${case#*|}; \
	  name=$${target%% *}; \
	  log=$(PATHS_DIR)/bad/$$name.log; \
	  if $(MAKE) -s $(foreach file,$(MAKEFILE_LIST),-f $(file)) $$target PATHS_DIR=$(PATHS_DIR)/bad/$$name > $$log 2>&1; then \
	    echo "FAIL $$name passed its bad input"; exit 1; \
	  fi; \
	  grep -E '^(FAIL|ERROR)' $$log | grep -m 1 "$$pattern" || { tail -5 $$log; echo "FAIL $$name failed for another reason"; exit 1; }; \
	done
	@echo "PASS every path report refuses its bad input"
