# settings
set missing [lmap name {SPARE_CELLS SPARE_REACH SPARE_CLUSTERS} {expr {[info exists ::env($name)] ? [continue] : $name}}]
check {![llength $missing]} "spare settings [join $missing {, }] are not set"
if {[llength $missing]} {
  return
}
set mix [dict create]
foreach entry $::env(SPARE_CELLS) {
  lassign [split $entry :] kind master count
  if {![regexp {^[a-z]+$} $kind] || ![string is integer -strict $count] || $count < 1 || [[ord::get_db] findMaster $master] eq "NULL"} {
    check 0 "SPARE_CELLS entry $entry is no kind:master:count of a kit cell"
    continue
  }
  dict set mix $kind [list $master $count]
}
check {[dict size $mix] > 0} "SPARE_CELLS names no cells"

# clusters
# The cluster of a spare is read from its name, and a name that does not follow the pattern of SPARE_CELLS leaves
# the spare in no cluster.
set clusters [dict create]
set spares {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  lappend spares $inst
  if {[regexp {^spare_(c\d+)_([a-z]+)(\d+)$} $name -> tag kind index] && [dict exists $mix $kind] &&
      $index < [lindex [dict get $mix $kind] 1]} {
    dict lappend clusters $tag $inst
  } else {
    check 0 "$name is in no spare cluster"
  }
}
set complete 0
set by_kind [dict create]
dict for {tag insts} $clusters {
  set lacking {}
  set wrong 0
  dict for {kind entry} $mix {
    lassign $entry master count
    for {set index 0} {$index < $count} {incr index} {
      set inst [$block findInst spare_${tag}_$kind$index]
      if {$inst eq "NULL"} {
        lappend lacking spare_${tag}_$kind$index
        continue
      }
      set actual [[$inst getMaster] getName]
      if {$actual ne $master} {
        check 0 "[$inst getName] is $actual, not $master"
        incr wrong
        continue
      }
      dict incr by_kind $kind
    }
  }
  check {![llength $lacking]} "cluster $tag lacks [join $lacking {, }]"
  if {![llength $lacking] && !$wrong} {
    incr complete
  }
}
check {$complete >= $::env(SPARE_CLUSTERS)} "$complete complete spare clusters, fewer than SPARE_CLUSTERS $::env(SPARE_CLUSTERS)"
puts "spare clusters: $complete complete of [dict size $clusters], at least $::env(SPARE_CLUSTERS),\
  [join [lmap kind [dict keys $mix] {expr {"$kind [expr {[dict exists $by_kind $kind] ? [dict get $by_kind $kind] : 0}]"}}] {, }]"

# spares of the map
set mapped [dict get $spare_map used]
set used_kinds [dict create]
set free_kinds [dict create]
dict for {tag insts} $clusters {
  foreach inst $insts {
    regexp {^spare_c\d+_([a-z]+)\d+$} [$inst getName] -> kind
    if {[used_spare $spare_map [$inst getName]]} {
      dict lappend used_kinds $kind $tag
    } else {
      dict set free_kinds $tag $kind 1
    }
  }
}
foreach name [dict keys $mapped] {
  if {[find_mapped_inst $block $name] eq "NULL"} {
    check 0 "the spare map takes $name, which is not in the layout"
  } elseif {[string match spare_* $name] && !([regexp {^spare_(c\d+)_} $name -> tag] && [dict exists $clusters $tag])} {
    check 0 "the spare map takes $name, which is in no spare cluster"
  }
}
if {[dict size $mapped]} {
  set groups [lsort -unique [lmap {name entry} $mapped {lindex $entry 0}]]
  set taken [llength [lmap name [dict keys $mapped] {expr {[string match spare_* $name] ? $name : [continue]}}]]
  puts "spare map: $taken spares and [expr {[dict size $mapped] - $taken}] other cells taken in the groups [join $groups {, }],\
    [llength [dict get $spare_map pins]] pins moved"
}

