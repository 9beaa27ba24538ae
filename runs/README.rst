Runs
====

Every run that decided something has a record in this folder. Slack is in ps,
worst of all modes at the slow corner for setup and at the fast corner for
hold. Cell area is that of standard cells without taps, fill and decap, from the
sign-off report where sign-off ran.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Outline (um)
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Result
   * - Trial synthesis and placement
     - ``6387a59``
     - 156 x 250
     - legal placement
     - +23.9
     - 0
     - not timed
     - 16 edges (trial global route)
     - not routed
     - 7,005
     - placed timing met
   * - Clock tree, routing and the first whole sign-off (``QUEUE_DEPTH`` 16)
     - ``5c52758``
     - 156 x 250.56
     - sign-off
     - +31.2
     - 0
     - +9.1
     - 0
     - 0
     - 7,402
     - 28 checks passed, ``record`` failed (no row yet)
   * - Clock tree, routing and the first whole sign-off (``QUEUE_DEPTH`` 24)
     - ``09a2278``
     - 156 x 250.56
     - sign-off
     - +29.1
     - 0
     - +10.7
     - 0
     - 0
     - 7,974
     - SIGNOFF PASS, utilization 49.6%
   * - RTL freeze and final outline
     - ``6289634``
     - 151.2 x 241.92
     - sign-off and own checks
     - +24.1
     - 0
     - +10.4
     - 0
     - 0
     - 8,002
     - SIGNOFF PASS, utilization 52.6%, own checks pass
   * - Hand-off views, abutment and clean rebuild
     - ``d9d3acc``
     - 151.2 x 241.92
     - sign-off, own checks and view checks
     - +24.1
     - 0
     - +10.4
     - 0
     - 0
     - 8,002
     - SIGNOFF PASS with the record check, identical final DEF
   * - West port registers at their pins
     - ``6c08245``
     - 151.2 x 241.92
     - sign-off
     - +41.7
     - 0
     - +4.9
     - 0
     - 0
     - 7,944
     - SIGNOFF PASS, hold margin at the SRAM inputs thin
   * - Hold repair at the SRAM clock pins
     - ``6cf110f``
     - 151.2 x 241.92
     - sign-off, own checks, view checks and column
     - +42.0
     - 0
     - +9.6
     - 0
     - 0
     - 7,976
     - SIGNOFF PASS, utilization 52.5%, own checks pass
   * - Clean rebuild of the release
     - ``fdfc316``
     - 151.2 x 241.92
     - sign-off, own checks, view checks and column
     - +42.0
     - 0
     - +9.6
     - 0
     - 0
     - 7,976
     - SIGNOFF PASS with the record check, identical final DEF
   * - Outline at the die aspect and the west column
     - ``371541b``
     - die 153.9 x 246.24
     - sign-off, own checks, view checks and column
     - +40.0
     - 0
     - +12.5
     - 0
     - 0
     - 8,033
     - every check but ``record`` passed, whose figures were of the old outline
   * - Release 1.0
     - ``4ab2ca5``
     - die 153.9 x 246.24
     - clean rebuild, recorded sign-off, release sign-off, own and view checks, hand-off
     - +40.0
     - 0
     - +12.5
     - 0
     - 0
     - 8,033
     - SIGNOFF PASS recorded and with the release bars, identical final DEF
   * - Release 1.1 as an ECO of release 1.0, first routed ECO
     - ``e0d9db1``
       (placement before ``1fe5a20``)
     - die 153.9 x 246.24
     - ECO, sign-off
     - +40.0
     - 0
     - +12.5
     - 0
     - 0
     - 8,046
     - ``frozen`` placement failed before ``1fe5a20`` (8 release cells
       moved by repair), then ``parasitics`` failed on 42 nets (new names
       without escapes) and ``power`` could not read them
   * - Release 1.1 as an ECO of release 1.0
     - ``9547295``
     - die 153.9 x 246.24
     - clean rebuild of both releases, recorded sign-off of both, release
       sign-off of the ECO, own and view checks, hand-off
     - +40.0
     - 0
     - +12.5
     - 0
     - 0
     - 8,046
     - SIGNOFF PASS for both, release bars on the ECO, release 1.0 final DEF
       identical
   * - Valid gating of the engine data path
     - ``f52fe1a``
     - die 153.9 x 246.24
     - power, slack, clocks and electrical sign-off
     - +30.2
     - 0
     - +12.0
     - not checked
     - not checked
     - not checked
     - the four checks passed, ``power_mw`` 42.46 against 44.13 for ``5945e6d``
   * - Release 1.2: SRAM clock gates
     - ``8ad0462``
     - die 153.9 x 246.24
     - recorded sign-off, release sign-off, own and view checks, hand-off,
       clean rebuilds of ``8ad0462`` and of the stage scripts of ``9c6a6ef``
     - +47.0
     - 0
     - +12.1
     - 0
     - 0
     - 8,218
     - SIGNOFF PASS, ``power_mw`` 42.33 against 61.21 for release 1.1, final
       DEF identical from both clean rebuilds
   * - Release 1.2 layout timed at 909 ps
     - ``8ec4df5`` (constraints), layout of ``8ad0462``
     - die 153.9 x 246.24
     - timing of the routed layout with its sign-off parasitics
     - -44.0
     - not summed (112 endpoints)
     - +12.1
     - as release 1.2
     - as release 1.2
     - 8,218
     - failing classes: multiplier sum and byte products, fetch input, one
       queue path
   * - Release 1.3, A: multiplier sum in carry-save form
     - ``b437f88``
     - die 153.9 x 246.24
     - clock tree
     - -23.6
     - -145.0
     - +15.0
     - not routed
     - not routed
     - 8,315 (router)
     - only the timebase inputs fail, at 650 ps of input delay
   * - Release 1.3, A': as A with a hold margin of 8 ps
     - ``b437f88``, ``HOLD_SLACK_MARGIN=8``
     - die 153.9 x 246.24
     - clock tree
     - -23.5
     - -144.2
     - +8.0
     - not routed
     - not routed
     - 8,234 (router)
     - 81 um2 fewer hold buffers, setup unchanged
   * - Release 1.3, B: timebase ports at 450 ps
     - ``0f353f6``
     - die 153.9 x 246.24
     - sign-off
     - +33.0
     - 0
     - +8.5
     - 1 track at global route, 0 after detailed routing
     - 0
     - 8,307.7
     - ``goals`` failed, utilization 54.008% (and ``record``)
   * - Release 1.3, C: delay cells for hold repair
     - ``a08844d``
     - die 153.9 x 246.24
     - sign-off, then the own checks stopped at the floorplan check
     - +24.3
     - 0
     - +8.3
     - 1 track at global route, 0 after detailed routing
     - 0
     - 8,243.7
     - SIGNOFF PASS; the floorplan check did not follow the delay cells
   * - Release 1.3: 1.1 GHz
     - ``e466d7e`` (layout of ``a08844d``, identical from a clean clone)
     - die 153.9 x 246.24
     - recorded sign-off, release sign-off, own and view checks, hand-off
     - +24.3
     - 0
     - +8.3
     - 1 track at global route, 0 after detailed routing
     - 0
     - 8,243.7
     - SIGNOFF PASS, release bars, ``power_mw`` 44.48, utilization 53.83%
   * - Release 1.4: base for metal-only fixes
     - ``6029547`` (views from ``a2c827d`` on the same layout)
     - die 153.9 x 246.24
     - recorded sign-off, release sign-off, own and view checks, hand-off
     - +20.0
     - 0
     - +8.0
     - 7 tracks at global route, 0 after detailed routing
     - 0
     - 8,256.2
     - SIGNOFF PASS, release bars, ``power_mw`` 44.24, utilization 53.87%,
       42 spare clusters
   * - Synthesis cell count of release 1.4
     - ``a08844d`` to ``6029547``
     - none
     - synthesis only, 14 runs
     - none
     - none
     - none
     - none
     - none
     - none
     - cause of the 1,074 cells traced to the remapping of the flat netlist
   * - Release 1.5: first metal revision of release 1.4
     - ``29e594e`` (layout), records and checks after it
     - die 153.9 x 246.24
     - recorded sign-off, own and view checks, capture simulation, mask list
     - +20.5
     - 0
     - +8.0
     - none (held-wire route of 49 nets)
     - 0
     - 8,256.2
     - SIGNOFF FAIL on equivalence alone (pending, tool), ``power_mw`` 44.26,
       masks M1 to M5 and V1 to V4
   * - Synthesis repeat trial
     - ``ecbb9c5`` to ``c964615``
     - die 153.9 x 246.24 and 196.56 x 196.56
     - synthesis, layouts of the block and the derivative, sign-off equivalence
     - none
     - none
     - none
     - none
     - none
     - none
     - every redrawn pair tried proved; release 1.5's own pair still
       undecided on 115 registers
   * - Release 1.6: square-outline derivative
     - ``c964615`` (layout), clean checkout of ``59aff2a``
     - die 196.56 x 196.56
     - recorded sign-off, release bars, own and view checks, ``make signoff``
       of every level on a clean checkout
     - +5.5
     - 0
     - +4.7
     - 0 (route probe of the first floorplan)
     - 0
     - 8,260.2
     - SIGNOFF PASS, release bars, ``power_mw`` 44.29, utilization 52.75%,
       36 spare clusters
   * - Release 1.5.1: release 1.5 signed off
     - ``7403b91``, layout of ``29e594e`` unchanged (final DEF ``a549cae8...``)
     - die 153.9 x 246.24
     - scratch equivalence runs, whole sign-off and own checks, five routing
       tries at bank 6, ``make signoff`` of every level on a clean checkout
     - +20.5
     - 0
     - +8.0
     - none (held-wire route of 49 nets)
     - 0
     - 8,256.2
     - SIGNOFF PASS against the ECO synthesis, release bars, every level
       signed off in one clean ``make signoff``; bank 6 still unobserved
   * - Release 1.7: hand-off for chip integration
     - clean checkout of ``5450e88``, view refusals on ``835f3d5``
     - die 153.9 x 246.24 and 196.56 x 196.56
     - layouts with the derived figures to the clock tree, ``make signoff`` of
       every level on a clean checkout, release bars, hand-off at both grades
     - +20.5 and +5.5
     - 0
     - +8.0 and +4.7
     - none (layouts unchanged)
     - 0
     - 8,256.2 and 8,260.2
     - SIGNOFF PASS for every level with the derived south loads and north
       drivers; ``power_mw`` 44.26 and 44.29

   * - Release 1.8, first layouts of the mended RTL
     - ``68d4b6d``
     - die 153.9 x 246.24 and 196.56 x 196.56
     - sign-off
     - +25.5 and +6.2
     - 0
     - +7.3 and +9.6
     - 0
     - 0
     - 8,257.2 and 8,333.4
     - SIGNOFF FAIL on ``electrical`` alone: 66 and 45 clock gate SE pins of
       the scan enable tree over 320 ps at SS; the square's placement had
       first stopped in the spare search
   * - Release 1.8, routed repair of the scan enable tree
     - ``9ac1d74`` and ``ea26dfc``
     - die 153.9 x 246.24 and 196.56 x 196.56
     - sign-off and own checks, clean clone
     - +25.4 and +6.7
     - 0
     - +6.9 and +9.6
     - 0
     - 0
     - 8,257.6 and 8,333.5
     - SIGNOFF PASS for both levels; ``power_mw`` 44.27 and 45.01

