# clocks
# both clocks come from the tester at 100 MHz while the chains shift
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the SRAM has a typical view only, so it gets twice the margin
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# test controls
# scan_en selects the scan inputs of every flop and opens every clock gate, and test_mode takes each domain reset
# straight from its pin
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# port groups
set west_inputs [get_ports {clk ring_clk rst_n ring_rst_n desc_valid desc_data[*] fetch_req_ready fetch_rsp_valid fetch_rsp_data[*]}]
set west_outputs [get_ports {desc_ready fetch_req_valid fetch_req_addr[*]}]
set east_inputs [get_ports {scan_en test_mode scan_in[*]}]
set east_outputs [get_ports {res_* scan_out[*]}]
set north_inputs [get_ports {timebase_in[*] ring_in_valid ring_in_data[*]}]
set south_outputs [get_ports {timebase_out[*] ring_out_valid ring_out_data[*]}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $west_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $east_inputs
set_load 10 $west_outputs
set_load 10 $east_outputs
# The abutting instances drive the north inputs and load the south outputs. The file that ABUTMENT_PORTS names gives
# the port buffer that drives each north input and the north input net that each south output loads, derived for
# each level from its own layout (specification, Release 1.7, Abutting ports).
source $::env(ABUTMENT_PORTS)

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# scan chains
set core_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}
set core_scan_in [get_ports [lmap k $core_chains {format {scan_in[%d]} $k}]]
set core_scan_out [get_ports [lmap k $core_chains {format {scan_out[%d]} $k}]]
set_input_delay {*}$core_outside -max 2000 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 2000 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$ring_outside -max 2000 [get_ports {scan_in[15]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring_outside -max 2000 [get_ports {scan_out[15]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[15]}]

# core domain ports
set core_inputs [get_ports {rst_n desc_valid desc_data[*] fetch_req_ready fetch_rsp_valid fetch_rsp_data[*] timebase_in[*]}]
set core_outputs [get_ports {desc_ready fetch_req_valid fetch_req_addr[*] res_* timebase_out[*]}]
set_input_delay {*}$core_outside -max 2000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 2000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# ring domain ports
set ring_inputs [get_ports {ring_rst_n ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_outside -max 2000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 2000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# ring and core crossings
# the two tester clocks are not aligned, and no chain crosses between them, so the functional crossings keep their
# synchronizer bound of one core period and have no hold check
set_max_delay 909 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
