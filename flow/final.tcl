source $::env(FLOW_DIR)/kit.tcl

read_db $::env(STAGE_IN)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/timing.tcl

# fill
# every gap in the rows gets a filler, and the taps stay where they are
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

check_spares final
write_db $::env(STAGE_DIR)/6_final.odb
write_def $::env(STAGE_DIR)/6_final.def
write_verilog $::env(STAGE_DIR)/6_final.v

# Extraction drops the router's patches, so it follows the writes.
extract_parasitics -for_timing -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
foreach scene [sta::scenes] {
  report_checks -path_delay min_max -scenes [$scene name] -format end -group_path_count 1
}
foreach corner $::env(CORNERS) {
  report_clock_latency -scenes $corner
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded
report_checks -path_delay min -group_path_count 5
report_check_types -max_slew -max_capacitance -max_fanout
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

# supply drop at the slow corner
# The bumps are taken as the sign-off's feed points: 16 um pads, one on every other M9 strap of a rail and about
# 51 um apart along it.
set_pdnsim_source_settings -bump_dx 22 -bump_dy 51 -bump_size 16 -bump_interval 2
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner slow
}
