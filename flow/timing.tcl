source $::env(PNR_SETTINGS)

# modes
# func is the main mode and takes the scenes that the corners make. shift gets a scene at each corner, so that hold
# along the chains is repaired too.
read_sdc -mode func $::env(SDC_FUNC)
read_sdc -mode shift $::env(SDC_SHIFT)
foreach corner $::env(CORNERS) {
  define_scene shift_$corner -mode shift -liberty [dict get $corner_libraries $corner]
}

# parasitics
# Clock wires are priced as M5, the middle of the layers that the tree takes, in place of the platform's average
# of 51 ohm/um. M8 and M9 have no resistance in the platform, and the drop analysis stops without one.
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
