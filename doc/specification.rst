========================
Tuloma-FFT specification
========================

Tuloma-FFT is the FFT engine of one receive antenna of the modem. It takes
window descriptors from the symbol timing unit, orders them by deadline with
control windows first, fetches each window from the modem's sample buffer into
one of two SRAM slots, transforms it in place with a radix-4 unit and streams
the bins, with a block exponent, to the resource demapper. It is hardened in
ASAP7 as one flat block, ``tuloma_fft``, at 1.1 GHz at the SS corner (0.63 V,
100 C), and from release 1.3 it serves both the 1.1 GHz and the 1.0 GHz product. The modem stacks four instances in a column, one per antenna. The ports,
the descriptor and result formats and the register ring are given in the
Tuloma-FFT interface.

Data flow
=========

A descriptor names a window of N = 2^m samples (m = 7 to 12, 128 to 4,096
points) in the sample buffer, together with its carrier, deadline, control flag
and a Q1.15 complex coefficient. Valid descriptors enter a deadline queue. A
free slot takes the first queue entry that no slot holds yet, and the fetch unit
reads the window over the 128-bit fetch port, realigns it to word boundaries and
writes one word per cycle into the slot. One slot loads while the other
computes.

The compute engine runs the transform in place on the slot's four banks, four
samples per cycle. The inner stages multiply by twiddles. The last stage
multiplies every output by the descriptor's coefficient and sends it to the
result port instead of writing it back. A control window can suspend a data
transform at a stage boundary and compute ahead of it.

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - Unit
     - Function
     - Modules
   * - Descriptor port
     - Port registers, size check, invalid count
     - ``tuloma_desc_port``
   * - Deadline queue
     - ``QUEUE_DEPTH`` entries sorted on insertion, slot tags
     - ``tuloma_queue``
   * - Scheduler
     - Slot states, load and compute starts, promotion, suspension, context
       table
     - ``tuloma_scheduler``
   * - Fetch unit
     - Word requests, drain, realignment, peak of the window
     - ``tuloma_fetch``
   * - Compute engine
     - Bank array, sequencer, transpose buffer, radix-4 unit, four complex
       multipliers, twiddle tables, peak of each stage
     - ``tuloma_engine``, ``tuloma_bank_array``, ``tuloma_sram``,
       ``tuloma_sequencer``, ``tuloma_transpose``, ``tuloma_butterfly``,
       ``tuloma_cmul``, ``tuloma_twiddle_rom``
   * - Result stage
     - East-edge output registers
     - ``tuloma_result``
   * - Timebase
     - One 20-bit register between the timebase pins
     - ``tuloma_timebase``
   * - Ring node
     - Packet handling, read copy, write and copy crossings
     - ``tuloma_ring_node``, ``tuloma_config``
   * - Wrappers
     - Clock gate, synchronizer, reset synchronizer
     - ``tuloma_icg``, ``tuloma_sync``, ``tuloma_reset_sync``

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 15 20 20 45

   * - Clock
     - Period in ``func``
     - Period in ``shift``
     - Drives
   * - ``clk``
     - 909 ps
     - 10 ns
     - Core logic and the core side of both crossings
   * - ``ring_clk``
     - 10 ns
     - 10 ns
     - Ring node and the ring side of both crossings

The two clocks are asynchronous. There are two modes, ``func`` and ``shift``,
and the constraints name each clock after its port. In ``func``
``scan_en`` and ``test_mode`` are 0. In ``shift`` both clocks come from the
tester at 100 MHz and ``scan_en`` and ``test_mode`` are 1. Clock uncertainty is
30 ps for setup and 8 ps for hold.

Resets
------

Each reset pin is active low and passes through its own ``tuloma_reset_sync``,
three plain flops clocked in the domain with the pin on the first D input. Both
edges of the reset are synchronized. The domain reset ``rst`` (active high) is
the inverted third flop, and every flop of the domain uses it as a synchronous
reset. The port handshake registers (``desc_ready``, ``fetch_req_valid`` and
``ring_out_valid``) are also cleared by ``rst_early``, the inverted second flop,
so they drop one cycle before the logic behind them enters reset and no port
completes a transfer while that logic is in reset. In ``test_mode`` both outputs
follow the pin. The bypass is built from kit cells, so that with ``test_mode``
held at 0 the pin reaches only the first flop. There is no asynchronous reset
in the block, because the ASAP7 scan flops have none, and because an
asynchronously asserted reset reaches the request and payload flops of a
crossing at different times and can corrupt the crossing word and the core
configuration.

Edges are counted from the first clock edge that samples the new level of the
pin (edge 1). A pin change close to an edge can resolve one edge later.

* Entry. ``rst_early`` is high after edge 2, so the port handshake registers are
  0 after edge 3. ``rst`` is high after edge 3, and the other registers take
  their reset values at edge 4. A transfer completed at edge 3 is taken by the
  port register and then cleared with the rest of the domain.
* Exit. ``rst_early`` is low after edge 2 and ``rst`` after edge 3. Edge 4 is
  the first edge of normal operation: ``desc_ready`` can rise after it, so the
  first descriptor transfer is at edge 5, and a ring packet sampled at edge 4 is
  the first one handled.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Reset
     - Minimum low time
     - Reason
   * - ``rst_n``
     - 80 ``clk`` cycles
     - A fetch request accepted at the last edge before the reset takes effect
       can be answered 64 cycles later. The reset must outlast that latency,
       the three synchronizer edges and the fetch pipeline behind the response
       register (13 cycles are left for it), so that every response to a request made before the reset
       arrives and is ignored during it. The 80 cycles (72.7 ns at 909 ps)
       also span seven ``ring_clk`` cycles, so the ring side sees the
       core-in-reset level and the copy handshake returns to idle before the
       core leaves reset.
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles
     - The node's packet registers and the write request clear at the first
       edge in reset. The core drops its acknowledge a few ``clk`` cycles
       later, and the ring side sees it low through its synchronizer two edges
       after that. The write crossing is then idle when the reset ends, and
       one edge is left as margin.

The timebase register has no reset, because no logic may stand between the
timebase pins and it. It keeps passing the timebase through a core reset.

A core reset alone returns ``CONTROL`` and ``SCRATCH`` to their defaults, clears
the three counters and ``STATUS``, empties the queue, frees both slots and the
context table, and drops every queued, loading, computing and suspended window.
``desc_ready``, ``fetch_req_valid`` and ``res_valid`` are low while the core is
in reset, a fetch request waiting at the port is withdrawn, and fetch responses
are ignored. A window whose result beats were being sent gets no further beats.
The ring node keeps forwarding packets, its read copy is stale while the core
is in reset, and writes follow the outcomes in the Register crossings section.

A ring reset alone changes nothing in the core. The ring node drops the packets
in its registers and ignores ``ring_in`` during the reset, and
``ring_out_valid`` is low. Because the node is one link of the column's ring, a
packet that passes through a node in reset is lost. A write already on the
crossing is applied completely or not at all, and the read copy is stale until
fresh copies arrive.

Clock gating
------------

Every register group that holds its value under an enable is clocked through a
``tuloma_icg``, which instantiates ``ICGx1_ASAP7_75t_L``. The enable of a group
with a reset is the group's enable ORed with ``rst``, so that a synchronous reset
is clocked into a gated group. The two crossing bundles (the write payload and
the register snapshot) have no reset and no ``rst`` in their enable, so a reset
never changes them. The test enable is ``scan_en``. Gated groups are 8 bits or
wider. Registers that load every cycle take ``clk`` directly.

From release 1.2 each SRAM macro's clock pin is also gated. The wrapper
``tuloma_sram`` passes ``clk`` to its macro through a ``tuloma_icg`` whose enable
is ``chip_enable | rst`` and whose test enable is ``scan_en``. ``chip_enable`` is
the register that drives the macro's ``ce_in``, so it is high in exactly the
cycles that end on an edge at which the macro is read or written. The macro
therefore takes an edge for every access and in every cycle of reset and of
scan shift, and no other. An edge with ``ce_in`` low changes nothing in the
macro but ``rd_out``, which is read only in the cycle after a read (Bank
mapping), so the gate changes no result, and the wrapper's latency and interface
stay as they are. In ``func`` the enable comes from ``chip_enable`` and the
domain's synchronous reset, both registers of ``clk``. With ``test_mode`` high
``rst`` follows the ``rst_n`` pin. The clock gating setup and hold checks at
the gate are timed in both modes.

The data registers of the compute engine are gated by the valid bits of its
pipeline. These registers have no reset, and every use of their contents is
qualified by a valid bit one stage further on: the next gated group, the
write-back gather of the transpose buffer, the peak registers (``write_valid``)
and ``res_data`` (loaded on ``beat_valid``). A group's enable is high in every
cycle that ends on an edge at which the group captures data that is used later,
so each register holds, whenever it is read, the value it would hold on ``clk``.
In the other cycles it keeps stale data that nothing reads. Results, latency and
interfaces are therefore unchanged. The valid bits, the registers with a reset,
``twiddle_zero``, and each multiplier's ``bypass_first`` and ``bypass_second``
stay on ``clk``. Every enable is a register or an AND or OR of a few, and is
settled early in the low phase of ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Instance
     - Registers
     - Enable
   * - ``u_engine``
     - ``tag_frame``, ``tag_base``, ``tag_first``, ``tag_last``
     - ``launch_valid | tag_valid[0] | tag_valid[1]``
   * - ``u_engine.u_transpose``
     - ``select``
     - ``butterfly_next_valid``
   * - ``u_engine``
     - ``twiddle_address``
     - ``butterfly_next_valid``
   * - ``u_engine.u_transpose``
     - ``samples``, ``sample_cycle``, ``sample_base``, ``sample_first``,
       ``sample_last``
     - ``select_valid``
   * - ``u_engine.u_twiddle``
     - ``quarter``, ``bank1`` to ``bank3``
     - ``select_valid``
   * - ``u_engine.u_twiddle``
     - ``twiddle1`` to ``twiddle3``
     - ``sample_valid``
   * - ``u_engine.u_butterfly``
     - First adder level
     - ``sample_valid``
   * - ``u_engine.u_butterfly``
     - ``outputs``
     - ``side_valid[0]``
   * - ``u_engine``
     - ``twiddle_factor``, ``bypass``
     - ``side_valid[0]``
   * - ``u_engine``
     - ``side_cycle``, ``side_base``, ``side_first``, ``side_last``
     - ``sample_valid | side_valid[0] | side_valid[1] | side_valid[2]``
   * - ``u_engine.g_lane[*].u_cmul``
     - Byte products
     - ``side_valid[1] & ~bypass``
   * - ``u_engine.g_lane[*].u_cmul``
     - ``pass_first``
     - ``side_valid[1] & bypass``
   * - ``u_engine.g_lane[*].u_cmul``
     - Full products in carry-save form (``high_sum_*``, ``high_carry_*``,
       ``low_carry_*``, ``round_bit_*``, ``sticky_*``)
     - ``side_valid[2] & ~bypass_first``
   * - ``u_engine.g_lane[*].u_cmul``
     - ``pass_second``
     - ``side_valid[2] & bypass_first``
   * - ``u_engine.g_lane[*].u_cmul``
     - ``product``
     - ``side_valid[3]``
   * - ``u_engine.u_transpose``
     - ``source``
     - ``result_valid``

