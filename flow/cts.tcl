source $::env(FLOW_DIR)/kit.tcl

read_db $::env(STAGE_IN)
source $::env(FLOW_DIR)/timing.tcl

set block [ord::get_db_block]

# SRAM clock gates
# Each macro's clock passes a clock gate of its own, which the tree builder would treat as a sink balanced with the
# registers. The gates' clock pins are taken off before the tree and hung on the register tree after it. The
# placement put each gate beside its macro's clock pin.
set sram_clocks {}
set sram_buffers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set macro_pin [$inst findITerm clk]
    set pin [[macro_clock_gate $inst] findITerm CLK]
    lappend sram_clocks [list $pin [$pin getNet] $macro_pin]
    $pin disconnect
  }
}

# tree
clock_tree_synthesis \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -buf_list $::env(CTS_BUFFERS) \
  -max_skew $::env(CTS_MAX_SKEW) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -apply_ndr none

# clock nets from a driver to the cells that it feeds, through the tree's buffers and inverters
proc tree_nets {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    lappend found $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        set out [$inst findITerm Y]
        if {[$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
        }
      }
    }
  }
  return $found
}

proc is_leaf {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# No ungated leaf need pass near a macro's clock pin, since the registers beside it may all be behind clock gates.
# Each macro gets a buffer of its own at its pin, fed from the net that feeds the nearest leaf buffer.
set index 0
foreach entry $sram_clocks {
  lassign $entry pin net macro_pin
  lassign [$macro_pin getAvgXY] -> pin_x pin_y
  set best ""
  set best_distance inf
  foreach candidate [tree_nets $net] {
    if {[is_leaf $candidate]} {
      continue
    }
    foreach iterm [$candidate getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set out [[$load findITerm Y] getNet]
      if {$out eq "NULL" || ![is_leaf $out]} {
        continue
      }
      lassign [$iterm getAvgXY] -> x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance < $best_distance} {
        set best $candidate
        set best_distance $distance
        set master [$load getMaster]
      }
    }
  }
  set macro [$macro_pin getInst]
  set gate [$pin getInst]
  set box [$macro getBBox]
  set side [expr {$pin_x - [$box xMin] < [$box xMax] - $pin_x ? -1 : 1}]
  set x [expr {$pin_x + $side * [ord::microns_to_dbu [expr {$::env(MACRO_HALO) + 1.0}]]}]
  set y [expr {$pin_y - [ord::microns_to_dbu 1.0]}]
  set buffer [odb::dbInst_create $block $master "sram_clock_buffer_$index"]
  set leaf [odb::dbNet_create $block "sram_clock_$index"]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $leaf
  $pin connect $leaf
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend sram_buffers $buffer
  puts "[$macro getName] clock gate [$gate getName] from [$best getName], its nearest leaf buffer [ord::dbu_to_microns $best_distance] um away"
  incr index
}
global_connect

# A lightly loaded buffer is faster than a leaf buffer with its registers, and a macro on one came up to 65 ps
# before the registers. Each macro is brought nearest to SRAM_CLOCK_OFFSET before the mean of the registers at the
# slow corner. That early offset covers part of the 50 ps of hold that the macro inputs need at every corner, in
# place of hold buffers in the channels, and the paths into the macros have the setup slack for it. The clock gate
# in front of the macro adds its own delay: an ICGx1 driving the macro's 25 fF clock pin put the macro 145 ps after
# that aim, and a larger gate fed from the net that feeds the nearest leaf buffer still 20 to 35 ps after it. So
# the feed is chosen among that net and the nets above it (SRAM_CLOCK_LEVELS), and the gate among SRAM_CLOCK_GATES
# and the buffer among SRAM_CLOCK_BUFFERS, for the arrival nearest the aim; at equal arrivals the smaller cells win.
proc slow_arrival {pin} {
  with_output_to_variable text {report_arrival -scene slow -digits 3 $pin}
  regexp {r ([-0-9.]+):([-0-9.]+)} $text -> early late
  expr {($early + $late) / 2}
}
proc parent_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set input [[$iterm getInst] findITerm A]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        return [$input getNet]
      }
    }
  }
  return ""
}
set ::clock_tree_built 1
estimate_parasitics -placement
foreach buffer $sram_buffers {
  dict set leaf_feeds [$buffer getName] [[$buffer findITerm A] getNet]
}
foreach macro [get_cells -hierarchical *u_macro] {
  dict set macro_clocks [string map {\\ {}} [get_name $macro]] [get_pins -of_objects $macro -filter "name == clk"]
}

proc macro_offsets {} {
  set mean [::clock_arrival::mean [dict get [::clock_arrival::sinks clk] slow]]
  set offsets {}
  dict for {name pin} $::macro_clocks {
    dict set offsets $name [expr {$mean - [slow_arrival $pin]}]
  }
  return [list $mean $offsets]
}
proc offsets_inside {offsets} {
  dict for {name offset} $offsets {
    if {$offset < 0 || $offset > 2 * $::env(SRAM_CLOCK_OFFSET)} {
      return 0
    }
  }
  return 1
}

