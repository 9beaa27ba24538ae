============================
Tuloma-FFT integration notes
============================

``tuloma_fft`` is a hard block of 153.9 x 246.24 um (core 149.58 x 241.92 um)
with signals on M1 to M7 and power on M8 and M9. The modem places four
instances in a column, one per receive antenna, and joins them by abutment.
The ports, formats and registers are given in the Tuloma-FFT interface.

Stacking
========

Every north pin has a south twin at the same x on M5, inside the west part of
the block, and the block's VDD and VSS pins are M9 straps over its full height
at a 21.6 um pitch. An instance placed directly below another, with the same
orientation, therefore connects its ``timebase_in`` and ``ring_in_*`` pins to
the ``timebase_out`` and ``ring_out_*`` pins of the instance above, and its
power straps to those above, with no routing.

.. list-table::
   :header-rows: 1
   :widths: 25 30 45

   * - Chain
     - Latency per instance
     - Note
   * - Timebase
     - one ``clk`` cycle
     - Pin, register, pin, with no logic and no reset, so instance k of the
       column sees the chip timebase k + 1 cycles late and keeps passing it
       through a core reset. Deadlines posted to instance k count in that
       instance's timebase.
   * - Register ring
     - two ``ring_clk`` cycles
     - A register at each pin. A request with hop count h is executed by the
       (h + 1)th node it reaches.

The chained ports are constrained to 450 ps (timebase) and 5 ns (ring) on each
side, which leaves each side under half of the cycle and is tighter than the
350 ps and 4 ns budgets of the specification, so that any two abutted instances
close. Each south output is loaded with the capacitance of the matching north
input net of the instance below, and each north input is driven by the port
buffer of the matching south output of the instance above (Tuloma-FFT
specification, Release 1.7, Abutting ports).

At the ends of the column the chip stands in for the missing neighbour. The
top instance's north inputs must be driven no more weakly than those buffers,
``BUFx2`` and ``BUFx3`` cells, and the bottom instance's south outputs must not
be loaded with more than the block's own north input nets, 18.9 fF on the tall
outline and 21.0 fF on the square. The hand-off constraints name those buffers
in the RVT, LVT and SLVT libraries, so the chip's timer must read all three.

Clocks and resets
=================

``clk`` enters at the centre of the west edge and ``ring_clk`` beside it. Port
budgets count from the mean clock arrival at the block's registers, which is
244.9 ps at SS, 179.4 ps at TT and 142.3 ps at FF on ``tuloma_fft`` and 282.1,
207.3 and 165.4 ps on ``tuloma_fft_square`` (``make check_clock_tree``, run
record "Release 1.8: the queue and the ring reset mended"). The chip balances
the four instances to that figure, and every port register is within 20 ps of
it at SS, TT and FF. ``rst_n`` must stay low for at least 80 ``clk`` cycles and
``ring_rst_n`` for at least 4 ``ring_clk`` cycles. Either may be asserted at any
time, and both are synchronized inside the block.

Sample buffer
=============

Requests use the 12-bit word address, four samples a word, and may be answered
from 1 to 64 cycles later, in order, without backpressure. A window's samples
must stay unchanged from the posting of its descriptor until its first result
beat, even past its deadline, because a window displaced by a control window
is fetched again from its first word.

Test
====

``scan_in[15:0]`` and ``scan_out[15:0]`` are on the east edge. Chains 0 to 14
run on ``clk`` with 645 or 646 flops each, and chain 15 on ``ring_clk`` with 292.
Every flop has only an inverting output, so a chain inverts at each hop, and
the number of inversions between pins depends on the chain. Shift with
``scan_en`` and ``test_mode`` at 1 and both clocks at 100 MHz.

Spare cells
===========

The block contains clusters of spare cells for metal-only fixes and a revision
byte whose bits are tied in metal. The hand-off list
``tuloma_fft_spares.txt`` gives the cell, origin, orientation and cluster of
every spare cell, and the bit, place and use of every revision tie.

A metal-only fix connects spares with new wires and vias on M2 to M7 and V1 to
V6. The cells with their M1 pins, the M1 rails and the M8 and M9 grid with its
vias stay as built, so the base layers and the abstract are those of the
release that it fixes. A fix takes the inputs that it uses off the cluster's tie net
(``spare_c07_low`` for cluster c07) and leaves the rest on it. A spare register
has no clock until a fix connects its clock pin to a leaf net of its domain's
tree, and it stays off the scan chains unless the fix stitches it in. The
Tuloma-FFT specification, Release 1.4, gives the budget that the clusters
serve: every register lies within 30 um of a cluster, and a select made of
spares at that distance adds about 135 ps at SS to the path it joins.

