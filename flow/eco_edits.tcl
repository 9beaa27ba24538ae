# Netlist edits of scripts/eco_cones.py, on the loaded block. A pin that moves to a new net leaves its old one,
# whose driver may then be dead. The caller defines eco_register.
set new_cells {}
set new_registers {}
set register_roots {}
set touched_nets {}
set released_nets {}
set removed_cells {}

proc eco_net {name} {
  odb::dbNet_create $::block $name
}

# New cells take the database's form of a synthesized name, with escaped brackets, so that the netlist and the
# parasitics written from the layout agree on it.
proc database_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc eco_cell {name master} {
  lappend ::new_cells [odb::dbInst_create $::block [$::db findMaster $master] $name]
}

proc eco_connect {inst_name pin net_name} {
  set inst [$::block findInst [database_name $inst_name]]
  set net [$::block findNet $net_name]
  if {$net eq "NULL"} {
    set net [$::block findNet [database_name $net_name]]
  }
  if {$inst eq "NULL" || $net eq "NULL"} {
    error "edit names a missing object: $inst_name $net_name"
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend ::touched_nets [$old getName]
    lappend ::released_nets [$old getName]
  }
  $iterm connect $net
  lappend ::touched_nets $net_name
}

proc eco_clock {inst_name root} {
  dict set ::register_roots [database_name $inst_name] [database_name $root]
}

# dead gates
# A net left without loads takes its driver out, and that driver's inputs are looked at in turn. Registers,
# macros, clock gates and ports are never taken out.
proc remove_dead_gates {} {
  set nets $::released_nets
  while {[llength $nets]} {
    set nets [lassign $nets name]
    set net [$::block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      continue
    }
    set driver NULL
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads || $driver eq "NULL"} {
      continue
    }
    if {[regexp {^(SDFH|DFF|ICG|fakeram|TAPCELL)} [[$driver getMaster] getName]]} {
      continue
    }
    foreach iterm [$driver getITerms] {
      set input [$iterm getNet]
      if {$input ne "NULL" && [$iterm isInputSignal]} {
        lappend nets [$input getName]
        lappend ::touched_nets [$input getName]
      }
    }
    lappend ::removed_cells [$driver getName]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
}
