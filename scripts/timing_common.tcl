proc require_inputs {args} {
  foreach input $args {
    if {![file exists $input]} {
      puts "FAIL $input does not exist"
      exit 1
    }
  }
}

# kit views at a corner, the sequential ones from another folder where one is given
# The SRAM has a typical view only, which serves every corner.
proc read_kit_views {corner {sequential_dir ""}} {
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  if {$sequential_dir eq ""} {
    set sequential_dir $lib_dir
  }
  foreach vt {LVT SLVT RVT} {
    read_liberty $sequential_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]] 0]
    }
  }
  read_liberty $lib_dir/fakeram_256x128.lib
}

# ports of the routed netlist in their order, as {name direction range}
proc netlist_ports {netlist} {
  set header [read [set file [open $netlist]] 20000]
  close $file
  lmap {-> direction range name} [regexp -all -inline -line {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $header] {
    list $name $direction $range
  }
}

# worst path of a selection as {slack endpoint}, empty where none
# Each path group gives its own worst path, so the least slack of them is taken.
proc worst_path {args} {
  set worst ""
  foreach path [find_timing_paths {*}$args -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path endpoint]]]
    }
  }
  return $worst
}

# routed netlist, parasitics and constraints, with the clocks propagated
proc read_routed_design {netlist spef sdc} {
  read_verilog $netlist
  link_design $::env(DESIGN_NAME)
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}
