set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(DEF)

set block [ord::get_db_block]
set failures 0
set checks 0

proc check {condition message} {
  incr ::checks
  if {![uplevel 1 [list expr $condition]]} {
    incr ::failures
    puts "FAIL $message"
  }
}

proc um {dbu} {
  ord::dbu_to_microns $dbu
}

set die [$block getDieArea]
set core [$block getCoreArea]
set row_height 270
set site_width 54

# outline
set core_width [um [$core dx]]
set core_height [um [$core dy]]
check {abs($core_width - $::env(CORE_WIDTH)) <= 0.06 && abs($core_height - $::env(CORE_HEIGHT)) <= 0.27} \
  "core is $core_width x $core_height um, settings give $::env(CORE_WIDTH) x $::env(CORE_HEIGHT)"
set die_width [um [$die dx]]
set die_height [um [$die dy]]
check {abs($die_height / $die_width - $::env(DIE_ASPECT)) <= 0.01} "die height is [format %.3f [expr {$die_height / $die_width}]] times its width, settings give $::env(DIE_ASPECT)"
puts [format "outline: die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height $core_width $core_height]

# utilization
set cell_area 0
set macro_area 0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2)" $utilization $cell_area $macro_area]
check {abs($utilization - $::env(UTILIZATION_TARGET)) <= 1.0} [format "utilization %.1f%% is more than 1 point from %s%%" $utilization $::env(UTILIZATION_TARGET)]

# macros
set banks {}
foreach inst $macros {
  if {[regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
    dict set banks $index $inst
  }
}
check {[dict size $banks] == 8 && [llength $macros] == 8} "found [llength $macros] macros, [dict size $banks] of them banks"
set halo [ord::microns_to_dbu $::env(MACRO_HALO)]
set channel [ord::microns_to_dbu $::env(MACRO_CHANNEL)]
dict for {index inst} $banks {
  set box [$inst getBBox]
  set name "bank $index"
  set want [expr {$index % 2 == 0 ? "MY" : "R0"}]
  check {[$inst getOrient] eq $want} "$name is [$inst getOrient], expected $want"
  check {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} "$name is [$inst getPlacementStatus], not fixed"
  check {([$box yMin] - [$core yMin]) % $row_height == 0} "$name is off the row grid"
  check {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]} \
    "$name lies outside the core"
  if {$index < 4} {
    check {[$core yMax] - [$box yMax] < $row_height} "$name is not flush with the north core edge"
  } else {
    check {[$box yMin] == [$core yMin]} "$name is not flush with the south core edge"
  }
  if {$index % 4 == 3} {
    check {[$core xMax] - [$box xMax] < $site_width} "$name is not flush with the east core edge"
  }
  if {$index % 2 == 1} {
    set pair [[dict get $banks [expr {$index - 1}]] getBBox]
    check {abs([$box xMin] - [$pair xMax] - $channel) <= $site_width} "channel before $name is [um [expr {[$box xMin] - [$pair xMax]}]] um"
  }
  if {$index % 4 == 2} {
    set left [[dict get $banks [expr {$index - 1}]] getBBox]
    check {[$box xMin] == [$left xMax]} "$name does not abut bank [expr {$index - 1}]"
  }
  foreach other $macros {
    if {$other ne $inst} {
      set obox [$other getBBox]
      check {[$obox xMin] >= [$box xMax] || [$obox xMax] <= [$box xMin] || [$obox yMin] >= [$box yMax] || [$obox yMax] <= [$box yMin]} \
        "$name overlaps [$other getName]"
    }
  }
}

