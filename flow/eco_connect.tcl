source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/eco_wires.tcl

read_db $::env(STAGE_IN)
set block [ord::get_db_block]

proc database_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc cell_state {} {
  set state {}
  foreach inst [$::block getInsts] {
    lappend state [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $state
}

set failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

# spare map
set moves {}
set used {}
set file [open $::env(SPARE_MAP)]
while {[gets $file line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  switch -- [lindex $line 0] {
    use {
      lappend used [lindex $line 1]
    }
    pin {
      if {[llength $line] != 5} {
        fail "map line is no pin INSTANCE PIN BEFORE AFTER: $line"
        continue
      }
      lappend moves [lrange $line 1 end]
    }
    default {
      fail "map line not understood: $line"
    }
  }
}
close $file
if {![llength $moves]} {
  fail "the spare map moves no pin"
}

# every pin must be on the net that the map expects before it moves
set before_state [cell_state]
set iterms {}
foreach move $moves {
  lassign $move inst_name pin before after
  set inst [$block findInst [database_name $inst_name]]
  if {$inst eq "NULL"} {
    fail "$inst_name is not in the layout"
    continue
  }
  if {[string match spare_* $inst_name] && [lsearch -exact $used $inst_name] < 0} {
    fail "$inst_name is wired by the map but not listed as used"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "$inst_name has no pin $pin"
    continue
  }
  set net [$iterm getNet]
  set current [expr {$net eq "NULL" ? "-" : [$net getName]}]
  if {$current ne [database_name $before]} {
    fail "$inst_name/$pin is on $current, not on $before"
  }
  lappend iterms [list $iterm [database_name $before] [database_name $after]]
}
if {$failures} {
  exit 1
}

# Spares, revision ties and tie nets are dont_touch, which holds them through the edit too, so the flag comes off
# while their pins move and goes back on after.
set held {}
foreach entry $iterms {
  lassign $entry iterm before after
  foreach object [list [$iterm getInst] [$iterm getNet] [$block findNet $after]] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
}

# All pins leave their nets before any joins one, so that two ties can swap nets.
set changed {}
set left {}
foreach entry $iterms {
  lassign $entry iterm before after
  if {$before ne "-"} {
    $iterm disconnect
    dict set changed $before 1
    dict set left $before 1
  }
}
set joined {}
foreach entry $iterms {
  lassign $entry iterm before after
  if {$after eq "-"} {
    continue
  }
  set net [$block findNet $after]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $after]
    $net setSigType SIGNAL
  }
  $iterm connect $net
  dict set changed $after 1
  dict lappend joined $after [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
}
foreach object $held {
  $object setDoNotTouch 1
}

# A branch net keeps its wire, and only the branch to its new pins is routed. It must be a routed net that gains
# pins and loses none. Every other changed net loses its wire, whose layers are reported first.
set extended {}
foreach name $::env(ECO_BRANCH_NETS) {
  set name [database_name $name]
  set net [$block findNet $name]
  if {$net eq "NULL" || ![dict exists $joined $name] || [dict exists $left $name] || [$net getWire] eq "NULL"} {
    fail "$name is no routed net that only gains pins, so it can't keep its wire"
    continue
  }
  dict set extended $name [dict get $joined $name]
}
set layers_before {}
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [dict exists $extended $name]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set itr [odb::new_dbWireShapeItr]
    set shape [odb::new_dbShape]
    $itr begin $wire
    while {[$itr next $shape]} {
      if {[$shape isVia]} {
        dict set layers_before [[shape_via $shape] getName] 1
      } else {
        dict set layers_before [[$shape getTechLayer] getName] 1
      }
    }
    odb::dbWire_destroy $wire
  }
}
puts "changed nets [dict size $changed]: [lsort [dict keys $changed]]"
puts "nets that keep their wire and gain a branch [dict size $extended]: [lsort [dict keys $extended]]"
puts "layers of their old wires: [lsort [dict keys $layers_before]]"

if {[cell_state] ne $before_state} {
  fail "a cell changed while the map was applied"
}
if {$failures} {
  exit 1
}

set out [open $::env(STAGE_DIR)/eco_changed_nets.txt w]
puts $out [join [lsort [dict keys $changed]] \n]
close $out
set out [open $::env(STAGE_DIR)/eco_extended_nets.txt w]
foreach name [lsort [dict keys $extended]] {
  puts $out [list $name {*}[dict get $extended $name]]
}
close $out
write_db $::env(STAGE_DIR)/5_1_connected.odb
write_def $::env(STAGE_DIR)/5_1_connected.def
write_verilog $::env(STAGE_DIR)/5_1_connected.v
