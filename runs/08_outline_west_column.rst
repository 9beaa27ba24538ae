Outline at the die aspect and the west column
=============================================

The layout of commit ``6cf110f`` passed sign-off, but its die, the outline of
the LEF abstract that the chip stacks, was 155.52 x 246.24 um, 1.583 times as
high as wide. The 1.6 ratio had been applied to the core. The locked limits now
bound the die area to 38,300 um2 and the die aspect to 1.59 to 1.61.

Outline
-------

The outline is derived again in the specification (section Floorplan) from the
routed cell area of 7,976 um2. The core keeps its 896 rows, the margin of
2.16 um stays on every side, and the die becomes 153.9 x 246.24 um, exactly 1.6
times as high as wide, with a core of 149.58 x 241.92 um (commit ``8f9bee0``).
The floorplan check now holds the die aspect, utilization within a point of
53%, and the density of each region of the floorplan table (commit
``371541b``). Its bad floorplan is refused for the die aspect, a result
register 31.7 um from its pin, and every region out of range.

West column
-----------

On the old layout the deadline queue sat around the fence of the fetch and
descriptor registers at mid-height, and the parts of the column beside the
tiers held little. Seven arrangements were compared on the new outline through
global route and detailed route, each from the same netlist with the settings
given on the make command line:

* A: free placement, as before.
* B: the plan's regions, the deadline queue beside the north tier and the
  scheduler, configuration registers and ring node beside the south tier.
* B2: as B, with the scheduler beside the north tier.
* C: free placement in a column narrowed to 26.7 um, with 28 um channels.
* D: as B2, in a column of 34.7 um, with 24 um channels.
* E: the column split at the port fence, descriptor port, queue and scheduler
  above it, fetch unit, configuration registers and ring node below it.
* E2: as E, without the descriptor port and the fetch unit.

Each unit's logic cells were found from the registers they feed, and held in
regions that other cells may share. The split at the tiers was an option of
the trial that went once E was kept. Slack is at SS in the ``func`` mode, as
the router's repair saw it after global route, and the densities are those of
the floorplan check on the routed layout.

.. list-table::
   :header-rows: 1

   * - Arrangement
     - Setup (ps)
     - Endpoints under 25 / 50 ps
     - Wire (mm)
     - North tier / south tier / band
     - Column north / ports / south
   * - A
     - +29.5
     - 1 / 48
     - 510.1
     - 27.9 / 37.4 / 50.1%
     - 32.7 / 56.5 / 14.7%
   * - B
     - +13.2
     - 16 / 91
     - 553.7
     - 36.7 / 41.9 / 48.3%
     - 34.3 / 42.6 / 14.9%
   * - B2
     - +19.9
     - 14 / 150
     - 538.6
     - 35.7 / 32.8 / 48.6%
     - 39.4 / 45.7 / 10.4%
   * - C
     - +12.5
     - 57 / 184
     - 515.5
     - 20.2 / 23.6 / 52.5%
     - 25.4 / 61.3 / 22.3%
   * - D
     - +16.5
     - 13 / 100
     - 540.1
     - 30.8 / 25.3 / 48.4%
     - 48.4 / 37.1 / 9.8%
   * - E
     - +29.9
     - 0 / 40
     - 542.2
     - 41.3 / 30.9 / 49.8%
     - 34.7 / 39.8 / 11.9%
   * - E2
     - +14.7
     - 42 / 167
     - 544.3
     - 46.7 / 38.8 / 50.7%
     - 33.6 / 33.5 / 7.2%

Every arrangement routed with no global-route overflow (a few edges over the
adjusted capacity, all with free tracks) and no router violation, and hold
stood at +15.0 ps after repair in all of them. In every one the worst paths
are those of the complex multipliers in the middle band, so a single worst
slack moves by 10 to 15 ps with any change of placement, and the count of
endpoints near the clock tells more. E has the fewest such endpoints and the
best worst slack, and takes every column unit where the data flow puts it:
the descriptor pins are above ``clk``, the fetch pins below. Its wire is 6%
longer than free placement's, all on control nets with slack to spare. The
narrower column (C) gave its width to channels that were already sparse and
timed worst, so E was kept (commits ``8f9bee0`` and ``371541b``). The south
part of the column stays the sparsest region at 11.9%, because the units of
the fetch side take about 600 um2. In trial A one scan chain ended away from
its port at placement, which the floorplan check reported; the chain is
stitched by location, and E's chains were all whole.

Result registers
----------------

The result registers are now placed at the free slot nearest their pins, in
three columns against the east core edge, as the fetch and descriptor
registers are against the west edge. The floorplan check holds them within
15 um of their pins. They lay up to 19.2 um away on the old layout and lie
within 8.2 um on the new one.

Sign-off
--------

``make signoff`` on the layout of commit ``371541b`` passed every check but
the record, whose figures were those of the old layout::

    FAIL  record       15 of 18 items passed, 0 s
            fail listed: 1 figures are not in runs/signoff.csv (--record writes them): die_aspect
            fail wire_length_um: 5.4216e+05, recorded as 5.2137e+05 (within 1.04e+04)
    SIGNOFF FAIL tuloma_fft (not signed off): 28 passed; failed: record; ...

The recorded run of the release gives SIGNOFF PASS on the same layout (run
record "Release 1.0").

.. list-table::
   :header-rows: 1

   * - Figure
     - ``6cf110f``
     - ``371541b``
   * - Die (um)
     - 155.52 x 246.24, aspect 1.583
     - 153.9 x 246.24, aspect 1.600
   * - Core (um)
     - 151.2 x 241.92
     - 149.58 x 241.92
   * - Utilization
     - 52.5%
     - 53.2%
   * - Cell area (um2) / placed cells
     - 7,976 / 50,980
     - 8,033 / 51,732
   * - Setup, func SS (ps) / TNS
     - +42.0 / 0
     - +40.0 / 0
   * - Hold, func FF (ps)
     - +9.6
     - +12.5
   * - Overflow / router and DRC violations
     - 0 / 0 and 0
     - 0 / 0 and 0
   * - Wire (mm)
     - 521.4
     - 542.2
   * - Static IR drop / power
     - 2.23% / 60.65 mW
     - 2.37% / 61.19 mW
   * - North tier / south tier / band
     - 28.4 / 33.4 / 53.2%
     - 41.3 / 30.9 / 49.8%
   * - Column north / ports / south
     - 21.9 / 54.6 / 18.3%
     - 34.7 / 39.8 / 11.9%
   * - Farthest result register (um)
     - 19.2
     - 8.2
   * - SLVT / LVT / RVT
     - 3.5 / 9.8 / 86.7%
     - 4.0 / 8.9 / 87.1%

The old layout's densities were measured with the new floorplan check, whose
other items it fails for its outline and result registers. The own checks
passed on the new layout: scan shift through all 16 chains, the four-state
reset, the SLVT share, the clock tree (insertion 248.2 ps at SS, skew 49.9,
43.4 and 44.9 ps at SS, TT and FF, port registers within 8.4 ps of the mean),
the timebase structure, the Liberty models (worst 0.75 ps), the two-instance
abutment and the column of four in both modes at SS, TT and FF.
