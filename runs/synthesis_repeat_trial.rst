Synthesis repeat trial (draft)
==============================

Why this trial: release 1.5's sign-off equivalence, which compares a fresh synthesis of the patched RTL with the
layout, left 115 registers of multiplier lane 1 undecided, because the fresh synthesis mapped lane 1 differently
although ``tuloma_cmul`` had not changed. The square-outline derivative ``tuloma_fft_square`` is to be a base on
which later metal fixes can be proved. The trial asks three things. Does flat synthesis repeat? If not, why? Which
change of synthesis, not of the design, makes unchanged modules repeat, and at what cost?

Everything was built in a build folder of its own with the synthesis script (``tools/synth.tcl``) as
``run_synth`` calls it (``SYNTH_THREADS=4``). Netlists were compared with ``scripts/compare_netlist_cones.py``. Cell
names of a flat netlist are made up, so the script gives each net a structural signature: the cell type and pin,
plus the signatures of the cell's inputs, back to ports, registers, clock gates and macros. Cells are then grouped
by the registers that they feed, by top-level unit and by multiplier lane. A register's cone is *exact* where every
cell in it is the same. It is *logic* where it is the same once drive, Vt and buffers are set aside. ``--modules``
also compares the module texts of the kept modules.

The edits
---------

All edits are to the release 1.5 RTL (``make sources ECO=eco2``), in ``tuloma_ring_node.sv``. None changes what the
RTL does. The ring node lies on ``ring_clk`` (10 ns) and has no timing path to the multipliers.

* ``inside``: ``writable = address inside {8'h01, 8'h02, 8'h07}``.
* ``case``: ``writable`` decoded with a ``case``.
* ``or``: the three compares of ``writable`` OR-ed in another order (07, 01, 02).
* ``bits``: ``writable`` written from ``address[7:3]`` and ``address[2:0]``.

Three reorders of release 1.4's ring node were also tried, in ``execute`` and ``write_taken``. The reader settled
all three into the same netlist as release 1.4.

Flat synthesis
--------------

* Two runs of the same inputs gave the same netlist, byte for byte. It is also the release 1.5 ``synth.v``
  (sha256 ``f198fd3d``).
* The ``inside`` and ``case`` edits gave the same netlist too: the reader takes both to the same form.
* The ``or`` and ``bits`` edits changed the netlist everywhere. The table below counts register cones out of
  10,372, 1,780 of them in the four lanes of ``tuloma_cmul``.

The inner stages (``-stages``) show where the two builds part. For the ``or`` edit, every stage from ``read`` to
``adders`` differs only in the ring node's lines (4 to 296 lines). At ``mapped``, the mapping to cells, 226,679
lines differ, 3,512 of them naming lane 1.

Cause
-----

The flat mapping to cells is one step over the whole design, and its result depends on the order in which it meets
the gates. Any edit that reaches that step, wherever it lies, redraws all the cells. The trial rules out the other
causes:

* **Timing aim.** The redraw stays with the core clock loosened to 2,000 ps, where it is met with 18 ps to spare.
  The clock missed by 30 ps is not the cause.
* **Best-of-two pick.** The redraw stays at ``-effort medium``, which makes one build. The choice between two
  builds at ``high`` (FLOW-047) is not the cause.
* **Operator choice.** The redraw stays under ``synthesize -like`` with the base's choices, which built all 144
  operators as before (FLOW-063).
* **Gate order.** ``-seed 1`` on the unchanged RTL, which only changes the order of the gates, redraws the lanes as
  much as the edits do. The manual says so too: "the result hangs on the order in which gates are met ... any change
  of the text ... draws the cells anew".

Keeping modules apart
---------------------

``tools/synth.tcl`` takes two environment variables, both unset for the block:

* ``SYNTH_KEEP_MODULES``: ``set_keep_hierarchy -ports`` on the modules it names. Each of them is built once, with
  the ports of its text, and nothing crosses its border. The netlist is still written flat, with the same register
  and instance names. ``synth_hier.v`` and ``synth_borders.txt`` are written beside it.
* ``SYNTH_BORDERS``: ``synthesize -borders FILE``. The kept modules keep the port times of an earlier build.

With both unset the script runs the same commands as before. ``make synth`` then rebuilt release 1.4's netlist with
the same sha256 (``e54e7ea4``) as ``/var/cache/tuloma/r14/tuloma_fft/synth.v``, and release 1.5's (``make synth
ECO=eco2``) with sha256 ``f198fd3d``.

Candidate sets:

* cmul: ``tuloma_cmul`` alone.
* arith: ``tuloma_cmul tuloma_butterfly tuloma_transpose tuloma_twiddle_rom``.
* units: arith, plus ``tuloma_sequencer tuloma_bank_array tuloma_engine tuloma_queue tuloma_scheduler tuloma_fetch
  tuloma_config tuloma_desc_port tuloma_result``. This leaves the ring node and the top's glue flat.

