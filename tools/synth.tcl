set top      $::env(DESIGN_TOP)
set out_dir  $::env(SYNTH_DIR)
set lib_dir  $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

set_thread_count $::env(SYNTH_THREADS)

# libraries at SS, all three Vts, the macro last
# The first library sets the time unit. A leakier twin counts as larger, so RVT is taken wherever timing allows.
set libs {}
foreach vt {LVT SLVT RVT} {
  lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  foreach group {AO INVBUF OA SIMPLE} {
    lappend libs {*}[lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]]
  }
}
foreach lib $libs {
  read_liberty $lib
}
read_liberty $lib_dir/fakeram_256x128.lib

# flops without a scan twin, latches, scan flops (swapped in after the floorplan) and the kit's weak cells
set_dont_use {
  DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* SDF*
  *x1p*_ASAP7* *xp*_ASAP7*
}

# registers stay one to one with the RTL, in the same polarity, for the register-level checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# SYNTH_KEEP_MODULES (unset for the block, which is built flat): modules that are each built once, apart, with the
# ports of their text, so that an edit elsewhere leaves their cells as they were. The netlist is still written flat,
# with the same instance names.
set keep_modules [expr {[info exists ::env(SYNTH_KEEP_MODULES)] ? $::env(SYNTH_KEEP_MODULES) : ""}]
if {$keep_modules ne ""} {
  set_keep_hierarchy -ports {*}$keep_modules
}

read_rtl -top $top {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# both ties of every revision bit, the unread one included
set_dont_touch [get_cells -hierarchical u_ring_node.u_revision.*]

if {$keep_modules ne "" && [info exists ::env(SYNTH_BORDERS)] && $::env(SYNTH_BORDERS) ne ""} {
  # the port times of the kept modules as an earlier build wrote them, so that an edit in one module leaves the
  # others as they were
  synthesize -effort high -stages $out_dir/stages -borders $::env(SYNTH_BORDERS)
} else {
  synthesize -effort high -stages $out_dir/stages
}
report_results
report_cell_usage
report_design_area
report_checks -path_count 20 -format end
report_checks -path_count 3

if {$keep_modules ne ""} {
  # the kept modules' own netlist, for comparing them between builds, and their port times for SYNTH_BORDERS
  write_netlist -flat $out_dir/synth.v
  write_netlist $out_dir/synth_hier.v
  report_borders > $out_dir/synth_borders.txt
} else {
  write_netlist $out_dir/synth.v
}
