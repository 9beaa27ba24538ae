set corner $::env(CORNER)
source [file dirname [info script]]/timing_common.tcl
require_inputs $::env(LAYOUT) $::env(SDC)

# kit views at the corner
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_kit_views $corner

# layout, constraints and parasitics
read_def $::env(LAYOUT)
read_sdc $::env(SDC)
source $platform/setRC.tcl
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
# A routed layout without a SPEF is extracted here, and the SPEF is read back because the extractor's own
# parasitics do not reach the timer.
if {[info exists ::env(SPEF)] && [file exists $::env(SPEF)]} {
  read_spef $::env(SPEF)
  set parasitics "read from $::env(SPEF)"
} elseif {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $::env(EXTRACTED_SPEF)
  read_spef $::env(EXTRACTED_SPEF)
  set parasitics "extracted from the routing"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
set_propagated_clock [all_clocks]
# Derates are taken off, so the figures are nominal arrivals.
unset_timing_derate

set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# the clock port behind a net, through buffers, inverters and clock gates, kept for each net
set roots {}
proc clock_root {net} {
  if {$net eq "NULL"} {
    return ""
  }
  if {[dict exists $::roots $net]} {
    return [dict get $::roots $net]
  }
  set root ""
  set bterms [$net getBTerms]
  if {[llength $bterms]} {
    set root [[lindex $bterms 0] getName]
  } else {
    set driver [driver_of $net]
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        set root [clock_root [[$inst findITerm CLK] getNet]]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        set root [clock_root [[$inst findITerm A] getNet]]
      }
    }
  }
  dict set ::roots $net $root
  return $root
}

# Port registers: the flops whose D an input port reaches, or whose QN reaches an output port, through buffers
# and inverters only. Clock, reset and test ports are left out, because a chain may end on any flop of the block.
set port_registers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND CLOCK} || [$bterm getNet] eq "NULL"} {
    continue
  }
  if {[regexp {^(clk|ring_clk|rst_n|ring_rst_n|scan_en|test_mode|scan_in.*|scan_out.*)$} [$bterm getName]]} {
    continue
  }
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  set nets [list [$bterm getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$input} {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|HB)} $master]} {
          lappend nets [[$inst findITerm Y] getNet]
        } elseif {[[$iterm getMTerm] getName] eq "D" && [regexp {^(SDFH|DFF)} $master]} {
          dict set port_registers [$inst getName] [$bterm getName]
        }
      }
    } else {
      set driver [driver_of $net]
      if {$driver eq "NULL"} {
        continue
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB)} $master]} {
        lappend nets [[$inst findITerm A] getNet]
      } elseif {[regexp {^(SDFH|DFF)} $master]} {
        dict set port_registers [$inst getName] [$bterm getName]
      }
    }
  }
}

set failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

# arrivals at register and macro clock pins, by clock
# Free spare registers are on no clock net by design, and scripts/check_spares.tcl checks them. The spare registers
# that SPARE_MAP takes are clock sinks like any other.
source [file dirname [info script]]/spare_map.tcl
if {[catch {read_spare_map} spare_map]} {
  fail $spare_map
  set spare_map [dict create used {} pins {}]
}
set arrivals {}
set unclocked 0
set spare_registers 0
set used_registers 0
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  if {[free_spare $spare_map [$inst getName]]} {
    incr spare_registers
    set clock [clock_root [$iterm getNet]]
    if {$clock ne ""} {
      fail "the free spare register [$inst getName] is clocked from $clock"
    }
    continue
  }
  incr used_registers [used_spare $spare_map [$inst getName]]
  set clock [clock_root [$iterm getNet]]
  set arrival [get_property $pin arrival_max_rise]
  if {$clock eq "" || ![string is double -strict $arrival] || abs($arrival) > 1e6} {
    incr unclocked
    if {[used_spare $spare_map [$inst getName]]} {
      fail "the spare register [$inst getName] that the spare map uses has no clock arrival"
    }
    continue
  }
  set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "register"}]
  dict lappend arrivals $clock [list [$inst getName] $kind $arrival]
}

# targets in ps, insertion at SS only
set insertion_limit 350
set skew_limit 80
set window_limit 40

if {[dict size [dict get $spare_map used]]} {
  puts "corner $corner, parasitics $parasitics, nominal delays, $used_registers spare registers that the spare map\
    uses among the sinks, $spare_registers free spare registers set aside"
} else {
  puts "corner $corner, parasitics $parasitics, nominal delays, $spare_registers spare registers set aside"
}
if {$unclocked} {
  fail "$unclocked register clock pins have no clock arrival"
}
if {![dict size $arrivals]} {
  fail "no register clock pins found"
}
dict for {clock entries} $arrivals {
  set values [lmap entry $entries {lindex $entry 2}]
  set latest [tcl::mathfunc::max {*}$values]
  set earliest [tcl::mathfunc::min {*}$values]
  set skew [expr {$latest - $earliest}]

  set register_values [lmap entry $entries {expr {[lindex $entry 1] eq "register" ? [lindex $entry 2] : [continue]}}]
  if {![llength $register_values]} {
    fail "$clock reaches no registers"
    continue
  }
  set mean [expr {double([tcl::mathop::+ {*}$register_values]) / [llength $register_values]}]
  set worst_name ""
  set worst_offset 0.0
  set port_count 0
  foreach entry $entries {
    lassign $entry name kind arrival
    if {[dict exists $port_registers $name]} {
      incr port_count
      if {abs($arrival - $mean) >= abs($worst_offset)} {
        set worst_offset [expr {$arrival - $mean}]
        set worst_name $name
      }
    }
  }

  puts [format "%-8s %5d pins (%d macro), insertion %.1f ps, earliest %.1f ps, skew %.1f ps, mean %.1f ps" $clock \
    [llength $values] [expr {[llength $values] - [llength $register_values]}] $latest $earliest $skew $mean]
  foreach entry $entries {
    lassign $entry name kind arrival
    if {$kind ne "register"} {
      puts [format "%-8s macro pin %s at %.1f ps, %.1f ps before the mean" $clock $name $arrival [expr {$mean - $arrival}]]
    }
  }
  set worst_port [expr {$worst_name eq "" ? "" : [dict get $port_registers $worst_name]}]
  puts [format "%-8s %5d port registers, worst %+.1f ps from the mean (%s at %s)" $clock $port_count $worst_offset \
    $worst_name $worst_port]

  if {$corner eq "SS" && $latest > $insertion_limit} {
    fail [format "%s insertion delay %.1f ps is over %s ps" $clock $latest $insertion_limit]
  }
  if {$skew > $skew_limit} {
    fail [format "%s skew %.1f ps is over %s ps" $clock $skew $skew_limit]
  }
  if {$port_count == 0} {
    fail "$clock has no port registers"
  } elseif {abs($worst_offset) > $window_limit} {
    fail [format "%s port register %s is %+.1f ps from the mean, over %s ps" $clock $worst_name $worst_offset $window_limit]
  }
}

if {$failures} {
  puts "FAIL clock tree at $corner: $failures targets missed"
  exit 1
}
puts "PASS clock tree at $corner"
