export DESIGN_NAME = tuloma_fft
export PLATFORM = asap7

# synthesis
export SYNTH_THREADS = 4

# floorplan
# the core is sized from the projected final cell area at 53% utilization, height 1.6 times width
export CORE_WIDTH = 156
export CORE_HEIGHT = 250
export CORE_MARGIN = 2.16
export MACRO_CHANNEL = 20
export MACRO_HALO = 2
export TAP_DISTANCE = 25
export UTILIZATION_TARGET = 53
export PORT_FENCE_WIDTH = 8
export PORT_FENCE_MARGIN = 2

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.60

# threads
export PNR_THREADS = 4

# scan
export CORE_CHAINS = 15
