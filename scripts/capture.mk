CAPTURE_MAP ?= eco/$(ECO)/spare_map.txt
CAPTURE_NETLIST = $(if $(filter file,$(origin SCAN_NETLIST)),$(BUILD)/6_final.v,$(SCAN_NETLIST))
CAPTURE_BAD_REGISTER ?= spare_c14_dff0
CAPTURE_BAD_BANK ?= 4

.PHONY: check_capture check_capture_refuses_bad

# one capture clock into the observation registers of the SRAM clock gate enables, on the routed netlist unless
# SCAN_NETLIST is given
check_capture:
	@mkdir -p $(CHECKS)
	@test -f $(CAPTURE_NETLIST) || { echo "FAIL $(CAPTURE_NETLIST) does not exist"; exit 1; }
	@test -f $(CAPTURE_MAP) || { echo "FAIL $(CAPTURE_MAP) does not exist (ECO=eco2 names the release 1.5 map)"; exit 1; }
	$(call write_gate_models,$(CAPTURE_NETLIST),$(CHECKS)/capture_cells.v,$(CHECKS)/capture_cells.log)
	python3 scripts/capture_sites.py $(CAPTURE_NETLIST) $(CAPTURE_MAP) --sites $(CHECKS)/capture_sites.txt \
	  --enables $(CHECKS)/capture_enables.svh > $(CHECKS)/capture_sites.log 2>&1 \
	  || { grep -E '^(FAIL|Traceback)' $(CHECKS)/capture_sites.log; exit 1; }
	$(call run_sim,capture_tb,$(GATE_SIM_OPTIONS) +incdir+$(CHECKS) eco/eco2/capture_tb.sv $(CAPTURE_NETLIST) \
	  $(CHECKS)/capture_cells.v tb/cells/ICGx1_ASAP7_75t_L.v tb/fakeram_256x128.v +sites=$(CHECKS)/capture_sites.txt,$(CHECKS)/capture.log)
	@if grep -q '^FAIL' $(CHECKS)/capture.log; then grep -m 20 '^FAIL' $(CHECKS)/capture.log; exit 1; fi
	@grep -E '^(spare|PASS)' $(CHECKS)/capture.log

# The copy leaves one observation register's D on its spare tie, as if the fix had missed that pin.
check_capture_refuses_bad:
	@mkdir -p $(CHECKS)/bad
	@test -f $(CAPTURE_NETLIST) || { echo "FAIL $(CAPTURE_NETLIST) does not exist"; exit 1; }
	sed '/ $(CAPTURE_BAD_REGISTER) (/,/;/ s/\.D([^)]*)/.D($(CAPTURE_BAD_REGISTER:_dff0=_low))/' $(CAPTURE_NETLIST) \
	  > $(CHECKS)/bad/capture_tied.v
	@if cmp -s $(CAPTURE_NETLIST) $(CHECKS)/bad/capture_tied.v; then echo "FAIL $(CAPTURE_BAD_REGISTER) has no D to tie"; exit 1; fi
	@if $(MAKE) -s -f $(firstword $(MAKEFILE_LIST)) check_capture SCAN_NETLIST=$(CHECKS)/bad/capture_tied.v \
	  CHECKS=$(CHECKS)/bad/capture > $(CHECKS)/bad/capture.log 2>&1; then \
	  echo "FAIL check_capture passed a netlist with the D of $(CAPTURE_BAD_REGISTER) tied low"; exit 1; fi
	@grep -m 1 '^FAIL $(CAPTURE_BAD_REGISTER) unloaded 0 with the enable of bank $(CAPTURE_BAD_BANK) forced to 0 and 0' \
	  $(CHECKS)/bad/capture/capture.log || { tail -5 $(CHECKS)/bad/capture.log; echo "FAIL check_capture failed for another reason"; exit 1; }
	@echo "PASS check_capture refuses a netlist with the D of $(CAPTURE_BAD_REGISTER) tied low"
