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

The outline column gives the core up to the run "Clean rebuild of the release"
and the die from then on (core 149.58 x 241.92 um). Each run has a record of its own title in this folder. ``signoff.csv`` holds
the figures that the sign-off ``record`` check compares against, written by the
last run.
