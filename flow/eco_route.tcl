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

proc unrouted {names} {
  set found {}
  foreach name $names {
    set net [$::block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      lappend found $name
    }
  }
  if {[llength $found]} {
    puts "FAIL changed nets left without wires: $found"
    exit 1
  }
}

# branches
# Each new pin of a branch net goes to a scratch net together with the old pin nearest them, which is routed in a
# second pass, and the splice joins the two wires again.
set first $changed
set branches {}
set out [open $::env(STAGE_DIR)/eco_branches.txt w]
set file [open $::env(STAGE_DIR)/eco_extended_nets.txt]
while {[gets $file line] >= 0} {
  set pins [lassign $line name]
  set net [$block findNet $name]
  set branch [odb::dbNet_create $block eco_branch_[expr {[llength $branches] + 1}]]
  $branch setSigType [$net getSigType]
  set new_iterms [lmap pin $pins {[$block findInst [lindex $pin 0]] findITerm [lindex $pin 1]}]
  set anchor NULL
  foreach iterm [$net getITerms] {
    if {[lsearch -exact $new_iterms $iterm] >= 0} {
      continue
    }
    lassign [$iterm getAvgXY] ok x y
    foreach new_iterm $new_iterms {
      lassign [$new_iterm getAvgXY] ok new_x new_y
      set distance [expr {abs($x - $new_x) + abs($y - $new_y)}]
      if {$anchor eq "NULL" || $distance < $nearest} {
        set anchor $iterm
        set nearest $distance
      }
    }
  }
  if {$anchor eq "NULL"} {
    puts "FAIL $name has no old pin for its branch"
    exit 1
  }
  foreach iterm [list $anchor {*}$new_iterms] {
    $iterm disconnect
    $iterm connect $branch
  }
  # The old wire is held as the branch's own, so that the router may come up to it and to the old pin's other
  # access points, which a wire of another net would bar.
  hold_net $net $branch
  puts "branch of $name from [[$anchor getInst] getName]/[[$anchor getMTerm] getName], [llength $new_iterms] new pins"
  puts $out "$name [$branch getName]"
  dict unset first $name
  lappend branches $branch
}
close $file
close $out

# held nets
set held 0
set boxes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $first [$net getName]] || [$net getWire] eq "NULL"} {
    continue
  }
  incr boxes [hold_net $net]
  incr held
}
puts "held nets $held as special wiring, $boxes shapes"

# first pass: every changed net but the branches
foreach branch $branches {
  $branch setSpecial
}
set_routing_layers -signal $::env(ECO_MIN_LAYER)-$::env(ECO_MAX_LAYER)
global_route -verbose
detailed_route -droute_end_iter 64 -output_drc $::env(STAGE_DIR)/5_2_eco_route_first.rpt -verbose 1
unrouted [dict keys $first]
write_def $::env(STAGE_DIR)/5_2_eco_routed.def

# second pass: the branches alone, over every wire of the first pass
if {[llength $branches]} {
  foreach name [dict keys $first] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      hold_net $net
    }
  }
  foreach branch $branches {
    $branch clearSpecial
  }
  foreach blockage $::env(ECO_BRANCH_BLOCKAGES) {
    lassign $blockage layer x0 y0 x1 y1
    odb::dbObstruction_create $block [[$block getTech] findLayer $layer] \
      [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
  }
  set_routing_layers -signal $::env(ECO_MIN_LAYER)-$::env(ECO_BRANCH_MAX_LAYER)
  global_route -verbose
  detailed_route -droute_end_iter 64 -output_drc $::env(STAGE_DIR)/5_2_eco_route_branches.rpt -verbose 1
  unrouted [lmap branch $branches {$branch getName}]
}
write_def $::env(STAGE_DIR)/5_2_eco_branches.def
