proc plain_name {name} {
  string map {\\ {}} $name
}

# The spare map of a metal fix, from SPARE_MAP: every instance that a use line takes, by plain name, with its group
# and function, and every pin line as instance, pin, net before and net after. An unset or empty SPARE_MAP gives an
# empty map, which takes no spare. A map that cannot be read raises an error.
proc read_spare_map {} {
  set map [dict create used {} pins {}]
  if {![info exists ::env(SPARE_MAP)] || $::env(SPARE_MAP) eq ""} {
    return $map
  }
  set path $::env(SPARE_MAP)
  if {[catch {open $path} file]} {
    error "the spare map $path cannot be read"
  }
  set number 0
  set moved {}
  while {[gets $file line] >= 0} {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[regexp {^use\s+(\S+)\s+(\S+)\s+"?([^"]+)"?$} $line -> inst group function]} {
      dict set map used $inst [list $group $function]
    } elseif {[regexp {^pin\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)$} $line -> inst pin before after]} {
      if {[dict exists $moved $inst/$pin]} {
        close $file
        error "the spare map moves $inst/$pin twice"
      }
      dict set moved $inst/$pin 1
      dict lappend map pins [list $inst $pin $before $after]
    } else {
      close $file
      error "line $number of the spare map $path is no use or pin line"
    }
  }
  close $file
  if {![dict size [dict get $map used]]} {
    error "the spare map $path takes no instance"
  }
  foreach entry [dict get $map pins] {
    lassign $entry inst pin
    if {[string match spare_* $inst] && ![dict exists $map used $inst]} {
      error "the spare map moves $inst/$pin, but no use line takes $inst"
    }
  }
  return $map
}

proc free_spare {map name} {
  expr {[string match spare_* $name] && ![dict exists $map used [plain_name $name]]}
}

proc used_spare {map name} {
  expr {[string match spare_* $name] && [dict exists $map used [plain_name $name]]}
}

# The map writes names plainly, and the database escapes their brackets.
proc find_mapped_inst {block name} {
  foreach candidate [list [string map {[ \\[ ] \\]} $name] $name] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  return NULL
}
