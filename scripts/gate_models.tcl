yosys -import

# models from the Liberty functions
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT RVT} {
  foreach group {SEQ AO INVBUF OA SIMPLE} {
    foreach lib [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*]] {
      read_liberty -ignore_miss_func $lib
    }
  }
}
set out $::env(MODELS_OUT)
write_verilog -noattr $out

# cells that the netlist uses
set file [open $out]
set modeled [regexp -all -inline -line {^module (\S+)\(} [read $file]]
close $file
set modeled [lmap {match name} $modeled {set name}]
lappend modeled ICGx1_ASAP7_75t_L fakeram_256x128

set file [open $::env(NETLIST)]
set masters [lsort -unique [lmap {match name} [regexp -all -inline -line {^\s+(\w+)\s+\S+\s*\(} [read $file]] {set name}]]
close $file

# The Liberty reader skips the clock gates, whose function is a state table, so each clock gate becomes a wrapper
# of the testbench model of ICGx1_ASAP7_75t_L. Taps, fill and decap have no function and become empty modules.
set file [open $out a]
set missing {}
set cells 0
foreach master $masters {
  if {$master in {module input output inout wire}} {
    continue
  }
  incr cells
  if {$master in $modeled} {
    continue
  }
  if {[string match ICG* $master]} {
    puts $file "module $master (input CLK, input ENA, input SE, output GCLK);"
    puts $file "  ICGx1_ASAP7_75t_L u_gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));"
    puts $file "endmodule"
  } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    puts $file "module $master ();"
    puts $file "endmodule"
  } else {
    lappend missing $master
  }
}
close $file
if {[llength $missing]} {
  puts "FAIL no model for [join $missing {, }]"
  exit 1
}
puts "models for $cells cells in $out"