Bit i of the revision byte of ``ID`` comes from one of the two abutting ties
``u_ring_node.u_revision.g_bit[i].u_high`` (TIEHIx1) and ``.u_low``
(TIELOx1). Release 1.8 reads 0x03, with bits 0 and 1 on their high ties and
bits 2 to 7 on their low ties. A fix steps the revision by moving a bit's net
from the output pin of one tie to that of the other, which changes only the
vias and wires beside the pair.

.. spare inventory begin

.. list-table::
   :header-rows: 1
   :widths: 10 18 16 56

   * - Cluster
     - Place (um)
     - Region
     - Cells
   * - c00
     - 22.2, 86.1
     - west column
     - 1 SDFHx1, 2 INVx1, 1 BUFx3, 1 HB1xp67, 1 NAND2x1, 1 NOR2x1, 1 AO21x1,
       1 OA21x2, 1 XOR2x2, 1 AO22x1, 1 TIELOx1, 1 TIEHIx1
   * - c01
     - 15.2, 103.7
     - west column
     - 1 SDFHx1, 2 INVx1, 1 BUFx3, 1 HB1xp67, 1 NAND2x1, 1 NOR2x1, 1 AO21x1,
       1 OA21x2, 1 XOR2x2, 1 AO22x1, 1 TIELOx1, 1 TIEHIx1
   * - c02
     - 17.0, 140.1
     - west column
     - 1 SDFHx1, 2 INVx1, 1 BUFx3, 1 HB1xp67, 1 NAND2x1, 1 NOR2x1, 1 AO21x1,
       1 OA21x2, 1 XOR2x2, 1 AO22x1, 1 TIELOx1, 1 TIEHIx1
   * - c03
     - 9.4, 166.9
     - west column
     - 1 SDFHx1, 2 INVx1, 1 BUFx3, 1 HB1xp67, 1 NAND2x1, 1 NOR2x1, 1 AO21x1,
       1 OA21x2, 1 XOR2x2, 1 AO22x1, 1 TIELOx1, 1 TIEHIx1
   * - c04
     - 23.7, 166.9
     - west column
     - 1 SDFHx1, 2 INVx1, 1 BUFx3, 1 HB1xp67, 1 NAND2x1, 1 NOR2x1, 1 AO21x1,
       1 OA21x2, 1 XOR2x2, 1 AO22x1, 1 TIELOx1, 1 TIEHIx1
   * - c05
     - 17.9, 195.5
     - west column
     - 1 SDFHx1, 2 INVx1, 1 BUFx3, 1 HB1xp67, 1 NAND2x1, 1 NOR2x1, 1 AO21x1,
       1 OA21x2, 1 XOR2x2, 1 AO22x1, 1 TIELOx1, 1 TIEHIx1
   * - c06
     - 47.8, 89.4
     - engine band
     - 1 SDFHx1, 2 INVx1, 1 BUFx3, 1 HB1xp67, 1 NAND2x1, 1 NOR2x1, 1 AO21x1,
       1 OA21x2, 1 XOR2x2, 1 AO22x1, 1 TIELOx1, 1 TIEHIx1
   * - c07
     - 39.3, 109.3
     - west column
     - 1 SDFHx1, 2 INVx1, 1 BUFx3, 1 HB1xp67, 1 NAND2x1, 1 NOR2x1, 1 AO21x1,
       1 OA21x2, 1 XOR2x2, 1 AO22x1, 1 TIELOx1, 1 TIEHIx1
   * - c08
     - 54.0, 105.3
     - engine band
     - 1 SDFHx1, 2 INVx1, 1 BUFx3, 1 HB1xp67, 1 NAND2x1, 1 NOR2x1, 1 AO21x1,
       1 OA21x2, 1 XOR2x2, 1 AO22x1, 1 TIELOx1, 1 TIEHIx1
   * - c09
     - 43.0, 135.8
     - engine band
     - 1 SDFHx1, 2 INVx1, 1 BUFx3, 1 HB1xp67, 1 NAND2x1, 1 NOR2x1, 1 AO21x1,
       1 OA21x2, 1 XOR2x2, 1 AO22x1, 1 TIELOx1, 1 TIEHIx1
   * - c10
     - 55.3, 136.9
     - engine band
     - 1 SDFHx1, 2 INVx1, 1 BUFx3, 1 HB1xp67, 1 NAND2x1, 1 NOR2x1, 1 AO21x1,
       1 OA21x2, 1 XOR2x2, 1 AO22x1, 1 TIELOx1, 1 TIEHIx1
   * - c11
     - 40.6, 163.1
     - west column
     - 1 SDFHx1, 2 INVx1, 1 BUFx3, 1 HB1xp67, 1 NAND2x1, 1 NOR2x1, 1 AO21x1,
       1 OA21x2, 1 XOR2x2, 1 AO22x1, 1 TIELOx1, 1 TIEHIx1
   * - c12
     - 36.6, 196.3
     - west column
     - 1 SDFHx1, 2 INVx1, 1 BUFx3, 1 HB1xp67, 1 NAND2x1, 1 NOR2x1, 1 AO21x1,
       1 OA21x2, 1 XOR2x2, 1 AO22x1, 1 TIELOx1, 1 TIEHIx1
   * - c13
     - 71.1, 50.2
     - south tier
     - 1 SDFHx1, 2 INVx1, 1 BUFx3, 1 HB1xp67, 1 NAND2x1, 1 NOR2x1, 1 AO21x1,
       1 OA21x2, 1 XOR2x2, 1 AO22x1, 1 TIELOx1, 1 TIEHIx1
   * - c14
     - 71.8, 77.5
     - south tier
     - 1 SDFHx1, 2 INVx1, 1 BUFx3, 1 HB1xp67, 1 NAND2x1, 1 NOR2x1, 1 AO21x1,
       1 OA21x2, 1 XOR2x2, 1 AO22x1, 1 TIELOx1, 1 TIEHIx1
   * - c15
     - 69.2, 107.5
     - engine band
     - 1 SDFHx1, 2 INVx1, 1 BUFx3, 1 HB1xp67, 1 NAND2x1, 1 NOR2x1, 1 AO21x1,
       1 OA21x2, 1 XOR2x2, 1 AO22x1, 1 TIELOx1, 1 TIEHIx1
   * - c16
     - 84.5, 108.0
     - engine band
     - 1 SDFHx1, 2 INVx1, 1 BUFx3, 1 HB1xp67, 1 NAND2x1, 1 NOR2x1, 1 AO21x1,
       1 OA21x2, 1 XOR2x2, 1 AO22x1, 1 TIELOx1, 1 TIEHIx1
   * - c17
     - 75.0, 136.9
     - engine band
     - 1 SDFHx1, 2 INVx1, 1 BUFx3, 1 HB1xp67, 1 NAND2x1, 1 NOR2x1, 1 AO21x1,
       1 OA21x2, 1 XOR2x2, 1 AO22x1, 1 TIELOx1, 1 TIEHIx1
   * - c18
     - 71.4, 167.9
     - north tier
     - 1 SDFHx1, 2 INVx1, 1 BUFx3, 1 HB1xp67, 1 NAND2x1, 1 NOR2x1, 1 AO21x1,
       1 OA21x2, 1 XOR2x2, 1 AO22x1, 1 TIELOx1, 1 TIEHIx1
   * - c19
     - 71.6, 197.4
     - north tier
     - 1 SDFHx1, 2 INVx1, 1 BUFx3, 1 HB1xp67, 1 NAND2x1, 1 NOR2x1, 1 AO21x1,
       1 OA21x2, 1 XOR2x2, 1 AO22x1, 1 TIELOx1, 1 TIEHIx1
   * - c20
     - 71.7, 216.8
     - north tier
     - 1 SDFHx1, 2 INVx1, 1 BUFx3, 1 HB1xp67, 1 NAND2x1, 1 NOR2x1, 1 AO21x1,
       1 OA21x2, 1 XOR2x2, 1 AO22x1, 1 TIELOx1, 1 TIEHIx1
   * - c21
     - 119.0, 82.3
     - south tier
     - 1 SDFHx1, 2 INVx1, 1 BUFx3, 1 HB1xp67, 1 NAND2x1, 1 NOR2x1, 1 AO21x1,
       1 OA21x2, 1 XOR2x2, 1 AO22x1, 1 TIELOx1, 1 TIEHIx1
   * - c22
     - 107.8, 108.0
     - engine band
     - 1 SDFHx1, 2 INVx1, 1 BUFx3, 1 HB1xp67, 1 NAND2x1, 1 NOR2x1, 1 AO21x1,
       1 OA21x2, 1 XOR2x2, 1 AO22x1, 1 TIELOx1, 1 TIEHIx1
   * - c23
     - 107.8, 137.4
     - engine band
     - 1 SDFHx1, 2 INVx1, 1 BUFx3, 1 HB1xp67, 1 NAND2x1, 1 NOR2x1, 1 AO21x1,
       1 OA21x2, 1 XOR2x2, 1 AO22x1, 1 TIELOx1, 1 TIEHIx1
   * - c24
     - 119.4, 166.6
     - north tier
     - 1 SDFHx1, 2 INVx1, 1 BUFx3, 1 HB1xp67, 1 NAND2x1, 1 NOR2x1, 1 AO21x1,
       1 OA21x2, 1 XOR2x2, 1 AO22x1, 1 TIELOx1, 1 TIEHIx1
   * - c25
     - 119.0, 192.2
     - north tier
     - 1 SDFHx1, 2 INVx1, 1 BUFx3, 1 HB1xp67, 1 NAND2x1, 1 NOR2x1, 1 AO21x1,
       1 OA21x2, 1 XOR2x2, 1 AO22x1, 1 TIELOx1, 1 TIEHIx1
   * - c26
     - 127.7, 53.2
     - south tier
     - 1 SDFHx1, 2 INVx1, 1 BUFx3, 1 HB1xp67, 1 NAND2x1, 1 NOR2x1, 1 AO21x1,
       1 OA21x2, 1 XOR2x2, 1 AO22x1, 1 TIELOx1, 1 TIEHIx1
   * - c27
     - 130.4, 81.3
     - south tier
     - 1 SDFHx1, 2 INVx1, 1 BUFx3, 1 HB1xp67, 1 NAND2x1, 1 NOR2x1, 1 AO21x1,
       1 OA21x2, 1 XOR2x2, 1 AO22x1, 1 TIELOx1, 1 TIEHIx1
   * - c28
     - 129.1, 106.7
     - engine band
     - 1 SDFHx1, 2 INVx1, 1 BUFx3, 1 HB1xp67, 1 NAND2x1, 1 NOR2x1, 1 AO21x1,
       1 OA21x2, 1 XOR2x2, 1 AO22x1, 1 TIELOx1, 1 TIEHIx1
   * - c29
     - 143.0, 106.7
     - engine band
     - 1 SDFHx1, 2 INVx1, 1 BUFx3, 1 HB1xp67, 1 NAND2x1, 1 NOR2x1, 1 AO21x1,
       1 OA21x2, 1 XOR2x2, 1 AO22x1, 1 TIELOx1, 1 TIEHIx1
   * - c30
     - 134.2, 135.8
     - engine band
     - 1 SDFHx1, 2 INVx1, 1 BUFx3, 1 HB1xp67, 1 NAND2x1, 1 NOR2x1, 1 AO21x1,
       1 OA21x2, 1 XOR2x2, 1 AO22x1, 1 TIELOx1, 1 TIEHIx1
   * - c31
     - 128.3, 165.8
     - north tier
     - 1 SDFHx1, 2 INVx1, 1 BUFx3, 1 HB1xp67, 1 NAND2x1, 1 NOR2x1, 1 AO21x1,
       1 OA21x2, 1 XOR2x2, 1 AO22x1, 1 TIELOx1, 1 TIEHIx1
   * - c32
     - 127.4, 192.0
     - north tier
     - 1 SDFHx1, 2 INVx1, 1 BUFx3, 1 HB1xp67, 1 NAND2x1, 1 NOR2x1, 1 AO21x1,
       1 OA21x2, 1 XOR2x2, 1 AO22x1, 1 TIELOx1, 1 TIEHIx1
   * - c33
     - 12.5, 113.7
     - west column
     - 1 SDFHx1, 2 INVx1, 1 BUFx3, 1 HB1xp67, 1 NAND2x1, 1 NOR2x1, 1 AO21x1,
       1 OA21x2, 1 XOR2x2, 1 AO22x1, 1 TIELOx1, 1 TIEHIx1
   * - c34
     - 12.5, 126.1
     - west column
     - 1 SDFHx1, 2 INVx1, 1 BUFx3, 1 HB1xp67, 1 NAND2x1, 1 NOR2x1, 1 AO21x1,
       1 OA21x2, 1 XOR2x2, 1 AO22x1, 1 TIELOx1, 1 TIEHIx1
   * - c35
     - 141.6, 118.5
     - engine band
     - 1 SDFHx1, 2 INVx1, 1 BUFx3, 1 HB1xp67, 1 NAND2x1, 1 NOR2x1, 1 AO21x1,
       1 OA21x2, 1 XOR2x2, 1 AO22x1, 1 TIELOx1, 1 TIEHIx1
   * - c36
     - 141.6, 128.0
     - engine band
     - 1 SDFHx1, 2 INVx1, 1 BUFx3, 1 HB1xp67, 1 NAND2x1, 1 NOR2x1, 1 AO21x1,
       1 OA21x2, 1 XOR2x2, 1 AO22x1, 1 TIELOx1, 1 TIEHIx1
   * - c37
     - 130.4, 243.0
     - north tier
     - 1 SDFHx1, 2 INVx1, 1 BUFx3, 1 HB1xp67, 1 NAND2x1, 1 NOR2x1, 1 AO21x1,
       1 OA21x2, 1 XOR2x2, 1 AO22x1, 1 TIELOx1, 1 TIEHIx1
   * - c38
     - 40.3, 243.0
     - west column
     - 1 SDFHx1, 2 INVx1, 1 BUFx3, 1 HB1xp67, 1 NAND2x1, 1 NOR2x1, 1 AO21x1,
       1 OA21x2, 1 XOR2x2, 1 AO22x1, 1 TIELOx1, 1 TIEHIx1
   * - c39
     - 77.3, 243.0
     - north tier
     - 1 SDFHx1, 2 INVx1, 1 BUFx3, 1 HB1xp67, 1 NAND2x1, 1 NOR2x1, 1 AO21x1,
       1 OA21x2, 1 XOR2x2, 1 AO22x1, 1 TIELOx1, 1 TIEHIx1
   * - c40
     - 90.5, 151.7
     - engine band
     - 1 SDFHx1, 2 INVx1, 1 BUFx3, 1 HB1xp67, 1 NAND2x1, 1 NOR2x1, 1 AO21x1,
       1 OA21x2, 1 XOR2x2, 1 AO22x1, 1 TIELOx1, 1 TIEHIx1
   * - c41
     - 95.1, 88.8
     - engine band
     - 1 SDFHx1, 2 INVx1, 1 BUFx3, 1 HB1xp67, 1 NAND2x1, 1 NOR2x1, 1 AO21x1,
       1 OA21x2, 1 XOR2x2, 1 AO22x1, 1 TIELOx1, 1 TIEHIx1
   * - c42
     - 119.3, 34.3
     - south tier
     - 1 SDFHx1, 2 INVx1, 1 BUFx3, 1 HB1xp67, 1 NAND2x1, 1 NOR2x1, 1 AO21x1,
       1 OA21x2, 1 XOR2x2, 1 AO22x1, 1 TIELOx1, 1 TIEHIx1

