set design $::env(DESIGN_NAME)
source [file dirname [info script]]/timing_common.tcl
require_inputs $::env(NETLIST)
read_kit_views SS
read_verilog $::env(NETLIST)
link_design $design
create_clock -name clk -period 909 [get_ports clk]

proc repeater_kind {pin} {
  set cell [get_property [get_cells -of_objects $pin] liberty_cell]
  if {[get_property $cell is_buffer]} {
    return buffer
  }
  if {[get_property $cell is_inverter]} {
    return inverter
  }
  return ""
}

proc instance_of {name} {
  regsub {/[^/]+$} $name {}
}

proc pin_of {name} {
  regsub {^.*/} $name {}
}

proc output_of {pin} {
  get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"
}

# loads reached from a net through buffers and inverters, as {name inversions}
proc loads_of {net inversions} {
  set found {}
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "output"} {
      lappend found [list [get_full_name $port] $inversions]
    }
  }
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set kind [repeater_kind $pin]
    if {$kind eq ""} {
      lappend found [list [get_full_name $pin] $inversions]
    } else {
      lappend found {*}[loads_of [get_nets -of_objects [output_of $pin]] [expr {$inversions + ($kind eq "inverter")}]]
    }
  }
  return $found
}

# driver of a net behind buffers and inverters, as {name inversions}
proc source_of {net} {
  set inversions 0
  while 1 {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      return [list "" $inversions]
    }
    set kind [repeater_kind $driver]
    if {$kind eq ""} {
      return [list [get_full_name $driver] $inversions]
    }
    incr inversions [expr {$kind eq "inverter"}]
    set net [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]]
  }
}

# pin to register to pin, bit by bit
# Each timebase input must reach exactly one data pin, that of a clk register, and the same register must drive the
# matching output with only buffers and inverters between, with an even count of inversions.
set registers [lmap cell [all_registers -clock clk -cells] { get_full_name $cell }]
set failures 0
set bits [llength [get_ports timebase_in*]]
if {!$bits || $bits != [llength [get_ports timebase_out*]]} {
  puts "FAIL the timebase ports do not pair up"
  exit 1
}
for {set bit 0} {$bit < $bits} {incr bit} {
  # a port's net carries the port's name in the netlist
  set loads [loads_of [get_nets "timebase_in\[$bit\]"] 0]
  if {[llength $loads] != 1} {
    puts "FAIL timebase_in\[$bit\] reaches [llength $loads] loads: [join [lmap load $loads { lindex $load 0 }] {, }]"
    incr failures
    continue
  }
  lassign [lindex $loads 0] data inversions_in
  set register [instance_of $data]
  if {[pin_of $data] ne "D" || $register ni $registers} {
    puts "FAIL timebase_in\[$bit\] reaches $data, which is no data pin of a clk register"
    incr failures
    continue
  }
  lassign [source_of [get_nets "timebase_out\[$bit\]"]] driver inversions_out
  if {[instance_of $driver] ne $register} {
    puts "FAIL timebase_out\[$bit\] is driven by '$driver', not by $register through buffers and inverters"
    incr failures
    continue
  }
  set inversions [expr {$inversions_in + $inversions_out + ([pin_of $driver] eq "QN")}]
  if {$inversions % 2} {
    puts "FAIL timebase_out\[$bit\] is the complement of the registered timebase_in\[$bit\]"
    incr failures
    continue
  }
  puts [format "bit %2d  %s  %d inversions in, %d out" $bit $register $inversions_in $inversions_out]
}

if {$failures} {
  puts "FAIL timebase path: $failures of $bits bits"
  exit 1
}
puts "PASS timebase: each of $bits bits passes pin, one register and pin with no logic between"
