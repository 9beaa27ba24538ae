set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# free row segments and what blocks them
# Rows are cut around the macro halos. The port fences and every fixed cell (taps, SRAM clock gates, registers
# pinned at their ports) block the rows they cover.
set segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set blocked {}
proc block_box {x_min y_min x_max y_max} {
  for {set y [expr {$y_min - ($y_min - [$::core yMin]) % $::row_height}]} {$y < $y_max} {incr y $::row_height} {
    dict lappend ::blocked $y [list $x_min $x_max]
  }
}
foreach region [$block getRegions] {
  if {[$region getRegionType] eq "EXCLUSIVE"} {
    foreach box [$region getBoundaries] {
      block_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER} && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    block_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# true when two rows from y are free from x for the given width
proc free_at {x y width} {
  foreach row_y [list $y [expr {$y + $::row_height}]] {
    if {![dict exists $::segments $row_y]} {
      return 0
    }
    set inside 0
    foreach segment [dict get $::segments $row_y] {
      lassign $segment low high
      if {$x >= $low && $x + $width <= $high} {
        set inside 1
      }
    }
    if {!$inside} {
      return 0
    }
    if {[dict exists $::blocked $row_y]} {
      foreach span [dict get $::blocked $row_y] {
        lassign $span low high
        if {$x < $high && $x + $width > $low} {
          return 0
        }
      }
    }
  }
  return 1
}

# nearest free spot of two rows for the given width, searched outward from a point
# A register that global placement leaves over the seam of two abutting macros can lie more than 20 um from every
# row, so the search widens to the spare reach before it gives up.
proc find_spot {x y width} {
  foreach reach [list 20 $::env(SPARE_REACH)] {
    set spot [find_spot_within $x $y $width $reach]
    if {[llength $spot]} {
      return $spot
    }
  }
  error "no free spot of two rows within $::env(SPARE_REACH) um of [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
}

proc find_spot_within {x y width reach} {
  set rows [expr {[ord::microns_to_dbu $reach] / $::row_height}]
  set step [expr {10 * $::site_width}]
  set steps [expr {[ord::microns_to_dbu $reach] / $step}]
  set y0 [expr {$y - ($y - [$::core yMin]) % $::row_height}]
  set x0 [expr {$x - $width / 2}]
  set x0 [expr {$x0 - ($x0 - [$::core xMin]) % $::site_width}]
  set spots {}
  for {set row -$rows} {$row <= $rows} {incr row} {
    for {set column -$steps} {$column <= $steps} {incr column} {
      set dx [expr {$column * $step}]
      set dy [expr {$row * $::row_height}]
      lappend spots [list [expr {abs($dx) + abs($dy)}] [expr {$x0 + $dx}] [expr {$y0 + $dy}]]
    }
  }
  foreach spot [lsort -integer -index 0 $spots] {
    lassign $spot -> spot_x spot_y
    if {[free_at $spot_x $spot_y $width]} {
      return [list $spot_x $spot_y]
    }
  }
  return {}
}

# lays cells left to right in two rows of the given width from a spot, and fixes them
proc lay_out {insts x y width} {
  set row_y $y
  set cursor $x
  foreach inst $insts {
    set cell_width [[$inst getMaster] getWidth]
    if {$cursor + $cell_width > $x + $width} {
      if {$row_y != $y} {
        error "[$inst getName] does not fit in two rows of [ord::dbu_to_microns $width] um"
      }
      set row_y [expr {$y + $::row_height}]
      set cursor $x
    }
    $inst setOrient [lindex [dict get $::segments $row_y] 0 2]
    $inst setLocation $cursor $row_y
    $inst setPlacementStatus FIRM
    incr cursor $cell_width
  }
  block_box $x $y [expr {$x + $width}] [expr {$y + 2 * $::row_height}]
}

# the width of two rows that hold the cells in order, rounded up to whole sites
proc cluster_width {masters} {
  set total 0
  foreach master $masters {
    incr total [$master getWidth]
  }
  set widest [tcl::mathfunc::max {*}[lmap master $masters {$master getWidth}]]
  set width [expr {($total + 1) / 2 + $widest}]
  return [expr {(($width + $::site_width - 1) / $::site_width) * $::site_width}]
}

# revision ties
# The eight pairs stand in two rows of four next to the read logic that takes them.
set revision_ties {}
set load_x {}
set load_y {}
for {set bit 0} {$bit < 8} {incr bit} {
  foreach side {high low} {
    set inst [$block findInst "u_ring_node.u_revision.g_bit\[$bit\].u_$side"]
    if {$inst eq "NULL"} {
      error "revision tie u_$side of bit $bit is missing"
    }
    lappend revision_ties $inst
    set net [[lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        lappend load_x $x
        lappend load_y $y
      }
    }
  }
}
if {![llength $load_x]} {
  error "the revision ties drive no logic"
}
set width 0
foreach inst $revision_ties {
  incr width [[$inst getMaster] getWidth]
}
set width [expr {$width / 2}]
lassign [find_spot [expr {round([tcl::mathfunc::double [tcl::mathop::+ {*}$load_x]] / [llength $load_x])}] \
  [expr {round([tcl::mathfunc::double [tcl::mathop::+ {*}$load_y]] / [llength $load_y])}] $width] x y
lay_out $revision_ties $x $y $width
foreach inst $revision_ties {
  $inst setDoNotTouch 1
}
puts "revision ties at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] um"

# spare clusters
# A cluster stands at the centre of the logic of every tile of SPARE_GRID um that holds SPARE_TILE_CELLS cells or
# more, and a tile of more than SPARE_TILE_SPLIT cells takes two, one on each half of its logic. Then every register that
# no cluster reaches within SPARE_COVER um gets a cluster of its own, until none is left.
set mix {}
foreach entry $::env(SPARE_CELLS) {
  lassign [split $entry :] kind master count
  for {set index 0} {$index < $count} {incr index} {
    set lib_master [$db findMaster $master]
    if {$lib_master eq "NULL"} {
      error "spare master $master is not in the libraries"
    }
    lappend mix $kind$index $lib_master
  }
}
set spare_width [cluster_width [dict values $mix]]

set cells {}
set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst getPlacementStatus] ni {PLACED FIRM} || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lappend cells [list $x $y]
  if {[regexp {^(SDFH|DFFHQN)} [$master getName]]} {
    lappend registers [list [$inst getName] $x $y]
  }
}

