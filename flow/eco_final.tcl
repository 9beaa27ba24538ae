source $::env(FLOW_DIR)/kit.tcl

# The fix keeps the release's fill, so the spliced layout is the final one as it stands.
read_def $::env(STAGE_DIR)/5_route.def
set ::clock_tree_built 1
source $::env(FLOW_DIR)/timing.tcl
check_placement -verbose

source $::env(FLOW_DIR)/final_reports.tcl
