source $::env(FLOW_DIR)/kit.tcl

read_db $::env(STAGE_IN)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/timing.tcl

# global route
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
global_route -congestion_report_file $::env(STAGE_DIR)/5_route_congestion.rpt -verbose

# repair on the global routes
# The port budgets count from the register at the mean clock arrival, which is picked from the parasitics in hand
# when the constraints are read, so they are read again on the global routes. From the global-route estimate to
# extraction the SRAM data pins lost up to 16 ps of hold, because the register leaves that feed them ran faster
# once routed, so their hold is repaired against a larger uncertainty in place of the constraints' own.
estimate_parasitics -global_routing
read_sdc -mode func $::env(SDC_FUNC)
read_sdc -mode shift $::env(SDC_SHIFT)
set_clock_uncertainty -hold $::env(SRAM_HOLD_UNCERTAINTY) \
  [get_pins -of_objects [get_cells -hierarchical *u_macro] -filter "name == clk"]
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_hold $::env(HOLD_SLACK_MARGIN)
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

# repair on the extracted routing
# Extraction moved the register at the mean arrival, and with it the port budgets, by up to 38 ps, and left
# scan-in hold 8.6 ps short at sign-off while the global-route estimate showed 15 ps to spare. The constraints are
# read again on the extracted parasitics, and what misses is repaired with every routed cell locked, so that only
# the new buffers and the nets they cut are routed again.
set block [ord::get_db_block]
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(STAGE_DIR)/5_route.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(STAGE_DIR)/5_route.spef
}
read_sdc -mode func $::env(SDC_FUNC)
read_sdc -mode shift $::env(SDC_SHIFT)
report_worst_slack -min
set routed_cells {}
foreach inst [$block getInsts] {
  lappend routed_cells $inst [$inst getPlacementStatus]
}
global_route -start_incremental

# Case analysis holds scan_en and test_mode constant in both modes, so the timer takes no slew on their trees, which
# sign-off checks all the same. Their design rules are repaired with the case analysis lifted, and hold with it.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $::env(ROUTED_SLEW_MARGIN)
read_sdc -mode func $::env(SDC_FUNC)
read_sdc -mode shift $::env(SDC_SHIFT)
repair_hold $::env(ROUTED_HOLD_MARGIN)
foreach {inst status} $routed_cells {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach {inst status} $routed_cells {
  $inst setPlacementStatus $status
}
check_placement -verbose
set routed [dict create {*}$routed_cells]
set rerouted [unroute_cells [lmap inst [$block getInsts] {expr {[dict exists $routed $inst] ? [continue] : $inst}}]]
puts "repair on the extracted routing: [expr {[llength [$block getInsts]] - [dict size $routed]}] cells added, wires of $rerouted nets taken out"
global_route -end_incremental -congestion_report_file $::env(STAGE_DIR)/5_route_congestion.rpt
detailed_route -output_drc $::env(STAGE_DIR)/5_route_drc.rpt -verbose 1
check_antennas -report_file $::env(STAGE_DIR)/5_route_antenna.rpt

check_spares route
write_db $::env(STAGE_DIR)/5_route.odb
write_def $::env(STAGE_DIR)/5_route.def
