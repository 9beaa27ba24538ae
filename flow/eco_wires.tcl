# the via of a wire shape, a tech via or one the router made for the block
proc shape_via {shape} {
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape getVia]
  }
  return $via
}

# A net's wire is turned into special wiring, and the net made special, so that the router leaves it as it is.
# The wiring can go to another net (owner), which stays as it was.
proc hold_net {net {owner ""}} {
  set itr [odb::new_dbWireShapeItr]
  set shape [odb::new_dbShape]
  set swire [odb::dbSWire_create [expr {$owner eq "" ? $net : $owner}] ROUTED]
  set boxes 0
  $itr begin [$net getWire]
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      set via [shape_via $shape]
      set bbox [$via getBBox]
      set x [expr {[$shape xMin] - [$bbox xMin]}]
      set y [expr {[$shape yMin] - [$bbox yMin]}]
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr boxes
  }
  odb::dbWire_destroy [$net getWire]
  $net setSpecial
  return $boxes
}
