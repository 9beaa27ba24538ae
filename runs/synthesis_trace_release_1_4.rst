Synthesis cell count of release 1.4
===================================

The synthesized netlist of release 1.3 holds 46,358 standard cells and that of
release 1.4 holds 45,284, which is 1,074 fewer (``synth_cells`` in the run
records "Release 1.3: 1.1 GHz" and "Release 1.4: base for metal-only fixes",
section Sign-off). The one intended change of logic between them is the
revision byte of ``ID``. Each of its bits is now taken from one tie of a
high and low pair in ``u_ring_node.u_revision``, where release 1.3 read the
constant ``8'h01``, and both ties of every pair are kept through synthesis.
The record of release 1.4 left the difference untraced (section Before and
after).

Runs
----

Every figure below comes from ``make synth`` with ``SYNTH_THREADS = 4`` in a
fresh clone of the named commit, each clone with its own build folder. No
more than two runs went side by side, and each took 69 to 116 s. Cells are
standard cells without the eight SRAM macros, counted as sign-off counts them,
and the area is their area at SS. The digest is the first 12 hex digits of the
SHA-256 of ``synth.v``.

Between ``a08844d`` (the layout of release 1.3) and ``6029547`` (release 1.4),
only two commits change a synthesis input (the RTL and its file list, the
``func`` constraints, ``tools/synth.tcl`` and ``SYNTH_THREADS``). ``29770e3``
adds ``rtl/tuloma_revision.sv`` and reads the revision into ``ID``, and
``3aff427`` keeps both ties of every bit with ``dont_touch``. ``ea1c962``
changes ``flow/config.mk`` in the settings of placement and later stages
only.

.. list-table::
   :header-rows: 1
   :widths: 14 40 8 12 12 14

   * - Commit
     - Synthesis inputs
     - Runs
     - Cells
     - Area (um2)
     - Digest
   * - ``a08844d``
     - release 1.3
     - 2
     - 46,358
     - 6,837.5
     - ``0f3c006aba23``
   * - ``29770e3``
     - revision byte from ties, unread ties dropped by synthesis
     - 1
     - 45,177
     - 6,726.7
     - ``50acf38cf648``
   * - ``3aff427``
     - both ties of every bit kept
     - 1
     - 45,284
     - 6,739.4
     - ``e54e7ea4f0d6``
   * - ``6029547``
     - release 1.4, the inputs of ``3aff427``
     - 2
     - 45,284
     - 6,739.4
     - ``e54e7ea4f0d6``

The synthesis repeats. The two runs of each release gave byte-identical
netlists, with another run beside them, and ``3aff427`` gave the netlist of
``6029547``. Both counts equal the sign-off figures of the releases. A clone
of each release with ``read_value`` of the ring node renamed gave the
unedited netlist again, because names that do not survive into the netlist
do not move it.

Where the cells went
--------------------

The drop comes with ``29770e3`` (1,181 fewer), and ``3aff427`` adds back 107,
of which 8 are the unread ties. Up to technology mapping the two releases
differ by 4 gates (54,959 and 54,963 in the last gate-level design that
synthesis writes for the equivalence check before it chooses cells). The rest
of the difference arises in mapping and sizing and is spread over the whole
engine.

Cells by unit, release 1.3 (``a08844d``) against release 1.4 (``6029547``).
A cell without an RTL name is counted in the unit of the nearest named
register, clock gate or macro that it feeds. The last column is the same
difference for the sources of release 1.3 synthesized with seed 1 in place of
the default (see below).

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Unit
     - Release 1.3
     - Release 1.4
     - Difference
     - 1.3, seed 1
   * - Multipliers (``u_engine.g_lane[*].u_cmul``)
     - 14,043
     - 13,492
     - -551
     - -734
   * - Twiddle table (``u_engine.u_twiddle``)
     - 8,274
     - 8,124
     - -150
     - -107
   * - Butterfly (``u_engine.u_butterfly``)
     - 1,691
     - 1,547
     - -144
     - -152
   * - Queue (``u_queue``)
     - 7,591
     - 7,489
     - -102
     - -94
   * - Transpose (``u_engine.u_transpose``)
     - 3,259
     - 3,158
     - -101
     - -87
   * - Configuration (``u_config``)
     - 878
     - 860
     - -18
     - -14
   * - Ring node (``u_ring_node``)
     - 682
     - 700
     - +18
     - -1
   * - All other units
     - 9,940
     - 9,914
     - -26
     - -52
   * - Total
     - 46,358
     - 45,284
     - -1,074
     - -1,241

