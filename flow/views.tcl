set corner $::env(VIEW_CORNER)
set name $::env(VIEW_NAME)
set views $::env(VIEWS_DIR)

# kit views at the corner
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
foreach vt {LVT SLVT RVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]] 0]
  }
}
read_liberty $lib_dir/fakeram_256x128.lib

# routed layout, port budgets and extracted parasitics
read_db $::env(STAGE_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEWS_SPEF)

# clock arrival at the registers, which the port budgets count from
set arrival [open $views/$name.arrival w]
foreach clock {clk ring_clk} {
  puts $arrival "$clock [mean_clock_arrival $clock]"
}
close $arrival

# the router's settings for timing models
source $::env(MODEL_SETTINGS)
write_timing_model -library_name $name $views/$name.lib
if {[info exists ::env(VIEWS_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)
}
