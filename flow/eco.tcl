source $::env(FLOW_DIR)/kit.tcl

read_db $::env(STAGE_IN)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/timing.tcl

set db [ord::get_db]
set block [ord::get_db_block]

# fill comes out for the new cells and goes back in the final stage
remove_fillers

# every cell of the release keeps its place and size
set release_status {}
foreach inst [$block getInsts] {
  dict set release_status [$inst getName] [$inst getPlacementStatus]
}

set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
global_route -start_incremental

# netlist edits
# A new register becomes its scan twin, as in the release's scan swap.
source $::env(FLOW_DIR)/eco_edits.tcl

proc eco_register {name master} {
  set name [database_name $name]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL|R)$} $master -> drive vt]} {
    error "$name: no scan twin for $master"
  }
  set inst [odb::dbInst_create $::block [$::db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  lappend ::new_cells $inst
  lappend ::new_registers $inst
}

source $::env(ECO_CONES)
remove_dead_gates
puts "eco: [llength $new_cells] cells added, [llength $removed_cells] dead cells removed: $removed_cells"

set release_cells {}
dict for {name status} $release_status {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    lappend release_cells $inst $status
  }
}

# first places
# Each new cell starts at the centre of the placed cells that it connects to, in a few rounds, so that cells
# reached only through other new cells follow them.
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

for {set round 0} {$round < 4} {incr round} {
  foreach inst $new_cells {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 40} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour ne $inst && [$neighbour isPlaced]} {
          lassign [centre $neighbour] x y
          incr sum_x $x
          incr sum_y $y
          incr count
        }
      }
    }
    if {$count} {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $new_cells {
  if {![$inst isPlaced]} {
    error "[$inst getName] connects to no placed cell"
  }
}

# clock tree
# A new register hangs on the nearest leaf of its clock's tree: below its clock gate, or for a register on the
# clock itself, a leaf of the ungated tree that drives registers only.
proc leaf_nets {net} {
  set leaves {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set registers 0
    set other 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      set name [$master getName]
      if {[regexp {^(BUF|INV|HB)} $name]} {
        foreach out [[$iterm getInst] getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      } elseif {[regexp {^(SDFH|DFF)} $name]} {
        incr registers
      } else {
        incr other
      }
    }
    if {$registers && !$other} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc nearest_driver {nets x y} {
  set best ""
  set best_distance 0
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [centre [$iterm getInst]] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
      }
    }
  }
  return $best
}

foreach inst $new_registers {
  set root [dict get $register_roots [$inst getName]]
  set gate [$block findInst $root]
  if {$gate ne "NULL"} {
    set start [[$gate findITerm GCLK] getNet]
  } else {
    set start [[$block findBTerm $root] getNet]
  }
  lassign [centre $inst] x y
  set leaf [nearest_driver [leaf_nets $start] $x $y]
  if {$leaf eq ""} {
    error "[$inst getName]: no leaf of the tree below $root"
  }
  [$inst findITerm CLK] connect $leaf
  lappend touched_nets [$leaf getName]
  puts "eco: [$inst getName] on clock net [$leaf getName] below $root"
}

# scan chains
# A new register joins the chain of the nearest scan flop of its own clock, just ahead of it, so it is never the
# last flop of a chain.
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set pin [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set net [[$driver findITerm $pin] getNet]
  }
  return ""
}

foreach inst $new_registers {
  set domain [clock_port [$inst findITerm CLK]]
  lassign [centre $inst] x y
  set best ""
  set best_distance 0
  foreach {other status} $release_cells {
    if {![string match SDFH* [[$other getMaster] getName]] || [[$other findITerm SI] getNet] eq "NULL"} {
      continue
    }
    lassign [centre $other] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$best ne "" && $distance >= $best_distance} {
      continue
    }
    if {[clock_port [$other findITerm CLK]] eq $domain} {
      set best $other
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "[$inst getName]: no scan flop on $domain"
  }
  set shift_in [[$best findITerm SI] getNet]
  [$best findITerm SI] disconnect
  [$inst findITerm SI] connect $shift_in
  [$best findITerm SI] connect [[$inst findITerm QN] getNet]
  [$inst findITerm SE] connect [[$best findITerm SE] getNet]
  lappend touched_nets [$shift_in getName] [[[$best findITerm SE] getNet] getName]
  puts "eco: [$inst getName] ahead of [$best getName] on the $domain chain,\
 [format %.1f [ord::dbu_to_microns $best_distance]] um away"
}
global_connect

# legal places
# Only the new cells may move, and they stay the only ones through repair, which otherwise shifts neighbours to
# make room for its buffers.
foreach {inst status} $release_cells {
  $inst setDoNotTouch 1
  $inst setPlacementStatus LOCKED
}
detailed_placement
check_placement -verbose

# repair of what the change touches
# The release's cells are untouchable, so repair can only size new cells and add buffers.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
foreach {inst status} $release_cells {
  $inst setPlacementStatus $status
}
check_placement -verbose

# routing
# Every net whose pins changed loses its wires, and the router routes it again.
set rerouted 0
foreach name [lsort -unique $touched_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
incr rerouted [unroute_cells [lmap inst [$block getInsts] {expr {[$inst isDoNotTouch] ? [continue] : $inst}}]]
puts "eco: wires of $rerouted nets taken out"
foreach {inst status} $release_cells {
  $inst setDoNotTouch 0
}
global_route -end_incremental -congestion_report_file $::env(STAGE_DIR)/5_route_congestion.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

detailed_route -output_drc $::env(STAGE_DIR)/5_route_drc.rpt -verbose 1
check_antennas -report_file $::env(STAGE_DIR)/5_route_antenna.rpt

write_db $::env(STAGE_DIR)/5_route.odb
write_def $::env(STAGE_DIR)/5_route.def
