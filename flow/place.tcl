source $::env(FLOW_DIR)/kit.tcl

read_db $::env(STAGE_IN)
source $::env(PNR_SETTINGS)
read_sdc $::env(SDC_FUNC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# port registers
# The fetch and descriptor registers are fenced against the west edge at mid-height, because the fetch port leaves
# little time between pin and flop, and the result registers against the east edge in the band between the tiers.
source $::env(FLOW_DIR)/ports.tcl

# Each fence spans its ports' pins with a margin and reaches in from the core edge, and only its registers may
# stand inside.
proc fence {name patterns edge} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set insts [port_registers $patterns]
  set low {}
  set high {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        lappend low [$box yMin]
        lappend high [$box yMax]
        foreach iterm [[$bterm getNet] getITerms] {
          if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            lappend insts [$iterm getInst]
          }
        }
      }
    }
  }
  set margin [ord::microns_to_dbu $::env(PORT_FENCE_MARGIN)]
  set width [ord::microns_to_dbu $::env(PORT_FENCE_WIDTH)]
  set y_min [expr {[tcl::mathfunc::min {*}$low] - $margin}]
  set y_max [expr {[tcl::mathfunc::max {*}$high] + $margin}]
  if {$edge eq "west"} {
    set x_min [$core xMin]
    set x_max [expr {[$core xMin] + $width}]
  } else {
    set x_min [expr {[$core xMax] - $width}]
    set x_max [$core xMax]
  }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $x_min $y_min $x_max $y_max
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts "fence $name: [llength $insts] registers and port buffers in [ord::dbu_to_microns [expr {$x_max - $x_min}]] x [ord::dbu_to_microns [expr {$y_max - $y_min}]] um"
}

# port buffers
# Sign-off wants a buffer between every switching port and the logic. Those of the fenced ports join the fence.
buffer_ports -buffer_cell BUFx4_ASAP7_75t_L

fence west_ports {desc_* fetch_*} west
fence east_ports {res_*} east

# port registers at their pins
set pinned [concat [place_at_pins {desc_* fetch_*} west 3 1.62] [place_at_pins {res_*} east 3 1.62]]

# SRAM clock gates at their macros' clock pins
# The gate that stops a macro's clock stands just outside the macro's halo, level with its clock pin, where the
# clock tree script hangs it on the register tree.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  set macro_pin [$inst findITerm clk]
  set gate [macro_clock_gate $inst]
  lassign [$macro_pin getAvgXY] -> pin_x pin_y
  set box [$inst getBBox]
  set master [$gate getMaster]
  set gap [ord::microns_to_dbu [expr {$::env(MACRO_HALO) + 1.0}]]
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    set x [expr {$pin_x - $gap - [$master getWidth]}]
  } else {
    set x [expr {$pin_x + $gap}]
  }
  $gate setLocation $x [expr {$pin_y - [$master getHeight] / 2}]
  $gate setPlacementStatus FIRM
  lappend pinned $gate
  puts "[$gate getName] at the clock pin of [$inst getName]"
}

# control units in the west column
# The column is split at the fetch and descriptor fence. The descriptor side above it takes the units that the
# descriptors pass through, and the fetch side below it the fetch unit, the context table and the ring node. Their
# cells are found from their registers' names and held in regions that other cells may share.
source $::env(FLOW_DIR)/units.tcl
set macro_boxes [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]}}]
set column_east [expr {[tcl::mathfunc::min {*}[lmap box $macro_boxes {$box xMin}]] - [ord::microns_to_dbu $::env(MACRO_HALO)]}]
set fence_box [lindex [[$block findRegion west_ports] getBoundaries] 0]
foreach {part units} $::env(COLUMN_UNITS) {
  if {$part eq "north"} {
    set box [list [$core xMin] [$fence_box yMax] $column_east [$core yMax]]
  } else {
    set box [list [$core xMin] [$core yMin] $column_east [$fence_box yMin]]
  }
  set region [odb::dbRegion_create $block column_$part]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region column_$part]
  set count 0
  dict for {unit insts} [unit_cells [split $units ,]] {
    foreach inst $insts {
      if {[$inst getGroup] ne "NULL"} {
        continue
      }
      $group addInst $inst
      incr count
    }
  }
  puts "region column_$part: $count cells of $units"
}

# first placement
global_placement -timing_driven -density $::env(PLACE_DENSITY)

source $::env(FLOW_DIR)/scan_stitch.tcl

# placement with the chains
global_placement -incremental -timing_driven -density $::env(PLACE_DENSITY)

# spare cells and revision ties, fixed where the logic stands
source $::env(FLOW_DIR)/spares.tcl

# released for legalization and repair
foreach inst $pinned {
  $inst setPlacementStatus PLACED
}
estimate_parasitics -placement
repair_design
detailed_placement

# setup repair ahead of the clock tree
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

# checks
# every endpoint and port must be constrained, every register clocked and no loop left
set gaps $::env(STAGE_DIR)/3_place_constraint_gaps.rpt
check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -generated_clocks -loops > $gaps
# Spare registers keep their clock pins tied low until a metal fix uses them, so they are set aside here and
# checked on their own in the floorplan check.
set file [open $gaps]
set report [split [string trimright [read $file]] \n]
close $file
set kept {}
set section {}
set spare_pins 0
set set_aside 0
foreach line [concat $report {{}}] {
  if {![string match { *} $line]} {
    if {[llength $section] > 1 || ([llength $section] == 1 && !$set_aside)} {
      lappend kept {*}$section
    }
    set section [expr {$line eq "" ? {} : [list $line]}]
    set set_aside 0
  } elseif {[regexp {^\s+spare_c\d+_dff\d+/CLK$} $line]} {
    incr spare_pins
    set set_aside 1
  } else {
    lappend section $line
  }
}
puts "constraint gaps: $spare_pins spare register clock pins set aside"
if {[llength $kept]} {
  set file [open $gaps w]
  puts $file [join $kept \n]
  close $file
  error "constraint gaps, listed in $gaps"
}
check_power_grid -net VDD
check_power_grid -net VSS
estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -max_fanout
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 3
report_worst_slack -max
report_tns
report_design_area

check_spares place
write_db $::env(STAGE_DIR)/3_place.odb
write_def $::env(STAGE_DIR)/3_place.def
write_verilog $::env(STAGE_DIR)/3_place.v
