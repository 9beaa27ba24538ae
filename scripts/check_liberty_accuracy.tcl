set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(OUT_DIR)
set side $::env(SIDE)
source [file dirname [info script]]/timing_common.tcl
require_inputs $::env(LIBERTY) $::env(NETLIST) $::env(SPEF) $::env(SDC) $::env(KIT_SEQUENTIAL)
file mkdir $out
read_kit_views $corner $::env(KIT_SEQUENTIAL)

# port arcs of the model, as {kind port clock}
set arcs {}
set file [open $::env(LIBERTY)]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} continue
  regexp {related_pin\s*:\s*"?(\w+)"?} $line -> related
  if {[regexp {timing_type\s*:\s*(setup_rising|hold_rising|rising_edge)} $line -> type]} {
    set kind [dict get {setup_rising setup hold_rising hold rising_edge output} $type]
    if {[list $kind $pin $related] ni $arcs} {
      lappend arcs [list $kind $pin $related]
    }
  }
}
close $file
if {![llength $arcs]} {
  puts "FAIL $::env(LIBERTY) has no port arcs"
  exit 1
}

# Port budgets are left out and the sign-off SDC library is replaced, so every arc is timed from a zero delay at its port.
# Uncertainty goes too, and the slack then gives the arc directly. The reset bound ignores clock latency, which a
# Liberty arc can't express, so the reset pins are timed as plain setup.
set text [read [set file [open $::env(SDC)]]]
close $file
regsub -line -all {^source\s+/opt/signoff/sdc.tcl$} $text {proc at_mean_arrival {clock} { list -clock $clock }} text
regsub -line -all {^set_(input|output)_delay\s.*$} $text {} text
regsub -line -all {^set_max_delay\s.*-from \[get_ports.*$} $text {} text
set sdc $out/liberty_${mode}_${corner}_$side.sdc
set file [open $sdc w]
puts $file $text
close $file

# flat routed design, or the model in a harness
if {$side eq "flat"} {
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN_NAME)
  read_sdc $sdc
  read_spef $::env(SPEF)
} else {
  read_liberty $::env(LIBERTY)
  set harness [open $out/liberty_${mode}_${corner}_harness.v w]
  set names {}
  set declarations {}
  foreach port [netlist_ports $::env(NETLIST)] {
    lassign $port name direction range
    lappend names $name
    lappend declarations "  $direction $range$name;"
  }
  puts $harness "module harness ([join $names {, }]);"
  puts $harness [join $declarations \n]
  puts $harness "  $::env(DESIGN_NAME) block ([join [lmap name $names { format {.%s(%s)} $name $name }] {, }]);"
  puts $harness "endmodule"
  close $harness
  read_verilog $out/liberty_${mode}_${corner}_harness.v
  link_design harness
  read_sdc $sdc
}
# The model gives its clock tree as a path, which only a propagated clock takes in.
set_propagated_clock [all_clocks]
set_clock_uncertainty 0 [all_clocks]

# every port that the mode leaves free carries an arc
set uncovered 0
if {$side eq "flat"} {
  set related [lsort -unique [lmap arc $arcs { lindex $arc 1 }]]
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $related || [sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} continue
    puts "FAIL $mode $corner $name has no arc in the model"
    incr uncovered
  }
}

# each arc at both edges of the port
set clocked {}
foreach arc $arcs {
  lassign $arc kind pin clock
  set port [get_ports $pin]
  if {![dict exists $clocked $pin]} {
    if {$kind eq "output"} {
      set_output_delay 0 -clock $clock $port
    } else {
      set_input_delay 0 -clock $clock $port
    }
    dict set clocked $pin {}
  }
  if {$clock ni [dict get $clocked $pin]} {
    dict lappend clocked $pin $clock
  }
}

# An input with arcs to one clock alone takes the slack at the port itself, which the timer keeps for every pin.
# A search from the port gives the same figure at about 50 ms an arc.
proc input_slack {port clock edge delay} {
  if {[llength [dict get $::clocked [get_full_name $port]]] > 1} {
    return [lindex [worst_path -${edge}_from $port -to [get_clocks $clock] -path_delay $delay] 0]
  }
  set slack [get_property $port slack_${delay}_$edge]
  expr {[string is double -strict $slack] && abs($slack) < 1e29 ? $slack : ""}
}

set measured {}
foreach arc $arcs {
  lassign $arc kind pin clock
  set port [get_ports $pin]
  set period [get_property [get_clocks $clock] period]
  foreach edge {rise fall} {
    switch $kind {
      setup {
        set slack [input_slack $port $clock $edge max]
        set value [expr {$slack eq "" ? "" : $period - $slack}]
      }
      hold {
        set slack [input_slack $port $clock $edge min]
        set value [expr {$slack eq "" ? "" : -$slack}]
      }
      output {
        foreach delay {max min} {
          set slack [lindex [worst_path -from [get_clocks $clock] -${edge}_to $port -path_delay $delay] 0]
          set value [expr {$slack eq "" ? "" : ($delay eq "max" ? $period - $slack : $slack)}]
          lappend measured [list output_$delay $pin $clock $edge $value]
        }
        continue
      }
    }
    lappend measured [list $kind $pin $clock $edge $value]
  }
}

if {$side eq "model"} {
  set file [open $out/liberty_${mode}_${corner}_model.txt w]
  puts $file [join $measured \n]
  close $file
  puts "$mode $corner model: [llength $measured] arcs timed"
  exit 0
}

# comparison with the model's figures
set model_file $out/liberty_${mode}_${corner}_model.txt
if {![file exists $model_file]} {
  puts "FAIL $model_file does not exist"
  exit 1
}
set model {}
foreach line [split [string trim [read [set file [open $model_file]]]] \n] {
  lassign $line kind pin clock edge value
  dict set model [list $kind $pin $clock $edge] $value
}
close $file
set failures 0
set worst 0
set worst_arc ""
foreach line $measured {
  lassign $line kind pin clock edge flat
  set key [list $kind $pin $clock $edge]
  set liberty [expr {[dict exists $model $key] ? [dict get $model $key] : ""}]
  if {$flat eq "" && $liberty eq ""} continue
  if {$flat eq "" || $liberty eq ""} {
    puts "FAIL $mode $corner $kind $pin $edge to $clock: flat '$flat', model '$liberty'"
    incr failures
    continue
  }
  set difference [expr {abs($liberty - $flat)}]
  set limit [expr {max(5.0, 0.03 * abs($flat))}]
  if {$difference > $worst} {
    set worst $difference
    set worst_arc "$kind $pin $edge to $clock (flat [format %.1f $flat], model [format %.1f $liberty])"
  }
  if {$difference > $limit} {
    puts [format "FAIL %s %s %s %s %s to %s: flat %.1f ps, model %.1f ps, %.1f ps apart" $mode $corner $kind $pin $edge $clock $flat $liberty $difference]
    incr failures
  }
}
puts [format "%s %s: %d arcs, worst difference %.2f ps at %s" $mode $corner [llength $measured] $worst $worst_arc]
if {$failures} {
  puts "FAIL $mode $corner: $failures arcs differ from flat timing"
}
if {$uncovered} {
  puts "FAIL $mode $corner: $uncovered free ports have no arc"
}
if {$failures || $uncovered} {
  exit 1
}
puts "PASS $mode $corner"
