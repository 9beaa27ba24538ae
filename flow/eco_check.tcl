source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/eco_wires.tcl

# The spliced layout is checked as a whole, with every net that the fix leaves alone held as in the route. The
# scratch nets of the branches are gone here, so this report, not those of the route passes, judges the wiring.
set check_dir [expr {[info exists ::env(ECO_CHECK_DIR)] ? $::env(ECO_CHECK_DIR) : $::env(STAGE_DIR)}]
read_def $check_dir/5_route.def
set block [ord::get_db_block]

set changed {}
set file [open $check_dir/eco_changed_nets.txt]
foreach name [split [string trim [read $file]] \n] {
  dict set changed $name 1
}
close $file

set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]] || [$net getWire] eq "NULL"} {
    continue
  }
  hold_net $net
  incr held
}
puts "held nets $held as special wiring"

drt::check_drc -output_file $check_dir/5_2_eco_route_drc.rpt
