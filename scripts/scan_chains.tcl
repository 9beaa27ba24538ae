set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
# only connectivity is needed, so no Liberty is read
suppress_message ORD 2011
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)

set block [ord::get_db_block]
set chains [expr {$::env(CORE_CHAINS) + 1}]
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

# sinks behind a net through buffers and inverters, each with the inversions on its way
# Repair also rebuffers a chain net with a clock inverter (CKINVDC).
proc sinks {net} {
  set found {}
  set queue [list $net 0]
  while {[llength $queue]} {
    set queue [lassign $queue net inversions]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName] $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB|CKBUF)} $master]} {
        lappend queue [[$inst findITerm Y] getNet] $inversions
      } elseif {[regexp {^(INV|CKINV)} $master]} {
        lappend queue [[$inst findITerm Y] getNet] [expr {$inversions + 1}]
      } elseif {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst $inversions]
      }
    }
  }
  return $found
}

# Free spare flops are on no chain and no clock net by design, and scripts/check_spares.tcl checks them. The spare
# flops that SPARE_MAP takes are chain flops like any other.
source [file dirname [info script]]/spare_map.tcl
if {[catch {read_spare_map} spare_map]} {
  fail $spare_map
  set spare_map [dict create used {} pins {}]
}
set scan_flops 0
set spare_flops 0
set used_flops 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[free_spare $spare_map [$inst getName]]} {
    incr spare_flops
  } else {
    incr scan_flops
    incr used_flops [used_spare $spare_map [$inst getName]]
  }
}

# Each chain is written as its index, its flop count, and 1 when scan_out gives the inverse of the bit shifted in.
# Every flop inverts, because the chain runs from QN to SI, and so does every inverter on the way.
set out [open $::env(CHAIN_LIST) w]
set chained 0
for {set k 0} {$k < $chains} {incr k} {
  set port [$block findBTerm "scan_in\[$k\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "scan_in\[$k\] is missing or unconnected"
    continue
  }
  set net [$port getNet]
  set length 0
  set inversions 0
  set end ""
  while {$end eq ""} {
    set flops {}
    set ports {}
    foreach sink [sinks $net] {
      lassign $sink kind object hops
      if {$kind eq "port"} {
        lappend ports $object $hops
      } else {
        lappend flops $object $hops
      }
    }
    set free [lmap {inst hops} $flops {expr {[free_spare $spare_map [$inst getName]] ? [$inst getName] : [continue]}}]
    if {[llength $free]} {
      set end "reaches the free spare [join $free {, }] after $length flops"
    } elseif {[llength $flops] > 2} {
      set end "forks after $length flops"
    } elseif {[llength $flops] == 2} {
      lassign $flops inst hops
      incr length
      incr inversions [expr {$hops + 1}]
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL" || $length > $scan_flops} {
        set end "breaks at [$inst getName]"
      }
    } elseif {[lsearch -exact $ports "scan_out\[$k\]"] >= 0} {
      incr inversions [lindex $ports [expr {[lsearch -exact $ports "scan_out\[$k\]"] + 1}]]
      set end done
    } else {
      set end "ends after $length flops without reaching scan_out\[$k\]"
    }
  }
  if {$end ne "done"} {
    fail "chain $k $end"
    continue
  }
  puts $out "$k $length [expr {$inversions % 2}]"
  puts "chain $k: $length flops, [expr {$inversions % 2 ? "inverting" : "not inverting"}]"
  incr chained $length
}
close $out

if {$chained != $scan_flops} {
  fail "[expr {$scan_flops - $chained}] of $scan_flops scan flops are on no chain"
}
if {$failures} {
  exit 1
}
if {[dict size [dict get $spare_map used]]} {
  puts "traced $chained scan flops on $chains chains, $used_flops of them spare flops that the spare map uses,\
    $spare_flops free spare flops set aside"
} else {
  puts "traced $chained scan flops on $chains chains, $spare_flops spare flops set aside"
}
