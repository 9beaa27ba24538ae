# Drivers and loads of the abutting ports with which the layouts of releases 1.1 to 1.6 were built
# An implementation setting of the stages, not a constraint: sign-off, the hand-off and every check read the level's
# derived file instead (specification, Release 1.7, Abutting ports). Synthesis and layout read these figures so that
# the released layouts, release 1.4's, on which the metal fix of release 1.5 stands, among them, are rebuilt byte
# for byte; with the derived figures the stages build other layouts (run record "Release 1.7: hand-off for chip
# integration", section Layouts with the derived load). A level laid out anew reads its derived file.
set_driving_cell -lib_cell SDFHx2_ASAP7_75t_L -pin QN $north_inputs
set_load 0.5 $south_outputs
