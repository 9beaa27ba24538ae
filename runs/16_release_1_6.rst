Release 1.6: square-outline derivative
======================================

Release 1.6 is ``tuloma_fft_square``, the block on a 196.56 um square die with
release 1.5's function, an observation register on every SRAM clock gate
enable and ``ID`` 0x7F0F0202. It is synthesized and laid out anew by the
block's stages with ``make DERIVATIVE=square`` (Tuloma-FFT specification,
Release 1.6). The figures below come from the working build of commit
``c964615`` on, whose final DEF is ``0c254cb5...``. A rebuild from that commit
repeated synthesis and left every later stage as it was.

First floorplan
---------------

The plan's first floorplan keeps each tier as built in the north-east and
south-east corners, which leaves a band of 24.0 um between them, and a west
region of 83.3 um over the full height. The specification's "Square
floorplan" gives the derivation. It was judged at placement, on a global
route at the flow's 25% derating (``make route_probe DERIVATIVE=square``)::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              695498        183231           26.35%             0 /  0 /  0
   M3              940739        320031           34.02%             0 /  0 /  0
   M4              724342        123525           17.05%             0 /  0 /  0
   M5              818523        168670           20.61%             0 /  0 /  0
   M6              627223         76368           12.18%             0 /  0 /  0
   M7              671440         54031            8.05%             0 /  0 /  0
   Total wirelength: 651206 um

