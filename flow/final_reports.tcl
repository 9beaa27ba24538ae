# final database, DEF and netlist, then the reports on the extracted routing
# Extraction drops the router's patches, so it follows the writes.
write_db $::env(STAGE_DIR)/6_final.odb
write_def $::env(STAGE_DIR)/6_final.def
write_verilog $::env(STAGE_DIR)/6_final.v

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
