Release 1.3: 1.1 GHz
====================

Release 1.3 closes the function of release 1.2 at a core clock period of
909 ps, on a new layout with the outline, macro places, pins and power grid of
release 1.2 (Tuloma-FFT specification, Release 1.3). The locked limits give
``clk`` 0.909 ns in ``func``, and every other limit is that of release 1.2.

The release 1.2 layout at 909 ps
--------------------------------

``scripts/timing_classes.tcl`` timed the routed release 1.2 layout with its
sign-off parasitics under the constraints of ``8ec4df5`` (the release 1.2
constraints with the period and the one-period bounds at 909 ps), in both modes
at SS, TT and FF (``runs/timing_classes_release_1_2_at_909ps.txt``). Only
``func`` at SS failed, on 112 endpoints::

     worst ps  count     depth wire %  Vt of the worst path       class
        -44.0     29   14-24      0.6  SLVT 10, LVT 13, RVT 1     u_cmul -> u_cmul (sum stage)
        -39.7     13    5-7       1.7  SLVT 4, LVT 0, RVT 3       port -> u_fetch
        -30.0     11   18-24      0.8  SLVT 10, LVT 4, RVT 7      u_sequencer -> u_cmul (byte products)
        -24.3     47   16-23      0.6  SLVT 8, LVT 11, RVT 1      u_engine -> u_cmul (byte products)
        -20.9     11   19-22      0.8  SLVT 5, LVT 8, RVT 7       u_butterfly -> u_cmul (byte products)
         -4.7      1   18-18      0.6  SLVT 0, LVT 1, RVT 17      u_desc_port -> u_queue

The multiplier's sum stage ran a 33-bit carry chain behind its carry-save
tree, and its rounding stage had 172.8 ps of slack. The byte products were
Booth trees behind a select net of fanout 40. The ``fetch_req_ready`` path
was 209 ps of cells in a 229 ps budget, 81 ps of it in two hold buffers
(``hold5450``, ``hold5451``, BUFx4 at SS), and its register was clocked 37 ps
before the reference at SS with the 5% derates. Wire was under 2% of every
class. The same layout drew 43.75 mW at 909 ps against 42.33 mW at 1 ns
(``runs/power_release_1_2_at_909ps.txt``).

Changes and their effect
------------------------

Each layout below ran the flow from synthesis to the stage given, at 4
threads (8 for detailed routing). Slack is the flow's own at the slow corner
unless sign-off is named.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Layout
     - After the clock tree
     - Sign-off
     - Cell area, utilization
   * - A: multiplier sum in carry-save form (``b437f88``), hold margin 15 ps
     - -23.6 ps on 3 timebase inputs only, hold +15.0 ps
     - not run
     - 8,315 um2 by the router after the clock tree
   * - A': as A, hold margin 8 ps
     - -23.5 ps, hold +8.0 ps
     - not run
     - 8,234 um2 by the router after the clock tree
   * - B: timebase ports at 450 ps, hold margin 8 ps (``0f353f6``)
     - +15.3 ps, hold +8.0 ps
     - setup +33.0 ps, hold +8.5 ps, 27 checks passed, ``goals`` failed on
       ``core_utilization_pct`` (and ``record`` on the new figures)
     - 8,307.7 um2, 54.008%
   * - C: hold repair may take the kit's delay cells (``a08844d``)
     - +16.1 ps, hold +8.0 ps
     - SIGNOFF PASS, setup +24.3 ps, hold +8.3 ps
     - 8,243.7 um2, 53.831%

The carry-save sum took the multiplier off the list: at sign-off on layout B
its worst path (to ``round_bit_imag``) had +33.0 ps, the byte products +35.5
ps, the queue +33.3 ps and ``fetch_req_ready`` +37.2 ps, all at SS, with
synthesis and repair at the new period and no other RTL change. Layout A
showed the next limit, the timebase inputs, whose 650 ps input delay left
229 ps from a north pin to a register a block height away. The constraint was
set at 450 ps, under half the cycle on each side of an abutment. Lowering the
hold margin ahead of routing from 15 to 8 ps saved 81 um2 of hold buffers after
the clock tree with setup unchanged, and the repair on the extracted routing
stays behind it with 5 ps.

Layout B passed every check but the utilization goal, 54.008% against the
floorplan's range of 52 to 54%. Synthesis of the new RTL at 909 ps gave 191 um2
more than release 1.2's at 1 ns, and 3,431 hold buffers took 272.1 um2. The
kit's delay cells (``HB1xp67`` and up), which the flow bars with the other weak
cells, give more hold delay for their area, so hold repair alone may now take
them. Hold buffers fell to 213.7 um2 and utilization to 53.83%. Because those
cells are slower at SS than the buffers they replace, the fetch response inputs
became the worst setup paths (+24.3 ps at sign-off, ``fetch_rsp_data[8]`` to
``u_fetch.response_data[8]``).

The first ``make signoff`` of layout C stopped in the floorplan check, which
found no register behind 203 ports and broken scan chains: the check, and the
flow's own port register search, followed only buffers and inverters, not the
delay cells. Both now follow them (``e466d7e``).

Before and after
----------------

