Hand-off views and the clean rebuild
====================================

The LEF abstract and the Liberty models at SS, TT and FF were written from the
layout of commit ``6289634`` with its sign-off parasitics, each corner in a
session of its own and from constraints without the driving cells, since the
model would otherwise count the clock port's driver into every arc.

Every port arc of each model was compared with flat timing of the routed
netlist and its SPEF (setup and hold of each input at both edges,
clock-to-output early and late)::

    corner SS: 2168 arcs, worst difference 0.93 ps at output_max scan_out[5] rise to clk (flat 508.9, model 509.8)
    corner TT: 2168 arcs, worst difference 0.50 ps at output_max res_data[13] fall to clk (flat 287.9, model 288.4)
    corner FF: 2168 arcs, worst difference 0.34 ps at output_max scan_out[6] fall to clk (flat 287.8, model 288.1)

The first comparison, with the derates removed on both sides, put every model
arc exactly 5% below flat timing, because the model carries no on-chip
variation derate. Both checks therefore apply the block's 5% derates to the
model, and so must the chip. The model also describes the clock tree as a path
of its own, which an ideal clock drops (``desc_ready`` clock-to-output read
194 ps instead of 395 ps), so the checks time it with propagated clocks.

Two instances abutted in a column, timed with the models and the block's port
constraints on the outer ports, met setup and hold at every corner:

.. list-table::
   :header-rows: 1

   * - Path (setup / hold, ps)
     - SS
     - TT
     - FF
   * - Timebase chain
     - 584.1 / 176.7
     - 701.3 / 124.0
     - 761.7 / 90.9
   * - Ring chain
     - 9565.8 / 219.6
     - 9702.9 / 147.7
     - 9774.5 / 107.6
   * - Outer ``timebase_in``
     - 126.8 / 60.4
     - 188.4 / 39.0
     - 222.5 / 26.5
   * - Outer ``ring_in``
     - 4830.2 / 55.9
     - 4876.2 / 32.0
     - 4901.2 / 21.6

Each check failed on its bad input: a copy of the SS view with one setup arc
moved by 20 ps (``FAIL SS setup timebase_in[3] rise to clk: flat -74.3 ps,
model -54.2 ps, 20.1 ps apart``) and the column at a 250 ps clock (``FAIL SS
timebase chain misses setup by 165.9 ps``). The 67 north and south pin pairs of
the LEF abstract share x and layer (M5).

The column had two instances and ``func`` mode only. The sign-off extraction
uses one set of RC rules at every corner, so the three SPEF files are equal and
the corners differ in their cell libraries alone.

Clean rebuild
-------------

``make signoff`` was run on a fresh clone of commit ``6c99a0b``. It rebuilt a
final DEF identical to that of the freeze run (same SHA-256), and sign-off
passed, the record check included::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS tuloma_fft: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks passed on it as before. The whole command took 23 minutes.