# SRAM clock gates
# Each macro's clock pin is driven by a clock gate of its own, with nothing else on the net, standing within
# SRAM_GATE_REACH of the pin, centre to centre along x and y.
set gate_reach [ord::microns_to_dbu $::env(SRAM_GATE_REACH)]
set farthest 0
dict for {index inst} $banks {
  set macro_pin [$inst findITerm clk]
  set net [$macro_pin getNet]
  set gates {}
  set loads 0
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        lappend gates [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
  }
  check {[llength $gates] == 1 && $loads == 1} "the clock pin of bank $index has [llength $gates] clock gates and $loads loads on its net"
  foreach gate $gates {
    lassign [$macro_pin getAvgXY] -> x y
    set box [$gate getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    set farthest [expr {max($farthest, $distance)}]
    check {$distance <= $gate_reach} "[$gate getName] is [um $distance] um from the clock pin of bank $index"
  }
}
puts [format "macro clock gates: the farthest %.1f um from its clock pin" [um $farthest]]

# keep-outs
set intruders 0
foreach inst $cells {
  set box [$inst getBBox]
  foreach macro $macros {
    set mbox [$macro getBBox]
    if {[$box xMax] > [$mbox xMin] - $halo && [$box xMin] < [$mbox xMax] + $halo &&
        [$box yMax] > [$mbox yMin] - $halo && [$box yMin] < [$mbox yMax] + $halo} {
      incr intruders
    }
  }
}
check {$intruders == 0} "$intruders cells inside a macro halo"
set taps [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] TAPCELL*]]
check {$taps > 0} "no tap cells"

# supplies
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      check 0 "[$inst getName]/[[$iterm getMTerm] getName] has no supply"
    }
  }
}

# pins
set tier_west [tcl::mathfunc::min {*}[lmap inst $macros {[$inst getBBox] xMin}]]
proc pin_shape {bterm} {
  set bpin [lindex [$bterm getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  list [[$box getTechLayer] getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $box
}
proc side {box} {
  set die [[ord::get_db_block] getDieArea]
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  return inside
}
set sides {
  west {clk ring_clk rst_n ring_rst_n desc_* fetch_*}
  east {res_* scan_* test_mode}
  north {timebase_in* ring_in_*}
  south {timebase_out* ring_out_*}
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![llength [$bterm getBPins]]} {
    check 0 "$name has no pin"
    continue
  }
  lassign [pin_shape $bterm] layer x y box
  set edge [side $box]
  set want ""
  dict for {wanted patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set want $wanted
      }
    }
  }
  check {$edge eq $want} "$name is on the $edge edge, expected $want"
  if {$edge in {north south}} {
    check {$layer eq "M5"} "$name is on $layer"
    check {$x < $tier_west} "$name lies outside the west column"
  }
  if {$edge eq "north"} {
    set twin [$block findBTerm [string map {_in _out} $name]]
    if {$twin eq "NULL"} {
      check 0 "$name has no south twin"
    } else {
      lassign [pin_shape $twin] twin_layer twin_x
      check {$twin_layer eq $layer && $twin_x == $x} "$name and its twin differ: $layer at [um $x], $twin_layer at [um $twin_x]"
    }
  }
}
set clock_port [$block findBTerm clk]
check {$clock_port ne "NULL" && [llength [$clock_port getBPins]]} "clk has no pin"
lassign [pin_shape $clock_port] layer x y
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
check {abs($y - $middle) <= [ord::microns_to_dbu 1.0]} "clk is [um [expr {$y - $middle}]] um from the centre of the west edge"

# port registers at their pins
# A port register is the flop that the port net reaches through buffers, inverters and delay cells, found as the
# flow finds it. Its distance is taken from the pin's centre to the flop's centre, along x and y.
source [file dirname [info script]]/../flow/ports.tcl
set reach [ord::microns_to_dbu $::env(PORT_REGISTER_REACH)]
foreach {port patterns} {"fetch and descriptor" {desc_* fetch_*} result {res_*}} {
  set farthest 0
  set registers 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![llength [lmap pattern $patterns {expr {[string match $pattern $name] ? 1 : [continue]}}]]} {
      continue
    }
    lassign [pin_shape $bterm] layer x y
    set flops [port_registers [list [string map {[ \\[ ] \\]} $name]]]
    check {[llength $flops] == 1} "$name reaches [llength $flops] registers"
    foreach inst $flops {
      set box [$inst getBBox]
      set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
      set farthest [expr {max($farthest, $distance)}]
      incr registers
      check {$distance <= $reach} "[$inst getName] is [um $distance] um from its pin $name"
    }
  }
  check {$registers > 0} "no $port port registers"
  puts [format "port registers: %d %s registers, the farthest %.1f um from its pin" $registers $port [um $farthest]]
}