Release 1.2 from its run record "Release 1.2: SRAM clock gates" at 1.0 GHz;
release 1.3 from ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of
``a08844d``, whose layout a clean clone of ``e466d7e`` rebuilt identically, and
from the own checks of ``e466d7e`` on that layout.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2 (1 ns)
     - Release 1.3 (909 ps)
   * - Setup ``func`` at SS, TT, FF (ps)
     - +47.0, +137.7, +179.7
     - +24.3, +88.8, +117.4
   * - Setup ``shift`` at SS, TT, FF (ps)
     - +599.2, +735.3, +807.2
     - +492.1, +633.8, +709.8
   * - Hold at SS, TT, FF, both modes (ps)
     - +32.6, +21.8, +12.1
     - +24.8, +13.9, +8.3
   * - Insertion at SS, latest pin and mean (ps)
     - 261.5, 236.2
     - 288.2, 256.2
   * - Skew at SS, TT, FF (ps)
     - 53.8, 42.8, 39.2
     - 55.5, 44.4, 39.8
   * - Port registers from the mean, worst (ps)
     - 19.0
     - 23.5 (SS)
   * - Static IR drop on VDD
     - 1.70%
     - 1.82% (12.7 mV)
   * - SLVT, LVT, RVT share of cells
     - 4.8%, 8.1%, 87.1%
     - 8.0%, 8.6%, 83.4%
   * - Placed cells, synthesized cells
     - 53,539, 44,544
     - 53,974, 46,358
   * - Cell area, utilization
     - 8,217.7 um2, 53.76%
     - 8,243.7 um2, 53.83%
   * - Wire length
     - 549.2 mm
     - 561.6 mm
   * - ``power_mw``
     - 42.33
     - 44.48
   * - Compute cycles of a 4,096-point transform (testbench)
     - 6,232
     - 6,232

The multiplier keeps its three stages, so every stage turnaround is
unchanged. Beside the testbench, a monitor run of the review counted 182,
3,154 and 6,226 cycles from engine start to the last result beat for 128,
2,048 and 4,096 points on both RTLs. That run is not part of the project's
tests.

Power by group, in mW, from ``make power_breakdown``:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Group
     - Release 1.2 at 1 ns
     - Release 1.2 at 909 ps
     - Release 1.3
   * - Macros at their view
     - 6.485
     - 6.800
     - 6.799
   * - Macros, ``power.macro_mw``
     - 16.000
     - 16.000
     - 16.000
   * - Clock
     - 3.052
     - 3.269
     - 3.497
   * - Sequential
     - 7.360
     - 7.754
     - 7.912
   * - Combinational
     - 9.432
     - 9.930
     - 10.270
   * - ``power_mw``
     - 42.329
     - 43.753
     - 44.478

The period alone added 1.42 mW, and the new layout 0.73 mW more: 0.23 mW of
clock in a larger tree (692 leaf buffers against 634), and 0.50 mW in the
registers and logic of the larger synthesis. The 2 mW per macro of
``power.macro_mw`` does not scale with the clock, and the macro figures rest on
the macro's typical-only view.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` on a clean clone of ``a08844d`` gave::

    SIGNOFF PASS tuloma_fft: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    figures: bench_compute4096_cycles=6232 bench_cycles=56284 synth_cells=46358 die_area_um2=37896
      core_area_um2=36186 cell_area_um2=8243.7 wire_length_um=5.6161e+05 power_mw=44.478 period_ns=0.909
      setup_slack_ns=0.024344 hold_slack_ns=0.008264 ... die_aspect=1.6 core_utilization_pct=53.831

The clone has no locked limits beside it, so ``lock`` had nothing to compare
there. The power breakdown, scan shift through all 16 chains (645 to 646 flops
in the core chains, 292 in the ring chain), four-state reset, SLVT share (8.0%),
clock tree and timebase structure passed, and the floorplan check then failed:
it found no register behind 203 ports and broken chains, because it followed
only buffers and inverters from a pin, and the hold repair's delay cells now
stand between. With ``e466d7e`` it follows them (1,836 checks, 0 failed, every
macro clock gate within 4.6 um of its pin), and on the same layout the
floorplan picture, worst paths (``runs/worst_paths.rst``), port budget paths
(``runs/port_paths.txt``), model accuracy, hand-off constraints, pin order,
abutment, the column of four and the abstract passed, and each refused its
bad input. The models agree with flat timing within 0.83, 0.53 and 0.54 ps in
``func`` and 3.84, 6.06 (1.9%) and 1.83 ps in ``shift`` at SS, TT and FF. Two
abutted instances keep +365.9 ps of timebase setup at SS, and the column of
four +364.1 ps of timebase setup at SS and +145.2 ps of hold at FF.

With this ``runs/signoff.csv`` committed (``55ed125``), ``signoff run
signoff/tuloma_fft.toml --release`` in the project on the same layout applied
the release bars with nothing open::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS tuloma_fft: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make handoff`` then wrote the 19 views. A clean clone of ``e466d7e`` rebuilt
the same final DEF (SHA-256 ``4b043962...``) as the clone of ``a08844d``.
Its own ``make signoff SIGNOFF_ARGS=--record`` gave SIGNOFF PASS with the same
figures (an identical ``runs/signoff.csv``) and passed every own check and view
check, in 100 minutes beside other runs.

What was not run
----------------

The timing classes of the release 1.2 layout in ``shift`` read the sequential
views without the clock-gate condition, as the model accuracy check does.
Layouts A and A' were not signed off. The monitor run of the cycle counts at
128 and 2,048 points is not committed.
