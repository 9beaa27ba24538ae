Trial synthesis and placement
=============================

The first full-size netlist of ``tuloma_fft`` (commit ``6387a59``) was taken through
synthesis, floorplan, scan flop swap, global placement, scan stitching and legal
placement on the first outline of 156 x 250 um.

Synthesis gave 40,607 cells including the eight macros, 9,295 of them registers,
and 5,903 um2 of standard cells (17,139 um2 with the macros). The synthesis
report of worst slack (-120 ps, first multiplier stage of ``tuloma_cmul``) is
taken before any sizing and with wires estimated by fan-out, and its own layout
estimate met the clock by 2 ps. Placement and repair showed the real margin.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Cells
     - Utilization
   * - Global placement, before repair
     - -10.5
     - -16.7
     - 42,873 and 5,596 taps
     - 46.8%
   * - Legal placement, after setup repair
     - +23.9
     - 0
     - 42,873 and 5,596 taps
     - 46.8%

The worst paths after repair stay in ``tuloma_cmul``: the second multiplier stage
sums eight shifted 8 x 8 partial products into a 33-bit sum in one cycle
(+23.9 to +31 ps), and the first stage's partial products load their operand
registers with a fan-out of up to 17 (+29 to +33 ps, with a 229 ps slew on an x1
flop before repair). A trial global route of this placement, outside the flow,
overflowed 16 gcell edges at the mouth of the bank channel of slot 1 (near x 72,
y 82 um), with WNS +20.0 ps.

A re-pipelined multiplier (operand copies for each partial product, three more
stages, 4,200 more registers) was built and proved bit-exact in the unit
harness, but synthesis of the engine alone read worse slack with it (-143 ps
against -102 ps), because synthesis sizes every cone to just meet the clock.
It was not taken, since placement already met the clock with the present
pipeline.

The Vt mix at placement was 3.1% SLVT, 11.7% LVT and 85.2% RVT. Hold was not
repaired at this stage, and the clock tree, routing and sign-off were not run.