``butterfly_next_valid`` is ``frame_valid | (select_valid & (select_cycle !=
3))``, the next value of ``select_valid``, and is high in the cycle before each
butterfly's read select and twiddle address are used. A multiplier lane loads
its byte products and full products only for an operand that is multiplied, and
its pass registers only for one that bypasses the multiplier, because the
output takes one or the other on ``bypass_second``. Lane 0 bypasses in every
inner stage, so its byte products and sums take edges only in the last stage,
while its ``product`` register takes one for every valid operand.

A few registers and gate enables read gated data without a valid bit of their
own: ``twiddle_zero``, ``bypass_first`` and ``bypass_second``, the enables of
the multiplier lanes' gates, and ``frame_done``, ``beat_first`` and
``beat_last``. Each of them either stays on ``clk`` and is used only together
with a valid bit, or feeds a gate whose register is then read only under one,
so stale data in them changes no result.

Crossings
---------

The only crossings are between the ring node and the core. Single-bit requests,
acknowledges and levels pass through ``tuloma_sync``, two flops per bit with no
reset, clocked by the destination clock. Multi-bit data crosses as a bundle held
stable while its request is high and captured on the synchronized request.

Floorplan
=========

Utilization is the area of the standard cells (without fill, decap or tap
cells) plus the macros, divided by the core area of the final layout. The
outline is a rectangle with height 1.6 times its width at 53% utilization. Scan
swap, repair and the clock tree add 20 to 35% to the synthesized cell area, and
the outline is therefore sized from the projected final area::

   macros           8 x 16.72 um x 84 um           = 11,236 um2
   standard cells   about 7,200 um2 synthesized,   about 9,400 um2 final
   core area        (11,236 + 9,400) / 0.53        = 38,936 um2
   width            sqrt(38,936 / 1.6)             = 156 um
   height           1.6 x 156                      = 250 um

156 x 250 um was the first estimate. The outline was fixed at RTL freeze
(commit ``09a2278``) from the routed layout of the first full pass, and derived
again from the die, which is the block's outline in the LEF abstract and what
the chip stacks four times. The routed standard cells of the layout of commit
``6cf110f`` took 7,976 um2 (run record "West port registers at their pins")::

   core area        (11,236 + 7,976) / 0.53            = 36,249 um2
   core height      896 rows x 0.27 um                 = 241.92 um
   die height       241.92 + 2 x 2.16                  = 246.24 um
   die width        246.24 / 1.6                       = 153.9 um
   core width       153.9 - 2 x 2.16                   = 149.58 um
   core area        149.58 x 241.92                    = 36,186 um2
   utilization      (11,236 + 7,976) / 36,186          = 53.1%

The core height is a multiple of eight rows, because the M4 tracks repeat every
eight rows and each tier must lie flush with its core edge with its pins on
those tracks. 896 rows is the nearest such height to the area above at the die
aspect. The die adds a margin of 2.16 um (eight rows, 40 sites) on each side
for the pins. The die is then 153.9 x 246.24 um (37,896 um2), exactly 1.6 times
as high as wide, and the core is 1.617 times as high as wide.

.. list-table::
   :header-rows: 1
   :widths: 16 20 44 20

   * - Region
     - Size
     - Contents
     - Cell density
   * - North tier
     - 106.9 x 84 um, north-east corner
     - Slot 0 (macros 0 to 3), flush with the north and east core edges, and
       in its channels the macros' input registers and hold buffers
     - 15 to 55%
   * - South tier
     - 106.9 x 84 um, south-east corner
     - Slot 1 (macros 4 to 7), flush with the south and east core edges, and
       its channels as above
     - 15 to 55%
   * - Middle band
     - 106.9 x 73.9 um between the tiers
     - Compute path from west to east: transpose buffer centred between the
       channels, radix-4 unit, multipliers and twiddle tables, result
       registers against the east edge
     - 35 to 65%
   * - West column, port part
     - 40.7 x 25.1 um at mid-height
     - Fetch and descriptor registers against the west edge
     - 20 to 60%
   * - West column, north part
     - 40.7 x 112 um above the port part
     - Descriptor port logic, deadline queue and scheduler with the context
       table
     - 20 to 50%
   * - West column, south part
     - 40.7 x 105 um below the port part
     - Fetch unit, ring node with its configuration and status registers
     - 8 to 30%

The main sizes follow from the macro (16.72 x 84 um) and a 20 um channel::

   tier width     4 x 16.72 + 2 x 20     = 106.88 um
   tier height                              84 um
   band height    241.92 - 2 x 84        =  73.9 um
   column width   149.58 - 106.88        =  42.7 um

A region's tier and column sizes are counted to the macros' 2 um halo. Cell
density is the area of the standard cells whose centre lies in the region (fill,
decap and tap cells aside) over the region's area less the macros and their
halos. The ranges leave room for repair and the clock tree and keep every
region routable. The south part of the column has the lowest bound, because
the units of the fetch side take about 600 um2.

The column is split at the fence of the fetch and descriptor registers. The
descriptor pins lie above ``clk`` and the fetch pins below it, so the units
that descriptors pass through (descriptor port, deadline queue, scheduler) are
held above the fence and those of the fetch side below it. Their cells are
found from the hierarchy, each logic cell taking the unit of the registers that
it feeds, and held in regions that other cells may share. This arrangement was
chosen over free placement, over the plan's split at the tiers and over a
narrower column with wider channels, because it timed best at global route
with 6% more wire than free placement (run record "Outline at the die aspect
and the west column").

From west to east each tier holds bank 0 mirrored about its vertical axis with
its pins east, a 20 um channel, bank 1 unmirrored with its pins west, then banks
2 and 3 placed the same way. Each channel holds the input registers and hold
buffers of the two macros that face it. The 128-bit read and write buses run on
M5 to M7 over the macros to the transpose buffer. Macro instances are found by
master name and ordered by their index in
``u_engine.u_banks.g_bank[4s+b].u_sram.u_macro`` (slot s, bank b).

Pins are placed by interface. The clocks, resets, descriptor and fetch ports are
on the west edge, with ``clk`` at its centre and the fetch and descriptor pins
around mid-height. The result and test ports are on the east edge. The timebase
and ring pins are inside the west column's x range, inputs on the north edge and
outputs on the south edge, and each north pin has the same x and layer as its
south twin. All 67 chained pins are on M5, the vertical layer nearest the cells,
at a 0.576 um step from 2 um inside the west core edge. They take 38 um of the
column's 42.7 um, so M7 is not needed. Stacked instances connect by abutment.

Port registers are placed next to their pins, and the fetch, descriptor and
result flops within 15 um, measured from pin centre to flop centre along x and
y. Each of these registers is placed at the free slot nearest its pin, in three
columns against the core edge of its pins, before global placement. The
fetch budget leaves 909 - 650 - 30 = 229 ps between pin and flop each way, of
which about 150 ps is left for buffers and wire once setup or clock-to-output,
5% OCV on about 240 ps of clock path at each end and the 40 ps clock window of
the port registers are taken. ``fetch_req_ready`` reaches the request registers
through one multiplexer level, and its hold repair must stay small, since a
hold buffer sized at the fast corner costs about 40 ps at SS. The descriptor
port has 479 ps and the result port 429 ps from flop to pin.

Chained ports need margin on both sides of an abutment, since an instance could
pass alone with 909 - 350 - 30 = 529 ps (timebase) or 6 ns (ring) on its side
and still fail next to another. The constraints therefore set 450 ps of input
and output delay on the timebase ports, which leaves each side 429 ps, under
half of the 879 ps that the cycle less uncertainty gives two sides, and 5 ns on
the ring ports, half the cycle each side. Release 1.2 set 650 ps on the
timebase ports at 1.0 GHz. At 909 ps that left 229 ps from the north pin to a
register a block height away, which missed by 24 ps after the clock tree.
From release 1.7 the south outputs carry the load and the north inputs the
driver of an abutting instance, derived from each level's layout (Release 1.7,
Abutting ports).

Signals are routed on M1 to M7. M8 and M9 carry power only.

Clock tree
==========

The ``clk`` pin is at the centre of the west edge. Its trunk runs east along the
middle band on upper layers under a non-default rule and branches north and south
into the tiers, their channels and the west column. ``ring_clk`` drives only
the ring node in the south part of the column.

Each SRAM clock pin sits behind its own clock gate (Clock gating), which the
placement puts beside the pin, within 6 um of it. The tree builder would balance
such a gate as a register, and the macro would then come a gate delay after the
registers, so the gates are taken off the tree while it is built and hung on it
afterwards, each through a buffer of its own. For each macro the clock tree
script chooses the tree net that feeds the buffer (the net that feeds the
nearest leaf buffer, or one of the three nets above it), the gate's size and the
buffer's size, for the arrival nearest to 20 ps before the mean arrival of the
registers at SS. Each buffer loads the net that feeds it, which moves the
registers' mean, so the choice is made twice, and the script stops if a macro
then comes after the register mean or more than 40 ps before it. The early offset covers part of the 50 ps of hold that the macro
inputs need at every corner, in place of hold buffers in the channels, and the
paths into the macros have the setup slack for it. Hold repair at FF takes the
rest. Run record "Release 1.2: SRAM clock gates" gives the offsets at each
corner.

The targets at SS are 350 ps or less of insertion delay and 80 ps or less of
skew over all registers and macro clock pins. Every port register is clocked
within 40 ps of the mean arrival over all registers, at every corner. Port
budgets count from that mean arrival. This lets the chip balance four instances
without tuning each one.

Power grid
==========

Standard cell rows have M1 and M2 rails. An M5 and M6 mesh covers the block and
straps the macros' horizontal M4 rails, and M8 and M9 straps carry the supply
across the block. The power pins are the M9 straps, which run over the full
height and join by abutment when instances are stacked. Static IR drop must be 3% of
the supply or less on each rail, with each SRAM macro taken as 2 mW.

Vt policy
=========

RVT is the base Vt. Synthesis reads the RVT, LVT and SLVT libraries together
and counts a leakier cell as slightly larger, so it takes RVT wherever a path
meets the clock and LVT or SLVT only on critical paths. Timing repair in layout
chooses among the same three. The clock tree is built of LVT buffers, which keep
the insertion delay low. SLVT must stay at 25% of the cells or less.

