set corner $::env(CORNER)
set check $::env(CHECK)
source [file dirname [info script]]/timing_common.tcl
require_inputs $::env(NETLIST) $::env(SPEF) $::env(SDC)
set delay [dict get {setup max hold min} $check]
read_kit_views $corner

read_routed_design $::env(NETLIST) $::env(SPEF) $::env(SDC)

# limiting path of each port budget, as {slack port internal_point}
# Every path group gives its own worst path, so the least slack over the groups is kept.
proc limiting_path {side ports} {
  set worst ""
  set option [dict get {in -from out -to} $side]
  foreach path [find_timing_paths $option $ports -path_delay $::delay -group_path_count 1] {
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set row [expr {$side eq "in" ? [list $slack $start $end] : [list $slack $end $start]}]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst $row
    }
  }
  return $worst
}

set failures 0
puts [format "%-12s %-6s %-6s %-20s %-60s %9s" budget check corner port "internal point" "slack ps"]
foreach {budget side patterns} {
  desc_in      in  {desc_valid desc_data[*]}
  desc_out     out {desc_ready}
  fetch_in     in  {fetch_req_ready fetch_rsp_valid fetch_rsp_data[*]}
  fetch_out    out {fetch_req_valid fetch_req_addr[*]}
  result_out   out {res_*}
  timebase_in  in  {timebase_in[*]}
  timebase_out out {timebase_out[*]}
  ring_in      in  {ring_in_valid ring_in_data[*]}
  ring_out     out {ring_out_valid ring_out_data[*]}
  scan_in      in  {scan_in[*]}
  scan_out     out {scan_out[*]}
} {
  set ports [get_ports -quiet $patterns]
  if {![llength $ports]} {
    puts "FAIL $corner $budget: no port matches $patterns"
    incr failures
    continue
  }
  set worst [limiting_path $side $ports]
  if {$worst eq ""} {
    puts "FAIL $corner $budget has no $check path"
    incr failures
    continue
  }
  lassign $worst slack port internal
  puts [format "%-12s %-6s %-6s %-20s %-60s %9.1f" $budget $check $corner $port $internal $slack]
  if {$slack < 0} {
    puts [format "FAIL %s %s misses %s by %.1f ps at %s" $corner $budget $check [expr {-$slack}] $port]
    incr failures
  }
}

if {$failures} {
  puts "FAIL $corner $check: $failures port budgets"
  exit 1
}
puts "PASS $corner $check: every port budget has a path and meets it"
