Synthesis repeat trial
======================

Release 1.5's sign-off equivalence, which compares a fresh synthesis of the
patched RTL with the layout, left 115 registers of multiplier lane 1
undecided, although ``tuloma_cmul`` had not changed. The square-outline
derivative is a base for later metal fixes, so before its layout was frozen
the trial asked whether a fresh synthesis of unchanged logic repeats, why not,
and whether sign-off's equivalence can still prove such a synthesis against
the layout.

Edits
-----

Every edit rewrites the ring node's ``writable`` decode without changing what
it does. The ring node runs on ``ring_clk`` and has no path to the multipliers.

* ``inside`` and ``case``: the decode written with a set or a case.
* ``or``: the three compares in another order (0x07, 0x01, 0x02).
* ``bits``: the decode written from ``address[7:3]`` and ``address[2:0]``.

``scripts/compare_netlist_cones.py`` groups each netlist's cells by the
registers that they feed and compares the cones, exactly and with drive,
Vt and buffers set aside (logic).

Flat synthesis
--------------

Two runs of the same sources give the same netlist, byte for byte, and the
``inside`` and ``case`` edits give that netlist too, because the reader takes
them to one form. The ``or`` and ``bits`` edits change the cells of every unit.
The inner stages of synthesis differ only in the ring node's lines up to the
mapping to cells, and from there on everywhere, because that mapping is one
step over the whole design whose result depends on the order in which it
meets the gates. A changed gate order on unchanged sources redraws the lanes
as much as an edit does. A looser clock, a single build in place of the best of
two and the base's own operator choices each leave the redraw as it was.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Release 1.5 sources, 10,372 register cones
     - Same cones, exact
     - Same cones, logic
     - Lane cones the same (of 1,780), logic
   * - flat, release 1.4 against 1.5
     - 2,933
     - 4,647
     - 592
   * - flat, ``or``
     - 3,070
     - 4,204
     - 624
   * - flat, ``bits``
     - 3,100
     - 4,960
     - 587
   * - arithmetic modules kept apart, ``or``
     - 4,145
     - 6,728
     - 1,780
   * - arithmetic modules kept apart, ``bits``
     - 4,325
     - 7,196
     - 1,780

Keeping modules apart
---------------------

``SYNTH_KEEP_MODULES`` of the synthesis script (tools/README.rst) builds each
named module once, with the ports of its text, and nothing crosses its
border. The netlist is still written flat, with the same names. Unset, the
script runs the commands of the block, and the release 1.4 and 1.5 netlists
were rebuilt with the same sha256 (``e54e7ea4...`` and ``f198fd3d...``).
With ``tuloma_cmul``, ``tuloma_butterfly``, ``tuloma_transpose`` and
``tuloma_twiddle_rom`` kept apart, those modules stayed byte for byte the
same under every edit, and the four lanes share one mapping. The cost on
release 1.5's sources was 46,507 cells against 45,039 (+3.3%) and 17,740.8
um2 against 17,723.3 um2 (+0.1%). After the whole flow on the block's
outline the kept build had +18.0 ps of setup and +9.2 ps of hold against
+9.0 and +2.6 ps flat, one layout each, within the spread of the router.
Keeping every unit apart also kept the control units, but left a reset net of
114 loads unbuffered across the borders, and no layout was made with it.

Equivalence
-----------

Sign-off's equivalence check (``--only equiv``) proved every redrawn pair that
was tried, flat or kept, in one to two minutes:

.. list-table::
   :header-rows: 1
   :widths: 44 36 20

   * - Fresh synthesis
     - Layout
     - Result
   * - flat, ``bits``
     - placed and routed layouts of the flat base, release 1.5 sources
     - PASS, 61 and 60 s
   * - kept, ``bits``
     - placed and routed layouts of the kept base, release 1.5 sources
     - PASS, 64 and 66 s
   * - flat, release 1.4 sources in another gate order (4% of the lane cones
       exact)
     - release 1.4 final layout
     - PASS, 107 s
   * - flat, ``or``, derivative sources (``make repeat_trial DERIVATIVE=square``)
     - release 1.6 final layout (``0c254cb5...``)
     - PASS, 6 of 6, 78 and 94 s
   * - release 1.5's own synthesis, run again
     - release 1.5 final layout
     - FAIL, the same 115 lane-1 registers undecided, 779 s

In the derivative's own trial only 2,947 of 10,380 register cones, and 68 to
93 of each lane's 445, stayed the same cell for cell. The derivative is
therefore synthesized flat, as the block is. Its trial
passed against its final layout, and the kept build was not needed to make a
later fix provable. A layout with the kept build stopped at the clock tree
(Release 1.6 run record), so its figures are not compared here.

What the trial leaves out
-------------------------

A redraw alone does not make sign-off's check fail, so what made lane 1 of
release 1.5 hard is still open. The two leads are the metal fix in the release
1.5 layout and the operator choices, which differ in every line between the
syntheses of releases 1.4 and 1.5 and in one line between release 1.5 and the
``or`` edit. A run of release 1.5's synthesis against release 1.4's final
layout, without the fix, would tell them apart, and was not made. The trial
edits only the ring node. It covers no edit inside the multiplier lanes, no
layout changed by a spare map, and gives the check no time limit of its own.
