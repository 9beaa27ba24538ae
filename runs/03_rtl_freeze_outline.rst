RTL freeze and final outline
============================

At RTL freeze (commit ``09a2278``) the outline was derived from the routed
layout of the previous run, whose standard cells took 7,974 um2 at 49.6%
utilization of the 156 x 250.56 um core. At 53% with the macros' 11,236 um2 and
a height of 1.6 times the width this gives 150.5 x 240.8 um. The core was set
to 151.2 x 241.92 um (896 rows, the nearest multiple of the eight rows after
which the M4 tracks repeat), and the whole flow and sign-off were run again by
``make signoff SIGNOFF_ARGS=--record`` at commit ``6289634``.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Worst hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Utilization
   * - Legal placement
     - +19.0
     - 0
     - not timed
     - not routed
     - not routed
     - 7,721
     - 51.8%
   * - Clock tree and repair
     - +17.1
     - 0
     - +15.0
     - not routed
     - not routed
     - 8,049
     - 52.7%
   * - Global route and repair
     - +14.8
     - 0
     - +15.0
     - 0
     - not routed
     - 8,161
     - 53.0%
   * - Sign-off, extracted afresh
     - +24.1 (func SS)
     - 0
     - +10.4 (func FF)
     - 0
     - 0
     - 8,002
     - 52.6%

Slack up to the global route is the flow's own estimate at SS and FF, and the
sign-off row is extracted. Utilization counts cells and macros over the core,
without taps, fill and decap. The flow counts cell area from its own database
and sign-off from the final DEF without taps, so the last two rows differ by
about 160 um2.

The whole sign-off ended in a pass::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        3 of 3 items passed
    SIGNOFF PASS tuloma_fft: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks on the final netlist and layout passed too::

    PASS scan shift: 16 chains, 9905 flops, core chains 641 to 642 flops
    PASS reset check: no unknown control output in 600 clk and 64 ring_clk cycles after reset
    PASS SLVT share 3.1%, at most 25.0%
    PASS clock tree at SS
    PASS clock tree at TT
    PASS clock tree at FF

.. list-table::
   :header-rows: 1

   * - Figure
     - 156 x 250.56 um (commit ``09a2278``)
     - 151.2 x 241.92 um (commit ``6289634``)
   * - Setup slack, func SS
     - +29.1 ps
     - +24.1 ps
   * - Hold slack, func FF
     - +10.7 ps
     - +10.4 ps
   * - Placed cells
     - 50,851
     - 51,377
   * - Utilization (cells and macros)
     - 49.6%
     - 52.6%
   * - Clock insertion at SS, skew
     - 218 ps, 36 ps
     - 214 ps, 36 ps
   * - Power on the workload
     - 60.5 mW
     - 60.6 mW
   * - Static IR drop
     - 1.79%
     - 2.17%

The smaller core lost 5 ps of setup slack and raised the drop, which stays
under 3%. The sign-off record (``runs/signoff.csv``) was written by this run.
The two-instance abutment and the Liberty models were not run. Figures on
paths through the SRAMs rest on their typical-only view and are estimates, and
the DRC deck ran on a sample of the die's windows.
