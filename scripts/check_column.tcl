set corner $::env(CORNER)
set mode $::env(MODE)
set out $::env(OUT_DIR)
set design $::env(DESIGN_NAME)
set count $::env(COLUMN_INSTANCES)
source [file dirname [info script]]/timing_common.tcl
require_inputs $::env(NETLIST) $::env(BLOCK_SPEF) $::env(COLUMN_SPEF) $::env(BLOCK_SDC)
file mkdir $out
read_kit_views $corner $::env(KIT_SEQUENTIAL)

# column of routed instances, block0 at the north end
# Each instance's north inputs take the south outputs of the one above, and every other port of each instance
# becomes a port of the column with the instance's name in front.
set ports {}
foreach port [netlist_ports $::env(NETLIST)] {
  dict set ports [lindex $port 0] [lrange $port 1 2]
}
set twins {timebase_in timebase_out ring_in_valid ring_out_valid ring_in_data ring_out_data}
foreach name [concat [dict keys $twins] [dict values $twins]] {
  if {![dict exists $ports $name]} {
    puts "FAIL $name is no port of $design"
    exit 1
  }
}
set last [expr {$count - 1}]
set declarations {}
dict for {name port} $ports {
  lassign $port direction range
  if {[dict exists $twins $name]} {
    lappend declarations [list $direction $range $name]
  } elseif {$name in [dict values $twins]} {
    lappend declarations [list $direction $range $name]
    for {set k 0} {$k < $last} {incr k} {
      lappend declarations [list wire $range ${name}_$k]
    }
  } else {
    for {set k 0} {$k < $count} {incr k} {
      lappend declarations [list $direction $range block${k}_$name]
    }
  }
}
set instances {}
for {set k 0} {$k < $count} {incr k} {
  set pins {}
  dict for {name port} $ports {
    if {[dict exists $twins $name]} {
      set net [expr {$k == 0 ? $name : "[dict get $twins $name]_[expr {$k - 1}]"}]
    } elseif {$name in [dict values $twins]} {
      set net [expr {$k == $last ? $name : "${name}_$k"}]
    } else {
      set net block${k}_$name
    }
    lappend pins ".$name\($net\)"
  }
  lappend instances "  $design block$k ([join $pins {, }]);"
}
set column [open $out/column.v w]
puts $column "module column ([join [lmap item $declarations { if {[lindex $item 0] eq "wire"} continue; lindex $item 2 }] {, }]);"
foreach item $declarations {
  lassign $item kind range name
  puts $column "  $kind $range$name;"
}
puts $column [join $instances \n]
puts $column "endmodule"
close $column
read_verilog $::env(NETLIST)
read_verilog $out/column.v
link_design column

# parasitics of each instance, and of the port nets as nets of the column
for {set k 0} {$k < $count} {incr k} {
  read_spef -path block$k $::env(BLOCK_SPEF)
}
read_spef $::env(COLUMN_SPEF)
# Every port net must be annotated whole. Drivers inside the block that its own parasitics leave out may stay so.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
puts $annotation
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  puts "FAIL the parasitic annotation report could not be read"
  exit 1
}
set outside [lsearch -all -inline -regexp [split [lindex [regexp -inline {unannotated drivers.\n(.*?)Found} $annotation] 1] \n] {^ [^/]+$}]
if {$partial || [llength $outside]} {
  puts "FAIL $partial drivers are partly annotated and [llength $outside] drivers of the column have no parasitics"
  exit 1
}

# the block's constraints on the column
# A block port pattern names the column's port of every instance, or the outer port of a north or south twin. The
# port budgets then count from the mean clock arrival over the column's registers, which is that of each instance.
proc column_ports {patterns} {
  set names {}
  foreach pattern $patterns {
    if {[regexp {^(timebase_|ring_in_|ring_out_)} $pattern]} {
      set found [get_ports -quiet $pattern]
    } else {
      set found {}
      for {set k 0} {$k < $::count} {incr k} {
        lappend found {*}[get_ports -quiet block${k}_$pattern]
      }
    }
    if {![llength $found]} {
      puts "FAIL $pattern matches no port of the column"
      exit 1
    }
    lappend names {*}$found
  }
  return $names
}
set text [read [set file [open $::env(BLOCK_SDC)]]]
close $file
regsub -all {\[get_ports } $text {[column_ports } text
set sdc $out/column_${mode}_$corner.sdc
set file [open $sdc w]
puts $file $text
close $file
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# whole column, chained and outer paths
set chained_timebase {}
set chained_ring {}
for {set k 0} {$k < $last} {incr k} {
  lappend chained_timebase [get_pins block$k/timebase_out*]
  lappend chained_ring [get_pins block$k/ring_out_*]
}
set failures 0
foreach {name selection} [list \
  "whole column" {} \
  "timebase chain" [list -through [concat {*}$chained_timebase]] \
  "ring chain" [list -through [concat {*}$chained_ring]] \
  "timebase_in" [list -from [get_ports timebase_in*]] \
  "ring_in" [list -from [get_ports ring_in_*]] \
  "timebase_out" [list -to [get_ports timebase_out*]] \
  "ring_out" [list -to [get_ports ring_out_*]]] {
  set row [format "%-2s %-5s %-14s" $corner $mode $name]
  foreach check {max min} {
    set label [dict get {max setup min hold} $check]
    set worst [worst_path {*}$selection -path_delay $check]
    if {$worst eq ""} {
      puts "FAIL $corner $mode $name has no $label path"
      incr failures
      continue
    }
    lassign $worst slack endpoint
    append row [format "  %s %8.1f ps" $label $slack]
    if {$slack < 0} {
      puts [format "FAIL %s %s %s misses %s by %.1f ps at %s" $corner $mode $name $label [expr {-$slack}] $endpoint]
      incr failures
    }
  }
  puts $row
}
report_checks {*}[list -through [concat {*}$chained_timebase]] -path_delay min_max -format full_clock_expanded
report_checks -path_delay min -group_path_count 3

if {$failures} {
  puts "FAIL $corner $mode column of $count: $failures checks"
  exit 1
}
puts "PASS $corner $mode column of $count"