# region densities
# The regions are those of the floorplan table, found from the macros and the fetch and descriptor pins. A cell
# counts where its centre lies, and a region's free area is its area less the macros and their halos.
set tier_east [$core xMax]
set north_tier_low [tcl::mathfunc::min {*}[lmap inst $macros {expr {[[$inst getBBox] yMin] > [$core yCenter] ? [[$inst getBBox] yMin] : [continue]}}]]
set south_tier_high [tcl::mathfunc::max {*}[lmap inst $macros {expr {[[$inst getBBox] yMax] < [$core yCenter] ? [[$inst getBBox] yMax] : [continue]}}]]
set column_east [expr {$tier_west - $halo}]
set port_low {}
set port_high {}
foreach bterm [$block getBTerms] {
  if {[string match desc_* [$bterm getName]] || [string match fetch_* [$bterm getName]]} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    lappend port_low [$box yMin]
    lappend port_high [$box yMax]
  }
}
set fence_margin [ord::microns_to_dbu $::env(PORT_FENCE_MARGIN)]
set ports_low [expr {[tcl::mathfunc::min {*}$port_low] - $fence_margin}]
set ports_high [expr {[tcl::mathfunc::max {*}$port_high] + $fence_margin}]
set regions [dict create \
  north_tier [list $column_east $north_tier_low [$core xMax] [$core yMax]] \
  south_tier [list $column_east [$core yMin] [$core xMax] $south_tier_high] \
  middle_band [list $column_east $south_tier_high [$core xMax] $north_tier_low] \
  column_north [list [$core xMin] $ports_high $column_east [$core yMax]] \
  column_ports [list [$core xMin] $ports_low $column_east $ports_high] \
  column_south [list [$core xMin] [$core yMin] $column_east $ports_low]]
proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set dy [expr {min($ay1, $by1) - max($ay0, $by0)}]
  expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}
}
set blocked [lmap inst $macros {
  set box [$inst getBBox]
  list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}]
set region_cells [dict create]
foreach inst $cells {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict for {region bounds} $regions {
    lassign $bounds x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      dict incr region_cells $region [expr {[$box getDX] * [$box getDY]}]
      break
    }
  }
}
set limits [dict create]
foreach entry $::env(REGION_DENSITY) {
  lassign [split $entry :] region low high
  dict set limits $region [list $low $high]
}
dict for {region bounds} $regions {
  lassign $bounds x0 y0 x1 y1
  set free [expr {double($x1 - $x0) * ($y1 - $y0)}]
  foreach box $blocked {
    set free [expr {$free - [overlap $bounds $box]}]
  }
  set area [expr {[dict exists $region_cells $region] ? [dict get $region_cells $region] : 0}]
  set density [expr {$free > 0 ? 100.0 * $area / $free : 0.0}]
  if {![dict exists $limits $region]} {
    check 0 "region $region has no density range"
    continue
  }
  lassign [dict get $limits $region] low high
  puts [format "region %s: %.1f x %.1f um, cells %.0f um2 of %.0f um2 free, density %.1f%% (range %s to %s%%)" $region \
    [um [expr {$x1 - $x0}]] [um [expr {$y1 - $y0}]] [expr {$area / 1e6}] [expr {$free / 1e6}] $density $low $high]
  check {$density >= $low && $density <= $high} [format "region %s density %.1f%% is outside %s to %s%%" $region $density $low $high]
}

# routing layers
set top [[[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
check {$top <= 7} "signals may route up to $::env(MAX_ROUTING_LAYER)"
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$step in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT] &&
        [[$decoder getLayer] getRoutingLevel] > 7} {
      check 0 "net [$net getName] routes on [[$decoder getLayer] getName]"
      break
    }
  }
}

