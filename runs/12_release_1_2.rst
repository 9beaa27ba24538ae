Release 1.2: SRAM clock gates
=============================

Release 1.2 has the function of release 1.1 and a new layout through the whole
flow with the same outline, macro places, pins and power grid. Its aim is the
power goal of 50 mW on the workload (Tuloma-FFT specification, Release 1.2).
The release 1.1 changes were folded into the RTL and testbench first (commit
``3bf9d16``), and the locked testbench of release 1.1 passes unchanged.

Where the power went
--------------------

The power check of release 1.1, rebuilt from a clean checkout of ``bfba446``
(``make ECO=eco1 final``, then ``signoff run --only power,ir``), gave 61.21 mW
as recorded. ``make power_breakdown`` groups its per-instance report
(``runs/power_release_1_1.txt``)::

    group             internal switching   leakage     total  (mW)
    macro               21.588     0.712     1.031    23.332
    clock                1.302     1.987     0.008     3.297
    sequential           7.149     1.517     0.009     8.675
    combinational        3.557     6.329     0.020     9.906
    sign-off adds 16.000 mW to the macros beyond their view (power.macro_mw)

Each macro took 2.698 mW of internal power at its view whether accessed or
not, the view's 1.345 pJ on each clock edge. The next largest items were the
flip-flops of the multiplier lanes (1,712 flip-flops, 3.7 mW), which load on
every edge of ``clk``.

Changes and their gains
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Change (layout, checks run)
     - Before (mW)
     - After (mW)
     - Gain (mW)
   * - SRAM clock gates (``5945e6d``, power, slack, clocks, electrical)
     - 61.21
     - 44.13
     - 17.08
   * - Engine data path gated by valid bits (``f52fe1a`` on the flow of
       ``5945e6d``, run record "Valid gating of the engine data path")
     - 44.13
     - 42.46
     - 1.67
   * - Clock tree and route changes below (``8ad0462``, whole sign-off)
     - 42.46
     - 42.33
     - 0.13

The first layout with the SRAM clock gates failed ``clocks``: a leaf of 21
registers spread over 45 x 42 um of the west column reached 70.8 ps of clock
slew at TT, over the 60 ps limit. Leaf clusters are now held to 30 um
(``CTS_CLUSTER_DIAMETER``). Trees built alone from the same placement gave the
largest estimated slew at a register at SS and the tree's skew as 141 ps and
38.5 ps with the tree builder's own span, 95 ps and 42.8 ps at 25 um, 102 ps
and 38.3 ps at 30 um and 103 ps and 37.9 ps at 35 um. The
clock tree script first hung every macro gate from the net that feeds the
nearest leaf buffer or the net above it, and the buffers' load on those nets
moved the register mean by 5 to 15 ps, which left the north macros 9 to 16 ps
early where 20 was aimed at, and route then added 1,804 hold buffers at their
inputs. The choice is now made in two rounds from up to three nets above the
leaf feed. The second layout then failed ``slack`` by 8.6 ps of hold from
``scan_in[0]`` and ``electrical`` by 9 ps of slew on scan enable pins. The port
budgets count from the register at the mean clock arrival, which the
constraints pick from the parasitics loaded when they are read, and the route
stage had read them before any parasitics. With signoff's own SPEF the router
showed +29.3 ps on that path before reading the constraints again and -6.1 ps
after. The route stage now reads the constraints again on the global routes
and on the extracted routing, and repairs hold and slew there once more with
every routed cell locked (162 hold buffers).

Power by group, before and after (``runs/power_release_1_2.txt``):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Group (mW)
     - Release 1.1
     - Release 1.2
     - Change
   * - Macros at their view
     - 23.332
     - 6.485
     - -16.847
   * - Macros, ``power.macro_mw``
     - 16.000
     - 16.000
     - 0
   * - Clock (tree buffers and gates)
     - 3.297
     - 3.052
     - -0.245
   * - Sequential
     - 8.675
     - 7.360
     - -1.315
   * - Combinational
     - 9.906
     - 9.432
     - -0.474
   * - Internal, switching, leakage
     - 33.597, 10.546, 1.068
     - 15.786, 9.469, 1.074
     -
   * - ``power_mw``
     - 61.211
     - 42.329
     - -18.882

The slot 0 macros take 0.611 mW and the slot 1 macros 0.668 mW of internal
power at their view, 22.7% and 24.8% of the ungated 2.698 mW, which is the
share of cycles in which each is accessed on the workload.

Recorded sign-off
-----------------

