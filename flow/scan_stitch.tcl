# Chains are stitched by location after the first global placement. Each scan flop's QN feeds the next SI, so the
# shifted value inverts at every flop.
set db [ord::get_db]
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# the clock port behind a pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# the flop behind a data pin, through buffers and inverters
proc flop_before {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDFH|DFFHQN)} $master]} {
      return $inst
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return NULL
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# flops by domain
set domain [dict create clk {} ring_clk {}]
set captures {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {![dict exists $domain $root]} {
    error "[$inst getName] is clocked from '$root'"
  }
  dict lappend domain $root $inst
  set source [flop_before [$inst findITerm D]]
  if {$source ne "NULL" && [clock_root [$source findITerm CLK]] ne $root} {
    lappend captures $inst
  }
}

puts "scan stitch: [llength [dict get $domain clk]] core flops, [llength [dict get $domain ring_clk]] ring flops,\
 [llength $captures] flops that capture from the other clock"

# Flops are ordered along horizontal bands, left to right and back, and the core order is cut into equal chains.
proc serpentine {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [centre $inst] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}
}

set band [ord::microns_to_dbu 10.0]
set core_order [serpentine [dict get $domain clk] $band]
set core_chains $::env(CORE_CHAINS)
set chains {}
set count [llength $core_order]
for {set k 0} {$k < $core_chains} {incr k} {
  set from [expr {$k * $count / $core_chains}]
  set to [expr {($k + 1) * $count / $core_chains - 1}]
  lappend chains [lrange $core_order $from $to]
}
lappend chains [serpentine [dict get $domain ring_clk] $band]

# no chain ends on a flop that captures from the other clock, such as a synchronizer first stage, because it
# may be metastable when the scan output is sampled
set chains [lmap chain $chains {
  set last [expr {[llength $chain] - 1}]
  for {set k $last} {$k > 0 && [lindex $chain $k] in $captures} {incr k -1} {}
  if {$k != $last} {
    set chain [linsert [lreplace $chain $k $k] end [lindex $chain $k]]
  }
  set chain
}]

# stitching
set scan_en_net [[$block findBTerm scan_en] getNet]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set index 0
foreach chain $chains {
  # each scan input reaches its chain through a buffer of its own
  set in_term [$block findBTerm "scan_in\[$index\]"]
  set port_net [$in_term getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in\[$index\]"]
    $in_term connect $port_net
  }
  set in_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$index"]
  [$in_buffer findITerm A] connect $port_net
  set net [odb::dbNet_create $block "scan_in_${index}_buffered"]
  [$in_buffer findITerm Y] connect $net
  lassign [centre [lindex $chain 0]] x y
  $in_buffer setLocation $x $y
  $in_buffer setPlacementStatus PLACED
  foreach inst $chain {
    [$inst findITerm SI] connect $net
    [$inst findITerm SE] connect $scan_en_net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $net
    }
  }

  # the RTL ties each scan output low, and a buffer from the last flop takes the tie's place
  set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set tie [driver_of $out_net]
  if {$tie ne "NULL"} {
    odb::dbInst_destroy [$tie getInst]
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out_net
  lassign [centre [lindex $chain end]] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "scan chain $index: [llength $chain] flops"
  incr index
}

# scan enable tree
# The scan enable loads, clock gates included, are split in halves by place until each group has at most
# fanout loads, and a buffer at each group's centre drives it. The buffers are grouped the same way up to the port.
proc split_by_place {loads fanout} {
  if {[llength $loads] <= $fanout} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  concat [split_by_place [lrange $sorted 0 $half-1] $fanout] [split_by_place [lrange $sorted $half end] $fanout]
}

set tree_master [$db findMaster BUFx4_ASAP7_75t_L]
set fanout 32
set loads {}
foreach iterm [$scan_en_net getITerms] {
  lassign [centre [$iterm getInst]] x y
  lappend loads [list $iterm $x $y]
}
set level 0
while {[llength $loads] > $fanout} {
  set next {}
  set group_index 0
  foreach group [split_by_place $loads $fanout] {
    set net [odb::dbNet_create $block "scan_enable_${level}_$group_index"]
    set buffer [odb::dbInst_create $block $tree_master "scan_enable_buffer_${level}_$group_index"]
    [$buffer findITerm Y] connect $net
    set sum_x 0
    set sum_y 0
    foreach load $group {
      lassign $load iterm x y
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend next [list [$buffer findITerm A] $x $y]
    incr group_index
  }
  set loads $next
  incr level
}
foreach load $loads {
  [lindex $load 0] connect $scan_en_net
}
global_connect