The nets across the band, counted from the route guides, took at most 64% of
the 830 M4 and M6 tracks that the specification budgets for its buses (at the
middle cut), and the channel mouths stayed within 68% of their M3 tracks. The
band held 1,382 um2 of cells in 2,290 um2 of free rows (60%), and the tiers'
channels 68%, because the placer kept about 1,530 um2 of the multiplier lanes
and most of the slot multiplexer's read registers beside the banks. The
floorplan was kept. ``runs/congestion_release_1_6.png`` is the congestion map
(worst layer's guides over its tracks in each gcell, blue to red).

Layouts tried
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - Try
     - Change
     - Result
     - Next
   * - 1
     - flat synthesis (46,185 cells, 9,982 registers), first floorplan, the
       block's settings
     - placement +30.5 ps, 51.7%; the clock tree stage stopped with bank 6's
       clock 51.6 ps before the register mean, outside 0 to 40 ps
     - the leaf feeds of the south-east tier come too early for the block's
       20 ps aim
   * - 2
     - SRAM clocks aimed 30 ps early, window 0 to 60 ps
     - flow setup +2.3 ps, hold +3.3 ps after the final stage; sign-off PASS,
       setup +5.5 ps, hold +4.7 ps
     - released
   * - 3
     - the arithmetic modules kept apart in synthesis (46,254 cells), the
       floorplan and settings of try 2
     - placement +18.0 ps; the clock tree stage stopped with bank 4's clock
       65.0 ps before the register mean, outside 0 to 60 ps
     - not pursued, since try 2 passed sign-off and its repeat trial

The clock-tree stop of tries 1 and 3 comes from the SRAM clock choice, which
takes a macro's feed from the net above its nearest leaf buffer or up to three
nets higher. Near the south-east corner those nets come early, and a later
feed (a leaf net itself, or a slower buffer) is not among the choices. Try 2
stayed inside the derivative's window, and the skew over the registers and
macro clock pins stayed at 78.9 ps at SS.

Sign-off
--------

``make signoff_level DERIVATIVE=square SIGNOFF_ARGS=--record`` on the final
layout::

   PASS  equiv        6 of 6 items passed, 557 s
   PASS  slack        36 of 36 items passed, 1106 s
   PASS  routing      6 of 6 items passed, 2422 s
   PASS  ir           2 of 2 items passed, 2600 s
   PASS  goals        7 of 7 items passed, 0 s
   figures: ... die_area_um2=38636 core_area_um2=36956 cell_area_um2=8260.2 power_mw=44.286
     setup_slack_ns=0.005535 hold_slack_ns=0.00466 die_aspect=1 core_utilization_pct=52.754
   SIGNOFF PASS tuloma_fft_square: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

With the recorded ``runs/signoff.csv``, ``signoff run
signoff/tuloma_fft_square.toml --release --out
build/signoff/tuloma_fft_square.release`` on the same layout::

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS tuloma_fft_square: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make handoff DERIVATIVE=square`` collected 20 views: the GDS, the abstract,
the netlist, the SPEF and both modes' models and constraints at SS, TT and FF,
the pin order and the spare list.

Figures beside release 1.5:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.5
     - Release 1.6
   * - Die, aspect, area
     - 153.9 x 246.24 um, 1.6, 37,896 um2
     - 196.56 x 196.56 um, 1.0, 38,636 um2
   * - Setup at SS, TT, FF (``func``)
     - +20.5, +81.6, +112.8 ps
     - +5.5, +70.1, +105.8 ps
   * - Hold at SS, TT, FF (``func`` and ``shift``)
     - +19.3, +12.4, +8.0 ps
     - +22.1, +8.9, +4.7 ps
   * - Setup in ``shift`` at SS, TT, FF
     - +513.7, +648.2, +720.3 ps
     - +503.1, +641.0, +715.7 ps
   * - Insertion at SS, skew at SS, TT, FF (registers and macro clock pins)
     - 264.4 ps, 51.0, 38.5, 35.4 ps
     - 309.3 ps, 78.9, 62.7, 53.8 ps
   * - Port registers from the mean clock arrival, worst corner
     - within 15 ps
     - +10.8 ps (SS)
   * - ``power_mw`` at TT
     - 44.26
     - 44.29 (clock 3.53, sequential 7.69, combinational 10.32)
   * - Static IR drop
     - 1.78%
     - 2.08% (14.6 mV)
   * - Utilization (project's script, sign-off)
     - 53.87%
     - 52.8%, 52.75%
   * - Cells synthesized, placed
     - 45,031, 53,945
     - 46,177, 55,362
   * - Wire
     - 554 mm
     - 540 mm
   * - SLVT share
     - 8.3%
     - 3.9%
   * - Scan chains
     - 645 to 647, and 292
     - 645 to 646, and 292
   * - SRAM clock gate enables observed
     - 7 of 8
     - 8 of 8
   * - Spare clusters, farthest register
     - 42, 26.3 um
     - 36, 26.1 um
   * - Models against flat timing at SS, TT, FF (5 ps or 3%)
     - func 0.57, 0.48, 0.47 ps, shift 6.08 ps (1.2%), 1.94, 1.36 ps
     - func 0.59, 0.44, 0.36 ps, shift 7.45 ps (1.5%), 5.07 ps (1.5%),
       3.63 ps
   * - Two abutted instances, timebase chain at SS (setup) and FF (hold)
     - met
     - +388.9 ps, +110.1 ps
   * - Column of four at SS (setup) and FF (hold)
     - met
     - +4.2 ps, +4.8 ps
   * - Capture simulation of the observation registers
     - 280 checks, 5 registers
     - 344 checks, 8 registers

Setup at SS is the fetch response input ``fetch_rsp_data[113]`` to its port
register, through the port buffer and a hold cell (runs/worst_paths_square.rst
and runs/port_paths_square.txt), as in the block, where it had 20 ps. Every
other budget has more. Hold at FF is ``fetch_req_ready`` into the request
registers (+4.7 ps). The timebase has +188.2 ps into its registers and
+179.3 ps out at SS, and the ring ports over 4.6 ns.

Own checks
----------

On the final layout, in ``make signoff_level DERIVATIVE=square``: the power
breakdown, the scan shift through all 16 chains (9,976 flops, core chains of
645 and 646), the four-state reset, the SLVT share, the clock tree at SS, TT
and FF, the timebase structure, the floorplan check (9,378 checks: outline,
utilization 52.8%, port registers within 11.0 um of their pins, region
densities, 36 spare clusters, every register within 26.1 um of one, revision
ties 8'h02), the worst and port budget paths, the views with the model
accuracy, hand-off constraints, pin order, abutment and column checks, the
equivalence of the final netlist with the patched RTL, the capture
simulation of all eight observation registers and its refusal, the synthesis
repeat trial and the abstract against the committed release 1.6 abstract.

Synthesis repeat trial
----------------------

The ring node's ``writable`` decode was written with its compares in another
order (``derivative/square/repeat_trial.patch``), the copy was synthesized
afresh, and sign-off's equivalence compared it with the final layout (``make
repeat_trial DERIVATIVE=square``): PASS, 6 of 6 items, in 78 s and again in
94 s in the level's own checks, although the
fresh netlist differs from the release's nearly everywhere. By
``scripts/compare_netlist_cones.py`` only 2,947 of its 10,380 register cones
are the same cell for cell (4,159 with drive and Vt set aside), and 68 to 93 of
the 445 cones of each multiplier lane. Run record "Synthesis repeat trial"
gives why a fresh synthesis redraws every unit, what keeping the arithmetic
modules apart costs and repeats, and what the trial leaves out.

Clean checkout
--------------

``make signoff SIGNOFF_ARGS=--record`` ran on a clean clone of
``59aff2a`` with an empty HOME and an empty build folder, with the levels
laid out side by side (the block and then its metal fix, the derivative
beside them) and each whole sign-off run under a lock. It took 2 hours 5 minutes on the 15-core machine, and
the memory in use, sampled every 30 s, peaked at 24.8 GB. The verdicts
(``runs/signoff_clean_checkout.txt``, written by
``scripts/signoff_excerpt.py`` from that clone's build folders)::

   SIGNOFF PASS tuloma_fft: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tuloma_fft_square: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN tuloma_fft_eco2 (not signed off): 27 passed; open: equiv; not applicable: lock, antenna, rebuilt, levels, faults, record

The three final DEFs are those of the releases' records, byte for byte:
``8f3a9429...`` (release 1.4), ``0c254cb5...`` (release 1.6, the working
layout of these figures) and ``a549cae8...`` (release 1.5), and the
recorded ``runs/signoff.csv`` came out unchanged. The lock check is not
applicable outside the project folder, hence 27 checks rather than 28. The
metal fix's ``equiv`` stays open on the same 115 lane-1 multiplier registers,
which is its pending row; this run is the row's retry. The synthesis repeat
trial passed again (6 of 6 items, 43 s). In the project folder, with the
build folder of this clone, ``signoff run signoff/tuloma_fft_square.toml
--release --out build/signoff/tuloma_fft_square.release`` gave::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS tuloma_fft_square: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

A first clean run, of ``844c2d8``, gave the same verdicts and layouts in
about 2 hours, but the metal fix's own checks failed on a clean checkout: the
equivalence refusal wrote its log into a folder that no step had made, and
the mask list's moved-cell layout was streamed from the folder of bad inputs,
where the GDS reader also read the block abstract that the view checks leave
there (``Duplicate MACRO name: tuloma_fft``). Both had passed in the working
build of release 1.5. ``59aff2a`` gives each its own
folder; in that clone the metal fix's checks then passed (the equivalence
refusal, the mask list and its refusal, the capture simulation and its
refusal, and the spare map refusals).

Not done or open
----------------

* The kept-module synthesis was not laid out past the clock tree (try 3), so
  its cost in slack on the square is not known.
* Setup at SS has 5.5 ps, on a fetch input whose hold cell takes 106.7 ps;
  hold at FF has 4.7 ps.
* The skew at SS is 78.9 ps against the 80 ps target, because banks 6 and 7
  come about 50 ps early.
* The first floorplan was the only one laid out. The fallback of regrouped
  tiers was not tried, since the band met its budget.
