set corner $::env(CORNER)
set tables $::env(TABLES)
source [file dirname [info script]]/timing_common.tcl
require_inputs $::env(NETLIST) $::env(SPEF) $::env(SDC) $tables
read_kit_views $corner

read_routed_design $::env(NETLIST) $::env(SPEF) $::env(SDC)

# setup slack of the registers on clk, worst data pin each
# The scan enable pins are unconstrained under the func case analysis and report INF, so a register counts its
# constrained pins only, and INF where it has none.
set slacks [dict create]
foreach pin [all_registers -clock clk -edge_triggered -data_pins] {
  set inst [get_cells -of_objects $pin]
  set name [get_full_name $inst]
  if {![dict exists $slacks $name]} {
    dict set slacks $name [list [get_property $inst ref_name] INF -]
  }
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack] || $slack > 1e6} {
    continue
  }
  set worst [lindex [dict get $slacks $name] 1]
  if {$worst eq "INF" || $slack < $worst} {
    dict set slacks $name [list [get_property $inst ref_name] $slack [get_property $pin lib_pin_name]]
  }
}
set file [open $tables/registers.tsv w]
puts $file [join {instance cell slack_ps pin} \t]
dict for {name row} $slacks {
  puts $file [join [list $name {*}$row] \t]
}
close $file

# rise and fall delay at the second pin, worst of the arcs between the two
proc edge_delays {from to} {
  set rise ""
  set fall ""
  foreach edge [get_timing_edges -from $from -to $to] {
    foreach {side property} {rise delay_max_rise fall delay_max_fall} {
      set delay [get_property $edge $property]
      if {[string is double -strict $delay] && ([set $side] eq "" || $delay > [set $side])} {
        set $side $delay
      }
    }
  }
  list $rise $fall
}

# two-pin nets driven by small RVT gates of the kinds a spare cell set holds
set small {^(INV|BUF|NAND2|NOR2|AND2|OR2|AO21|OA21|AOI21|OAI21|XOR2|XNOR2)x[123]_ASAP7_75t_R$}
set file [open $tables/connections.tsv w]
puts $file [join {net driver driver_cell driver_pin load load_cell load_pin cell_rise_ps cell_fall_ps wire_rise_ps wire_fall_ps} \t]
set connections 0
set undelayed 0
foreach inst [get_cells *] {
  set cell [get_property $inst ref_name]
  if {![regexp $small $cell]} {
    continue
  }
  set outputs [get_pins -of_objects $inst -filter "direction == output"]
  if {[llength $outputs] != 1} {
    continue
  }
  set output [lindex $outputs 0]
  set net [get_nets -quiet -of_objects $output]
  if {$net eq "" || [llength [get_ports -quiet -of_objects $net]]} {
    continue
  }
  set loads [get_pins -of_objects $net -filter "direction == input"]
  if {[llength $loads] != 1} {
    continue
  }
  set load [lindex $loads 0]

  set cell_rise ""
  set cell_fall ""
  foreach input [get_pins -of_objects $inst -filter "direction == input"] {
    lassign [edge_delays $input $output] rise fall
    if {$rise ne "" && ($cell_rise eq "" || $rise > $cell_rise)} {
      set cell_rise $rise
    }
    if {$fall ne "" && ($cell_fall eq "" || $fall > $cell_fall)} {
      set cell_fall $fall
    }
  }
  lassign [edge_delays $output $load] wire_rise wire_fall
  if {"" in [list $cell_rise $cell_fall $wire_rise $wire_fall]} {
    incr undelayed
    continue
  }
  set load_inst [get_cells -of_objects $load]
  puts $file [join [list [get_full_name $net] [get_full_name $inst] $cell [get_property $output lib_pin_name] \
    [get_full_name $load_inst] [get_property $load_inst ref_name] [get_property $load lib_pin_name] \
    $cell_rise $cell_fall $wire_rise $wire_fall] \t]
  incr connections
}
close $file

puts "tables written: [dict size $slacks] registers, $connections connections, $undelayed without arc delays"
