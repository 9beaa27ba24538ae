# Drivers and loads of the abutting ports with which synthesis and layout build every level
# An implementation setting of the stages, not a constraint: sign-off, the hand-off and every check read the level's
# derived file instead (specification, Release 1.7, Abutting ports). The derived figures come from the level's own
# views and netlist, so stages that read them would move the figures they are derived from. The stages therefore
# take a register output as the driver and 0.5 fF as the load, and sign-off holds the layout to the derived figures.
set_driving_cell -lib_cell SDFHx2_ASAP7_75t_L -pin QN $north_inputs
set_load 0.5 $south_outputs
