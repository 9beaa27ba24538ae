source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/eco_wires.tcl

# The router moves wires of neighbouring nets and clock trunks even when they are FIXED or dont_touch. In this
# scratch session every net that the fix leaves alone becomes a special net, its wires special wires, so that the
# router routes the changed nets alone, around wiring that it can't touch. The changed nets' wires are copied
# back into the connected layout afterwards (flow/eco_splice.py).
read_def $::env(STAGE_DIR)/5_1_connected.def
set block [ord::get_db_block]

set changed {}
set file [open $::env(STAGE_DIR)/eco_changed_nets.txt]
foreach name [split [string trim [read $file]] \n] {
  dict set changed $name 1
}
close $file

# held nets
set held 0
set boxes 0
set itr [odb::new_dbWireShapeItr]
set shape [odb::new_dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      set via [shape_via $shape]
      set bbox [$via getBBox]
      set x [expr {[$shape xMin] - [$bbox xMin]}]
      set y [expr {[$shape yMin] - [$bbox yMin]}]
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr boxes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "held nets $held as special wiring, $boxes shapes"

# changed nets
set_routing_layers -signal $::env(ECO_MIN_LAYER)-$::env(ECO_MAX_LAYER)
global_route -verbose
detailed_route -droute_end_iter 64 -output_drc $::env(STAGE_DIR)/5_2_eco_route_drc.rpt -verbose 1

set unrouted {}
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
if {[llength $unrouted]} {
  puts "FAIL changed nets left without wires: $unrouted"
  exit 1
}
write_def $::env(STAGE_DIR)/5_2_eco_routed.def