The 43 clusters hold 559 cells: 43 SDFHx1, 86 INVx1, 43 BUFx3, 43 HB1xp67,
43 NAND2x1, 43 NOR2x1, 43 AO21x1, 43 OA21x2, 43 XOR2x2, 43 AO22x1, 43 TIELOx1,
43 TIEHIx1.

The table is written by ``scripts/spare_inventory.py`` from the final database.

.. spare inventory end

Release 1.8
===========

Release 1.8 is laid out anew on both outlines from the RTL that mends two
faults of releases 1.5 to 1.7 (Tuloma-FFT specification, Release 1.8). At the
ports it differs from release 1.5.1 and release 1.6 in three ways:

* A descriptor inserted while the queued deadlines span more than half the
  circle takes exactly one queue entry, so every window is fetched and
  delivered once.
* A ring packet sampled after the first ``ring_clk`` edge of a ring reset is
  ignored, and a write among them is not applied (interface, Requests that
  meet).
* ``ID`` reads 0x7F0F0103 on ``tuloma_fft`` and 0x7F0F0203 on
  ``tuloma_fft_square``.

The pins, abstract and pin order of each outline are those of releases 1.4 and
1.6. The GDS, netlist, parasitics, timing models, constraints and spare list
are replaced, and the scan chains are stitched anew, so scan patterns must be
generated again. Both outlines observe every SRAM clock gate enable by scan
(``u_engine.u_banks.g_bank[N].u_sram.macro_enable_seen``, a register that
nothing reads).

