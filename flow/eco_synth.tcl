source $::env(FLOW_DIR)/kit.tcl

# The release's synthesized netlist with the changed cones of the fresh synthesis: the logic that the change does
# not touch keeps the release's mapping, so that its equivalence with the layout holds as it did for the release.
read_verilog $::env(NETLIST_IN)
link_design $::env(DESIGN_NAME)
set db [ord::get_db]
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

source $::env(FLOW_DIR)/eco_edits.tcl

# A register that a change adds would need the clock of the fresh synthesis, which the release's netlist may lack.
proc eco_register {name master} {
  error "$name: the ECO synthesis takes no new register"
}

source $::env(ECO_CONES)
remove_dead_gates
puts "eco synthesis: $cells_before cells, [llength $new_cells] added, [llength $removed_cells] dead cells removed: $removed_cells"

write_verilog [expr {[info exists ::env(ECO_SYNTH_OUT)] ? $::env(ECO_SYNTH_OUT) : "$::env(STAGE_DIR)/eco_synth.v"}]
