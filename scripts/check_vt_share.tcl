set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef

set layout $::env(LAYOUT)
if {![file exists $layout]} {
  puts "FAIL $layout does not exist"
  exit 1
}
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  read_def $layout
}

# Taps, fill and decap carry no logic and are left out of the count, so the share is over logic cells only.
set counts [dict create SLVT 0 LVT 0 RVT 0]
set physical 0
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  set name [$master getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    incr physical
    continue
  }
  if {![regexp {_ASAP7_75t_(SL|L|R)$} $name -> suffix]} {
    puts "FAIL [$inst getName] has the master $name of no known Vt"
    exit 1
  }
  dict incr counts [dict get {SL SLVT L LVT R RVT} $suffix]
  incr cells
}
if {$cells == 0} {
  puts "FAIL no placed standard cells in $layout"
  exit 1
}

puts "$cells logic cells in $layout, $physical taps, fill and decap cells not counted"
dict for {vt count} $counts {
  puts [format "%-4s %6d  %5.1f%%" $vt $count [expr {100.0 * $count / $cells}]]
}
set share [expr {100.0 * [dict get $counts SLVT] / $cells}]
set limit 25.0
if {$share > $limit} {
  puts [format "FAIL SLVT share %.1f%% is over %.1f%%" $share $limit]
  exit 1
}
puts [format "PASS SLVT share %.1f%%, at most %.1f%%" $share $limit]