Square-outline derivative
=========================

``tuloma_fft_square`` (release 1.6) is the same engine on a square outline,
for a modem that stacks its four instances in a shorter column. It has the
function, ports, edges, budgets and constraints of ``tuloma_fft``, and its own
layout, synthesized and placed anew (Tuloma-FFT specification, Release 1.6). Its views carry its own name, so both outlines
can stand in one library.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - ``tuloma_fft``
     - ``tuloma_fft_square``
   * - Die
     - 153.9 x 246.24 um
     - 196.56 x 196.56 um
   * - Core
     - 149.58 x 241.92 um
     - 192.24 x 192.24 um
   * - Column of four instances
     - 153.9 x 984.96 um
     - 196.56 x 786.24 um
   * - ``ID``
     - 0x7F0F0103
     - 0x7F0F0203
   * - North and south pins
     - M5, x from 4.16 um at a 0.576 um step
     - the same x and layers
   * - West pins
     - ``clk`` at 123.13 um, fetch below and descriptor above it
     - ``clk`` at 98.27 um, the same order and step
   * - East pins
     - result port centred on the band, test ports 2 um below it
     - result and test ports centred together on the band
   * - Power pins
     - M9 straps over the full height, 21.6 um pitch
     - the same pitch and offset, 196.56 um long

