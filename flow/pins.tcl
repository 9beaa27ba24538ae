set die [[ord::get_db_block] getDieArea]

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set found [lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]]
    if {![llength $found]} {
      error "no port matches $pattern"
    }
    lappend names {*}$found
  }
  return $names
}

# Pins go one after another along an edge from start, a step apart, taking the layers in turn. Each lands on the
# nearest track of its layer, so twins placed from the same start and step share x.
proc place_row {names edge layers start step} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set along [ord::microns_to_dbu [expr {$start + $index * $step}]]
    if {$edge in {north south}} {
      set tracks [$grid getGridX]
    } else {
      set tracks [$grid getGridY]
    }
    set best [lindex $tracks 0]
    foreach track $tracks {
      if {abs($track - $along) < abs($best - $along)} {
        set best $track
      }
    }
    set position [ord::dbu_to_microns $best]
    switch $edge {
      north { set location [list $position [ord::dbu_to_microns [$die yMax]]] }
      south { set location [list $position [ord::dbu_to_microns [$die yMin]]] }
      west { set location [list [ord::dbu_to_microns [$die xMin]] $position] }
      east { set location [list [ord::dbu_to_microns [$die xMax]] $position] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

set core [[ord::get_db_block] getCoreArea]
set middle [ord::dbu_to_microns [expr {([$die yMin] + [$die yMax]) / 2}]]
set west_column_start [expr {[ord::dbu_to_microns [$core xMin]] + 2.0}]
set chain_step 0.576
set side_step 0.096

# chained ports
# each north pin and its south twin take the same x and layer, inside the west column
set north [port_names {timebase_in[*] ring_in_valid ring_in_data[*]}]
set south [port_names {timebase_out[*] ring_out_valid ring_out_data[*]}]
place_row $north north M5 $west_column_start $chain_step
place_row $south south M5 $west_column_start $chain_step

# west edge
# clk at the centre, the descriptor port above it and the fetch port below, both at mid-height
place_row clk west M4 $middle 0
set descriptor [port_names {desc_ready desc_valid desc_data[*]}]
place_row $descriptor west {M4 M6} [expr {$middle + 2 * $side_step}] $side_step
set fetch [port_names {fetch_req_valid fetch_req_addr[*] fetch_req_ready fetch_rsp_valid fetch_rsp_data[*]}]
place_row $fetch west {M6 M4} [expr {$middle - 2 * $side_step - ([llength $fetch] - 1) * $side_step}] $side_step
set fetch_bottom [expr {$middle - (2 + [llength $fetch]) * $side_step}]
place_row [port_names {ring_clk ring_rst_n}] west M4 [expr {$fetch_bottom - 4.0}] 1.0
place_row [port_names rst_n] west M4 [expr {$middle + (4 + [llength $descriptor]) * $side_step}] 1.0

# east edge
# the result port is centred in the band between the tiers and the test ports sit below it, or both are centred
set result [port_names {res_valid res_first res_last res_control res_carrier[*] res_deadline[*] res_exponent[*] res_data[*]}]
set test [port_names {scan_en test_mode scan_in[*] scan_out[*]}]
set test_gap 2.0
if {$::env(EAST_PINS_CENTRE) eq "result"} {
  set result_start [expr {$middle - [llength $result] * $side_step / 2}]
} else {
  # a band too narrow for the test ports below the result port takes both, centred together
  set result_start [expr {$middle - (([llength $result] - 1) * $side_step - $test_gap - [llength $test] * $side_step) / 2}]
}
place_row $result east {M4 M6} $result_start $side_step
place_row $test east {M4 M6} [expr {$result_start - $test_gap - [llength $test] * $side_step}] $side_step