# pins of the map
# Every pin that the map moves must be on its net after, and a net that a taken spare drives holds exactly the pins
# that the map puts on it.
set map_nets [dict create]
foreach entry [dict get $spare_map pins] {
  lassign $entry name pin before after
  if {$after ne "-"} {
    dict lappend map_nets $after "$name/$pin"
  }
}
set placed_pins 0
foreach entry [dict get $spare_map pins] {
  lassign $entry name pin before after
  set inst [find_mapped_inst $block $name]
  if {$inst eq "NULL"} {
    check 0 "the spare map moves $name/$pin, and $name is not in the layout"
    continue
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    check 0 "the spare map moves $name/$pin, and [[$inst getMaster] getName] has no pin $pin"
    continue
  }
  set net [$iterm getNet]
  set actual [expr {$net eq "NULL" ? "-" : [plain_name [$net getName]]}]
  check {$actual eq $after} "$name/$pin is on net $actual, the spare map gives $after"
  incr placed_pins [expr {$actual eq $after}]
  if {$net eq "NULL" || ![$iterm isOutputSignal] || ![used_spare $spare_map [$inst getName]]} {
    continue
  }
  set expected [lsort [dict get $map_nets $after]]
  set found [lsort [lmap other [$net getITerms] {expr {"[plain_name [[$other getInst] getName]]/[[$other getMTerm] getName]"}}]]
  foreach extra [lmap other $found {expr {$other in $expected ? [continue] : $other}}] {
    check 0 "net $after of $name/$pin reaches $extra, which the spare map does not put on it"
  }
  foreach bterm [$net getBTerms] {
    check 0 "net $after of $name/$pin reaches the port [$bterm getName]"
  }
}
if {[dict size $mapped]} {
  puts "spare map pins: $placed_pins of [llength [dict get $spare_map pins]] found on the nets that the map gives"
}

