Clock tree, routing and the first whole sign-off
================================================

The flow was extended past placement with the clock tree and timing repair,
global and detailed routing, fill and the GDS merge, and the whole sign-off was
run on the result. The outline was 156 x 250.56 um. A first layout, with the
RTL of commit ``5c52758`` (``QUEUE_DEPTH`` 16), passed every judged check.
The layout below is that of commit ``09a2278`` (``QUEUE_DEPTH`` 24), with the
macro clock buffers sized by timing.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Worst hold (ps)
     - Overflow
     - DRC
     - Cells
     - Cell area (um2)
     - Utilization
   * - Legal placement
     - +20.9
     - 0
     - not timed
     - not routed
     - not routed
     - 46,763
     - 7,557
     - 48.5%
   * - Clock tree and repair
     - +22.9
     - 0
     - +15.0
     - not routed
     - not routed
     - 49,766
     - 7,879
     - 49.3%
   * - Global route and repair
     - +11.9
     - 0
     - +15.0
     - 0
     - not routed
     - 50,851
     - 7,974
     - 49.6%
   * - Detailed route and fill, extracted
     - +23.0
     - 0
     - +8.7
     - 0
     - 0
     - 50,851
     - 7,974
     - 49.6%
   * - Sign-off, extracted afresh
     - +29.1
     - 0
     - +10.7
     - 0
     - 0
     - 50,851
     - 7,974
     - 49.6%

Slack up to the global route is from estimated wires at the slow and fast
corners in both modes, and the last two rows are from extracted wires. Cells and cell
area leave out the 5,606 taps and the eight macros, and utilization is that of
cells, taps and macros over the core.

The clock tree of ``clk`` reaches the registers between 198 and 241 ps at SS
(midway between early and late arrival, mean 217 ps), and the macro clock pins
between 198 and 226 ps. Skew over registers and macro pins is 43 ps at SS and
31 ps at FF. The trunk runs from the pin east along the middle band on M6 and
M7 under the double-width rule.

Causes and fixes
----------------

The first detailed route stopped before routing (DRT-0073), because no pin of
the four north-tier macros lay on an M4 track. The M4 tracks repeat every
0.048 um and the rows every 0.27 um, so a macro has its pins on tracks only at
every eighth row. The floorplan now steps each tier down by rows to the tracks,
and the core is 928 rows high (250.56 um) so that the north tier stays flush
with the core edge.

With the macro clock pins hung on the nearest ungated leaf, the north tier was
clocked from a leaf 87 to 94 um away, 100 ps after the registers, and hold
repair took 5,791 buffers. The registers beside those macros are behind clock
gates. Each macro then got a buffer of its own at its pin from the net above
the nearest leaf buffer, which cut hold repair to 1,872 buffers, but a lightly
loaded buffer runs ahead of the leaf buffers. On the second layout bank 5 was
clocked 65 ps before the register mean, and skew over registers and macro pins
was 87 ps at SS. Each macro buffer is now sized by timing to come nearest to
20 ps before the mean.

.. list-table::
   :header-rows: 1

   * - Macro clock
     - Macro pins at SS (ps)
     - Skew with registers at SS (ps)
     - Hold buffers at the tree
   * - Nearest ungated leaf (first layout)
     - up to 340
     - 225 (with derates)
     - 5,823
   * - Own buffer of leaf size (second layout)
     - 152 to 231
     - 87
     - 2,692
   * - Own buffer sized by timing (second layout)
     - 198 to 226
     - 43
     - 2,459

The first setup of the sign-off showed that it wants a buffer at every
switching port. Ports are now buffered before placement, the fenced ports'
buffers join their fence, each scan input gets a buffer of its own, and repair
keeps the port buffers. The row fill needs fillers of all three threshold
voltages. The flow's own timing after routing first ran without parasitics,
since extraction reaches the timer only with ``-for_timing``.

Global routing showed no overflow against the real capacity, so the channel
mouths got no blockage. The tightest gcell (107% of what detailed routing can
fill) lies in the middle band at x 69 um, on the line of the west edge of the
bank 0 and 1 channels, and detailed routing ended with no violation.

Sign-off
--------

Both layouts passed all 28 judged checks. The first run of the first layout
failed only ``record``, since ``runs/signoff.csv`` had no row yet::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for tuloma_fft: run once with --record, and commit it

The run of the second layout with ``--record`` gave::

    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tuloma_fft: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - First layout
     - Second layout
   * - Setup slack, func at SS (ps)
     - +31.2
     - +29.1
   * - Hold slack, func at FF (ps)
     - +9.1
     - +10.7
   * - Mean clock arrival at SS (ps)
     - 215
     - 218
   * - Register skew (ps)
     - 39
     - 36
   * - Port registers from the mean at SS (ps)
     - 14
     - 9
   * - Clock slew at typical (ps)
     - 34
     - 33
   * - Power on the workload (mW)
     - 60.5
     - 60.5
   * - Static drop (%)
     - 1.78
     - 1.79
   * - Utilization (%)
     - 48.1
     - 49.6

The drop is taken with the bumps as feed points, and the eight macros count
2 mW each. The DRC deck ran on 89 of the 442 windows. Figures on paths through
the SRAM rest on its typical-only view and are estimates.

The flow's own drop analysis, at SS with default activity (109 mW), reads 4.1%
on VDD, against the sign-off's reading at the workload's power.

The placement leaves most of the west column empty, with the deadline queue,
scheduler and ring node in the middle band beside the fenced port registers.
It met timing, so it was not changed in these runs.
