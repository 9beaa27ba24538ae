# A port register is the flop that a port net reaches through buffers, inverters and the delay cells of hold repair.
proc port_registers {patterns} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![llength [lmap pattern $patterns {expr {[string match $pattern [$bterm getName]] ? 1 : [continue]}}]]} {
      continue
    }
    set net [$bterm getNet]
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set nets [list $net]
    set seen [list $net]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      foreach iterm [$net getITerms] {
        if {$input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
          if {[[$iterm getMTerm] getName] in {D QN} && $inst ni $found} {
            lappend found $inst
          }
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
          set next [[$inst findITerm [expr {$input ? "Y" : "A"}]] getNet]
          if {$next ne "NULL" && $next ni $seen} {
            lappend nets $next
            lappend seen $next
          }
        }
      }
    }
  }
  return $found
}

# Each register of a port goes to the free slot nearest its pin, in columns against the core edge of its pins, and
# is held there while global placement runs, because the placer keeps a fenced register anywhere inside its fence.
proc place_at_pins {patterns edge columns pitch} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set rows [lsort -integer -index 0 [lmap row [$block getRows] {
    list [lindex [$row getOrigin] 1] [$row getOrient] [[$row getSite] getWidth]
  }]]
  set height [[[lindex [$block getRows] 0] getSite] getHeight]
  set site [lindex $rows 0 2]
  set step [expr {[ord::microns_to_dbu $pitch] / $site * $site}]
  set reach [ord::microns_to_dbu $::env(PORT_REGISTER_REACH)]
  set taken {}
  set pins {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        lappend pins [list [expr {([$box yMin] + [$box yMax]) / 2}] $bterm]
        break
      }
    }
  }
  set placed {}
  foreach pin [lsort -integer -index 0 $pins] {
    lassign $pin y bterm
    foreach inst [port_registers [list [string map {[ \\[ ] \\]} [$bterm getName]]]] {
      if {$inst in $placed} {
        continue
      }
      set width [[$inst getMaster] getWidth]
      set best ""
      foreach row $rows {
        lassign $row row_y orient
        if {abs($row_y + $height / 2 - $y) > $reach} {
          continue
        }
        for {set column 0} {$column < $columns} {incr column} {
          if {$edge eq "west"} {
            set x [expr {[$core xMin] + 2 * $site + $column * $step}]
            set depth [expr {$x - [$core xMin]}]
          } else {
            set x [expr {[$core xMin] + ([$core xMax] - 2 * $site - $column * $step - $width - [$core xMin]) / $site * $site}]
            set depth [expr {[$core xMax] - $x - $width}]
          }
          set cost [expr {abs($row_y + $height / 2 - $y) + $depth}]
          if {![dict exists $taken $row_y,$column] && ($best eq "" || $cost < [lindex $best 0])} {
            set best [list $cost $x $row_y $orient $column]
          }
        }
      }
      if {$best eq ""} {
        error "no slot within $::env(PORT_REGISTER_REACH) um of [$bterm getName]"
      }
      lassign $best cost x row_y orient column
      dict set taken $row_y,$column 1
      $inst setOrient $orient
      $inst setLocation $x $row_y
      $inst setPlacementStatus FIRM
      lappend placed $inst
    }
  }
  puts "[llength $placed] $edge port registers placed at their pins"
  return $placed
}
