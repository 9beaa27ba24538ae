set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef

# Where the kit has two dates of a library, the older is the one that synthesis and sign-off read. The SRAM has a
# typical view only, which serves every corner.
proc read_libraries {process args} {
  set lib_dir $::lib_dir
  set files {}
  foreach vt {LVT SLVT RVT} {
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    foreach group {AO INVBUF OA SIMPLE} {
      lappend files [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib.gz]] 0]
    }
  }
  lappend files $lib_dir/fakeram_256x128.lib
  foreach file $files {
    read_liberty {*}$args $file
  }
  return $files
}

# up to placement the slow corner alone, from the clock tree on the slow and the fast corner together
if {[info exists ::env(CORNERS)]} {
  define_corners {*}$::env(CORNERS)
  foreach corner $::env(CORNERS) {
    dict set corner_libraries $corner [read_libraries [dict get {slow SS fast FF} $corner] -corner $corner]
  }
} else {
  read_libraries SS
}

# flops without a scan twin, latches and the kit's weak cells
set_dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* *x1p*_ASAP7* *xp*_ASAP7*}

# the clock gate in front of an SRAM's clock pin
proc macro_clock_gate {macro} {
  foreach iterm [[[$macro findITerm clk] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^ICG} [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  error "the clock pin of [$macro getName] has no clock gate of its own"
}

# takes the wires off every signal net of the given cells, and returns how many
proc unroute_cells {insts} {
  set count 0
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr count
      }
    }
  }
  return $count
}

# hold repair
# The kit's delay cells give more hold delay for their area than buffers do, so hold repair alone may take them.
proc repair_hold {margin} {
  set delay_cells [get_lib_cells */HB*_ASAP7_75t_*]
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $margin
  set_dont_use $delay_cells
}

# spare cells and revision ties
# The place stage records every spare and revision tie, and each later stage stops if a repair, the clock tree,
# the router or fill removed, moved, resized or rewired one.
proc spare_entry {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend pins [[$iterm getMTerm] getName]=[$net getName]
    }
  }
  lassign [$inst getLocation] x y
  return [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus] [lsort $pins]]
}

proc check_spares {stage} {
  set block [ord::get_db_block]
  set file [open $::env(STAGE_DIR)/spares.txt]
  set recorded [split [string trim [read $file]] \n]
  close $file
  set counts {}
  set changed {}
  foreach entry $recorded {
    set inst [$block findInst [lindex $entry 0]]
    if {$inst eq "NULL"} {
      lappend changed "[lindex $entry 0] removed"
      continue
    }
    set now [spare_entry $inst]
    if {$now ne $entry} {
      lappend changed "[lindex $entry 0] was {$entry}, is {$now}"
    }
    dict incr counts [[$inst getMaster] getName]
  }
  set extra [llength [lmap inst [$block getInsts] {expr {[string match spare_* [$inst getName]] ? $inst : [continue]}}]]
  set spares [llength [lmap entry $recorded {expr {[string match spare_* [lindex $entry 0]] ? $entry : [continue]}}]]
  if {$extra != $spares} {
    lappend changed "[expr {$extra - $spares}] spare cells more than recorded"
  }
  puts "spares after $stage: [join [lmap {master count} $counts {expr {"$count $master"}}] {, }]"
  if {[llength $changed]} {
    error "spares changed in $stage: [join [lrange $changed 0 9] {; }]"
  }
}
