# square-outline derivative
# the block's RTL and testbench patch, with the derivative's name and ID on top
DESIGN_NAME = tuloma_fft_square
DESIGN_JSON = derivative/square/design.json
SOURCE_PATCHES = bench/tuloma_fft_tb.patch derivative/square/rtl.patch derivative/square/tb.patch
TB_DIR = $(BUILD)/src/tb
# the revision byte that the spare check reads back from the ties
export RING_NODE_RTL = $(BUILD)/src/rtl/tuloma_ring_node.sv

# floorplan
# The core is 712 rows square, at which both tiers lie flush with their core edges with the macro pins on M4
# tracks, and the same 2.16 um margin gives a 196.56 um die. The band between the tiers is too short for the test
# ports below the result port.
CORE_WIDTH = 192.24
CORE_HEIGHT = 192.24
DIE_ASPECT = 1.0
EAST_PINS_CENTRE = all
# the outline's own utilization with release 1.4's cells, which the placed layout (51.7%) and the final one (52.8%)
# must stay within a point of
UTILIZATION_TARGET = 52.7
# The placement keeps part of the multipliers in the tier channels, and the fetch side's units fill a sixth of the
# south part of the west region.
REGION_DENSITY = north_tier:15:75 south_tier:15:75 middle_band:35:70 column_north:10:50 column_ports:20:65 column_south:3:30

# spare cells
# the same tiling as the block's, which gives the square core 36 clusters
SPARE_CLUSTERS = 36

# The derivative's abstract of release 1.6 is the reference for its later metal fixes.
ABSTRACT_REFERENCE = runs/abstract/tuloma_fft_square_release_1_6.lef

# clock tree
# The south-east tier lies farthest from the clk pin, where the nearest leaf feed comes about 50 ps before the
# register mean, so the macros aim 30 ps early and may come up to 60 ps early.
SRAM_CLOCK_OFFSET = 30