# A buffer on a net above the leaves loads that net and moves the registers' mean, so the aim is taken again and
# the choice made again, up to SRAM_CLOCK_ROUNDS rounds, until every macro lies in its window. A macro hung on the
# root net in one round moved the mean by 14 ps once it left in the next.
for {set round 1} {$round <= $::env(SRAM_CLOCK_ROUNDS)} {incr round} {
  set mean [::clock_arrival::mean [dict get [::clock_arrival::sinks clk] slow]]
  set target [expr {$mean - $::env(SRAM_CLOCK_OFFSET)}]
  foreach buffer $sram_buffers entry $sram_clocks {
    set name [string map {\\ {}} [[[lindex $entry 2] getInst] getName]]
    set gate [[lindex $entry 0] getInst]
    set input [$buffer findITerm A]
    set feeds [list [dict get $leaf_feeds [$buffer getName]]]
    for {set level 0} {$level < $::env(SRAM_CLOCK_LEVELS)} {incr level} {
      set parent [parent_net [lindex $feeds end]]
      if {$parent eq ""} {
        break
      }
      lappend feeds $parent
    }
    set best_gap inf
    foreach feed $feeds {
      $input disconnect
      $input connect $feed
      estimate_parasitics -placement
      foreach gate_master $::env(SRAM_CLOCK_GATES) {
        $gate swapMaster [[ord::get_db] findMaster $gate_master]
        foreach master $::env(SRAM_CLOCK_BUFFERS) {
          $buffer swapMaster [[ord::get_db] findMaster $master]
          set gap [expr {abs([slow_arrival [dict get $macro_clocks $name]] - $target)}]
          if {$gap < $best_gap - 0.5} {
            set best_gap $gap
            set chosen [list $feed $gate_master $master]
          }
        }
      }
    }
    lassign $chosen feed gate_master master
    $input disconnect
    $input connect $feed
    $gate swapMaster [[ord::get_db] findMaster $gate_master]
    $buffer swapMaster [[ord::get_db] findMaster $master]
    estimate_parasitics -placement
    puts [format "round %d: %s clock from %s through %s and %s, at %.1f ps for an aim of %.1f ps" $round $name \
      [$feed getName] $master $gate_master [slow_arrival [dict get $macro_clocks $name]] $target]
  }
  if {$round >= 2 && [offsets_inside [lindex [macro_offsets] 1]]} {
    break
  }
}

lassign [macro_offsets] mean offsets
dict for {name offset} $offsets {
  puts [format "%s clock %.1f ps before the register mean of %.1f ps" $name $offset $mean]
  if {$offset < 0 || $offset > 2 * $::env(SRAM_CLOCK_OFFSET)} {
    error "$name clock is [format %.1f $offset] ps before the register mean, outside 0 to [expr {2 * $::env(SRAM_CLOCK_OFFSET)}] ps"
  }
}

# trunk rule
# The nets above the leaves run long on M4 to M7, the trunk from the pin east along the middle band on M6 and M7,
# and get double width and spacing.
create_ndr -name clock_trunk -width *2 -spacing *2
set trunks 0
foreach port {clk ring_clk} {
  foreach net [tree_nets [[$block findBTerm $port] getNet]] {
    if {![is_leaf $net]} {
      assign_ndr -ndr clock_trunk -net [$net getName]
      incr trunks
    }
  }
}
puts "clock trunk rule on $trunks nets"

# Port budgets count from the mean clock arrival at the registers once the tree is built, so the constraints are
# read again.
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC_FUNC)
read_sdc -mode shift $::env(SDC_SHIFT)

# repair at both corners and in both modes
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_hold $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose

# reports
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  report_clock_latency -scenes $corner
}

# port registers against the mean arrival of their clock, as the port budgets count from it
source $::env(FLOW_DIR)/ports.tcl
foreach {clock patterns} {
  clk {desc_* fetch_* res_* timebase_*}
  ring_clk {ring_in_* ring_out_*}
} {
  set names [lmap inst [port_registers $patterns] {$inst getName}]
  dict for {corner pins} [::clock_arrival::sinks $clock] {
    set mean [::clock_arrival::mean $pins]
    set worst 0
    dict for {pin time} $pins {
      if {[string map {\\ {}} [get_name [$pin instance]]] in $names} {
        set worst [expr {max($worst, abs($time - $mean))}]
      }
    }
    puts [format "port registers of %s at %s: mean arrival %.1f, farthest %.1f from it" $clock $corner $mean $worst]
  }
}
foreach scene [sta::scenes] {
  report_checks -path_delay min_max -scenes [$scene name] -format end -group_path_count 1
}
report_clock_skew
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded
report_checks -path_delay min -group_path_count 5
report_check_types -max_slew -max_capacitance -max_fanout
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

check_spares cts
write_db $::env(STAGE_DIR)/4_cts.odb
write_def $::env(STAGE_DIR)/4_cts.def
