set corner $::env(CORNER)
set out $::env(OUT_DIR)
set design $::env(DESIGN_NAME)
set views $::env(VIEWS_DIR)
source [file dirname [info script]]/timing_common.tcl
require_inputs $views/${design}_$corner.lib $views/${design}_$corner.arrival $::env(NETLIST) $::env(BLOCK_SDC)
file mkdir $out

# kit buffers and flops for the north drivers, and the block's model
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_${corner}_nldm_220123.lib
foreach vt {LVT SLVT RVT} {
  read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_*.lib.gz]] 0]
}
read_liberty $views/${design}_$corner.lib

# column of two instances
# The upper instance's south outputs drive the lower one's north inputs on nets without parasitics, as abutted pins
# have no wire between them.
set width {}
foreach port [netlist_ports $::env(NETLIST)] {
  dict set width [lindex $port 0] [lindex $port 2]
}
set chains {timebase_in timebase_out ring_in_valid ring_out_valid ring_in_data ring_out_data}
set column [open $out/column_$corner.v w]
puts $column "module column (clk, ring_clk, [join $chains {, }]);"
puts $column "  input clk, ring_clk;"
foreach {north south} $chains {
  foreach name [list $north $south] {
    if {![dict exists $width $name]} {
      puts "FAIL $name is no port of $design"
      exit 1
    }
  }
  puts $column "  input [dict get $width $north]$north;"
  puts $column "  output [dict get $width $south]$south;"
  puts $column "  wire [dict get $width $north]${north}_lower;"
}
foreach {instance inputs outputs} {upper {%1$s} {%1$s_lower} lower {%1$s_lower} {%2$s}} {
  set pins {.clk(clk) .ring_clk(ring_clk)}
  foreach {north south} $chains {
    lappend pins ".${north}([format $inputs $north $south])" ".${south}([format $outputs $north $south])"
  }
  puts $column "  $design $instance ([join $pins {, }]);"
}
puts $column "endmodule"
close $column
read_verilog $out/column_$corner.v
link_design column

# the block's clocks, margins, drivers and loads
# The block's port budgets count from the mean clock arrival at its registers. The model's clock pin sits at that
# arrival's origin, so each budget is moved by the arrival that the views wrote.
set arrival {}
foreach {clock time} [read [set file [open $views/${design}_$corner.arrival]]] {
  dict set arrival $clock $time
}
close $file
set file [open $::env(BLOCK_SDC)]
while {[gets $file line] >= 0} {
  if {[regexp {^(create_clock|set_clock_uncertainty)\s} $line]
      || ([regexp {^set_timing_derate\s} $line] && ![string match *get_lib_cells* $line])
      || [regexp {^set (north_inputs|south_outputs)\s} $line]
      || [regexp {^set_(driving_cell|load)\s.*\$(north_inputs|south_outputs)$} $line]
      || [regexp {^source \$::env\(ABUTMENT_PORTS\)$} $line]} {
    eval $line
  } elseif {[regexp {^source\s} $line] && $line ne "source /opt/signoff/sdc.tcl"} {
    puts "FAIL the block constraints source a file that this check does not know: $line"
    exit 1
  } elseif {[regexp {^set_(input|output)_delay\s+\{\*\}\$(core|ring)_outside\s+-(max|min)\s+(\S+)\s+(\[get_ports .*\])$} \
      $line -> kind domain side value ports] && [regexp {get_ports \{?(timebase|ring_in|ring_out)_} $ports]} {
    set ports [eval list $ports]
    set clock [dict get {core clk ring ring_clk} $domain]
    set shift [dict get $arrival $clock]
    if {$kind eq "input"} {
      set_input_delay -clock $clock -$side [expr {$value + $shift}] $ports
    } else {
      set_output_delay -clock $clock -$side [expr {$value - $shift}] $ports
    }
  }
}
close $file
set_propagated_clock [all_clocks]


# chained and outer paths
set failures 0
foreach {name from to} {
  "timebase chain" {-through [get_pins upper/timebase_out*]} {-to [get_pins lower/timebase_in*]}
  "ring chain" {-through [get_pins upper/ring_out_*]} {-to [get_pins lower/ring_in_*]}
  "timebase_in" {-from [get_ports timebase_in*]} {-to [get_pins upper/timebase_in*]}
  "timebase_out" {-from [get_clocks clk]} {-to [get_ports timebase_out*]}
  "ring_in" {-from [get_ports ring_in_*]} {-to [get_pins upper/ring_in_*]}
  "ring_out" {-from [get_clocks ring_clk]} {-to [get_ports ring_out_*]}
} {
  set row [format "%-6s %-14s" $corner $name]
  foreach check {max min} {
    set slack [lindex [worst_path {*}[eval list $from] {*}[eval list $to] -path_delay $check] 0]
    if {$slack eq ""} {
      puts "FAIL $corner $name has no [dict get {max setup min hold} $check] path"
      incr failures
      continue
    }
    append row [format "  %s %8.1f ps" [dict get {max setup min hold} $check] $slack]
    if {$slack < 0} {
      puts [format "FAIL %s %s misses %s by %.1f ps" $corner $name [dict get {max setup min hold} $check] [expr {-$slack}]]
      incr failures
    }
  }
  puts $row
}
report_checks -through [get_pins upper/timebase_out*] -to [get_pins lower/timebase_in*] -path_delay min_max \
  -format full_clock_expanded

if {$failures} {
  puts "FAIL $corner column: $failures checks"
  exit 1
}
puts "PASS $corner"
