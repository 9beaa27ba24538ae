# Every functional flop becomes its scan twin with the same drive. DFFHQN and SDFH both give QN, so the data pins
# map one to one. The reset synchronizers' flops stay plain: they are found from the reset pins, through buffers
# and inverters, as the flop that each pin reaches and the flops that follow it one by one.
set db [ord::get_db]
set block [ord::get_db_block]

proc flops_behind {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      if {[string match DFF* $name] && [[$iterm getMTerm] getName] eq "D"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|INV|HB)} $name]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  return $found
}

set synchronizer {}
foreach port {rst_n ring_rst_n} {
  set stage [flops_behind [[$block findBTerm $port] getNet]]
  if {[llength $stage] != 1} {
    error "$port reaches [llength $stage] flops, expected the first stage of one synchronizer"
  }
  while {[llength $stage] == 1} {
    lappend synchronizer {*}$stage
    set stage [flops_behind [[[lindex $stage 0] findITerm QN] getNet]]
  }
}

# swapMaster refuses masters with more pins, so each flop is made anew under its own name
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL|R)$} [[$inst getMaster] getName] -> drive vt]} {
    continue
  }
  if {$inst in $synchronizer} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  incr swapped
}
global_connect
puts "scan swap: $swapped flops, [llength $synchronizer] reset synchronizer flops kept plain"
