# simulator runs of the checks
# $(1) is the testbench top, $(2) the sources, options and plusargs, $(3) the log
SIM_THREADS = 4
define run_sim
	poppy sim --top $(1) --threads $(SIM_THREADS) --seed 1 --timescale 1ns/1ps $(2) > $(3) 2>&1 \
	  || { grep -E '^(ERROR|FAIL)' $(3) | head -20; tail -1 $(3); exit 1; }
	@tail -1 $(3) | grep -q '^PASS' || { tail -5 $(3); echo "FAIL $(3) ends without a PASS line"; exit 1; }
endef

# gate-level runs are untimed
GATE_SIM_OPTIONS = -nospecify

# cell models of a netlist from the kit's Liberty
# $(1) is the netlist, $(2) the models written, $(3) the log
define write_gate_models
	NETLIST=$(1) MODELS_OUT=$(2) yosys -q -c scripts/gate_models.tcl > $(3) 2>&1 \
	  || { grep -E '^(FAIL|ERROR)' $(3); tail -3 $(3); exit 1; }
endef
