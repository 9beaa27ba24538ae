source $::env(FLOW_DIR)/kit.tcl

read_db $::env(STAGE_IN)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/timing.tcl


# global route
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
global_route -congestion_report_file $::env(STAGE_DIR)/5_route_congestion.rpt -verbose

# hold at the SRAM clock pins
# From the global-route estimate to extraction the SRAM data pins lost up to 16 ps of hold, because the register
# leaves that feed them ran faster once routed. Their hold is therefore repaired against a larger uncertainty, which
# stands in place of the constraints' own.
set_clock_uncertainty -hold $::env(SRAM_HOLD_UNCERTAINTY) \
  [get_pins -of_objects [get_cells -hierarchical *u_macro] -filter "name == clk"]

# repair on the global routes
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental -congestion_report_file $::env(STAGE_DIR)/5_route_congestion.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
write_db $::env(STAGE_DIR)/5_1_global_route.odb

# detailed route
detailed_route -output_drc $::env(STAGE_DIR)/5_route_drc.rpt -verbose 1
check_antennas -report_file $::env(STAGE_DIR)/5_route_antenna.rpt

write_db $::env(STAGE_DIR)/5_route.odb
write_def $::env(STAGE_DIR)/5_route.def
