# synthesis
SYNTH_TOOL = gatesyn
define run_synth
	DESIGN_TOP=$(DESIGN_NAME) SYNTH_DIR=$(abspath $(BUILD)) SYNTH_SDC=$(SDC_FUNC) \
	RTL_FILES="$(RTL_FILES)" SYNTH_THREADS=$(SYNTH_THREADS) \
	gatesyn tools/synth.tcl > $(LOGS)/1_synth.log 2>&1 || { tail -20 $(LOGS)/1_synth.log; exit 1; }
	$(call check_synth_log,$(LOGS)/1_synth.log)
endef

# Synthesis only warns about a constraint line that it cannot run (such as a source whose file is missing), so the
# log is searched for that warning.
define check_synth_log
	@if grep -E '\[SDC-002\]' $(1); then echo "$(1): a constraint line did not run"; exit 1; fi
endef

# place and route
# $(1) is the stage script, $(2) its log, $(3) a thread count in place of PNR_THREADS. PNR_SETTINGS holds the
# router's own settings, which the stage scripts source once the design is loaded.
PNR_TOOL = laypnr
define run_pnr
	FLOW_DIR=$(abspath flow) STAGE_DIR=$(abspath $(BUILD)) SDC_FUNC=$(SDC_FUNC) PNR_SETTINGS=$(abspath tools/pnr_settings.tcl) MODEL_SETTINGS=$(abspath tools/model_settings.tcl) \
	laypnr -threads $(or $(3),$(PNR_THREADS)) -exit $(1) > $(LOGS)/$(2).log 2>&1 || { tail -20 $(LOGS)/$(2).log; exit 1; }
	$(call check_pnr_log,$(LOGS)/$(2).log)
endef

# A constraint whose object is missing only warns in the timer, so the log is searched for those warnings.
define check_pnr_log
	@if grep -E '\[WARNING STA-0(366|367|368|369|370|371|372|373|374)\]|not found\.$$' $(1); then \
	  echo "$(1): a constraint matches nothing"; exit 1; fi
endef

# The router's DRC check reports opens and dead ends of wiring in its log only, not in its report, so the log
# ($(1)) must not hold that warning.
wiring_clean = ! grep -E '\[WARNING DRT-9953\]' $(1)

# simulation
SIM_TOOL = poppy

# equivalence
# A netlist ($(1), the placed one by default) is proved against the RTL with scan held off. The scan outputs leave
# the reference, and a copy of the netlist without them is compared. Fill and taps are physical only.
EQUIV_TOOL = eqcheck
define run_equiv
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	gatesyn ref --top $(DESIGN_NAME) $(foreach lib,$(EQUIV_CELLS) $(EQUIV_MACRO),--lib $(lib)) \
	  --remove-port scan_out --threads $(SYNTH_THREADS) -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) \
	  > $(LOGS)/5_equiv_ref.log 2>&1 || { tail -20 $(LOGS)/5_equiv_ref.log; exit 1; }
	python3 tools/strip_ports.py scan_out $(or $(1),$(BUILD)/3_place.v) $(EQUIV_DIR)/in/net.v
	cp -r $(BUILD)/stages $(EQUIV_DIR)/in/stages
	python3 tools/equiv_job.py $(DESIGN_NAME) "$(EQUIV_LIBS)" > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && eqcheck --config job.yaml > $(abspath $(LOGS))/5_equiv.log 2>&1 \
	  || { tail -30 $(abspath $(LOGS))/5_equiv.log; exit 1; }
	tail -3 $(LOGS)/5_equiv.log
endef

# the verdict line of an equivalence log ($(1)), and whether it found a difference
equiv_verdict = grep 'Verdict' $(1) | cut -c1-120
equiv_refused = grep -q 'Verdict: NOT-EQUIVALENT' $(1)

# versions
tool_versions:
	@gatesyn --version | head -1
	@laypnr -version | head -1
	@poppy --version | head -1
	@eqcheck --version | head -1

tool_names:
	@echo $(SYNTH_TOOL) $(PNR_TOOL) $(SIM_TOOL) $(EQUIV_TOOL)
