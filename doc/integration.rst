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

The chained ports are constrained to 650 ps (timebase) and 5 ns (ring) on each
side, half of the cycle, which is tighter than the 350 ps and 4 ns budgets of
the specification, so that any two abutted instances close.

Clocks and resets
=================

``clk`` enters at the centre of the west edge and ``ring_clk`` beside it. Port
budgets count from the mean clock arrival at the block's registers, which is
222.0 ps at SS, 162.3 ps at TT and 128.6 ps at FF (run record "Release
1.0"). The chip balances the four instances to that figure, and every port
register is within 9 ps of it at SS, TT and FF. ``rst_n`` must stay low for at least 80 ``clk`` cycles and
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
run on ``clk`` with 641 or 642 flops each, and chain 15 on ``ring_clk`` with 287.
Every flop has only an inverting output, so a chain inverts at each hop, and
the number of inversions between pins depends on the chain. Shift with
``scan_en`` and ``test_mode`` at 1 and both clocks at 100 MHz.

Views
=====

``make handoff`` collects the GDS (with the SRAMs as black boxes), the
netlist, the LEF abstract, the Liberty models at SS, TT and FF, the extracted
SPEF of each corner, the constraints of both modes and the pin order. The
models are written one corner a session from the routed layout and its
sign-off parasitics, from constraints without driving cells. They hold no
on-chip variation derate, so the chip applies the block's 5% derates, and they
describe the clock tree as a path of its own, so the chip times them with
propagated clocks. The reset inputs appear as plain setup arcs, since the
block bounds them by a maximum delay that ignores clock latency.

Column timing
=============

A column of four routed instances, each with its extracted parasitics and the
block's constraints on the outer ports, meets setup and hold in both modes at
SS, TT and FF, and its worst paths are those of the block alone (run record
"Release 1.0"). Every instance takes the same clock edge at its ``clk`` and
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
     - 591.3 / 188.3
     - 693.4 / 140.1
     - 748.5 / 110.2
   * - Register ring
     - 9223.1 / 302.8
     - 9483.8 / 210.2
     - 9626.9 / 154.9