The largest changes by cell, summed over the three threshold voltages:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Cell
     - Release 1.3
     - Release 1.4
     - Difference
     - 1.3, seed 1
   * - ``OA332x1``
     - 2,078
     - 2,594
     - +516
     - +765
   * - ``OA222x2``
     - 993
     - 539
     - -454
     - -397
   * - ``INVx1``
     - 9,956
     - 9,591
     - -365
     - -380
   * - ``OA22x2``
     - 409
     - 254
     - -155
     - -91
   * - ``XNOR2x2``
     - 326
     - 187
     - -139
     - -126
   * - ``FAx1``
     - 2,800
     - 2,938
     - +138
     - +215
   * - ``AO32x1``
     - 2,836
     - 2,973
     - +137
     - -45
   * - ``AO332x1``
     - 1,503
     - 1,619
     - +116
     - -140
   * - ``OR2x2``
     - 2,097
     - 1,982
     - -115
     - -107
   * - ``AND2x2``
     - 1,835
     - 1,723
     - -112
     - -148

By kind, the inverters fell from 10,239 to 9,894 and the buffers and delay
cells from 71 to 57. Full adders rose from 2,800 to 2,938 while majority and
XOR cells fell from 1,271 to 980, and the other logic fell from 21,866 to
21,288. The registers (9,974) and clock gates (135) are the same in both. The
mix of threshold voltages moved the most: LVT 9,270 to 6,605, RVT 34,765 to
36,799 and SLVT 2,323 to 1,880.

The ring node gained the 16 ties and 2 logic cells. Each read tie drives one
gate of the read mux (an ``AO21x1`` or ``AO332x1``), and the unread ties drive
nothing. Synthesis treats a tie output as a signal, not as a constant, and
propagates nothing through the ties. The eight low bits of ``ID``, which were
constant in release 1.3, now pass through the mux, for 2 cells more in the
ring node.

The same logic drawn again
--------------------------

Synthesis takes the gates in an order that it draws from the logic and from
its seed, and the mapping follows that order. The runs below changed one
line on a clone of the named commit.

.. list-table::
   :header-rows: 1
   :widths: 14 46 14 14

   * - Commit
     - Change on the clone
     - Cells
     - LVT cells
   * - ``a08844d``
     - none
     - 46,358
     - 9,270
   * - ``a08844d``
     - seed 1 in ``tools/synth.tcl``
     - 45,117
     - 6,616
   * - ``a08844d``
     - seed 2
     - 46,188
     - 5,811
   * - ``a08844d``
     - ``IDENTITY`` of the ring node ``32'h7F0F_0102``
     - 45,276
     - 6,995
   * - ``6029547``
     - none
     - 45,284
     - 6,605
   * - ``6029547``
     - seed 1
     - 46,109
     - 9,369
   * - ``6029547``
     - seed 2
     - 45,971
     - 9,176
   * - ``6029547``
     - ``REVISION`` of the ring node ``8'h02``
     - 46,132
     - 9,561

Release 1.3's own sources span 45,117 to 46,358 cells over three seeds, and
release 1.4's span 45,284 to 46,132 over three seeds and a revision value.
The two ranges overlap, and one seed of release 1.3 gave fewer cells than
release 1.4. The seed 1 run of release 1.3 differs from the
default run in the pattern of release 1.4. It has fewer LVT cells, fewer
inverters and ``OA222x2``, more ``OA332x1`` and full adders, and the loss lies
in the multipliers, butterfly, twiddle table, transpose and queue (last
columns above). A single constant bit of ``ID`` or the revision value, a
change of a few gates in the ring node, moved the count by -1,082 and +848.

The draw also moves the timing of the netlist as synthesis reports it, with
ideal clocks and wires by fan-out. Release 1.3 had a worst slack of -105.5 ps
and release 1.4 -256.7 ps, and the other seeds gave -104.9 to -163.3 ps.
Both layouts still closed at sign-off after repair.

Cause
-----

Release 1.4 has 1,074 fewer synthesized cells because the revision byte
changed the ring node's read mux by a few gates. Any change of logic makes
synthesis map and size the whole flat netlist afresh, and the new result
happened to use about 2% fewer cells, mostly in the engine. No cells were
removed by constant propagation or through the ties, and equal logic drawn
with other seeds varies by as much (1,241 cells over release 1.3's sources).

A base for metal-only fixes can rest on this synthesis, because equal sources
give a byte-identical netlist. A change of logic, even the revision value in
the RTL, gives a netlist that differs throughout. Cell counts of two syntheses
are therefore comparable only at equal logic.

What was not checked
--------------------

None of the variant netlists was placed, routed or proved equivalent to the
RTL. The seeds and the edits of the last table were made on clones only and
are not part of the flow. The attribution of unnamed cells to units follows
the nearest named cell that each one feeds, so cells shared between units are
counted once, in one of them.
