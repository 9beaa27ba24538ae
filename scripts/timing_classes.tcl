set corner $::env(CORNER)
set mode $::env(MODE)
source [file dirname [info script]]/timing_common.tcl
require_inputs $::env(NETLIST) $::env(SPEF) $::env(SDC)
read_kit_views $corner [expr {[info exists ::env(KIT_SEQUENTIAL)] ? $::env(KIT_SEQUENTIAL) : ""}]

read_routed_design $::env(NETLIST) $::env(SPEF) $::env(SDC)

# unit of a pin: the instance path without the cell, cut after the first level below a generate block
proc unit_of {name} {
  set parts [split [string map {\\ {}} $name] /]
  if {[llength $parts] < 2} {
    return port
  }
  set path [lindex $parts 0]
  if {[regexp {^(u_\w+)\.(g_\w+\[\d+\]\.u_\w+)} $path -> top inner]} {
    regsub {\[\d+\]} $inner {[*]} inner
    return $top.$inner
  }
  if {[regexp {^(u_\w+)\.(u_\w+)} $path -> top inner]} {
    return $top.$inner
  }
  regexp {^(u_\w+)} $path -> path
  return $path
}

proc vt_of {cell} {
  foreach {suffix vt} {_SL SLVT _L LVT _R RVT} {
    if {[string match *ASAP7_75t$suffix $cell]} {
      return $vt
    }
  }
  return other
}

# every failing setup endpoint, worst path each
set limit [expr {[info exists ::env(SLACK_LIMIT)] ? $::env(SLACK_LIMIT) : 0.0}]
set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $limit]
puts "mode $mode corner $corner endpoints with setup slack under $limit ps: [llength $ends]"

set classes [dict create]
foreach end $ends {
  set slack [get_property $end slack]
  set start_pin [get_full_name [get_property $end startpoint]]
  set end_pin [get_full_name [get_property $end endpoint]]
  set key "[unit_of $start_pin] -> [unit_of $end_pin]"

  # logic depth, Vt mix and the share of the data path's delay that lies in wires
  set depth 0
  set vts {}
  set wire 0.0
  set total 0.0
  set previous ""
  set previous_arrival ""
  set first 1
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous_arrival ne "" && !$first} {
      set step [expr {$arrival - $previous_arrival}]
      set total [expr {$total + $step}]
      if {[get_property $pin direction] eq "input"} {
        set wire [expr {$wire + $step}]
      }
    }
    if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
      set cell [get_property [get_cells -of_objects $pin] ref_name]
      incr depth
      lappend vts [vt_of $cell]
    }
    set first 0
    set previous_arrival $arrival
  }
  set row [list $slack $depth $wire $total $vts $start_pin $end_pin]
  dict lappend classes $key $row
}

# one line a class, worst first
set lines {}
dict for {key rows} $classes {
  set worst [lindex [lsort -real -index 0 $rows] 0]
  set count [llength $rows]
  set depths [lmap row $rows {lindex $row 1}]
  set wire_share [expr {[lindex $worst 3] > 0 ? 100.0 * [lindex $worst 2] / [lindex $worst 3] : 0}]
  set mix {}
  foreach vt {SLVT LVT RVT} {
    set n [llength [lsearch -all [lindex $worst 4] $vt]]
    lappend mix "$vt $n"
  }
  lappend lines [list [lindex $worst 0] $key $count [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths] \
    $wire_share [join $mix {, }] [lindex $worst 5] [lindex $worst 6]]
}
puts [format "%9s %6s %9s %6s  %-26s %s" "worst ps" count depth "wire %" "Vt of the worst path" class]
foreach line [lsort -real -index 0 $lines] {
  lassign $line slack key count low high wire mix start end
  puts [format "%9.1f %6d %4d-%-4d %6.1f  %-26s %s" $slack $count $low $high $wire $mix $key]
  puts [format "%9s %s -> %s" "" $start $end]
}
# hold in the same session
set hold_ends [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
set worst_hold [worst_path -path_delay min]
puts "mode $mode corner $corner endpoints with hold slack under 0 ps: [llength $hold_ends], worst hold [lindex $worst_hold 0] ps at [lindex $worst_hold 1]"
set worst_setup [worst_path -path_delay max]
puts "mode $mode corner $corner worst setup [lindex $worst_setup 0] ps at [lindex $worst_setup 1]"
puts "end of the timing classes"