The clock is met at SS with few fast cells, so most of the block stays at the
Vt that leaks least. The routed layout holds 87.1% RVT, 8.9% LVT and
4.0% SLVT cells (run record "Outline at the die aspect and the west
column").

Number formats
==============

Samples, coefficients and twiddles are 16-bit two's complement values, I and Q
in separate components. The coefficient and twiddles are Q1.15, where a value v
stands for v / 32768.

Twiddles
--------

For u = 0 to 4095 the twiddle W^u = Wc(u) + j Ws(u) is::

   Wc(u) = sat16(rha( 32768 * cos(2 * pi * u / 4096)))
   Ws(u) = sat16(rha(-32768 * sin(2 * pi * u / 4096)))

where rha rounds half away from zero and sat16 clamps to [-32768, 32767]. No
exact tie occurs. The clamp changes 32768 to 32767 in the entries Wc(0) to
Wc(3) and Ws(3069) of those that the tables hold. The three tables hold
T1[t] = W^t, T2[t] = W^(2t) and T3[t] = W^(3t) for t = 0 to 1023. They are
written into ``rtl/tuloma_twiddle_rom.sv`` by ``scripts/gen_twiddle.py`` and
have registered outputs.

+1.0 is not a Q1.15 value (Wc(0) is 32767), and a multiply by W^0 would scale by
1 - 2^-15 and round. W^0 is therefore applied as a bypass, and the shifted value
passes unchanged.

Data path
---------

Every butterfly output y_k passes through these steps in order:

1. Butterfly, exact. The radix-4 sums lie in [-131072, 131070].
2. Shift, an arithmetic right shift by the stage shift sh, which is
   floor(y / 2^sh).
3. Multiply. In the last stage every output is multiplied by the coefficient
   C = cI + j cQ. In an inner stage y_0, and every y_k whose twiddle index t is
   0, bypasses the multiplier, and the other outputs are multiplied by
   W^(k t).
4. Round half to even after a multiply.
5. Saturate to 16 bits after a multiply.

The complex product of (a + jb) and (c + jd) is computed exactly, and then
rounded and saturated component by component::

   pr  = a*c - b*d                 pi  = a*d + b*c        (33 bits signed)
   q   = floor(p / 2^15)           rem = p - q * 2^15     (0 <= rem < 2^15)
   if rem > 2^14 or (rem == 2^14 and q is odd):  q = q + 1
   result = min(max(q, -32768), 32767)

Each multiplier lane takes three register stages. The first holds the 16 byte
products of the four operand parts. The second reduces the eight byte products of
each component, with the subtracted ones inverted and a constant 4 that completes
their negation, to a sum word and a carry word modulo 2^33 in four levels of
carry-save adders. It adds only their low 15 bits, and keeps the carry out of bit
14, bit 14 itself (the round bit) and whether bits 13 to 0 are all zero (the
sticky bit), besides the 18 high bits of both words. The third adds the high
parts and the carry, increments by the rounding decision and saturates. q is the
high part, and q is odd when the sum's bit 15, the exclusive OR of the two words'
bit 15 and the carry, is 1. Because p lies within +-2^31, q plus the increment
lies in [-65535, 65536], so the 18-bit sum never wraps. This keeps the full
carry chain out of the second stage, which at 909 ps was the slowest of the
three (Release 1.3).

Saturation is needed because a shifted value times a twiddle can exceed 16
bits. In stage 0 of a 4,096-point transform, the butterfly at r = 512 with
inputs x0 = 32767 + j32767, x1 = -32768 + j32767, x2 = -32768 - j32768 and
x3 = 32767 - j32768 gives y_1 = 131070 + j131070, which is 32767 + j32767 after
a shift of 2. W^512 is 23170 - j23170, so pr = 1,518,422,780, which rounds to
46,339 and saturates to 32767, and pi = 0.

Stage shift
-----------

The shift of a stage is set from the peak of the stage's input, taken over the I
and Q components of all N samples.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Stage
     - Shift 2 when any component is outside
     - Shift 1 when any component is outside
   * - Radix-4
     - [-16384, 16383]
     - [-8192, 8191]
   * - Radix-2
     - (never)
     - [-16384, 16383]

Otherwise the shift is 0. The shifted butterfly output always fits 16 bits and
the shift never saturates. Each radix-4 output component adds or subtracts four
input components, and each radix-2 output two, which gives these extremes:

.. list-table::
   :header-rows: 1
   :widths: 15 10 25 25 25

   * - Stage
     - Shift
     - Input range
     - Output before shift
     - Output after shift
   * - Radix-4
     - 0
     - [-8192, 8191]
     - [-32768, 32766]
     - [-32768, 32766]
   * - Radix-4
     - 1
     - [-16384, 16383]
     - [-65536, 65534]
     - [-32768, 32767]
   * - Radix-4
     - 2
     - [-32768, 32767]
     - [-131072, 131070]
     - [-32768, 32767]
   * - Radix-2
     - 0
     - [-16384, 16383]
     - [-32768, 32767]
     - [-32768, 32767]
   * - Radix-2
     - 1
     - [-32768, 32767]
     - [-65536, 65535]
     - [-32768, 32767]

The fetch unit tracks stage 0's peak over the N samples of the realigned window,
so samples of a partial first or last word outside the window do not count. The
peak of every later stage is tracked over the values that the previous stage
writes back, after saturation and including bypassed values. The shift of a
stage is fixed at the boundary before it starts. ``res_exponent`` is the sum of
all stage shifts, the last stage's included, and is at most 12 (for 4,096
points).

Transform
=========

The transform is a forward FFT (W_N = exp(-j 2 pi / N)) by decimation in
frequency, in place. Index n has m bits. S = floor(m/2) radix-4 stages work on
the base-4 digits of n from the top down, and one radix-2 stage on bit 0
follows when m is odd::

   for s in 0 .. S-1:                         radix-4 stage s
       p = m - 2 - 2s,  Q = 2^p,  M = 4Q
       for every base that is a multiple of M, and r = 0 .. Q-1:
           x_q = a[base + r + q Q]            q = 0 .. 3
           y_k = butterfly(x)                 k = 0 .. 3
           a[base + r + k Q] = out(y_k, k, t = r * 4096 / M)
   if m is odd:                               radix-2 stage, last
       for i = 0 .. N/2-1:
           x0 = a[2i],  x1 = a[2i+1]
           a[2i] = out(x0 + x1),  a[2i+1] = out(x0 - x1)

The radix-4 butterfly, with r and i for the I and Q components, is::

   y0  = x0 + x1 + x2 + x3
   y1r = x0r + x1i - x2r - x3i        y1i = x0i - x1r - x2i + x3r
   y2  = x0 - x1 + x2 - x3
   y3r = x0r - x1i - x2r + x3i        y3i = x0i + x1r - x2i - x3r

y1 is x0 - j x1 - x2 + j x3 and y3 is x0 + j x1 - x2 - j x3. out() applies the
data path steps above. The twiddle index t = r * 4096 / M lies in 0 to 1023.
The last stage (p = 0, or the radix-2 stage) uses no twiddle, since all of its
twiddles are W^0, and multiplies every output by C instead. Position n then
holds bin k(n), and the bins leave in position order as given in the
Tuloma-FFT interface, Result port.

Bank mapping
============

Each slot has four banks of ``fakeram_256x128``. Slot s bank b is macro 4s + b.
A sample is one 32-bit lane of a 128-bit word, and word w of a window (w = n >> 2,
lane n & 3) is stored in::

   bank = (sum of the base-4 digits of w) mod 4
   row  = w >> 2

The project's model of the macro replaces the word on a write, where the
platform's model ORs it into the old word. Like the platform's model it drives
X on ``rd_out`` after an edge without ``ce_in``, so read data is captured in the
cycle after the read. With the macro clock gated (Clock gating), such an edge
comes only in reset and in scan shift.

The load port writes one word per cycle into the loading slot, window word j
at row j >> 2 of bank(j). The compute port
works in frames of four cycles, with one read cycle of all four banks and
one write cycle of all four banks of the computing slot in each frame. The
loading and computing slots always differ. A single-port bank therefore never
sees two accesses in one cycle.

A frame handles four member words. The member index is i = i0 + 2 i1, where i0
and i1 are two word bits chosen by the stage kind. The frame counter f has m - 4
bits and fills the remaining word bits from low to high, and frames run from 0
to N/16 - 1 in increasing order. Word bit j is index bit j + 2.

.. list-table::
   :header-rows: 1
   :widths: 8 22 18 12 40

   * - Kind
     - Stage
     - Word bits (i0, i1)
     - Bank offset
     - Butterfly inputs in cycle c of the frame
   * - A1
     - radix-4, p >= 2, p even
     - p-2, p-1
     - i
     - x_q = member q, lane c
   * - A2
     - radix-4, p >= 3, p odd
     - p-2, p-1
     - 2 i0 + i1
     - x_q = member q, lane c
   * - C
     - radix-4, p = 1 (m odd)
     - 0, 3
     - i
     - x_q = member 2 (c >> 1) + (q >> 1), lane 2 (q & 1) + (c & 1)
   * - B
     - radix-4, p = 0 (m even, last)
     - 0, 1
     - i
     - x_q = member c, lane q
   * - D
     - radix-2 (m odd, last)
     - 0, 1
     - i
     - member c gives x0, x1 from lanes 0, 1 and a second butterfly from lanes
       2, 3

The stages of each size are of these kinds, with p in parentheses:

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Points
     - Stages
     - Kinds in order
   * - 128
     - 4
     - A2 (5), A2 (3), C (1), D
   * - 256
     - 4
     - A1 (6), A1 (4), A1 (2), B (0)
   * - 512
     - 5
     - A2 (7), A2 (5), A2 (3), C (1), D
   * - 1,024
     - 5
     - A1 (8), A1 (6), A1 (4), A1 (2), B (0)
   * - 2,048
     - 6
     - A2 (9), A2 (7), A2 (5), A2 (3), C (1), D
   * - 4,096
     - 6
     - A1 (10), A1 (8), A1 (6), A1 (4), A1 (2), B (0)

In kinds A1 and A2 the butterfly digit q is i, because index bits p and p+1 are
word bits p-2 and p-1. In kind C the digit (index bits 2 and 1) is word bit 0
and lane bit 1. Cycles 0 and 1 use members 0 and 1, cycles 2 and 3 use members
2 and 3, and each cycle takes two lanes from each of its two members.
Write-back uses the same words and lanes as the read.

Each frame reads and writes its four members in four different banks, at every
stage of every size. Setting the member bits, which are 0 in the frame's base
word b, adds to the base-4 digit sum without a carry. A member bit at an
even word bit is the low bit of a digit and adds 1, and one at an odd word bit
is the high bit and adds 2. Member i therefore lies in bank
(bank(b) + offset_i) mod 4 with the offsets from the table, and in every kind the
four offsets are a permutation of 0 to 3. In A2 and C the member bits straddle
two base-4 digits of w. For 128 points:

.. list-table::
   :header-rows: 1
   :widths: 25 15 30 30

   * - Stage
     - Frame
     - Member words
     - Banks
   * - 0, A2, word bits 3 and 4
     - 0
     - 0, 8, 16, 24
     - 0, 2, 1, 3
   * - 0, A2, word bits 3 and 4
     - 5
     - 5, 13, 21, 29
     - 2, 0, 3, 1
   * - 1, A2, word bits 1 and 2
     - 5
     - 17, 19, 21, 23
     - 2, 0, 3, 1
   * - 2, C, word bits 0 and 3
     - 5
     - 18, 19, 26, 27
     - 3, 0, 1, 2

