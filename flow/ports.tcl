# A port register is the flop that a port net reaches through buffers and inverters.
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
        } elseif {[regexp {^(BUF|INV)} $master]} {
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