``make signoff SIGNOFF_ARGS=--record`` on the working tree of ``8ad0462`` gave::

    SIGNOFF PASS tuloma_fft: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: bench_compute4096_cycles=6232 bench_cycles=1.1606e+05 synth_cells=44544 die_area_um2=37896
      core_area_um2=36186 cell_area_um2=8217.7 wire_length_um=5.4921e+05 power_mw=42.329 period_ns=1
      setup_slack_ns=0.046985 hold_slack_ns=0.012125 ... die_aspect=1.6 core_utilization_pct=53.759

A clean clone of ``8ad0462`` rebuilt the same final DEF (SHA-256
``909cac91...``), and so did a clean clone with the stage scripts of
``9c6a6ef``, which fold two repeated blocks into procedures. Every own check passed,
and each failed on its bad input: the power breakdown, scan shift through all
16 chains, the four-state reset, SLVT share, clock tree, timebase structure,
floorplan and scan (every macro clock gate within 4.4 um of its pin), worst
paths (``runs/worst_paths.rst``) and port budget paths
(``runs/port_paths.txt``), model accuracy, hand-off constraints, pin order,
two-instance abutment, the column of four, and the abstract, which equals the
committed abstract of release 1.1. The whole command took 89 minutes on 15
cores, beside other runs.

With this ``runs/signoff.csv`` committed (``142d90d``), ``signoff run
signoff/tuloma_fft.toml --release`` on the same layout applied the release
bars with nothing open::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS tuloma_fft: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make handoff`` then wrote the 19 views.

Figures beside release 1.1
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Setup ``func`` at SS, TT, FF (ps)
     - +40.0, +137.4, +173.4
     - +47.0, +137.7, +179.7
   * - Hold ``func`` at SS, TT, FF (ps)
     - +32.2, +22.0, +12.5
     - +32.6, +21.8, +12.1
   * - Setup ``shift`` at SS, TT, FF (ps)
     - +586.5, +727.1, +803.1
     - +599.2, +735.3, +807.2
   * - Hold ``shift`` at SS, TT, FF (ps)
     - +32.2, +22.0, +12.5
     - +32.6, +21.8, +12.1
   * - TNS, router and DRC violations
     - 0, 0, 0
     - 0, 0, 0
   * - Clock insertion at SS, skew at SS, TT, FF (own check, macro pins
       included)
     - 248.3 ps, 49.8, 43.4, 44.9 ps
     - 261.5 ps, 53.8, 42.8, 39.2 ps
   * - Macro clock pins before the register mean at SS, TT, FF
     - 
     - 20.6 to 28.5, 18.1 to 20.8, 14.0 to 18.7 ps
   * - Clock slew at TT (sign-off)
     - 
     - 52.4 ps (limit 60)
   * - Static IR drop on VDD
     - 2.37% (16.6 mV)
     - 1.70% (11.9 mV)
   * - Synthesized cells, placed cells, cell area
     - 43,609, 51,833, 8,046 um2
     - 44,544, 53,539, 8,218 um2
   * - Utilization of the core
     - 53.3%
     - 53.8%
   * - Clock gates, hold buffers
     - 96, 3,693
     - 135, 4,945
   * - Least port budget slack
     - +61.7 ps (fetch input at SS)
     - +51.3 ps (fetch input at SS)
   * - Port registers against the mean arrival, worst
     - 8.4 ps
     - 19.0 ps (SS)
   * - Liberty models against flat timing, worst at SS, TT, FF
     - 0.75, 0.50, 0.54 ps (func), 4.35, 3.70, 2.99 ps (shift)
     - 0.80, 0.52, 0.47 ps (func), 9.76 (1.7%), 3.83, 2.15 ps (shift)
   * - Two-instance abutment, timebase chain at SS
     - +587.7 ps setup, +190.7 ps hold
     - +590.0 ps setup, +180.6 ps hold
   * - Column of four, both modes, SS, TT, FF
     - worst paths those of the block
     - worst paths those of the block, timebase chain hold +108.0 ps at FF
   * - Scan chains
     - 641 to 646 (core), 292 (ring)
     - 641 to 642 (core), 292 (ring)
   * - SLVT share
     - 4.0%
     - 4.8%

No setup or hold figure lost more than 5 ps. The clock gates and the 1,252
further hold buffers add 172 um2 of cells, which leaves the core at 53.8%
against the goal's 54%. The least port budget slack fell by 10.4 ps. The
register mean at SS rose by 14 ps with the gated branches of the engine, and
the west port registers, on short branches of the tree, now come up to 19 ps
before it (``desc_data[67]``), so a budget that counts from the mean leaves
the fetch input less. The shift-mode model's setup arc from ``rst_n`` at SS is
9.76 ps off flat timing, within the limit of 5 ps or 3% by its relative part
(1.7%). It was 4.35 ps, and the cause is not known.

Not checked
-----------

The bank access shares are read from the power report, not counted in a
simulation. The macros' power and the offsets of their clock pins rest on the
macro's typical-only view.
