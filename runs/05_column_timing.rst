Flat column timing and the timebase structure
=============================================

The layout of commit ``6289634`` was rebuilt from a clean checkout of commit
``f94b7a9`` on a new machine. The final DEF was identical (SHA-256
``0bcbf7c0...``), sign-off passed in 18.5 minutes, and every own check passed
with the figures of the freeze run::

    SIGNOFF PASS tuloma_fft: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Column of four instances
------------------------

``make check_column`` instantiates the routed netlist four times, abutted north
to south, and times the column flat in both modes at SS, TT and FF, one
session a corner and mode. Each instance reads the sign-off SPEF, and every
other port of each instance becomes a port of the column with the block's
constraints. Each instance's clock pin has the block's driving cell, and all
four take the same clock edge.

The first run failed at FF in ``func``::

    FAIL FF func whole column misses hold by 6.0 ps at block0/u_desc_port.port_data[52]$_DFF_P_/SI
    FAIL FF func timebase_in misses hold by 0.3 ps at block0/u_timebase.timebase[3]$_DFF_P_/D
    Found 1975 partially unannotated drivers.

The block alone met the same path with 24.1 ps. Its port net carries 19.3 fF
and 22.6 ps, and in the column that net showed 0.6 ps. The timer does not join
a port net read inside an instance to the net outside it, so every port wire of
the column was left out. The port nets are now written again from the block's
SPEF as nets of the column, and each south output joins the north input below
it at the shared pin. The annotation then had no partly annotated driver, and
the check fails if one appears.

The second run read the whole column's setup as 589.4 ps at SS, against the
block's 24.1 ps. ``find_timing_paths`` gives one path for each path group, and
the script took the first of them. The column, abutment and model accuracy
checks now take the least slack over every group.

.. list-table::
   :header-rows: 1

   * - Path (setup / hold, ps)
     - SS
     - TT
     - FF
   * - Whole column, ``func``
     - 24.1 / 34.4
     - 145.6 / 22.0
     - 182.8 / 10.4
   * - Timebase chain, ``func``
     - 581.4 / 173.9
     - 699.0 / 122.4
     - 760.0 / 89.9
   * - Ring chain, ``func``
     - 9563.1 / 216.8
     - 9701.5 / 146.1
     - 9773.8 / 106.7
   * - Outer ``timebase_in``, ``func``
     - 111.4 / 44.2
     - 177.6 / 27.2
     - 212.6 / 15.8
   * - Whole column, ``shift``
     - 840.7 / 34.4
     - 896.9 / 22.0
     - 925.1 / 13.1

The figures are from ``make signoff`` on a clean checkout of commit
``1c248e3``, whose layout is that of the freeze run.

The chained paths agree with the two-instance column timed with the Liberty
models within 3 ps at every corner (timebase chain at SS: 584.1 / 176.7 ps
with the models). The worst paths of the whole column are those of the block
alone, so stacking adds no violation.

Timebase structure
------------------

``make check_timebase`` traces each of the 20 timebase bits through buffers and
inverters. Every input reaches exactly one data pin, that of a ``clk``
register, and the same register drives the matching output, with an even count
of inversions::

    bit  3  u_timebase.timebase[3]$_DFF_P_  2 inversions in, 1 out
    PASS timebase: each of 20 bits passes pin, one register and pin with no logic between

It failed on a small netlist whose bit 1 leaves through an AND gate
(``FAIL timebase_out[1] is driven by 'output1/Y', not by timebase1 through
buffers and inverters``).

Not checked
-----------

The column takes the same clock edge at every instance's pin, so skew between
instances is not modelled. It comes out of the chained hold margin, which is
89.9 ps at FF for the timebase. Coupling between the port wires of two
abutted instances is not extracted, and a coupling capacitance of a port net
is taken to ground, as the timer takes it inside the block.