Keeping the ring node as well breaks the ``set_dont_touch`` of its revision ties (SDC-002), so no set keeps it.

Register cones that stay the same, base against edit:

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Edit
     - All cones, exact / logic
     - Lane cones, exact / logic
     - ``u_queue`` cones, exact
     - Kept modules byte-identical
   * - flat (release 1.4 against 1.5)
     - real patch
     - 2,933 / 4,647
     - 416 / 592
     - 0
     - none kept
   * - flat
     - or
     - 3,070 / 4,204
     - 428 / 624
     - 0
     - none kept
   * - flat
     - bits
     - 3,100 / 4,960
     - 385 / 587
     - 0
     - none kept
   * - flat, effort medium
     - or
     - 2,944 / 4,729
     - 291 / 431
     - 0
     - none kept
   * - flat, clock 2,000 ps
     - or
     - 3,684 / 5,417
     - 513 / 553
     - 5
     - none kept
   * - flat, ``-like`` the base
     - or
     - 3,156 / 4,425
     - 386 / 605
     - 0
     - none kept
   * - flat, ``-seed 1``
     - none
     - 2,865 / 3,946
     - 324 / 476
     - 0
     - none kept
   * - cmul
     - or
     - 3,030 / 5,385
     - 597 / 1,780
     - 0
     - not written (earlier script)
   * - arith
     - or
     - 4,145 / 6,728
     - 900 / 1,780
     - 0
     - 4 of 4
   * - arith
     - bits
     - 4,325 / 7,196
     - 1,076 / 1,780
     - 0
     - 4 of 4
   * - arith with borders
     - bits
     - 4,325 / 7,196
     - 1,076 / 1,780
     - 0
     - 4 of 4
   * - units
     - or
     - all 10,372 (netlist byte-identical)
     - 1,780 / 1,780
     - 1,952
     - 14 of 14
   * - units
     - bits
     - 8,232 / 8,281
     - 1,780 / 1,780
     - 0
     - 10 of 13 (queue, fetch, config differ)
   * - units with borders
     - bits
     - 10,297 / 10,332
     - 1,780 / 1,780
     - 1,952
     - 13 of 13
   * - units
     - real patch (1.4 RTL)
     - 10,304 / 10,329
     - 1,780 / 1,780
     - 1,952
     - 12 of 13 (config differs)
   * - units with borders
     - real patch (1.4 RTL)
     - 10,295 / 10,331
     - 1,780 / 1,780
     - 1,952
     - 13 of 13

Reading the kept rows:

* Where a kept lane is not exact, the cells that differ lie outside ``tuloma_cmul``. They are top-level inverters
  whose Vt changed, feeding the lane's ports (``--explain``). The module's own text is the same byte for byte, and
  since it is built once, all four lanes share one mapping.
* Without borders, the ports of a kept module take their times from an estimate of the whole. An edit can shift
  them, as ``bits`` did for the queue, fetch and config, and the real patch did for config. The arithmetic modules
  did not move in any run. ``-borders`` holds the port times of a base build, and with it every kept module stayed
  the same.

Cost
----

Release 1.5 RTL. Cells, area and slack come from ``report_results``, with ideal clocks, wires by fan-out and no
repair. The miss is FLOW-040's layout estimate of the 909 ps core clock.

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Cells
     - Area (um2)
     - Worst slack (ps)
     - TNS (ns)
     - FLOW-040
     - CPU (s)
   * - flat (today)
     - 45,039
     - 17,723.3
     - -227.8
     - -234.4
     - missed by 30 ps
     - 122
   * - cmul
     - 45,422 (+0.9%)
     - 17,759.0 (+0.20%)
     - -177.3
     - -59.8
     - met by 1 ps
     - 80
   * - arith
     - 46,507 (+3.3%)
     - 17,740.8 (+0.10%)
     - -134.8
     - -62.5
     - missed by 5 ps
     - 69
   * - units
     - 46,610 (+3.5%)
     - 17,753.4 (+0.17%)
     - -1,984.5
     - -2,502.7
     - missed by 3 ps
     - 68

The ``units`` worst slack is a synchronous reset. The output of the instantiated ``OAI22xp5`` reset select in
``u_reset_sync`` drives 114 loads, and inside ``u_queue`` an ``INVx2`` drives 103 more. Synthesis leaves the
buffering to layout, because no cell crosses a kept border. A layout was not tried with this set.

Placement (``make place``) of the release 1.5 RTL on the release outline:

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Cells placed, without taps
     - Design area (um2)
     - Worst slack (ps)
     - TNS
   * - flat
     - 54,109
     - 19,251
     - +33.5
     - 0
   * - arith
     - 55,447
     - 19,263
     - +21.8
     - 0

After the whole flow (``make final``) on the release outline, the release 1.5 RTL gave:

* flat: worst setup slack +9.0 ps, worst hold slack +2.6 ps, design area 19,539 um2;
* arith: worst setup slack +18.0 ps, worst hold slack +9.2 ps, design area 19,641 um2 (+0.5%).

