source $::env(FLOW_DIR)/kit.tcl

read_verilog $::env(NETLIST_IN)
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FUNC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# outline
# the core is a whole number of sites and rows, and the die adds a margin of whole sites and rows
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set core_width [expr {round($::env(CORE_WIDTH) / $site_width) * $site_width}]
set core_height [expr {round($::env(CORE_HEIGHT) / $row_height) * $row_height}]
set margin_x [expr {round($::env(CORE_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {round($::env(CORE_MARGIN) / $row_height) * $row_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_lx [$core xMin]
set core_ly [$core yMin]
set core_ux [$core xMax]
set core_uy [$core yMax]
set site_dbu [$site getWidth]
set row_dbu [$site getHeight]

# SRAM tiers
# slot 0 (macros 0 to 3) sits in the north-east corner and slot 1 (macros 4 to 7) in the south-east corner. In each
# tier the even banks are mirrored so that every pair of banks faces a common channel with its pins.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    if {![regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
      error "macro [$inst getName] has no bank index"
    }
    lappend macros [list $index $inst]
  }
}
set macros [lsort -integer -index 0 $macros]
if {[llength $macros] != 8} {
  error "expected 8 SRAM macros, found [llength $macros]"
}

set master [[lindex $macros 0 1] getMaster]
set macro_width [$master getWidth]
set macro_height [$master getHeight]
set channel [ord::microns_to_dbu $::env(MACRO_CHANNEL)]
set tier_width [expr {4 * $macro_width + 2 * $channel}]
set tier_x [expr {$core_lx + (($core_ux - $tier_width - $core_lx) / $site_dbu) * $site_dbu}]
set offsets [list 0 [expr {$macro_width + $channel}] [expr {2 * $macro_width + $channel}] \
  [expr {3 * $macro_width + 2 * $channel}]]
set tier_y [list [expr {$core_ly + (($core_uy - $macro_height - $core_ly) / $row_dbu) * $row_dbu}] $core_ly]

# The macro pins are M4 stubs at the pin edge, and the router reaches only those on an M4 track. Each tier steps
# down by rows until its pins are on the tracks, which repeat every 8 rows.
set pin_box [[lindex [[$master findMTerm clk] getMPins] 0] getBBox]
set pin_offset [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
set tier_y [lmap y $tier_y {
  set start $y
  while {[lsearch -exact -integer -sorted $tracks [expr {$y + $pin_offset}]] < 0} {
    set y [expr {$y - $row_dbu}]
    if {$start - $y > 8 * $row_dbu} {
      error "no row within 8 of [ord::dbu_to_microns $start] um puts the macro pins on M4 tracks"
    }
  }
  set y
}]

foreach entry $macros {
  lassign $entry index inst
  set slot [expr {$index / 4}]
  set bank [expr {$index % 4}]
  set x [expr {$tier_x + [lindex $offsets $bank]}]
  set y [lindex $tier_y $slot]
  $inst setOrient [expr {$bank % 2 == 0 ? "MY" : "R0"}]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

# rows around the macros
# the halo keeps cells off the pin edges, and rows beside macros keep taps within reach
tapcell \
  -distance $::env(TAP_DISTANCE) \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $::env(MACRO_HALO) \
  -halo_width_y $::env(MACRO_HALO)

source $::env(FLOW_DIR)/pins.tcl
source $::env(FLOW_DIR)/pdn.tcl
source $::env(FLOW_DIR)/scan_swap.tcl

write_db $::env(STAGE_DIR)/2_floorplan.odb
write_def $::env(STAGE_DIR)/2_floorplan.def
write_verilog $::env(STAGE_DIR)/2_floorplan.v