set grid [ord::microns_to_dbu $::env(SPARE_GRID)]
set tiles {}
foreach cell $cells {
  lassign $cell x y
  dict lappend tiles [list [expr {($x - [$core xMin]) / $grid}] [expr {($y - [$core yMin]) / $grid}]] $cell
}
proc centre {points} {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    lassign $point x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $points]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
set sites {}
foreach tile [lsort -dictionary [dict keys $tiles]] {
  set points [dict get $tiles $tile]
  set count [llength $points]
  puts "tile $tile: $count cells"
  if {$count < $::env(SPARE_TILE_CELLS)} {
    continue
  }
  if {$count > $::env(SPARE_TILE_SPLIT)} {
    set points [lsort -integer -index 0 $points]
    set half [expr {$count / 2}]
    lappend sites [centre [lrange $points 0 [expr {$half - 1}]]] [centre [lrange $points $half end]]
  } else {
    lappend sites [centre $points]
  }
}

set clusters {}
proc add_cluster {x y} {
  set index [format %02d [llength $::clusters]]
  lassign [find_spot $x $y $::spare_width] spot_x spot_y
  set low [odb::dbNet_create $::block spare_c${index}_low]
  $low setSigType SIGNAL
  set insts {}
  foreach {name master} $::mix {
    set inst [odb::dbInst_create $::block $master spare_c${index}_$name]
    lappend insts $inst
  }
  set tie [$::block findInst spare_c${index}_tielow0]
  [$tie findITerm L] connect $low
  foreach inst $insts {
    if {[[$inst getMaster] getName] in {TIELOx1_ASAP7_75t_R TIEHIx1_ASAP7_75t_R}} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $low
      }
    }
  }
  lay_out $insts $spot_x $spot_y $::spare_width
  # a register marked dont_touch stops the clock tree builder, so only the gates and ties carry the mark
  foreach inst $insts {
    if {![regexp {^(SDFH|DFFHQN)} [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
  $low setDoNotTouch 1
  lappend ::clusters [list [expr {$spot_x + $::spare_width / 2}] [expr {$spot_y + $::row_height}]]
}
foreach site $sites {
  add_cluster {*}$site
}

# Paths at the port registers have the least slack, so each port fence gets two clusters against its inner edge,
# a quarter of its height from either end.
foreach region [$block getRegions] {
  if {[$region getRegionType] ne "EXCLUSIVE"} {
    continue
  }
  set box [lindex [$region getBoundaries] 0]
  set x [expr {[$box xMin] == [$core xMin] ? [$box xMax] + $spare_width / 2 : [$box xMin] - $spare_width / 2}]
  foreach quarter {1 3} {
    add_cluster $x [expr {[$box yMin] + $quarter * ([$box yMax] - [$box yMin]) / 4}]
  }
}
set placed [llength $clusters]

set cover [ord::microns_to_dbu $::env(SPARE_COVER)]
while 1 {
  set farthest {}
  set worst -1
  foreach register $registers {
    lassign $register name x y
    set nearest [tcl::mathfunc::min {*}[lmap cluster $clusters {
      lassign $cluster cluster_x cluster_y
      expr {abs($x - $cluster_x) + abs($y - $cluster_y)}
    }]]
    if {$nearest > $worst} {
      set worst $nearest
      set farthest $register
    }
  }
  if {$worst <= $cover} {
    break
  }
  if {[llength $clusters] >= 2 * $placed} {
    error "[lindex $farthest 0] stays [ord::dbu_to_microns $worst] um from the nearest of [llength $clusters] spare clusters"
  }
  add_cluster [lindex $farthest 1] [lindex $farthest 2]
}
global_connect
puts "spare clusters: [llength $clusters], [llength $sites] on tiles, [expr {$placed - [llength $sites]}] at the port fences, the farthest register [ord::dbu_to_microns $worst] um from one"

# the record that later stages hold the spares to
set record [open $::env(STAGE_DIR)/spares.txt w]
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] || [string match u_ring_node.u_revision.* [$inst getName]]} {
    puts $record [spare_entry $inst]
  }
}
close $record