The chained pins have the same x and layer on both outlines, and each
outline's north and south pins match, so four instances of one outline join
by abutment. The two outlines cannot be mixed in one column, because their
widths differ. Software that identifies the block must match ``ID[31:16]``
(0x7F0F) and read the outline from ``ID[15:8]`` (0x01 or 0x02) and the
function from ``ID[7:0]``. Software that matched ``ID[31:8]`` against
0x7F0F01, as releases 1.1 to 1.5 allowed, rejects the derivative.

The derivative's scan chains differ from the block's in order and inversions,
so its scan patterns are its own. It has 38 spare clusters, found by the
block's query on the square core, where the block has 43.

Views
=====

A chip takes one level for each outline, both of release 1.8. The tall outline
is ``tuloma_fft`` (``make handoff``) and the square outline
``tuloma_fft_square`` (``make handoff DERIVATIVE=square``).

``make handoff`` collects the views of a level in its build folder's
``handoff`` folder and fails if any of them is missing or empty. The abstract
and pin order of ``tuloma_fft`` equal those of releases 1.0 to 1.5.1, and those
of ``tuloma_fft_square`` those of release 1.6, so a floorplan built for an
earlier release takes release 1.8 unchanged. The GDS, netlist, parasitics,
timing models and constraints are replaced.