Stage timing
============

A stage takes N/16 frames of four cycles, N/4 cycles in all. The turnaround L is
the pipeline depth from a frame's bank read to its bank write (or to its result
beat in the last stage). The next stage starts reading only after the previous
stage's last write and after its shift is set, so each stage costs N/4 + L
cycles. From compute start to the last result beat of a 4,096-point transform::

   6 x 1,024 + 6 L <= 6,400        so  L <= 42

L is at most 24 in every stage of every size, so a transform that is not
suspended finishes within the figure of the table. The testbench reports the
largest such time of any unsuspended 4,096-point transform as
``compute4096_cycles``. With the engine idle, a transform starts computing (its
slot enters COMPUTING) four cycles after the edge that samples the last fetch
response of its load.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Points
     - Stages
     - Cycles at L = 24
   * - 128
     - 4
     - 224
   * - 256
     - 4
     - 352
   * - 512
     - 5
     - 760
   * - 1,024
     - 5
     - 1,400
   * - 2,048
     - 6
     - 3,216
   * - 4,096
     - 6
     - 6,288

Queue and scheduling
====================

The queue holds ``QUEUE_DEPTH`` entries and is sorted on insertion. Control
entries come first, then entries in deadline order, and an entry with an equal
key goes after those already queued. Deadlines are compared modulo 2^20::

   a before b  when  ((a - b) mod 2^20) >= 2^19

This order, arrival order among equal keys included, holds while every
insertion since the queue was last empty has found all queued deadlines, its
own included, in one interval d to d + 2^19 - 1 (modulo 2^20). Each entry
carries a slot tag (none, 0 or 1) that moves with it. A descriptor with an
invalid size code never enters the queue.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Slot state
     - Meaning
   * - FREE
     - No window
   * - LOADING
     - The fetch unit is filling the slot
   * - LOADED
     - Window complete, waiting to compute
   * - COMPUTING
     - The compute engine runs this slot's transform
   * - SUSPENDED
     - Transform stopped at a stage boundary, context saved

The scheduler applies these rules:

* Load start. The fetch port serves one load at a time. When a slot is FREE
  and no load is in progress, the slot takes the first untagged entry, tags it
  and starts loading. Slot 0 goes before slot 1. Because the entry is chosen
  only when the fetch port is free, a more urgent descriptor that arrives during
  a load is taken next. A descriptor enters the queue at the third or fourth
  ``clk`` edge after its transfer, and a load start decided after that takes it
  into account.
* Compute start. When no slot computes, a LOADED control window starts first, a
  SUSPENDED transform resumes next, and a LOADED data window starts last. A
  compute start, but not a resume, removes the entry tagged with that slot.
* Control promotion. While an untagged control entry exists, and either no
  slot is FREE or the fetch port is busy with a data load, a slot that is
  LOADING or LOADED with a data window is dropped, whatever the engine
  computes. The entry's tag is cleared and the entry stays in the queue, and
  the control window is then loaded by the load start rule, into slot 0 when
  both slots are FREE. Two droppable slots cannot occur, because a LOADED
  window starts computing as soon as the engine is idle.
* Suspension. While one slot holds a LOADED control window and the other
  computes a data transform that has not begun its last stage, the engine
  suspends that transform at its next stage boundary. The boundary into the
  last stage still counts, and once the last stage has begun the transform
  runs to the end. A control transform is never suspended, and at most one
  transform is suspended at a time.
* Resume. When the control transform finishes, the suspended transform resumes
  at its saved stage before anything else computes.
* Done. At the last result beat of every window ``DONE_COUNT`` increments.
  The window is late,
  and ``LATE_COUNT`` increments, when ((timebase - deadline) mod 2^20) lies in
  [1, 2^19), with the timebase register read in the cycle in which ``res_last``
  is on the port.

Control promotion and suspension take effect only while ``CONTROL.promote`` is
1. Queue order and compute-start priority do not depend on it.

The context table has one entry per slot. At a suspension the entry saves the
next stage, that stage's shift (already set from the peak at the boundary), the
exponent so far, the coefficient and the window fields (size, carrier, control
flag and deadline). A resume restarts the engine with the saved stage, shift and
exponent.

When a load is dropped, the fetch unit counts every accepted request of that
load whose response has not arrived. A request waiting at the port stays valid
until it is accepted, and is then counted too. That many responses are
discarded before the next load's data is used.

A window's samples must stay unchanged in the sample buffer from the posting of
its descriptor until its first result beat, even after its deadline has passed,
because a dropped load is fetched again from the start. The testbench overwrites
them right after the first result beat.

Register crossings
==================

Configuration and status registers live in the core domain and reset with it.
The ring node reaches them through two four-phase request and acknowledge
handshakes, each with two-flop synchronizers in both directions. Both handshakes
return to idle when either side is reset.

Writes cross one at a time. The ring node launches a write when the crossing is
idle, which means that the request is low and the synchronized acknowledge is
low, and answers at once that the write was taken. It answers busy when the
crossing is not idle, and that write is dropped. The address and data payload
registers have no reset and hold from the launch until the acknowledge returns,
so a ring reset that drops the request cannot change the word that the core
sees. The core applies the write when it sees the synchronized request and then
raises the acknowledge. The ring node refuses a write to a read-only or unused
address (Release 1.5).

The core copies ``CONTROL``, ``SCRATCH``, ``STATUS``, ``QUEUE_PEAK`` and the
three counters to
the ring domain continuously. It holds a snapshot while its copy request is
high, the ring side captures the snapshot on the synchronized request, and the
core takes a new snapshot after each completed handshake. A core reset drops the
request but never reloads the snapshot, because a launch needs the core out of
reset and the acknowledge low, so a capture still in flight sees stable data.
Reads are answered at once from the ring-side copy and never stall the ring.

The copy is stale after any of these events:

* a ring reset, until two captures have completed after the reset ends,
* a taken write, until its acknowledge has returned and two captures have
  completed after that,
* a core reset, from the time the ring side sees its synchronized
  core-in-reset level until two captures have completed after the level falls.

While both domains are out of reset, a capture completes at least once every
six ``ring_clk`` cycles. Reads are therefore ready again at most 12
``ring_clk`` cycles after the ring reset ends, the acknowledge of a taken write
returns or the ring side sees the core-in-reset level fall.

Two captures are needed because the first may carry a snapshot that the core
took before the event. A read while the copy is stale gets the not-ready
response given in the Tuloma-FFT interface, Register ring. The core-in-reset
level reaches the ring side two or three ``ring_clk`` edges after the core enters
reset, and a read executed before then returns the last copy as valid.

A write that overlaps a reset has one of these outcomes:

* Ring reset. The write is applied completely or not at all, depending on
  whether the core saw the request before it fell. A packet sampled at the
  first edge that samples ``ring_rst_n`` low is still handled and answered.
  Packets sampled from the second edge that samples the pin low to the third
  edge that samples it high are ignored and get no response, and a write among
  them is not applied.
* Core reset. A write that the core applied before or during its reset is lost,
  because the reset returns the register to its default. A write whose request
  is still held when the core leaves reset is applied after the reset ends. This
  covers a write taken while the core is in reset, and a write applied just
  before the reset whose acknowledge the ring side had not yet seen.

Test
====

Every functional flop is a scan flop, except the three flops of each reset
synchronizer. There are 16 chains on ``scan_in[15:0]`` and ``scan_out[15:0]``,
and no chain mixes clock domains. Fifteen core chains are balanced so that the
longest is at most 10% longer than the shortest, and one chain holds the
``ring_clk`` flops. Flops are swapped to scan flops after the floorplan and
stitched by location after the first global placement. Until stitching the scan
outputs are tied low in the RTL. Clock gates take ``scan_en`` as their test
enable to let gated registers shift. A scan shift simulation runs a pattern through
every chain and reports each chain's length.

