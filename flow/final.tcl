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
source $::env(FLOW_DIR)/final_reports.tcl

# supply drop at the slow corner
# The bumps are taken as the sign-off's feed points: 16 um pads, one on every other M9 strap of a rail and about
# 51 um apart along it.
set_pdnsim_source_settings -bump_dx 22 -bump_dy 51 -bump_size 16 -bump_interval 2
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner slow
}