Only the constraints depend on the speed grade. A 1.0 GHz chip takes the
``_1000mhz`` constraints and a 1.1 GHz chip the ``_1100mhz`` ones, and both
take the same GDS, netlist, abstract, pin order, parasitics, timing models and
spare list. The timing models hold the block's arcs, which do not depend on the
clock period. The chip's power budget takes the README's figure, which is
measured at 1.1 GHz and is an upper bound at 1.0 GHz.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - File
     - Content
   * - ``tuloma_fft.gds``
     - Layout, with the SRAMs as empty black boxes
   * - ``tuloma_fft.v``
     - Sign-off netlist, from which the parasitics were extracted (no fill or
       tap cells)
   * - ``tuloma_fft.lef``
     - Abstract
   * - ``tuloma_fft_pin_order.txt``
     - Pin order (section "Pin order")
   * - ``tuloma_fft_SS.lib``, ``_TT``, ``_FF``
     - Timing model of functional operation
   * - ``tuloma_fft_shift_SS.lib``, ``_TT``, ``_FF``
     - Timing model of scan shift
   * - ``tuloma_fft_func_SS_1000mhz.sdc``, ``_TT``, ``_FF``
     - Constraints of functional operation at each corner, 1.0 GHz product
   * - ``tuloma_fft_func_SS_1100mhz.sdc``, ``_TT``, ``_FF``
     - Constraints of functional operation at each corner, 1.1 GHz grade
   * - ``tuloma_fft_shift_SS_1000mhz.sdc``, ``_TT``, ``_FF``
     - Constraints of scan shift at each corner, 1.0 GHz product
   * - ``tuloma_fft_shift_SS_1100mhz.sdc``, ``_TT``, ``_FF``
     - Constraints of scan shift at each corner, 1.1 GHz grade
   * - ``tuloma_fft_SS.spef``, ``_TT``, ``_FF``
     - Extracted parasitics
   * - ``tuloma_fft_spares.txt``
     - Spare cells and revision ties (section "Spare cells")

