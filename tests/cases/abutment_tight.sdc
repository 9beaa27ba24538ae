create_clock -name clk -period 250 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set north_inputs [get_ports {timebase_in[*] ring_in_valid ring_in_data[*]}]
set south_outputs [get_ports {timebase_out[*] ring_out_valid ring_out_data[*]}]
source $::env(ABUTMENT_PORTS)
set_input_delay {*}$core_outside -max 650 [get_ports {timebase_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {timebase_in[*]}]
set_output_delay {*}$core_outside -max 650 [get_ports {timebase_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {timebase_out[*]}]
set_input_delay {*}$ring_outside -max 5000 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring_outside -max 5000 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_valid ring_out_data[*]}]
