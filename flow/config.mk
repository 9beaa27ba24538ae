export DESIGN_NAME = tuloma_fft
# the block whose constraints every level shares
BLOCK_NAME = tuloma_fft
export PLATFORM = asap7

# synthesis
export SYNTH_THREADS = 4

# floorplan
# The die is 1.6 times as high as wide. The core is 896 rows high, at which each tier lies flush with its core edge
# with its pins on M4 tracks, and the die adds an equal margin of 2.16 um on each side, so the die is 153.9 x
# 246.24 um. The core then holds the routed cell area of 7,976 um2 and the macros' 11,236 um2 at 53% utilization.
export CORE_WIDTH = 149.58
export CORE_HEIGHT = 241.92
export CORE_MARGIN = 2.16
export MACRO_CHANNEL = 20
export MACRO_HALO = 2
export TAP_DISTANCE = 25
export UTILIZATION_TARGET = 53
export PORT_FENCE_WIDTH = 8
export PORT_FENCE_MARGIN = 2
export PORT_REGISTER_REACH = 15
# the east edge centres the result port on the band (result), or the result and test ports together (all)
export EAST_PINS_CENTRE = result
# die height over width, which the floorplan check holds within 0.01
export DIE_ASPECT = 1.6
# each SRAM's clock gate within this distance of the macro's clock pin, in um
export SRAM_GATE_REACH = 6
# west column units by side of the port fence, and the density range of each region of the floorplan, in %
export COLUMN_UNITS = north u_queue,u_scheduler,u_desc_port south u_fetch,u_config,u_ring_node
export REGION_DENSITY = north_tier:15:55 south_tier:15:55 middle_band:35:65 column_north:20:50 column_ports:20:60 column_south:8:30

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.60

# spare cells
# Cell mix of a cluster as kind:cell:count, the tile size, the cells that earn a tile one cluster and two, the reach
# in um that every register must be within and the tighter reach to which the placement covers them.
export SPARE_CELLS = dff:SDFHx1_ASAP7_75t_R:1 inv:INVx1_ASAP7_75t_R:2 buf:BUFx3_ASAP7_75t_R:1 delay:HB1xp67_ASAP7_75t_R:1 nand:NAND2x1_ASAP7_75t_R:1 nor:NOR2x1_ASAP7_75t_R:1 andor:AO21x1_ASAP7_75t_R:1 orand:OA21x2_ASAP7_75t_R:1 xor:XOR2x2_ASAP7_75t_R:1 select:AO22x1_ASAP7_75t_R:1 tielow:TIELOx1_ASAP7_75t_R:1 tiehigh:TIEHIx1_ASAP7_75t_R:1
export SPARE_GRID = 30
export SPARE_TILE_CELLS = 300
export SPARE_TILE_SPLIT = 3000
export SPARE_REACH = 30
export SPARE_COVER = 27
export SPARE_CLUSTERS = 42

# clock tree and repair
# CORNERS reaches the stages from the clock tree on, which time the slow and the fast corner together
CORNERS = slow fast
export MIN_CLOCK_ROUTING_LAYER = M4
export CTS_ROOT_BUFFER = BUFx12_ASAP7_75t_L
export CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_MAX_SKEW = 30
# Largest span of a leaf cluster, in um. Sign-off allows 60 ps of slew at the register clock pins at TT, and a leaf
# of 21 registers spread over 45 x 42 um of the west column reached 70.8 ps there with the tree builder's own span.
export CTS_CLUSTER_DIAMETER = 30
export SETUP_SLACK_MARGIN = 0
# Margin on top of what each hold check asks, the large hold of the SRAM inputs included. At 15 ps the hold buffers
# took 400 um2 and two of them stood on fetch_req_ready, 81 ps of its 229 ps at SS. The repair on the extracted
# routing keeps ROUTED_HOLD_MARGIN behind it.
export HOLD_SLACK_MARGIN = 8
# the constraints' 8 ps and 10 ps more at the SRAM clock pins, in the repair on the global routes
export SRAM_HOLD_UNCERTAINTY = 18
# macro clock buffers and gates, their early offset in ps, the sizes to choose from, and how many tree levels above
# the nearest leaf buffer's feed a macro may be fed from, and the most rounds of that choice
export SRAM_CLOCK_OFFSET = 20
export SRAM_CLOCK_BUFFERS = BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export SRAM_CLOCK_GATES = ICGx3_ASAP7_75t_L ICGx5_ASAP7_75t_L ICGx8DC_ASAP7_75t_L
export SRAM_CLOCK_LEVELS = 3
export SRAM_CLOCK_ROUNDS = 4

# routing
export ROUTING_ADJUSTMENT = 0.25
# margins of the repair on the extracted routing: hold in ps, slew in % of the limit (extraction left scan enable
# pins 2.8% over the slew limit at SS)
export ROUTED_HOLD_MARGIN = 5
export ROUTED_SLEW_MARGIN = 10

# fill
# each row segment takes fillers of its neighbours' threshold voltage
export FILL_CELLS = FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R

# threads
export PNR_THREADS = 4
ROUTE_THREADS = 8

# scan
export CORE_CHAINS = 15
