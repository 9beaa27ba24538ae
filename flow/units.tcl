# A cell belongs to a unit when every register that its output reaches, through logic, is of that unit. Registers
# keep their hierarchical names through synthesis, while the logic between them is flat, so the logic is found from
# the registers it feeds. Scan and clock pins are left out, since they carry no unit's data.
proc unit_of {name} {
  if {[regexp {^(u_[A-Za-z0-9_]+)[./]} [string map {\\ {}} $name] -> unit]} {
    return $unit
  }
  return ""
}

proc is_register {master} {
  regexp {^(SDFH|DFFHQN|ICG|DHL|DLL)} $master
}

proc unit_cells {units} {
  set block [ord::get_db_block]
  set owner [dict create]
  set queue {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![is_register [$master getName]]} {
      continue
    }
    set unit [unit_of [$inst getName]]
    if {$unit in $units} {
      dict set owner $inst $unit
      lappend queue [list $inst $unit]
    }
  }
  set shared {}
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry inst unit
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {SI SE CLK}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        set source [$driver getInst]
        set master [$source getMaster]
        if {[$master isBlock] || [is_register [$master getName]]} {
          continue
        }
        if {[dict exists $owner $source]} {
          if {[dict get $owner $source] ne $unit && ![dict exists $shared $source]} {
            dict set shared $source 1
          }
          continue
        }
        dict set owner $source $unit
        lappend queue [list $source $unit]
      }
    }
  }
  set found [dict create]
  foreach unit $units {
    dict set found $unit {}
  }
  dict for {inst unit} $owner {
    if {![dict exists $shared $inst]} {
      dict lappend found $unit $inst
    }
  }
  return $found
}