The square outline's files carry the name ``tuloma_fft_square`` in place of
``tuloma_fft``.

Timing models
-------------

The chip is timed with the functional models in functional operation and with
the shift models while the chains shift at the tester clock. Each model is
written in a session of its own from the routed layout, the sign-off
parasitics of its corner and the constraints of its mode without the driving
cells, because with several corners loaded the fast model takes the slow
clock-to-output, and a driving cell on the clock port would be counted into
every arc. The models hold no on-chip variation derate, so the chip applies
the block's 5% derates, and they describe the clock tree as a path of its own,
so the chip times them with propagated clocks.

The two modes need models of their own because the reset inputs behave
differently. In functional operation ``rst_n`` and ``ring_rst_n`` reach only
the first stage of their synchronizers and appear as plain setup arcs, since
the block bounds them by a maximum delay that ignores clock latency. In shift
mode ``test_mode`` takes them straight to every register of their domain, and
they carry setup and hold arcs over the whole reset network. All other arcs,
those of the scan ports included, are the same in both models. ``scan_en`` and
``test_mode`` are held constant in both modes and have no arcs in either
model, so they must be static while a model is in use. The change between
shift and capture is not covered by these views.

``make check_liberty_accuracy`` compares every port arc of each model with
flat timing of the sign-off netlist and its parasitics, at SS, TT and FF in
both modes. Each arc must agree within 5 ps or 3%, whichever is larger, and
every port that the mode leaves free must carry an arc. In shift mode OpenSTA
reads the condition on the clock arc of the kit's clock gates (``ENA + !ENA *
SE``) as false once ``scan_en`` holds SE at 1, and every gated register then
goes unclocked. The check therefore reads copies of the kit's sequential
libraries without that condition, and a chip team that times the shift mode in
OpenSTA must do the same.

Constraints
-----------

The project constraints count the port budgets from the mean clock arrival at
the block's registers. A procedure of the sign-off command's SDC library picks
the register whose clock arrival is nearest the mean and hands it to each port
delay as a reference pin, so the project files need that library and a built
clock tree.
The hand-off constraints give each budget against the clock alone, with the
reference's arrival added in, and need neither. An input delay adds the late
arrival at the reference to its maximum and the early arrival to its minimum,
and an output delay takes the reference as its capture clock, so the early
arrival is subtracted from its maximum and the late arrival from its minimum.
The arrival differs by corner, with the cell delays, so there is a file for
each mode, corner and grade. The 1.0 GHz files have the core clock and the
bounds of one core period at 1000 ps and the same absolute port budgets as the
1.1 GHz files (Tuloma-FFT specification, Release 1.7, Speed grades). Each file starts with the script that wrote it and the
reference register and arrivals of each clock, and it states its units (ps and
fF) and propagates the clocks.

The hand-off constraints are resolved by the router's timer, which may pick
another register near the mean than sign-off does. The arrivals of the two
differ by a fraction of a picosecond.

The project timing credits every output path with the clock path that its
register shares with the reference register, which a delay against the clock
alone can't state, and which a receiver at the chip does not share. Timed with
the hand-off constraints, each output therefore shows less slack, by the 10%
derate spread over that shared path.

``make check_handoff_sdc`` times the routed design at each corner and grade,
once with a hand-off file alone and once with the project file of that grade,
both without the reconvergence credit, and fails if the functional clock's
period is not the grade's. Each 1.0 GHz file must also equal the 1.1 GHz file
of its mode and corner in every command but the core clock and the bounds of
one core period, which must hold 1000 ps. The worst setup and hold slack of the mode, and the
setup and hold slack at every port, must agree within 0.05 ps. The delays are
written to 0.0001 ps and the timer keeps single-precision times, about
0.001 ps at a 10 ns period, so the tolerance covers the rounding, and any
changed budget shows by its full amount. The check also fails a hand-off file
that holds anything but SDC commands and object queries, reads a Tcl variable,
lacks the line that names its generator or gives no units. The worst slacks
with reconvergence credit are reported beside them.

Port budgets
============

Each port budget of the interface is met on the release layout. The table
names the path that limits each budget, from ``make port_paths`` on the
sign-off netlist and parasitics with the functional constraints (run record
"Release 1.8: the queue and the ring reset mended"), setup at SS and hold at
FF. The full list is ``runs/port_paths.txt``.