# reach
# Every functional register must have a cluster within SPARE_REACH of it, centre to the centre of the bounding box
# of the cluster's free spares, along x and y. The worst distance is reported for each region of the floorplan. The
# registers that the map takes count as functional, and a cluster whose spares are all taken gives no reach.
set centres [dict create]
dict for {tag insts} $clusters {
  set insts [lmap inst $insts {expr {[free_spare $spare_map [$inst getName]] ? $inst : [continue]}}]
  if {![llength $insts]} {
    continue
  }
  set x0 [tcl::mathfunc::min {*}[lmap inst $insts {[$inst getBBox] xMin}]]
  set y0 [tcl::mathfunc::min {*}[lmap inst $insts {[$inst getBBox] yMin}]]
  set x1 [tcl::mathfunc::max {*}[lmap inst $insts {[$inst getBBox] xMax}]]
  set y1 [tcl::mathfunc::max {*}[lmap inst $insts {[$inst getBBox] yMax}]]
  dict set centres $tag [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}
set fences {}
foreach name {west_ports east_ports} {
  set region [$block findRegion $name]
  if {$region eq "NULL" || ![llength [$region getBoundaries]]} {
    check 0 "the port fence $name is not in the layout"
    continue
  }
  foreach box [$region getBoundaries] {
    lappend fences [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc fence_of {x0 y0 x1 y1} {
  foreach fence $::fences {
    lassign $fence name fx0 fy0 fx1 fy1
    if {$x1 > $fx0 && $x0 < $fx1 && $y1 > $fy0 && $y0 < $fy1} {
      return $name
    }
  }
  return ""
}
set spare_reach [ord::microns_to_dbu $::env(SPARE_REACH)]
set worst [dict create "west column" 0 "port fences" 0 "engine band" 0 "north tier" 0 "south tier" 0]
set worst_register ""
set worst_distance 0
set registers 0
set beyond {}
# For each kind that the map takes a member of, the reach is measured again over the clusters that keep a free
# member of that kind.
set kind_reach [dict create]
foreach kind [dict keys $used_kinds] {
  set keeping [lmap tag [dict keys $centres] {expr {[dict exists $free_kinds $tag $kind] ? $tag : [continue]}}]
  if {[llength $keeping]} {
    dict set kind_reach $kind [list $keeping 0 ""]
  }
}
if {![dict size $centres]} {
  check 0 "no spare clusters, so no register has spares within reach"
} else {
  foreach inst [$block getInsts] {
    if {![regexp {^(SDFH|DFFHQN)} [[$inst getMaster] getName]] || [free_spare $spare_map [$inst getName]]} {
      continue
    }
    incr registers
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest ""
    set distance 0
    set to_cluster [dict create]
    dict for {tag centre} $centres {
      lassign $centre cx cy
      set d [expr {abs($x - $cx) + abs($y - $cy)}]
      dict set to_cluster $tag $d
      if {$nearest eq "" || $d < $distance} {
        set nearest $tag
        set distance $d
      }
    }
    dict for {kind entry} $kind_reach {
      lassign $entry tags farthest far_register
      set d [tcl::mathfunc::min {*}[lmap tag $tags {dict get $to_cluster $tag}]]
      if {$d > $farthest} {
        dict set kind_reach $kind [list $tags $d [$inst getName]]
      }
    }
    if {[fence_of $x $y $x $y] ne ""} {
      set region "port fences"
    } elseif {$x < $column_east} {
      set region "west column"
    } elseif {$y >= $north_tier_low} {
      set region "north tier"
    } elseif {$y < $south_tier_high} {
      set region "south tier"
    } else {
      set region "engine band"
    }
    dict set worst $region [expr {max([dict get $worst $region], $distance)}]
    if {$distance > $worst_distance} {
      set worst_distance $distance
      set worst_register [$inst getName]
    }
    if {$distance > $spare_reach} {
      lappend beyond [list [$inst getName] $distance $nearest]
    }
  }
}
if {[dict size $centres]} {
  check {$registers > 0} "no functional registers found"
  # Only the farthest registers are named, because a missing cluster puts many of them out of reach.
  set named 10
  foreach entry [lrange [lsort -real -decreasing -index 1 $beyond] 0 [expr {$named - 1}]] {
    lassign $entry name distance tag
    check 0 [format "%s is %.1f um from the nearest spare cluster %s, over %s um" $name [um $distance] $tag $::env(SPARE_REACH)]
  }
  check {[llength $beyond] <= $named} "[expr {[llength $beyond] - $named}] more registers are over $::env(SPARE_REACH) um from the nearest spare cluster"
  puts [format "spare reach: %d registers, the farthest %.1f um from its cluster (%s), limit %s um" $registers \
    [um $worst_distance] $worst_register $::env(SPARE_REACH)]
  puts "spare reach by region: [join [lmap {region distance} $worst {format "%s %.1f" $region [um $distance]}] {, }] um"
  foreach kind [dict keys $mix] {
    if {![dict exists $used_kinds $kind]} {
      continue
    }
    set tags [dict get $used_kinds $kind]
    set members [lindex [dict get $mix $kind] 1]
    set line [format "spare reach of %s: %d of %d taken by the map (%s)" $kind [llength $tags] \
      [expr {$members * [dict size $clusters]}] [join [lsort -unique $tags] {, }]]
    if {[dict exists $kind_reach $kind]} {
      lassign [dict get $kind_reach $kind] keeping farthest far_register
      set distance [um $farthest]
      append line [format ", %d clusters keep one, the farthest register %.1f um from them (%s)" [llength $keeping] \
        $distance $far_register]
      if {$distance > $::env(SPARE_REACH)} {
        append line ", over the $::env(SPARE_REACH) um reach"
      }
    } else {
      append line ", no cluster keeps one"
    }
    puts $line
  }
}

# tie-off
# Every input of a spare but the ties sits on its cluster's low net, which only the cluster's TIELO drives and
# no pin outside the cluster shares. Every output but that TIELO's is open or on a net of its own. The pins that
# the map moves were checked against its nets above.
set map_pins [dict create]
foreach entry [dict get $spare_map pins] {
  dict set map_pins [lindex $entry 0]/[lindex $entry 1] 1
}
set tied 0
set open 0
set moved 0
dict for {tag insts} $clusters {
  set low_name spare_${tag}_low
  set low [$block findNet $low_name]
  if {$low eq "NULL"} {
    check 0 "cluster $tag has no net $low_name"
  } else {
    set drivers [lmap iterm [$low getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}]
    check {[llength $drivers] == 1 && [string match TIELO* [[[lindex $drivers 0] getMaster] getName]] &&
      [string match spare_${tag}_* [[lindex $drivers 0] getName]]} \
      "$low_name is driven by [llength $drivers] pins ([join [lmap inst $drivers {$inst getName}] {, }]), not by the cluster's TIELO"
    foreach iterm [$low getITerms] {
      set name [[$iterm getInst] getName]
      check {[string match spare_${tag}_* $name]} "$low_name reaches $name/[[$iterm getMTerm] getName] outside cluster $tag"
    }
    foreach bterm [$low getBTerms] {
      check 0 "$low_name reaches the port [$bterm getName]"
    }
  }
  foreach inst $insts {
    set name [$inst getName]
    set tie [regexp {^TIE(LO|HI)} [[$inst getMaster] getName]]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {[dict exists $map_pins $name/$pin]} {
        incr moved
        continue
      }
      if {[$iterm isInputSignal] && !$tie} {
        if {$net eq "NULL"} {
          check 0 "spare input $name/$pin is open"
        } else {
          check {[$net getName] eq $low_name} "spare input $name/$pin is on net [$net getName], not $low_name"
        }
        incr tied
      } elseif {[$iterm isOutputSignal] && !($tie && $net eq $low)} {
        if {$net ne "NULL"} {
          set others [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
          check {$others == 0} "spare output $name/$pin drives net [$net getName] with $others other pins"
        }
        incr open
      }
    }
  }
}
puts "spare tie-off: $tied inputs on their cluster's low net, $open outputs open[expr {$moved ? ", $moved pins moved by the map" : ""}]"

# placement
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set keepouts [lmap inst $macros {
  set box [$inst getBBox]
  list [$inst getName] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}]
foreach inst $spares {
  set name [$inst getName]
  set box [$inst getBBox]
  check {[$inst getPlacementStatus] in {FIRM LOCKED}} "spare $name is [$inst getPlacementStatus], not fixed"
  check {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]} \
    "spare $name lies outside the core"
  check {([$box xMin] - [$core xMin]) % $site_width == 0 && ([$box yMin] - [$core yMin]) % $row_height == 0} \
    "spare $name is off the site grid"
  foreach keepout $keepouts {
    lassign $keepout macro x0 y0 x1 y1
    check {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} \
      "spare $name lies within the halo of $macro"
  }
  set fence [fence_of [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  check {$fence eq ""} "spare $name lies in the port fence $fence"
}
dict for {tag insts} $clusters {
  set rows [lsort -integer -unique [lmap inst $insts {[$inst getBBox] yMin}]]
  check {[llength $rows] == 1 || ([llength $rows] == 2 && [lindex $rows 1] - [lindex $rows 0] == $row_height)} \
    "cluster $tag spans the rows at [join [lmap y $rows {um $y}] {, }] um"
}
puts "spare placement: [llength $spares] spares in [dict size $clusters] clusters"

# revision ties
# The byte is read back from the ties that drive a net with loads, and bit i must come from u_high where bit i
# of REVISION is 1, else from u_low.
set ring_node [file normalize [file join [file dirname [info script]] .. rtl tuloma_ring_node.sv]]
if {[info exists ::env(RING_NODE_RTL)]} {
  set ring_node [file normalize $::env(RING_NODE_RTL)]
}
set revision ""
if {[catch {open $ring_node} file]} {
  check 0 "$ring_node cannot be read"
} else {
  set text [read $file]
  close $file
  set formats {h {^[0-9a-fA-F]{1,2}$ %x} b {^[01]{1,8}$ %b} d {^[0-9]{1,3}$ %d}}
  if {[regexp {localparam\s+logic\s*\[7:0\]\s*REVISION\s*=\s*8'([hHbBdD])([0-9a-fA-F_]+)\s*;} $text -> base digits]} {
    lassign [dict get $formats [string tolower $base]] pattern format
    set digits [string map {_ {}} $digits]
    if {[regexp $pattern $digits] && [scan $digits $format] <= 255} {
      set revision [scan $digits $format]
    }
  }
  check {$revision ne ""} "REVISION is not parsed from $ring_node"
}
proc revision_tie {bit part} {
  foreach name [list "u_ring_node.u_revision.g_bit\\\[$bit\\\].$part" "u_ring_node.u_revision.g_bit\[$bit\].$part"] {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  return NULL
}
# pins other than the tie's own output on the net of that output
proc tie_loads {inst} {
  set iterm [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  if {$iterm eq "" || [$iterm getNet] eq "NULL"} {
    return 0
  }
  set net [$iterm getNet]
  expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}
}
# The map gives the byte after the fix. Where it moves the ties of a bit, the tie that takes the net of the tie
# that REVISION names drives the bit.
set target $revision
for {set bit 0} {$bit < 8 && $revision ne ""} {incr bit} {
  set moves [dict create]
  foreach part {u_high u_low} {
    foreach entry [dict get $spare_map pins] {
      if {[lindex $entry 0] eq "u_ring_node.u_revision.g_bit\[$bit\].$part"} {
        dict set moves $part [lrange $entry 2 3]
      }
    }
  }
  if {![dict size $moves]} {
    continue
  }
  set named [expr {($revision >> $bit) & 1 ? "u_high" : "u_low"}]
  set read_net [expr {[dict exists $moves $named] ? [lindex [dict get $moves $named] 0] : "-"}]
  set drivers [lmap part {u_high u_low} {
    expr {[dict exists $moves $part] && [lindex [dict get $moves $part] 1] eq $read_net ? $part : [continue]}
  }]
  if {[llength $drivers] != 1 || $read_net eq "-"} {
    check 0 "the spare map moves the ties of revision bit $bit, but puts neither on the net of its $named"
    continue
  }
  set target [expr {$drivers eq "u_high" ? $target | (1 << $bit) : $target & ~(1 << $bit)}]
}
set read_back 0
set readable 1
for {set bit 0} {$bit < 8} {incr bit} {
  set high [revision_tie $bit u_high]
  set low [revision_tie $bit u_low]
  if {$high eq "NULL" || $low eq "NULL"} {
    check 0 "revision bit $bit lacks [join [lmap {part inst} [list u_high $high u_low $low] {expr {$inst eq "NULL" ? $part : [continue]}}] { and }]"
    set readable 0
    continue
  }
  check {[[$high getMaster] getName] eq "TIEHIx1_ASAP7_75t_R"} "revision bit $bit u_high is [[$high getMaster] getName]"
  check {[[$low getMaster] getName] eq "TIELOx1_ASAP7_75t_R"} "revision bit $bit u_low is [[$low getMaster] getName]"
  set high_box [$high getBBox]
  set low_box [$low getBBox]
  if {[$high_box yMin] != [$low_box yMin]} {
    check 0 "revision bit $bit ties are in different rows"
  } else {
    check {[$high_box xMax] == [$low_box xMin] || [$low_box xMax] == [$high_box xMin]} "revision bit $bit ties do not abut"
  }
  foreach inst [list $high $low] {
    check {[$inst getPlacementStatus] in {FIRM LOCKED}} "[$inst getName] is [$inst getPlacementStatus], not fixed"
  }
  set high_loads [tie_loads $high]
  set low_loads [tie_loads $low]
  if {($high_loads > 0) == ($low_loads > 0)} {
    check 0 "revision bit $bit is driven by [expr {$high_loads ? "both ties" : "neither tie"}]"
    set readable 0
    continue
  }
  set value [expr {$high_loads > 0}]
  set read_back [expr {$read_back | ($value << $bit)}]
  if {$revision ne "" && ![dict size $mapped]} {
    check {$value == (($revision >> $bit) & 1)} "revision bit $bit is $value in the ties, REVISION gives [expr {($revision >> $bit) & 1}]"
  } elseif {$revision ne ""} {
    check {$value == (($target >> $bit) & 1)} "revision bit $bit is $value in the ties, the spare map gives [expr {($target >> $bit) & 1}]"
  }
}
puts [format "revision ties: %s, REVISION %s%s" [expr {$readable ? [format "8'h%02X" $read_back] : "unreadable"}] \
  [expr {$revision eq "" ? "unparsed" : [format "8'h%02X" $revision]}] \
  [expr {[dict size $mapped] && $revision ne "" ? [format ", the spare map gives 8'h%02X" $target] : ""}]]