Both had TNS 0. Each is one layout, so the difference lies within the spread of the router.

Equivalence
-----------

Each row below is one run. The first two compare netlists with the equivalence checker, register by register, with ``scan_en`` held
at 0. The other three are ``signoff run CFG --only equiv``, with scratch configurations in ``build/so_cfg/``; each
checks a fresh synthesis of the ``bits`` edit (or, for the control, release 1.4's own synthesis) against a layout
made by the flow from one synthesis.

.. list-table::
   :header-rows: 1

   * - Golden
     - Candidate
     - Verdict
     - Time
   * - flat, base
     - flat, ``bits``
     - equivalent
     - 8 s
   * - units with borders, base
     - units with borders, ``bits``
     - equivalent
     - 3 s
   * - arith, ``bits``
     - placed DEF of arith, base
     - PASS, points.txt empty
     - 64 s
   * - flat, ``bits``
     - placed DEF of flat, base
     - PASS, points.txt empty
     - 61 s
   * - release 1.4 synth.v (control)
     - release 1.4 final DEF
     - PASS
     - 127 s
   * - flat, release 1.4 RTL, ``-seed 1`` (lane cones 4% exact)
     - release 1.4 final DEF
     - PASS
     - 107 s
   * - arith, ``bits``
     - routed final DEF of arith, base
     - PASS
     - 66 s
   * - flat, ``bits``
     - routed final DEF of flat, base
     - PASS
     - 60 s
   * - release 1.5 synth.v (the release's own pair, rerun)
     - release 1.5 final DEF
     - FAIL: the same 115 lane-1 registers undecided
     - 779 s

Recommendation for ``tuloma_fft_square``
----------------------------------------

Set ``SYNTH_KEEP_MODULES="tuloma_cmul tuloma_butterfly tuloma_transpose tuloma_twiddle_rom"`` in the
derivative's synthesis. With it, the multipliers and the other arithmetic stayed the same, byte for byte, across
every edit tried, with or without ``SYNTH_BORDERS``. The cost is +3.3% cells, +0.1% area, a better synthesis
estimate, and 11.7 ps less slack after placement.

The units set with ``SYNTH_BORDERS`` (a borders file of the base build, kept in the repository) also keeps the
control units the same. It should wait for a layout that shows its reset fan-out repaired.

What it proves and leaves out
-----------------------------

* It proves the following. Flat synthesis repeats only for the same input, or for spellings that the reader settles
  to one form. Any edit that reaches the mapping step redraws the cells of every unit, the multiplier lanes
  included, whatever their timing. Keeping the arithmetic modules apart (arith) keeps their cells the same byte
  for byte across every edit tried, at +3.3% cells, +0.1% area, and 11.7 ps less placed slack. The block's own
  synthesis is unchanged.
* It leaves these out:

  * Sign-off's check proved every redrawn flat pair that was tried, in one to two minutes:

    * the ``bits`` edit against a placed layout of the base (61 s);
    * the ``bits`` edit against a routed final layout of the base (60 s);
    * a reordering by ``-seed 1``, which left 4% of the lane cones exact, against release 1.4's routed final layout
      (107 s).

    The rerun of release 1.5's own pair failed as the release did, on the same 115 lane-1 registers. So a redraw
    alone does not cause that failure. These runs show no gain in provability from keeping modules, which passed
    in the same time (64 s placed, 66 s routed). What keeping modules does give is the same cells, byte for byte.
  * What made lane 1 of release 1.5 hard is still open. Two leads:

    * the metal fix in the release 1.5 layout;
    * the operator choices (``report_choices``). Those of release 1.4 and 1.5 differ in all 145 lines, in a figure
      that every line carries. Those of release 1.5 and the ``or`` edit differ in one line.

    A run of release 1.5's synthesis against release 1.4's final DEF, without the fix, would tell the two apart.
    It was not made.
  * No layout past placement was made with the units set. Its reset fan-out is an open question.
  * The config of the derivative, which must set ``SYNTH_KEEP_MODULES`` (and, for units, keep a borders file), is
    not part of this trial. The Makefile's synthesis stamp does not include these variables, so changing them does
    not rerun synthesis: the derivative has to put them into its stamp.

Where the runs lie
------------------

The runs lie outside the repository in ``/var/cache/tuloma/h_syn/trial/``, each in a folder named for its synthesis
and edit (``flat_a1``, ``flat_e``, ``keep_arith_d``, ``keep_units_a_b`` ...), with the comparisons beside them as
``cmp_*.txt``. The placed and routed builds lie in ``/var/cache/tuloma/h_syn/{flat15,keep_arith15}``, and the
sign-off runs in ``so_equiv*``. A comparison is made by:

::

  python3 scripts/compare_netlist_cones.py BASE/synth.v EDIT/synth.v \
    --liberty $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SS_nldm_2*.lib* \
              $FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib \
    --group '^u_engine\.g_lane\[\d+\]' [--modules BASE/synth_hier.v EDIT/synth_hier.v]