The outline column gives the core up to the run "Clean rebuild of the release"
and the die from then on (core 149.58 x 241.92 um). Each run has a record of its own title in this folder. ``signoff.csv`` holds
the figures that the sign-off ``record`` check compares against, written by the
last run.

Releases
--------

Each release, the commit that it builds from and its verdict, with the run
record that gives its figures.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Release
     - Builds from
     - Verdict
   * - 1.0
     - ``4ab2ca5``
     - SIGNOFF PASS at 1.0 GHz, release bars (run record "Release 1.0")
   * - 1.1
     - ``9547295``, as an ECO of release 1.0 (``make signoff``, configuration
       ``tuloma_fft_eco1``)
     - SIGNOFF PASS at 1.0 GHz, release bars (run record "Release 1.1 as an
       ECO of release 1.0")
   * - 1.2
     - ``9c6a6ef`` (figures from the identical layout of ``8ad0462``)
     - SIGNOFF PASS at 1.0 GHz, release bars, ``power_mw`` 42.33 (run record
       "Release 1.2: SRAM clock gates")
   * - 1.3
     - ``e466d7e`` (figures from the identical layout of ``a08844d``)
     - SIGNOFF PASS at 1.1 GHz, release bars, ``power_mw`` 44.48 (run record
       "Release 1.3: 1.1 GHz")
   * - 1.4
     - ``6029547`` (layout), views from ``a2c827d`` on, base for metal-only
       fixes with 42 spare clusters
     - SIGNOFF PASS at 1.1 GHz, release bars, ``power_mw`` 44.24 (run record
       "Release 1.4: base for metal-only fixes")
   * - 1.5
     - ``29e594e``, metal revision of release 1.4 (``make signoff ECO=eco2``,
       configuration ``tuloma_fft_eco2``)
     - not signed off: SIGNOFF FAIL on equivalence alone, pending with a tool
       reason, ``power_mw`` 44.26 (run record "Release 1.5: first metal
       revision of release 1.4")
   * - 1.5.1
     - ``7403b91``, the layout of release 1.5 (final DEF ``a549cae8...``)
       signed off against the ECO synthesis (``make signoff ECO=eco2``,
       configuration ``tuloma_fft_eco2``), rebuilt by a clean clone
     - SIGNOFF PASS at 1.1 GHz, release bars, ``power_mw`` 44.26; bank
       6's enable not observed, a pending row of the project's own (run
       record "Release 1.5.1: release 1.5 signed off")
   * - 1.6
     - ``c964615``, square-outline derivative ``tuloma_fft_square`` (``make
       signoff_level DERIVATIVE=square``, configuration
       ``tuloma_fft_square``); a clean clone of ``59aff2a`` rebuilt it byte
       for byte in ``make signoff``
     - SIGNOFF PASS at 1.1 GHz, release bars, ``power_mw`` 44.29 (run record
       "Release 1.6: square-outline derivative")
   * - 1.7
     - ``5450e88`` (clean checkout of ``make signoff``) and ``835f3d5`` (view
       refusals), the layouts of releases 1.4, 1.5.1 and 1.6 unchanged, with
       constraints of both speed grades in the hand-off
     - SIGNOFF PASS at 1.1 GHz for every level with the derived abutting
       loads and drivers, release bars for ``tuloma_fft_eco2`` and
       ``tuloma_fft_square`` (run record "Release 1.7: hand-off for chip
       integration")
   * - 1.8
     - ``9ac1d74`` (``tuloma_fft``) and ``ea26dfc`` (``tuloma_fft_square``),
       both outlines laid out anew from the mended RTL, in one clean clone
       (``make signoff_level``)
     - SIGNOFF PASS at 1.1 GHz for both levels, release bars, ``power_mw``
       44.27 and 45.01 (run record "Release 1.8: the queue and the ring reset
       mended")

Pictures
--------

* ``doc/floorplan.png`` (``make floorplan_image``) is the floorplan of the
  release 1.4 layout, whose cells and places release 1.5 keeps: the two SRAM
  tiers in the east corners, the compute engine in the middle band and its
  channels, the control units in the west column above and below the fetch
  and descriptor registers, the 42 spare clusters (yellow) and the revision
  ties (cyan).
* ``runs/layout_routed.png`` (``make image``) is the routed layout of release
  1.0, and ``runs/layout_release_1_5.png`` that of release 1.5.1.
* ``runs/layout_release_1_8.png`` (``make image``) is the routed layout of
  ``tuloma_fft`` in release 1.8.
* ``runs/layout_square.png`` (``make image DERIVATIVE=square``) is the routed
  release 1.6 layout of ``tuloma_fft_square``, with the tiers in the east
  corners, the 24 um band between them and the west region, where the control
  units lie above and below the port fence.
* ``runs/congestion_release_1_6.png`` (``make route_probe DERIVATIVE=square``)
  is the congestion map of that layout at placement.

Open items of earlier releases
------------------------------

These items are kept here because no run record or review finding holds them
whole.

* Release 1.6: the placer keeps about 1,530 um2 of the multiplier lanes and
  most of the slot multiplexer's read registers in the tier channels, which end
  at 72% density (range 15 to 75%), and the band at 64%. The congestion map of
  the route probe counts route guides, which overstate the tracks used (run
  record "Release 1.6: square-outline derivative", section First floorplan;
  Tuloma-FFT design review, finding V1).
* Release 1.6: the synthesis repeat trial proves one rewritten ring-node
  expression against the final layout. It covers no edit inside the
  multiplier lanes and no layout changed by a spare map (run record "Synthesis
  repeat trial", section What the trial leaves out). A metal fix of the
  derivative would be proved against an ECO synthesis, as release 1.5.1 is,
  which the trial does not use.
* Release 1.5.1: the ECO synthesis finds the changed cones by simulation on
  random words, as the ECO stage of release 1.1 does, so a change behind a
  wide decode is found only by chance. Its own equivalence check against the
  patched RTL (``make equiv_eco_synth ECO=eco2``) is what proves it. It is
  built from release 1.4's synthesized netlist, which synthesis must rebuild
  byte for byte (run record "Release 1.5.1: release 1.5 signed off", section
  ECO synthesis).
* Release 1.5: after the fix the nearest free spare register is 49.4 um from
  the farthest register and the nearest free exclusive OR 34.5 um, beyond the
  30 um reach. The other kinds keep 26.3 um (Tuloma-FFT integration notes,
  Release 1.5).
* Releases 1.5 and 1.6: sign-off allows 12 bench runs, so ``refused`` runs
  after ``ring`` in one run, which makes room for the second seed of
  ``promote``. The counters run on between the two tests, so ``ring``, which
  reads them at their reset values, must come first, and the bench does not
  enforce that order. ``refused`` draws from seed 6, not 13 (Tuloma-FFT
  specification, Release 1.6, Function).
* Releases 1.2 to 1.4: the enable logic of each SRAM clock gate drives only
  its macro, a black box for scan, so its stuck-at faults (about 14 a bank)
  cannot be observed by scan. Release 1.5 observes seven of the eight banks,
  and releases 1.6 and 1.8 all eight.
  A gate stuck closed is found by any functional read. A clock gate that opens
  more often than needed changes no result, so no functional test catches it,
  and the testbench checks results rather than that each gated register holds
  its ungated value when read. The review of the engine gating compared the
  gated and ungated engines cycle by cycle with the gated registers made
  unknown while closed, and found no difference, but that comparison is not
  part of the project's tests (Tuloma-FFT design review, findings P5 and Q4).
* Release 1.1: the ECO stage finds changed registers by simulation, which
  finds a change behind a wide decode only by chance, so an ECO names such
  registers in its ``settings.mk`` (release 1.1 named the ring node's read
  data registers 0 to 4). The testbench knows the edge at which a write to
  0x07 is applied only to within about 45 cycles, so a write applied at an
  edge that inserts or removes an entry is checked within a range. No test
  forces a core reset at a chosen cycle of a register copy, and a write to
  0x07 that overlaps a ring reset is not tested (run record "Release 1.1 as an
  ECO of release 1.0", section What was not run).
* The duplicate-block scan still lists short repeated blocks in the stage and
  check scripts: the clock-root walk of the ECO stage and of the floorplan
  check, the report commands of the clock tree, route, final and ECO stages,
  and the reading of the kit's LEF files at the head of several scripts.
  Release 1.2 folded the two blocks that it added (the lookup of an SRAM's
  clock gate and the removal of wires for rerouting). The capture testbench
  and the proof of the queue's slot tags repeat the port connections of the
  locked testbenches and of the RTL, and the route probe reads the kit's LEF
  files as the other scripts do. No run record keeps this item.
