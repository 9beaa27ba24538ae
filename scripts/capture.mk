# A metal fix names its observation registers and their nets in its spare map. A derivative has them in the RTL,
# and they are found by name in the netlist.
CAPTURE_MAP ?= $(if $(ECO),eco/$(ECO)/spare_map.txt)
CAPTURE_OBSERVERS ?= u_sram\.macro_enable_seen
CAPTURE_UNOBSERVED ?=
CAPTURE_SOURCE = $(if $(CAPTURE_MAP),--map $(CAPTURE_MAP) --unobserved $(CAPTURE_UNOBSERVED),--observers '$(CAPTURE_OBSERVERS)')
CAPTURE_NETLIST = $(if $(filter file,$(origin SCAN_NETLIST)),$(BUILD)/6_final.v,$(SCAN_NETLIST))
CAPTURE_BAD_REGISTER ?= $(if $(CAPTURE_MAP),spare_c14_dff0,g_bank[4].u_sram.macro_enable_seen)
CAPTURE_BAD_BANK ?= 4

.PHONY: check_capture check_capture_refuses_bad

# one capture clock into the observation registers of the SRAM clock gate enables, on the routed netlist unless
# SCAN_NETLIST is given
check_capture:
	@mkdir -p $(CHECKS)
	@test -f $(CAPTURE_NETLIST) || { echo "FAIL $(CAPTURE_NETLIST) does not exist"; exit 1; }
	@test -z "$(CAPTURE_MAP)" || test -f $(CAPTURE_MAP) || { echo "FAIL $(CAPTURE_MAP) does not exist"; exit 1; }
	$(call write_gate_models,$(CAPTURE_NETLIST),$(CHECKS)/capture_cells.v,$(CHECKS)/capture_cells.log)
	python3 scripts/capture_sites.py $(CAPTURE_NETLIST) $(CAPTURE_SOURCE) --sites $(CHECKS)/capture_sites.txt \
	  --enables $(CHECKS)/capture_enables.svh > $(CHECKS)/capture_sites.log 2>&1 \
	  || { grep -E '^(FAIL|Traceback)' $(CHECKS)/capture_sites.log; exit 1; }
	@grep -E '^bank .* (forced at|not observed)' $(CHECKS)/capture_sites.log || true
	$(call run_sim,capture_tb,$(GATE_SIM_OPTIONS) +define+CAPTURE_TOP=$(DESIGN_NAME) +incdir+$(CHECKS) \
	  scripts/capture_tb.sv $(CAPTURE_NETLIST) $(CHECKS)/capture_cells.v $(TB_DIR)/cells/ICGx1_ASAP7_75t_L.v \
	  $(TB_DIR)/fakeram_256x128.v +sites=$(CHECKS)/capture_sites.txt,$(CHECKS)/capture.log)
	@if grep -q '^FAIL' $(CHECKS)/capture.log; then grep -m 20 '^FAIL' $(CHECKS)/capture.log; exit 1; fi
	@grep -E '^(spare|u_engine|PASS)' $(CHECKS)/capture.log

ifneq ($(CAPTURE_MAP),)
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

# A map without the observation of bank 7 leaves one more bank unobserved than the level lists.
CAPTURE_BAD_MAP = $(CHECKS)/bad/capture_map_without_bank7.txt
check_capture_map_refuses_bad:
	@mkdir -p $(CHECKS)/bad
	sed '/^use spare_c27_dff0 /d' $(CAPTURE_MAP) > $(CAPTURE_BAD_MAP)
	@if cmp -s $(CAPTURE_MAP) $(CAPTURE_BAD_MAP); then echo "FAIL the map has no observation of bank 7 to drop"; exit 1; fi
	@if python3 scripts/capture_sites.py $(CAPTURE_NETLIST) --map $(CAPTURE_BAD_MAP) --unobserved $(CAPTURE_UNOBSERVED) \
	  --sites $(CHECKS)/bad/capture_map_sites.txt --enables $(CHECKS)/bad/capture_map_enables.svh \
	  > $(CHECKS)/bad/capture_map.log 2>&1; then echo "FAIL the capture sites passed a map without bank 7"; exit 1; fi
	@grep -m 1 '^FAIL banks \[6, 7\] are not observed' $(CHECKS)/bad/capture_map.log \
	  || { tail -3 $(CHECKS)/bad/capture_map.log; echo "FAIL the capture sites failed for another reason"; exit 1; }
	@echo "PASS check_capture refuses a map that leaves bank 7 unobserved"
else
# Two copies: one with an observation register's D tied low, which leaves its bank unobserved, and one with its
# scan enable tied high, which the netlist query passes and only the capture itself can catch.
check_capture_refuses_bad:
	@mkdir -p $(CHECKS)/bad
	@test -f $(CAPTURE_NETLIST) || { echo "FAIL $(CAPTURE_NETLIST) does not exist"; exit 1; }
	python3 tests/cases/tie_pin.py $(CAPTURE_NETLIST) '$(CAPTURE_BAD_REGISTER)' D "1'b0" $(CHECKS)/bad/capture_d_low.v
	python3 tests/cases/tie_pin.py $(CAPTURE_NETLIST) '$(CAPTURE_BAD_REGISTER)' SE "1'b1" $(CHECKS)/bad/capture_se_high.v
	@if $(MAKE) -s -f $(firstword $(MAKEFILE_LIST)) check_capture SCAN_NETLIST=$(CHECKS)/bad/capture_d_low.v \
	  CHECKS=$(CHECKS)/bad/capture_d_low > $(CHECKS)/bad/capture_d_low.log 2>&1; then \
	  echo "FAIL check_capture passed a netlist with the D of $(CAPTURE_BAD_REGISTER) tied low"; exit 1; fi
	@grep -m 1 '^FAIL the enable of bank $(CAPTURE_BAD_BANK) .* reaches no observation register' \
	  $(CHECKS)/bad/capture_d_low/capture_sites.log \
	  || { tail -5 $(CHECKS)/bad/capture_d_low.log; echo "FAIL check_capture failed for another reason"; exit 1; }
	@if $(MAKE) -s -f $(firstword $(MAKEFILE_LIST)) check_capture SCAN_NETLIST=$(CHECKS)/bad/capture_se_high.v \
	  CHECKS=$(CHECKS)/bad/capture_se_high > $(CHECKS)/bad/capture_se_high.log 2>&1; then \
	  echo "FAIL check_capture passed a netlist with the scan enable of $(CAPTURE_BAD_REGISTER) tied high"; exit 1; fi
	@grep '^FAIL ' $(CHECKS)/bad/capture_se_high/capture.log | grep -F '$(CAPTURE_BAD_REGISTER)' \
	  | grep -m 1 -F 'bank $(CAPTURE_BAD_BANK) ' \
	  || { grep -m 3 '^FAIL' $(CHECKS)/bad/capture_se_high/capture.log; tail -5 $(CHECKS)/bad/capture_se_high.log; \
	  echo "FAIL check_capture failed for another reason"; exit 1; }
	@echo "PASS check_capture refuses netlists with the D of $(CAPTURE_BAD_REGISTER) tied low and its scan enable tied high"
endif