The SRAM clock gates are open in shift as well, and the macros then take an
edge every cycle with ``ce_in``, ``we_in``, the address and the write data taken
from shifting flops, so memory contents are undefined after a shift. For scan
the macros are black boxes. The enable logic of each SRAM clock gate (the OR of
``chip_enable`` and ``rst``, the gate's enable and output) drives only the macro.
A register beside each gate (``macro_enable_seen``, Release 1.6, Function)
samples the enable, so scan observes the enable's stuck-at faults, about 14 per
bank. The gate's output stays unobserved, and a gate stuck closed is found by
any functional test that reads a bank.

Size
====

The block was planned at about 50,000 placed cells, within the limit of
100,000. ``QUEUE_DEPTH`` can be set anywhere from 8 to 24 without changing
throughput. Trial synthesis with 16 entries gave 40,607 cells, and the first
placement 42,873 cells besides 5,596 taps (run record "Trial synthesis and
placement"). An entry costs about 300 cells, so ``QUEUE_DEPTH`` is set to 24,
the value that comes nearest to the planned size. With 24 entries synthesis
gives 43,792 cells, and the routed layout holds 51,732 placed cells (taps, fill
and decap aside) after scan, the clock tree and repair (run record "Outline at
the die aspect and the west column").

RTL freeze
==========

The RTL is frozen at commit ``09a2278``. From there an RTL change needs a reason
from a report, a review or a failing test, and is recorded in ``runs/``. Release
1.1 added ``QUEUE_PEAK`` (Release 1.1), and release 1.2 gates the SRAM clocks
and the compute engine's data path registers for the power that the release
1.1 power report shows (Release 1.2). Release 1.3 splits the multiplier's
full-product sum between its second and third stages for the 1.1 GHz clock
(Release 1.3).

Release 1.1
===========

Release 1.1 adds ``QUEUE_PEAK`` and the revision byte of ``ID`` (Tuloma-FFT
interface, Register ring) as a functional ECO on the routed database of release
1.0, built from commit ``9547295``. There the release's RTL, testbench,
constraints and stage scripts were unchanged, and the RTL and testbench changes
were patches applied to copies under the ECO's build folder. From release 1.2
on, the change is part of the RTL and the testbench, and the ECO stage stays as
the flow for the next functional change.

The ECO stage compares the new netlist with the database's, register by register,
by simulating both on the same random words with the registers, macros and ports
as the inputs. It carries the fan-in cone of every added or changed register
from the new netlist into the database, down to registers, macros and ports. A
database net stands in for a net of the cone only where both have at most 14
inputs and agree on every assignment of them. The simulation cannot be relied on
to find a change behind an 8-bit address decode, so the ring node's read data
registers 0 to 4 are named as changed. Gates that the new cones leave without
loads are removed. Every cell of the release is locked and untouchable while the
new cells are placed and repaired, and the new registers hang on the nearest leaf
of their clock's tree and enter the chain of the nearest scan flop of their
clock, just ahead of it.

The synthesized difference is 15 registers (``queue_peak``, bits 146 to 142 of
the snapshot, and the ring node's copy of the peak) and 57 gates of their cones
and of the new read data decode, 72 cells in all. The bounds of the ECO
configuration's goals follow from it:

* ``cells_added`` is at least 72. Repair can add at most one buffer for each of
  the 72 new nets and one hold buffer for each of the 35 new timing endpoints
  (15 register inputs, 15 scan inputs and 5 changed register inputs), so it is
  at most 72 + 72 + 35 = 179, and the bound is 180.
* ``nets_rerouted`` counts every net whose wiring changed. The new cells bring
  at most two nets each, 360 for 180 cells, and about 100 nets of the release
  change pins. The router also moves wires of neighbouring nets, allowed for with
  half as much again, so the bound is 700.

The new registers lengthen two core chains to 646 flops, within 10% of the
shortest (641), and the ring chain to 292 flops.

Release 1.2
===========

Release 1.2 has the function and register map of release 1.1 and draws less
power on the workload: 50 mW or less at the typical corner, against 61.21 mW for
release 1.1 (run record "Release 1.1 as an ECO of release 1.0"). It is a new
layout through the whole flow with the outline, macro places, pins, power grid,
clocks, modes and constraints of release 1.1, so its LEF abstract equals that of
release 1.1.

The power report of release 1.1 gives the eight macros 23.3 mW at their view,
of which 21.6 mW is internal power at the clock pins, besides the 2 mW per macro
that sign-off adds. The ``fakeram_256x128`` view charges 1.345 pJ on each rising
and each falling clock edge whether ``ce_in`` is high or not, so an ungated
macro takes 2.69 mW at 1 GHz. With the clock gated (Clock gating) a bank takes
2.69 mW times the share of cycles in which it is accessed. A bank of the
computing slot is accessed in two cycles of each four-cycle frame (Bank
mapping), and a bank of the loading slot in at most one cycle of four, since the
load port writes one word a cycle across the four banks. With one slot computing
and the other loading without a break, the eight macros take at most 4 x 2.69 x
(1/2 + 1/4) = 8.1 mW, so the gates save at least 13.4 mW at any load. On the
workload the engine carries valid data in 93.5% of the cycles, the two slots
take turns at computing, and the loading slot takes a word in a few percent of
the cycles, so a bank is accessed in about a quarter of the cycles and the
eight macros take about 5.2 mW at their view. The gates cost their own clock
pins and the buffers that feed them, about 0.1 mW.

The compute engine's data path registers are gated by the valid bits of its
pipeline (Clock gating). Because the engine is busy in most cycles, most of
that gain comes from the multiplier lanes, whose product registers load only
for operands that are multiplied and whose pass registers load only for
operands that bypass the multiplier (run record "Valid gating of the engine
data path").

The run record "Release 1.2: SRAM clock gates" gives the power by group before
and after, the gain of each change, and the timing, clock tree and IR drop
figures beside those of release 1.1.

Release 1.3
===========

Release 1.3 is the 1.1 GHz speed grade. It has the function, register map,
cycle counts and ``ID`` of release 1.2, and a new layout through the whole flow
with the outline, macro places, pins and power grid of release 1.2, so its LEF
abstract equals that of release 1.1. The core clock period in ``func`` is
909 ps. Uncertainty, derates, the port budgets, insertion delay, skew, the
SLVT share, IR drop, the layers and the power goal of 50 mW are those of
release 1.2 in absolute terms. A block signed off at 909 ps also serves the
1.0 GHz product.

Timed at 909 ps with its own parasitics, the release 1.2 layout had 112 failing
setup endpoints at SS in ``func`` and none at TT or FF or in ``shift``
(``runs/timing_classes_release_1_2_at_909ps.txt``, from
``scripts/timing_classes.tcl``). They fell into four classes:

.. list-table::
   :header-rows: 1
   :widths: 34 10 12 44

   * - Class
     - Endpoints
     - Worst (ps)
     - Cause
   * - Multiplier sum stage
     - 29
     - -44.0
     - A 33-bit carry chain behind four levels of carry-save adders, 14 to 24
       cells deep.
   * - ``fetch_req_ready`` to the request registers
     - 13
     - -39.7
     - Two hold buffers (81 ps at SS) ahead of the port buffer, an AND3 and an
       OA332, with the register clocked early.
   * - Multiplier byte products
     - 69
     - -30.0
     - Booth selects with a fanout of 40 ahead of 8 x 8 partial product trees,
       18 to 24 cells deep.
   * - Descriptor register to the queue
     - 1
     - -4.7
     - 17 of 18 cells in RVT.

The sum stage is long in logic, so the RTL was changed there (Data path). It
keeps the product in carry-save form with the low 15 bits added, and the third
stage, which had 173 ps of slack, adds the high part. The multiplier keeps its
three stages, so no stage turnaround, cycle count, bank write order or
suspension point moves, and the byte products, request registers and queue
path were left to synthesis and repair at the new period. The hold repair was
the largest part of the fetch input path. Its margin ahead of routing is 8 ps in
place of 15, with the repair on the extracted routing behind it, and it may
take the kit's delay cells, which give more delay for their area than
buffers. Synthesis of the new RTL at 909 ps gave 191 um2 more than that of
release 1.2 at 1 ns, and the delay
cells took back 58 um2 of hold buffers, which keeps the core utilization within
the floorplan's range.

The timebase ports were constrained to 650 ps at 1.0 GHz, which left 229 ps at
909 ps from a north pin to a register a block height away. They are now
constrained to 450 ps, under half of the cycle on each side of an abutment
(Floorplan).

The run record "Release 1.3: 1.1 GHz" gives the layouts that decided these
changes, the timing, clock tree, IR drop, SLVT share, cells and area beside
those of release 1.2, and the power by group.

Release 1.4
===========

Release 1.4 is the base for metal-only fixes. It has the function, register
map, ``ID``, cycle counts and every target of release 1.3 at 909 ps, on the
same outline, pins, macro places and power grid, and adds spare cells and a
revision byte that the metal layers alone can step. A fix found after
tape-out then reconnects spares with new wires and vias on M2 to M7 (V1 to
V6), and the base layers, the cells' own M1 and the M8 and M9 grid stay as
they are.

Spare budget
------------

The budget is derived from three measurements of the routed release 1.3
layout, made by ``scripts/spare_budget.py`` (``runs/spare_budget_release_1_3.txt``).

The largest change so far, that of release 1.1, took 15 registers, 57 gates
and 48 buffers, 16 of them for hold (run record "Release 1.1 as an ECO of
release 1.0"). A metal-only fix can add no cell, so the spares must hold a
change of that size, buffers and delay cells included, in the region where it
falls.

A spare is useful only if the wire to it leaves the path within the clock. A
two-pin net driven by an x1 RVT gate costs 26.7 ps plus 1.47 ps per um of
Manhattan distance at SS with the 5% late derate, over 7,273 nets, and its
route is 1.01 times that distance. A spare at distance d from the register
whose path it joins lengthens the path by its own delay and by a detour of at
most 2d, so by 26.7 + 2.94 d ps. The registers' setup slack at SS is, by
region of the floorplan:

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 18 20

   * - Region
     - Registers
     - Worst (ps)
     - 10th percentile (ps)
     - Median (ps)
   * - West column, north part
     - 2,237
     - 58.9
     - 167.2
     - 231.6
   * - West column beside the fence
     - 100
     - 136.1
     - 158.3
     - 194.6
   * - West column, south part
     - 623
     - 111.1
     - 302.6
     - 507.7
   * - West port fence (fetch, descriptor)
     - 217
     - 23.2
     - 38.8
     - 51.6
   * - East port fence (result)
     - 158
     - 216.8
     - 350.8
     - 526.3
   * - Middle band (engine)
     - 4,451
     - 38.5
     - 196.7
     - 377.9
   * - North tier channels
     - 1,071
     - 40.9
     - 142.6
     - 256.9
   * - South tier channels
     - 822
     - 33.4
     - 142.9
     - 317.2

The lowest 10th percentile outside the west port fence is 142.6 ps. A reach of
30 um costs 26.7 + 2.94 x 30 = 114.9 ps, which leaves 27.7 ps there, so nine
paths in ten in every such region close with a spare at the reach, and more
with a nearer one. Every functional register must therefore lie within 30 um
of a cluster (``SPARE_REACH``), measured from the register's centre to the
centre of the cluster along x and y.

The model is fitted over two-pin nets, most of them driven by inverters, and
underrates the slower spares. Trial selects (the spare AO22x1 with its
inverter in front of a register) on the routed release 1.4 layout, timed with
estimated parasitics, cost 31.5 + 3.43 d ps, 134.4 ps at 30 um. That still
leaves 8.2 ps at the 10th percentile of the north tier channels, so the reach
stands, with less margin than the model gives.

The fetch and descriptor registers are the exception. Their median slack is
51.6 ps, and a spare just outside the fence, 10 um or so from them, costs
about 56 ps, so a fix in front of one of these registers closes only on the
few paths with more slack. A fix there must take its spares on the core side
of the register, where the logic has the slack of the west column. The
tightest multiplier product registers are the other exception (23.7 ps on
``real_imag_high_high`` of lane 3 in the review's timing of the release 1.4
layout). A select in front of one of
them misses at any distance, so a fix there goes on the input side of the
stage. The result registers have 350.8 ps at the 10th percentile and take
spares in front of them freely.

Release 1.3 left 61.1 um2 of cells to the top of the floorplan's utilization
range of 54%, and its hold repair took 3,544 delay cells of 212.9 um2. The
spares must fit in that space without moving the outline.

Cell mix
--------

A cluster holds 13 cells, 92 sites or 1.341 um2, in two rows of at most 71
sites:

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - Cell
     - Count
     - Use
   * - ``SDFHx1_ASAP7_75t_R``
     - 1
     - The design's register (8,766 of its 9,974 flops in release 1.3). It
       serves as a plain register with SE tied low, and can join a chain in
       the same fix.
   * - ``INVx1_ASAP7_75t_R``
     - 2
     - Polarity, the most used gate, and the complement of a select.
   * - ``BUFx3_ASAP7_75t_R``
     - 1
     - The most used buffer of the logic, for a new connection of more than
       about 20 um.
   * - ``HB1xp67_ASAP7_75t_R``
     - 1
     - The delay cell of hold repair, for a fix that makes a short path.
   * - ``NAND2x1_ASAP7_75t_R``, ``NOR2x1_ASAP7_75t_R``
     - 1 each
     - Gating, enables and the usual two-input fixes.
   * - ``AO21x1_ASAP7_75t_R``, ``OA21x2_ASAP7_75t_R``
     - 1 each
     - AND-OR and OR-AND, at the sizes that the logic uses most.
   * - ``XOR2x2_ASAP7_75t_R``
     - 1
     - Exclusive OR, for a parity, compare or sign fix.
   * - ``AO22x1_ASAP7_75t_R``
     - 1
     - A 2:1 select with one of the inverters. The kit has no multiplexer
       cell, and synthesis builds selects from AND-OR cells.
   * - ``TIELOx1_ASAP7_75t_R``, ``TIEHIx1_ASAP7_75t_R``
     - 1 each
     - The low tie holds every input of the cluster, and the high tie gives a
       fix a constant 1.

Every spare is RVT, the Vt of 83% of the logic and the one that leaks least.
A cluster gives a fix one register, eight gates and two buffers or delay cells.
The release 1.4 layout has 42 clusters, which hold this much by region (the
region of a cluster's centre, port fence clusters counted with the column or
the band beside them):

.. list-table::
   :header-rows: 1
   :widths: 28 12 14 24 22

   * - Region
     - Clusters
     - Registers
     - Gates (with inverters)
     - Buffers and delay cells
   * - West column
     - 12
     - 12
     - 72 (96)
     - 24
   * - Middle band (engine)
     - 16
     - 16
     - 96 (128)
     - 32
   * - North tier channels
     - 7
     - 7
     - 42 (56)
     - 14
   * - South tier channels
     - 7
     - 7
     - 42 (56)
     - 14
   * - Whole block
     - 42
     - 42
     - 252 (336)
     - 84

A change of release 1.1's size (15 registers, 57 gates, 48 buffers) fits the
whole block once, and fits the middle band in registers and gates but not in
buffers. Within 30 um of the ring node, where the release 1.1 change fell, lie
three clusters, enough for three registers and 18 gates. A larger local change
needs the clusters of the neighbouring regions, at a longer reach, or new
base layers.

Placement
---------

The clusters are placed after the second global placement, which follows
scan stitching, once the logic has found its place, and are fixed before
legalization. The core is divided into
tiles of 30 um, the reach. A tile that holds 300 cells or more gets a cluster
at the centre of its logic, and one of more than 3,000 cells gets two, at the
centres of its west and east halves, so that clusters are densest where the
logic is. Each port fence gets two clusters against its inner edge, a quarter
of its height from either end. Then every register that no cluster reaches
within 27 um gets a cluster at its own place, until none is left. The 3 um
below the reach is kept for the moves of legalization and repair. Each cluster
takes the free spot of two rows nearest its aim, outside the macro halos, the
fences and the fixed cells, found by search and never by typed coordinates.
Spare names begin with ``spare_c`` and the cluster's number (``spare_c07_dff0``,
``spare_c07_low`` for the tie net).

The low tie of a cluster drives every spare input of it, the clock, data,
scan and enable pins of the register included, and every other output is left
open. No spare is on a scan chain or a clock net, and a spare register has no
clock until a fix gives it one. The gates, ties and tie nets carry
``dont_touch``. A register under ``dont_touch`` stops the clock tree builder,
so the spare registers are held by their fixed placement and by the flow's
count instead. The place stage records every spare with its cell, place,
orientation and pins, and the clock tree, route and final stages stop if a
spare was removed, moved, resized or rewired. The floorplan check in CI holds
the count by cell, the reach of every register, the tie-offs, the open outputs
and the revision ties.

Revision in metal
-----------------

``ID[7:0]`` comes from ``tuloma_revision``, which gives each bit a high and a
low tie of the kit and connects the bit to one of them. Synthesis keeps both
ties of every bit, the unread one included, and the read path stays as it was,
so ``ID`` reads 0x7F0F0101 as before. The eight pairs are placed after global
placement next to the read logic, in two rows of four, each pair abutting. A
metal fix steps the revision by moving a bit's net from one tie's output pin to
the other's, and leaves the unread tie open as before. On the release 1.4
layout that is a change of V1 and M2 beside the pair for bits 0, 2, 3, 4, 5
and 7. For bits 1 and 6 no M2 track of the read net crosses the unread pin,
so the step also needs V2 and a short M3 jog.

Release 1.5
===========

Release 1.5 is the first metal revision of release 1.4. It is made only in the
metal and via layers, from the spare cells and revision ties of release 1.4
(Release 1.4), so the base layers of release 1.4 stay as they are. As in release
1.1, the RTL and testbench changes are patches applied to copies under the
ECO's build folder.

The ring node refuses a write that it executes (opcode 1, hop count 0) to an
address without a writable register, which is every address except 0x01
(``CONTROL``), 0x02 (``SCRATCH``) and 0x07 (``QUEUE_PEAK``). It answers in its
usual two cycles with opcode 3, hop count 0, the request's address and data 2,
whether the crossing is idle or busy. A refused write is not passed to the core
and leaves the crossing and the read copy as they were. A write to ``CONTROL``
right behind it is therefore not dropped for it, and a read right behind it is
answered from the copy. Writes to 0x01, 0x02 and 0x07 are answered as before,
with data 1 when taken and 0 when dropped at a busy crossing. Reads, forwarded
requests and responses are unchanged. In release 1.4 a write to such an
address crossed like any other, changed nothing and held the crossing for the
writes behind it.

The revision byte of ``ID`` steps to 0x02, so ``ID`` reads 0x7F0F0102.

The enables of the SRAM clock gates, whose faults release 1.4 could not observe
by scan (Test), are observed by scan through spare registers (Spare map).

Spare map
---------

The fix is written by hand as a spare map (``eco/eco2/spare_map.txt``), since
no tool computes a functional patch. It is derived from the synthesized
difference of the patched RTL. The resynthesized netlist and the release 1.4
netlist, compared by simulation on the same random words, differ in the next
state of exactly five ring registers (bits 0 and 1 of ``ring_out_data``, both
bits of the stale count and ``write_request``) and in the enable of the
payload clock gate. Every one of them goes through the old write-taken term
or through bit 1 of the next response word, and the ring node's read decode
already has a net that is low for each of 0x01, 0x02 and 0x07. Six gates of
cluster c06, the spare cluster beside the ring node's write logic, make the
change:

.. list-table::
   :header-rows: 1
   :widths: 26 18 56

   * - Spare
     - Cell
     - Function
   * - ``spare_c06_inv0``
     - INVx1
     - Address is 0x07
   * - ``spare_c06_nand0``
     - NAND2x1
     - Address is 0x01 or 0x02
   * - ``spare_c06_nor0``
     - NOR2x1
     - Address is not writable
   * - ``spare_c06_orand0``
     - OA21x2
     - Write taken: the old term and a writable address. It drives the
       payload gate, the write request, the stale count and bit 0 of the
       response.
   * - ``spare_c06_select0``
     - AO22x1
     - Executed write to an unwritable address, as an AND with the second
       pair on the low tie
   * - ``spare_c06_andor0``
     - AO21x1
     - Bit 1 of the response: the old bit, or a refused write

The revision steps by moving bit 0 from its high tie to its low tie and bit 1
from its low tie to its high tie. The tie that a bit leaves takes the open net
of the tie that it joins.

Every SRAM clock gate enable but bank 6's is captured by a spare register in
the capture cycle. An observation register takes the ungated core clock from a
leaf that holds registers, the scan enable of the register behind it, and
joins a core chain in front of a register on the same leaf (for bank 5, in
front of ``read_words[112]`` on a gated leaf nearby), so that the new chain
segments hold in shift at FF. Banks 0 and 1 have one cluster within the
30 um reach of their gates (c20), and banks 2 and 3 none, so each pair is
observed through a spare exclusive OR, which passes any single fault of
either enable while the other is steady. The register of banks 0 and 1 sits in
c32 beside the ungated leaf of bank 3's control registers, because the only
ungated leaf near c20 clocks clock gates and comes 51 ps before the chain's
registers at FF.

.. list-table::
   :header-rows: 1
   :widths: 18 20 18 22 22

   * - Banks
     - Register
     - Through
     - Clock leaf
     - Chain, in front of
   * - 0, 1
     - ``spare_c32_dff0``
     - ``spare_c20_xor0``
     - ``clknet_leaf_88_clk``
     - 13, bank 3 ``read_done``
   * - 2, 3
     - ``spare_c25_dff0``
     - ``spare_c25_xor0``
     - ``clknet_leaf_89_clk``
     - 13, bank 2 ``chip_enable``
   * - 4
     - ``spare_c14_dff0``
     - none
     - ``clknet_leaf_102_clk``
     - 1, bank 4 ``read_done``
   * - 5
     - ``spare_c38_dff0``
     - none
     - ``clknet_leaf_102_clk``
     - 2, ``read_words[112]``
   * - 7
     - ``spare_c27_dff0``
     - none
     - ``clknet_leaf_99_clk``
     - 2, bank 7 ``read_done``

Bank 6 is not observed. Its enable net joins two abutting cells under the
tightest routing of the block (cluster c21's region), and no branch of it
routes with the other wires held: the router found the pins walled in or left
an end-of-line fault against the read data wires of bank 2 with registers in
c28, c21 and, through an exclusive OR with bank 7, c27. Release 1.5.1 gives
the later tries.

The observed faults are the stuck-at faults of the enable net, of the OR gate
that makes it and of the chip-enable branch from its register to that gate,
about 14 a bank (Test), for seven of the eight banks. The core chains then
hold 645 to 647 registers.

The map changes 51 nets: 14 of the ring fix (seven existing nets, six new ones
and the tie net of c06), 4 of the revision ties, two of which have a single
pin and no wire, and 33 of the observation registers (enables, clock leaves,
scan enables, chain nets, new nets and six tie nets). That bounds the nets
that the fix may reroute, and the fix adds, removes, moves and resizes no
cell.

Release 1.5.1
=============

Release 1.5.1 is release 1.5 with the same function, ``ID`` 0x7F0F0102, the
same spare map and the same layout rules. It changes the netlist that sign-off's
equivalence check compares with the final layout.

ECO synthesis
-------------

A metal fix keeps release 1.4's cells, so its final netlist has release
1.4's mapping of every gate that the fix does not touch. A fresh synthesis of
the patched RTL maps the whole flat design anew, and a different mapping of the
multiplier adder trees leaves an equivalence check with few inner points at
which to cut its proof. The netlist that sign-off compares is therefore an ECO
synthesis: release 1.4's synthesized netlist, in which every register input and
clock gate enable whose function differs from the fresh synthesis takes that
cone from the fresh synthesis, down to nets that release 1.4's netlist already
has. Gates left without loads are removed. For release 1.5 the cones are those
of the five ring registers and of the payload clock gate's enable (25 gates).

The ECO synthesis is proved equal to the patched RTL, and the final netlist is
proved equal to the patched RTL and to the ECO synthesis. The fresh synthesis
remains the source of the changed cones and of the spare map.

Bank 6
------

Bank 6's enable stays unobserved. Every M2 track out of its clock gate's ENA
pin is closed within a few tracks: toward the east by the gate's own M2
obstruction, by its CLK pin and by M3 tracks of neighbouring nets whose wire
reaches M6 or M7, and toward the west under M3 tracks that are taken. Five
further tries, with the old wire kept and a branch routed from it, up to M5,
with a blocked gap and with a drawn first leg, left a fault each. The level
lists bank 6 as its one unobserved bank, so the capture check fails if a
second bank loses its observation.

Release 1.6
===========

Release 1.6 is ``tuloma_fft_square``, a derivative of the block on a square
outline that is synthesized and laid out anew. Its RTL and testbench are the
patched copies of release 1.5 with one more patch each, so it has the function
of release 1.5, the refused writes included, and adds a register on each SRAM
clock gate enable.

Function
--------

The top module is ``tuloma_fft_square``, with the ports, register map and
cycle counts of release 1.5. ``ID`` reads 0x7F0F0202 (Tuloma-FFT interface,
Register ring).

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - ``ID`` bits
     - Field
     - Value in release 1.6
   * - [31:16]
     - constant
     - 0x7F0F
   * - [15:8]
     - outline
     - 0x02, the square outline (0x01 in ``tuloma_fft``)
   * - [7:0]
     - revision of the function
     - 0x02, as in release 1.5

The revision byte comes from the eight tie pairs of ``tuloma_revision``, placed
after global placement next to the read logic in two rows of four with each
pair abutting, as in release 1.4 (Revision in metal). Bit 1 takes its high tie
and the other bits their low ties in the RTL, so a metal fix of the derivative
steps the revision as one of release 1.4 does. The outline byte is a constant
of the read logic and changes only with the base layers.

Each bank's ``tuloma_sram`` has a register, ``macro_enable_seen``, that takes
the enable of its macro clock gate (the OR of ``chip_enable`` and ``rst``) at
every edge of the ungated ``clk``. Nothing reads it. Synthesis keeps it by the
register policy of the block, and it is swapped for a scan flop after the
floorplan and stitched by location after the first global placement like any
other flop, so scan unloads the enable that each gate saw in the capture cycle.
The eight registers observe the stuck-at faults of the enable net, of the OR
gate that makes it and of the ``chip_enable`` branch from its register to that
gate, about 14 a bank (Test), for all eight banks. The gate's output stays
unobserved by scan. Since the registers are in the RTL, equivalence finds them
in the reference and in the netlist and compares them as ordinary registers.

The capture check runs on the gate netlist. It finds the registers by name and
each gate's enable net from the gate's ``ENA`` pin, and fails where an enable
reaches no register through buffers and inverters. It loads the
``chip_enable`` registers through the chains, applies one capture clock with
``scan_en`` low and ``test_mode`` high, and unloads each register, with every
enable at 0 and 1 from ``chip_enable`` and from ``rst_n``, and with each
enable net forced against the value that its ``chip_enable`` register gives.

The testbench has twelve runs, the most that sign-off takes, and all of them
together must simulate in under 40 s. A run can chain tests with ``+`` in its
``test`` argument. Between two tests the block goes idle, ``SCRATCH`` and
``CONTROL`` are written back to their reset values and ``QUEUE_PEAK`` is
restarted. The counters run on, so the ring test, which reads them at their
reset values, must come first in its run. The refused test follows the ring test in one
run, which makes room for the second seed of the promote test. The release 1.5
testbench has the same runs.

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - Tests
     - Seed
     - Covers
   * - ``workload``
     - 1
     - sustained traffic with both slots busy
   * - ``sizes``
     - 2
     - every size, placement and number edge
   * - ``suspend``
     - 3
     - a data transform suspended at each stage boundary
   * - ``promote``
     - 4, 10
     - control promotion in each phase of a data load
   * - ``queue``
     - 5
     - queue depth, order, invalid sizes and deadline wrap
   * - ``ring`` then ``refused``
     - 6
     - the register ring, then the refused writes of release 1.5
   * - ``core_reset``
     - 7
     - core reset with a full queue and from random states
   * - ``ring_reset``
     - 8
     - ring reset alone, in traffic and in each cycle of a write
   * - ``both_reset``
     - 9
     - both resets together
   * - ``test_mode``
     - 11
     - resets straight from the pins with ``test_mode`` high
   * - ``queue_peak``
     - 12
     - ``QUEUE_PEAK`` of release 1.1

Square floorplan
----------------

The derivative has the block's ports, clocks, modes, budgets and constraints
(the 0.909 ns clock, the timebase ports held to 450 ps and the ring ports to
5 ns), on a square outline at the same 53% utilization. The same stage
scripts lay it out. The outline, the east pin plan, the SRAM clock offset and
the check's ranges come from the derivative's settings, and every region is
found from the macros and pins by query.

The outline is sized from release 1.5's routed cell area, 8,256 um2 with the
spares (run record "Release 1.5: metal-only fix of release 1.4")::

   cells and macros   8,256 + 11,236                     = 19,492 um2
   core side          sqrt(19,492 / 0.53)                = 191.8 um
   core side          712 rows x 0.27 um                 = 192.24 um
   die side           192.24 + 2 x 2.16                  = 196.56 um
   die area           196.56 x 196.56                    = 38,636 um2
   utilization        19,492 / (192.24 x 192.24)         = 52.7%

712 rows is the nearest multiple of eight rows to that side, so each tier lies
on a row with its pins on M4 tracks. 3,560 sites give the same width. The die
is square, within the 0.99 to 1.01 aspect of the limits, and 64 um2 under
their 38,700 um2. The floorplan check holds the placed and the final layout
within a point of that 52.7% (51.7% placed, 52.8% final).

.. list-table::
   :header-rows: 1
   :widths: 16 22 42 20

   * - Region
     - Size
     - Contents
     - Cell density
   * - North tier
     - 106.9 x 84 um, north-east corner
     - Slot 0 (macros 0 to 3), flush with the east core edge and one row
       fraction below the north edge, and in its channels the macros' input
       registers, hold buffers and the part of the multipliers that the
       placement puts there
     - 15 to 75%
   * - South tier
     - 106.9 x 84 um, south-east corner
     - Slot 1 (macros 4 to 7), flush with the south and east core edges, and
       its channels as above
     - 15 to 75%
   * - Band
     - 106.9 x 24.0 um between the tiers
     - Write split and part of the transpose buffer between the channels,
       result registers against the east edge (Band and tracks)
     - 35 to 70%
   * - West region, port part
     - 83.3 x 25.1 um at mid-height
     - Fetch and descriptor registers against the west edge, and the
       compute path's entry into the band
     - 20 to 65%
   * - West region, north part
     - 83.3 x 87 um above the port part
     - Descriptor port, deadline queue, scheduler with the context table,
       and twiddle tables
     - 10 to 50%
   * - West region, south part
     - 83.3 x 80 um below the port part
     - Fetch unit, ring node with its configuration and status registers,
       and twiddle tables
     - 3 to 30%

The main sizes follow from the macro (16.72 x 84 um), the 20 um channels and
the 2 um halo::

   tier width     4 x 16.72 + 2 x 20                 = 106.88 um
   north tier     row 400 (110.16 um), 0.24 um below the core's north edge
   band height    110.16 - (2.16 + 84)               = 24.0 um
   west region    192.24 - 106.88 - 2 (halo)         = 83.3 um

The north tier starts on row 400, the last row from which the macro still fits
under the core's north edge, and its pins then lie on M4 tracks. The band is
therefore 24.0 um tall, not the 24.24 um that flush tiers would leave.

The west region is twice as wide as the block's column and holds the control
units as the block does (Floorplan), above and below the port fence. The
compute units are left to the placer, which keeps them next to the band and
the channels that they read and write: at placement 1,530 um2 of the
multiplier lanes stood in the tier channels, 527 um2 in the west region and
78 um2 in the band. The tier ranges are wider than the block's for that
reason, and the south part's lower bound is lower because the fetch side's
units take about 560 um2 of its 6,700 um2.

Band and tracks
~~~~~~~~~~~~~~~

The plan puts the slot multiplexer, the write split and the transpose buffer
in the band between the channels and the result registers at its east end.
The placement keeps the result registers there (61 um2, in their fence) and
part of the transpose buffer, but draws most of the slot multiplexer's 512
read registers into the channels beside the banks that feed them (452 of
them at placement). At placement the band held 1,382 um2 of cells in 2,290 um2
of free rows (60%), and 1,466 um2 (64%) in the final layout.

Its 24.0 um offer 615 M2 tracks at the router's 39 nm pitch, 500 M4 tracks and
375 M6 tracks across any north-south line, less the M2 rails and the M6 straps
of the grid (0.288 um pairs every 5.4 um, about 12% of M6). The 128-bit paths
that can run along the band are the slot multiplexer's 512 read bits to the
transpose buffer and engine, the 512 write bits back to the banks and the 128
result bits with their 26 side bits to the result registers. M2 is kept for
the cells' own connections, so the budget for these buses is M4 and M6, 830
tracks once the straps are taken off, of which 80% (664) may be taken. The
global route of the first floorplan is judged against that budget at the
band's west end, middle and east end (``make route_probe``, with the flow's
25% derating of every routing layer).

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Cut across the band
     - M2 nets
     - M4 nets
     - M6 nets
     - M4 and M6 share of 830
   * - West end (x 86.5 um)
     - 195
     - 187
     - 93
     - 34%
   * - Middle (x 140.9 um)
     - 289
     - 332
     - 201
     - 64%
   * - East end (x 184.4 um)
     - 169
     - 136
     - 60
     - 24%

A net counts where its global route guides cross the line. The middle cut, at
the back-to-back macro pair of each tier, carries the most, because both
channels feed the band there, and stays under the 80% budget. The buses enter
the band from the channels on the vertical layers, where each channel mouth
carries 334 to 377 nets on its 555 M3 tracks, 235 to 250 on its 416 M5 tracks
and 86 to 142 on its 312 M7 tracks, within the same budget.

The global route had no overflow on any layer: M2 26%, M3 34%, M4 17%, M5 21%,
M6 12% and M7 8% of the derated capacity, 651 mm of wire. Counted by guides,
which overstate use, the congestion map has 23 M4 gcells (21 of them in the
band), two M5 gcells and one M6 gcell over their tracks, and 599 M2 and 198
M3 gcells in the band, mostly at cell pins. The first floorplan was kept,
and detailed routing of the final layout ended with no violation. Regrouping
the tiers, the fallback, was not needed.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - Edge
     - Pins
     - Ports
   * - West
     - 221
     - ``clk`` at the centre, the descriptor port above it and the fetch port
       below it, ``rst_n``, ``ring_clk`` and ``ring_rst_n``, on M4 and M6 at
       a 0.096 um step
   * - East
     - 192
     - the result port and, 2 um below it, the test ports, centred together on
       the band (20.4 um of the band's 24.0 um), on M4 and M6
   * - North
     - 67
     - ``timebase_in`` and ``ring_in_*`` on M5, 0.576 um apart from 2 um inside
       the west core edge
   * - South
     - 67
     - ``timebase_out`` and ``ring_out_*``, each at the x and layer of its
       north twin

The block centres the result port alone and puts the test ports below it,
which in the 24.0 um band would put the lowest test pins beside the south
tier. The chained pins take 38 um of the west region's 83.3 um. Port registers
are placed at their pins as in the block, within 15 um, and held within 40 ps
of the mean clock arrival.

Bus lengths at SS
~~~~~~~~~~~~~~~~~

The longest paths of the square run between its edges and the far corners.
Lengths are Manhattan, between pin and cell origins of the final layout, and
slacks are those of sign-off's extraction at SS (worst and port budget paths,
and the review's timing of the layout).

.. list-table::
   :header-rows: 1
   :widths: 44 24 32

   * - Path
     - Length
     - Slack at SS
   * - Timebase bit: north pin to register, register to south pin
     - 118 um, 92 um
     - +188.2 ps in, +179.3 ps out (worst bits)
   * - Ring bit: north pin to register, register to south pin
     - 121 um, 86 um
     - +4,611 ps in, +4,671 ps out
   * - Fetch response: pin to port register
     - 4 um
     - +4.2 ps, through the port buffer and a hold cell
   * - Fetch response word: port register to bank 7's input register
     - 179 um
     - +174.2 ps
   * - Fetch request: register to pin
     - 4 um
     - +51.9 ps
   * - Result: register to pin
     - 7 um
     - +199.9 ps
   * - ``clk``: pin to bank 7's macro
     - about 270 um
     - the macro clock at 230.4 ps, the latest register at 309.3 ps

The timebase and ring registers stand near mid-height (81 to 85 um), so each
path crosses about half the block height on either side of its register, and
the 450 ps that the constraints take on each timebase port still leave both
sides over 170 ps.

Clock tree and power grid
~~~~~~~~~~~~~~~~~~~~~~~~~

The clock tree is built as in the block (Clock tree). The south-east tier is
the farthest from the ``clk`` pin, and there the net that feeds the nearest
leaf buffer comes about 50 ps before the mean arrival of the registers, so no
choice of feed, gate and buffer brings banks 6 and 7 to the block's 20 ps. The
derivative therefore aims each macro 30 ps before the register mean and
accepts 0 to 60 ps (``SRAM_CLOCK_OFFSET``), against 0 to 40 ps in the block.
Banks 0 to 5 come about 30 ps early and banks 6 and 7 about 50 ps early. The
earlier macro clock takes setup time from the paths into the macros, which
have it, and gives it to their read paths, and the skew over the registers
and macro clock pins stays within the 80 ps target.

The power grid is the block's, laid on the square core. The M9 straps run the
full height at a 21.6 um pitch and are the block's supply pins, so stacked
instances join by abutment. Sign-off feeds each rail through bumps over every
other M9 strap of the rail, four along the height and five across, each bump
three points 7.5 um apart along its strap (``scripts/power_sources.py``
writes them from the floorplan), with each SRAM taken as 2 mW.


Spares on the square
~~~~~~~~~~~~~~~~~~~~

The spare clusters and revision ties are placed by the block's query after the
second global placement (Placement). On the square core its 30 um tiles give
36 clusters, where the block has 42, and every register lies within 26.1 um of
one. The reach is derived again for this outline, region by region, from the
setup slack of the routed layout at SS (``runs/spare_budget_release_1_6.txt``,
written by ``scripts/spare_budget.py``) and the block's cost of a spare in
front of a register, 26.7 + 2.94 d ps at a distance of d um (Spare budget).
A region's reach is the distance at which that cost takes its 10th-percentile
slack, so that nine paths in ten close with a spare at the reach.

.. list-table::
   :header-rows: 1
   :widths: 34 20 20 26

   * - Region
     - 10th percentile (ps)
     - Reach (um)
     - Farthest register (um)
   * - West region, north part
     - 170.2
     - 48.8
     - 26.1
   * - West region beside the port fence
     - 100.6
     - 25.1
     - 21.5
   * - West region, south part
     - 225.1
     - 67.5
     - 21.0
   * - Band
     - 187.0
     - 54.5
     - 23.3
   * - North tier channels
     - 109.4
     - 28.1
     - 22.9
   * - South tier channels
     - 166.2
     - 47.5
     - 24.2

Every register lies within its region's reach, and within the 30 um that the
floorplan check holds for all of them. The tightest regions are beside the
port fence and the north tier's channels. By the trial selects' cost of
31.5 + 3.43 d ps the north channels' reach is 22.7 um, 0.2 um short of their
farthest register. As in the block, a fix in front of a fetch or descriptor
register takes its spares on the core side of the register.

Release 1.7
===========

Release 1.7 is the hand-off of both outlines for chip integration. It changes
no RTL, testbench, floorplan or layout. Its constraints load the south outputs
and drive the north inputs as an abutting instance does, and the hand-off
gives constraints for both speed grades.

Abutting ports
--------------

In a column the south outputs of an instance drive the north inputs of the
instance below, and each north input is driven by the south output port buffer
of the instance above. Each level's figures are derived from its own routed
layout:

* The load of a south output is the largest capacitance of the matching north
  input (``timebase_out[k]`` and ``timebase_in[k]``, ``ring_out_valid`` and
  ``ring_in_valid``, ``ring_out_data[k]`` and ``ring_in_data[k]``) in the
  level's functional timing models at SS, TT and FF. The model's input
  capacitance is that of the routed input net and the pins on it. FF gives the
  largest value at every pin.
* The driver of a north input is the cell that drives the matching south output
  in the level's final netlist, its port buffer, which stands between the
  output register and the pin. The wire of the upper instance's own south net
  is not part of the driver. The four-instance check times the joined nets
  with their parasitics, and the two-instance check joins the timing models.

``scripts/abutment_ports.py`` writes the figures of each outline into
``constraints/abutment/`` as one ``set_driving_cell`` and one ``set_load`` for
each chained port, and ``make check_abutment_ports`` fails if the files differ
from what the level's views and netlist give. Release 1.5 shares the file of
release 1.4, whose figures its views give unchanged.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Figure
     - ``tuloma_fft``, ``tuloma_fft_eco2``
     - ``tuloma_fft_square``
   * - ``timebase_out`` load
     - 5.79 to 9.54 fF, mean 7.46
     - 9.98 to 15.38 fF, mean 12.02
   * - ``ring_out_valid`` load
     - 5.83 fF
     - 12.03 fF
   * - ``ring_out_data`` load
     - 3.84 to 16.97 fF, mean 7.12
     - 5.31 to 14.39 fF, mean 10.80
   * - North input drivers
     - 39 ``BUFx2_ASAP7_75t_R``, 10 ``BUFx3_ASAP7_75t_R``, 10
       ``BUFx2_ASAP7_75t_SL``, 7 ``BUFx2_ASAP7_75t_L``, 1
       ``BUFx3_ASAP7_75t_SL``
     - 67 ``BUFx2_ASAP7_75t_R``

Releases 1.0 to 1.6 loaded every south output with 0.5 fF and drove every north
input from ``SDFHx2_ASAP7_75t_L``. The same script writes the port entries of
each level's sign-off configuration (``signoff/tuloma_fft.abutment.toml`` and
``signoff/tuloma_fft_square.abutment.toml``), which hold each north input to
its driver and each south output to its load as the least.

Synthesis and layout read the constraints too, but the derived figures come
from the level's own views and netlist, so stages that read them would move the
figures they are derived from. The stages therefore read fixed figures
(``constraints/abutment/as_built.sdc``: the driver ``SDFHx2_ASAP7_75t_L`` and
0.5 fF, as in releases 1.0 to 1.6), which sign-off, the hand-off and the checks
never read.

Speed grades
------------

The block is signed off at the 1.1 GHz grade (909 ps), and the 1.0 GHz product
takes the same layout. The hand-off gives constraints for each grade. Those of
the 1.0 GHz grade are the project constraints with the core clock and the
bounds of one core period (the reset pins and the two crossings) at 1000 ps.
Every port budget, uncertainty, derate, driver and load is the same absolute
figure at both grades. The ring clock and the scan shift clocks do not depend
on the grade, so the shift constraints of the two grades differ only in the
crossing bounds.

Release 1.8
===========

Release 1.8 mends two faults of the function that releases 1.5 to 1.7 share on
both outlines, and lays both outlines out anew from the mended RTL. ``ID``
reads 0x7F0F0103 (``tuloma_fft``) and 0x7F0F0203 (``tuloma_fft_square``).

Faults mended
-------------

* Deadline insertion. The modular compare (Queue and scheduling) is not
  transitive where the queued deadlines span more than half the circle, and
  the insertion, which took each entry's compare alone, could then write the
  new descriptor at two positions and overwrite a third entry, so that one
  window was lost and another delivered twice. The new descriptor now goes
  ahead of the first entry that it is earlier than and of every entry after
  it, so exactly one position is written. While the queued deadlines lie in
  one half circle the order is that of earlier releases.
* Ring reset entry. A write packet sampled at the second ``ring_clk`` edge of a
  ring reset was executed while its response was already suppressed, and the
  core applied it. The node now executes no packet while ``rst_early`` is
  high, so a packet is handled only up to the first edge that samples
  ``ring_rst_n`` low (Register crossings).

The refused writes of release 1.5 and the observation registers of the SRAM
clock gate enables of release 1.6 (Release 1.6, Function) are part of the
block's RTL, so ``tuloma_fft`` observes all eight enables by scan. The
testbench stays as frozen at release 1.4, and the block's later tests are a
patch to a copy of it (``bench/tuloma_fft_tb.patch``), which the square
outline's patch follows.

Levels of release 1.8
---------------------

``tuloma_fft`` is the tall outline and ``tuloma_fft_square`` the square one.
Both keep the floorplan, settings and constraints of releases 1.4 and 1.6.
The metal revision of release 1.4 (``tuloma_fft_eco2``, releases 1.5 and
1.5.1) patches release 1.4's layout, which the RTL of release 1.8 no longer
builds. Its patches, spare map, scripts and sign-off configuration stay in
``eco/eco2``, ``flow/eco*`` and ``signoff/tuloma_fft_eco2.toml``, outside the
build and CI, and build at commit ``b152ea1``.

The stages of both levels read the fixed figures of
``constraints/abutment/as_built.sdc`` (Release 1.7, Abutting ports), and the
derived figures of each outline come from its release 1.8 layout:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Figure
     - ``tuloma_fft``
     - ``tuloma_fft_square``
   * - ``timebase_out`` load
     - 5.04 to 11.70 fF, mean 7.77
     - 9.21 to 15.76 fF, mean 11.08
   * - ``ring_out_valid`` load
     - 9.64 fF
     - 10.96 fF
   * - ``ring_out_data`` load
     - 3.56 to 18.93 fF, mean 7.70
     - 9.31 to 21.00 fF, mean 11.74
   * - North input drivers
     - 42 ``BUFx2_ASAP7_75t_R``, 15 ``BUFx2_ASAP7_75t_L``, 5
       ``BUFx2_ASAP7_75t_SL``, 5 ``BUFx3_ASAP7_75t_R``
     - 54 ``BUFx2_ASAP7_75t_R``, 13 ``BUFx2_ASAP7_75t_L``

Layout
------

Two rules of the flow were met anew by the new layouts:

* Case analysis holds ``scan_en`` and ``test_mode`` constant in both modes, so
  the layout's timer takes no slew on their trees, while sign-off checks it.
  The repair on the extracted routing lifts the case analysis for the design
  rules and reads the constraints again before the hold repair.
* A spare cluster looks for free rows within 20 um of its point and then
  within the spare reach (30 um), since global placement can leave a register
  over the seam of two abutting SRAMs.
