# clocks
create_clock -name clk -period 909 [get_ports clk]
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
# scan_en and test_mode are held low in functional operation, which selects the data pins of the scan flops and the
# synchronized resets
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

# descriptor port
set_input_delay {*}$core_outside -max 400 [get_ports {desc_valid desc_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {desc_valid desc_data[*]}]
set_output_delay {*}$core_outside -max 400 [get_ports desc_ready]
set_output_delay {*}$core_outside -min 0 [get_ports desc_ready]

# sample fetch port
set_input_delay {*}$core_outside -max 650 [get_ports {fetch_req_ready fetch_rsp_valid fetch_rsp_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {fetch_req_ready fetch_rsp_valid fetch_rsp_data[*]}]
set_output_delay {*}$core_outside -max 650 [get_ports {fetch_req_valid fetch_req_addr[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {fetch_req_valid fetch_req_addr[*]}]

# result port
set_output_delay {*}$core_outside -max 450 [get_ports res_*]
set_output_delay {*}$core_outside -min 0 [get_ports res_*]

# timebase chain
# held to 450 ps, tighter than the specification's budget, so that each side of an abutment keeps under half of the
# 909 ps cycle less uncertainty and two abutted instances close
set_input_delay {*}$core_outside -max 450 [get_ports {timebase_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {timebase_in[*]}]
set_output_delay {*}$core_outside -max 450 [get_ports {timebase_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {timebase_out[*]}]

# register ring
# held to 5 ns for the same reason as the timebase
set_input_delay {*}$ring_outside -max 5000 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring_outside -max 5000 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_valid ring_out_data[*]}]

# scan ports
# chains 0 to 14 run on clk and chain 15 on ring_clk
set core_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}
set core_scan_in [get_ports [lmap k $core_chains {format {scan_in[%d]} $k}]]
set core_scan_out [get_ports [lmap k $core_chains {format {scan_out[%d]} $k}]]
set_input_delay {*}$core_outside -max 500 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 500 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$ring_outside -max 5000 [get_ports {scan_in[15]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring_outside -max 5000 [get_ports {scan_out[15]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[15]}]

# resets
# Both reset pins are asynchronous and reach only the first stage of their synchronizer, so the path is bounded to
# one core period and has no hold check. The zero input delay only gives the bound a start.
set_input_delay {*}$core_outside 0 [get_ports rst_n]
set_input_delay {*}$ring_outside 0 [get_ports ring_rst_n]
set_max_delay 909 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# ring and core crossings
# clk and ring_clk are asynchronous. Request and acknowledge pass two-flop synchronizers, and the payload and snapshot
# registers are held until the synchronized handshake qualifies them, so each crossing is bounded to one core period
# and has no hold check.
set_max_delay 909 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