# scan chains
proc load_pins {net} {
  lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}
}
# loads and ports behind a net, through the buffers that repair added
proc sinks {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      lappend found [list port $bterm]
    }
    foreach iterm [load_pins $net] {
      if {[regexp {^(BUF|INV|HB|CKBUF|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      } else {
        lappend found [list pin $iterm]
      }
    }
  }
  return $found
}
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    set input [$driver findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}
proc flop_before {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^(SDFH|DFFHQN)} $master]} {
      return $driver
    }
    if {![regexp {^(BUF|INV|HB|CKBUF|CKINV)} $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}
# Free spare flops are on no chain and no clock net by design, and scripts/check_spares.tcl checks them. The spare
# flops that SPARE_MAP takes are chain registers like any other.
source [file dirname [info script]]/spare_map.tcl
if {[catch {read_spare_map} spare_map]} {
  check 0 $spare_map
  set spare_map [dict create used {} pins {}]
}
set scan_flops [lmap inst [$block getInsts] {
  expr {[string match SDFH* [[$inst getMaster] getName]] && ![free_spare $spare_map [$inst getName]] ? $inst : [continue]}
}]
set seen {}
set core_lengths {}
for {set k 0} {$k <= $::env(CORE_CHAINS)} {incr k} {
  set port [$block findBTerm "scan_in\[$k\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    check 0 "scan_in\[$k\] is missing or open"
    continue
  }
  set net [$port getNet]
  set length 0
  set domains {}
  while {$net ne "NULL"} {
    set next NULL
    set ends {}
    foreach {kind sink} [concat {*}[sinks $net]] {
      if {$kind eq "port"} {
        lappend ends [$sink getName]
      } elseif {[[$sink getMTerm] getName] eq "SI" && [free_spare $spare_map [[$sink getInst] getName]]} {
        check 0 "chain $k reaches the free spare [[$sink getInst] getName]"
      } elseif {[[$sink getMTerm] getName] eq "SI"} {
        set inst [$sink getInst]
        incr length
        dict set seen $inst 1
        dict set domains [clock_root [$inst findITerm CLK]] 1
        set next [[$inst findITerm QN] getNet]
        set last $inst
      }
    }
    if {$next eq "NULL" && $length} {
      set source [flop_before [$last findITerm D]]
      check {$source eq "" || [clock_root [$source findITerm CLK]] eq [clock_root [$last findITerm CLK]]} \
        "chain $k ends on the synchronizer stage [$last getName]"
    }
    if {$next eq "NULL"} {
      check {"scan_out\[$k\]" in $ends} "chain $k ends away from scan_out\[$k\]"
    }
    set net $next
    if {$length > [llength $scan_flops]} {
      check 0 "chain $k loops"
      break
    }
  }
  check {[dict size $domains] == 1} "chain $k has clocks [dict keys $domains]"
  set domain [lindex [dict keys $domains] 0]
  if {$k < $::env(CORE_CHAINS)} {
    lappend core_lengths $length
    check {$domain eq "clk"} "core chain $k runs on $domain"
  } else {
    check {$domain eq "ring_clk"} "ring chain $k runs on $domain"
  }
  puts "chain $k: $length flops"
}
if {[llength $core_lengths]} {
  set longest [tcl::mathfunc::max {*}$core_lengths]
  set shortest [tcl::mathfunc::min {*}$core_lengths]
  check {$longest > 0 && ($longest - $shortest) <= 0.1 * $longest} "core chains range from $shortest to $longest flops"
}
check {[dict size $seen] == [llength $scan_flops]} "[expr {[llength $scan_flops] - [dict size $seen]}] scan flops are on no chain"

# every scan enable pin is fed from the scan_en port through buffers only
set enable_pins 0
set nets [lmap port [list [$block findBTerm scan_en]] {expr {$port ne "NULL" ? [$port getNet] : [continue]}}]
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach iterm [load_pins $net] {
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB|CKBUF|CKINV)} [[$inst getMaster] getName]]} {
      lappend nets [[$inst findITerm Y] getNet]
    } elseif {[[$iterm getMTerm] getName] eq "SE" && [free_spare $spare_map [$inst getName]]} {
      check 0 "scan_en reaches the free spare [$inst getName]"
    } elseif {[[$iterm getMTerm] getName] eq "SE"} {
      incr enable_pins
    }
  }
}
set icgs [llength [lmap inst [$block getInsts] {expr {[string match ICG* [[$inst getMaster] getName]] ? $inst : [continue]}}]]
check {$enable_pins == [llength $scan_flops] + $icgs} "scan_en reaches $enable_pins enable pins of [expr {[llength $scan_flops] + $icgs}]"

source [file dirname [info script]]/check_spares.tcl

puts "$checks checks, $failures failed"
if {$failures} {
  exit 1
}