.. list-table::
   :header-rows: 1
   :widths: 14 36 10 30 10

   * - Budget
     - Setup at SS, limiting path
     - Slack (ps)
     - Hold at FF, limiting path
     - Slack (ps)
   * - Descriptor in
     - ``desc_data[4]`` to ``u_desc_port.port_data[4]``
     - 269.7
     - ``desc_data[59]`` to ``u_desc_port.port_data[59]``
     - 15.3
   * - Descriptor out
     - ``u_desc_port.desc_ready`` to ``desc_ready``
     - 266.6
     - ``desc_ready``
     - 71.3
   * - Fetch in
     - ``fetch_req_ready`` to ``u_fetch.fetch_req_valid``
     - 27.6
     - ``fetch_req_ready`` to ``u_fetch.fetch_req_addr[0]``
     - 8.4
   * - Fetch out
     - ``u_fetch.fetch_req_valid`` to ``fetch_req_valid``
     - 78.9
     - ``fetch_req_addr[2]``
     - 45.1
   * - Result out
     - ``u_result.res_data[3]`` to ``res_data[3]``
     - 207.7
     - ``res_first``
     - 57.0
   * - Timebase in
     - ``timebase_in[11]`` to ``u_timebase.timebase[11]``
     - 161.9
     - ``timebase_in[12]`` to ``u_timebase.timebase[12]``
     - 33.7
   * - Timebase out
     - ``u_timebase.timebase[1]`` to ``timebase_out[1]``
     - 153.5
     - ``timebase_out[5]``
     - 73.1
   * - Ring in
     - ``ring_in_data[21]`` to ``u_ring_node.in_data[21]``
     - 4585.8
     - ``ring_in_data[14]`` to ``u_ring_node.in_data[14]``
     - 36.8
   * - Ring out
     - ``u_ring_node.ring_out_data[42]`` to ``ring_out_data[42]``
     - 4581.7
     - ``ring_out_data[43]``
     - 80.7
   * - Scan in
     - ``scan_in[2]`` to ``u_engine.u_banks.g_bank[0].u_sram.read_data[17]``
     - 150.1
     - ``scan_in[5]`` to ``u_engine.g_lane[1].u_cmul.high_sum_imag[2]``
     - 16.9
   * - Scan out
     - ``u_queue.g_entry[6].stored[22]`` to ``scan_out[12]``
     - 135.3
     - ``scan_out[4]``
     - 69.0

The fetch budget is the tightest. Its inputs pass the port buffer and the
delay cells of hold repair, which cost more at SS than at FF, and
``fetch_req_ready`` reaches the request address registers through one
multiplexer level, as the interface allows. The
scan rows are timed against the functional budgets of the scan ports, and the
timebase and ring rows against the half-cycle budgets of the constraints.

Pin order
=========

The pin order file lists every signal pin of the routed layout, one a line
after four comment lines. The supply pins are straps over the whole block
(section "Stacking") and are not listed.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Column
     - Content
   * - pin
     - Port name, with the bit in brackets
   * - edge
     - ``north``, ``east``, ``south`` or ``west``
   * - order
     - Place along the edge from 1, counted from the west end on the north and
       south edges and from the south end on the east and west edges. Pins at
       the same place go by layer, then by name.
   * - layer
     - Metal layer of the pin shape
   * - x, y
     - Centre of the pin shape in um, from the lower left corner of the die

``scripts/pin_order.tcl`` writes the file from the routed database, and
``make check_pin_order`` compares it with the abstract: the same pins, and for
each the same edge, order and layer and a position within half a database unit
(0.5 nm).

Column timing
=============

A column of four routed instances, each with its extracted parasitics and the
block's constraints on the outer ports, meets setup and hold in both modes at
SS, TT and FF, and its worst paths are those of the block alone (``make
check_column``, run record "Release 1.8: the queue and the ring reset
mended"). Every instance takes the same clock edge at its ``clk`` and
``ring_clk`` pins, so skew between adjacent instances comes out of the chained
margins below. The lower instance's clock may arrive later than the upper
one's by less than the hold margin, and earlier by less than the setup margin.

.. list-table::
   :header-rows: 1

   * - Chain (setup / hold, ps)
     - SS
     - TT
     - FF
   * - Timebase
     - 378.3 / 214.8
     - 526.5 / 155.9
     - 604.1 / 118.8
   * - Register ring
     - 9290.7 / 252.4
     - 9517.5 / 173.9
     - 9644.9 / 127.6
