Release 1.7: hand-off for chip integration
==========================================

Release 1.7 changes the constraints and the hand-off, not the design. The
south outputs of every level now carry the load of the abutting instance's
north input nets and the north inputs its port buffers as drivers, derived
from the level's own layout, and the hand-off writes the constraints of both
speed grades. The three layouts of releases 1.4, 1.5.1 and 1.6 stay as they
were, byte for byte.

Abutting ports
--------------

Releases 1.1 to 1.6 loaded every south output with 0.5 fF and drove every
north input from ``SDFHx2_ASAP7_75t_L``, the port register of the instance
above (review finding V3). In the layouts the south outputs leave through
port buffers, and the north input nets are several times that load.

``scripts/abutment_ports.py`` reads the level's functional timing models at
SS, TT and FF and its final netlist. The load of each south output is the
largest input capacitance of the matching north input over the three models
and over their plain, rise, fall and range values. FF gives the largest at
every pin. The driver of each north input is the cell that drives the net of
the matching south output. The script writes ``constraints/abutment/LEVEL.sdc``
and the sign-off entries ``signoff/LEVEL.abutment.toml``.

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Figure
     - Tall outline (releases 1.4 and 1.5.1)
     - Square outline (release 1.6)
   * - ``timebase_out`` load
     - 5.79 to 9.54 fF
     - 9.98 to 15.38 fF
   * - ``ring_out_valid`` load
     - 5.83 fF
     - 12.03 fF
   * - ``ring_out_data`` load
     - 3.84 to 16.97 fF
     - 5.31 to 14.39 fF
   * - North input drivers
     - ``BUFx2`` and ``BUFx3`` in RVT, LVT and SLVT (39, 10, 7, 10, 1)
     - 67 ``BUFx2_ASAP7_75t_R``

Release 1.5.1's views give the figures of release 1.4 unchanged, so its
``make check_abutment_ports ECO=eco2`` holds it to the tall outline's files.

Sign-off's ``sdc`` check holds each port to the driver of the configuration by
name. A first configuration with one bound driver for all north inputs
(``BUFx3_ASAP7_75t_SL``, then ``BUFx2_ASAP7_75t_R``) failed ``driver/func``
and ``driver/shift`` on every port driven by another cell, in a run of
``--only sdc`` (11 minutes) on release 1.5.1's layout. The script therefore
writes the driver of each port by name, and the load of each port as its
least. An early run (``--early`` on release 1.4's placed layout, 2.5 minutes)
then passed ``sdc`` with 21 of 21 items. Port names are matched literally; a
bracket in a sign-off name is not a pattern.

Layouts with the derived load
-----------------------------

Each level's stages were run with the derived figures in a build folder of its
own (a clone with the figures written into both modes' constraints, ``make
gds`` and ``make gds DERIVATIVE=square``). Synthesis moved first, on both
outlines:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Synthesis
     - Tall
     - Square
   * - as built, cells
     - 45,292 (``e54e7ea4...``)
     - 46,185 (``c2d81a06...``)
   * - derived figures, cells
     - 45,934 (``30227fed...``)
     - 45,259 (``04601901...``)

Synthesis reads the functional constraints, and with other drivers and loads
on 67 ports it maps the flat block anew: 30.4% (tall) and 28.5% (square) of
the instances keep their cell and name, most of them registers. The floorplan and placement then differ as well, and the runs
were stopped at the clock tree. Release 1.4's layout, the base of release
1.5's metal fix, and release 1.6's layout would both move.

The stages of releases 1.4 and 1.6 (and so of release 1.5.1) therefore read
``constraints/abutment/as_built.sdc``, the figures they were built with, which
gives its reason. Sign-off, the hand-off and every check read the derived
files. A level laid out anew takes its derived file. In the working build and
again in the clean clone below, every stage rebuilt the final DEFs
``8f3a9429...``, ``a549cae8...`` and ``0c254cb5...`` and the ECO synthesis
``3bb26224...`` byte for byte. Synthesis only warns about a constraint line
that fails, so the flow now stops on that warning, and ``make
synth_refuses_bad`` (an abutment file that sources a missing file) was seen to
stop.

Speed grades
------------

``make handoff`` writes ``NAME_MODE_CORNER_1100mhz.sdc`` and
``NAME_MODE_CORNER_1000mhz.sdc`` for both modes at SS, TT and FF, 12 files in
all. The 1.0 GHz files come from the project constraints with the core clock
and the three bounds of one core period at 1000 ps (``scripts/grade_sdc.py``,
which fails if any other command holds 909 ps). ``make check_handoff_sdc``
compares each file with the project constraints of its grade and fails if the
functional clock's period is not the grade's. On release 1.6's layout every
slack agreed within 0.001 ps at both grades, and the worst functional setup at
SS was +5.58 ps at 1.1 GHz and +96.58 ps at 1.0 GHz. ``checks_views_refuse_bad``
gives it a 1.0 GHz file with the clock at 909 ps, which it refuses.

The timing models do not depend on the grade. The SS functional model of
release 1.6 written from the 1.0 GHz constraints is the 1.1 GHz model byte for
byte. The other corners and the shift models were not written at 1.0 GHz.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` on a clean clone of ``5450e88``, with an
empty HOME and build folder, took 2 hours 3 minutes with at most 10.8 GB in one
process (``runs/signoff_clean_checkout.txt``). Every level was rebuilt from
its sources with the final DEF of its release and signed off with the derived
figures::

   SIGNOFF PASS tuloma_fft: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tuloma_fft_eco2: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tuloma_fft_square: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every own check group passed but one step. The refusal step of the view checks
stopped at its abutment case on all three levels, because ``5450e88`` had made
``check_abutment_ports`` require that the sign-off configuration names
``ABUTMENT_PORTS``, which the case replaced with its bad file. The case now
hands the file in through ``ABUTMENT_CHECKED`` (``835f3d5``), and the whole
refusal step, run again in the same clone on ``835f3d5`` for each level,
refused every bad input for its reason, the two grade cases and the abutment
case among them. The two cases after it, abutment and column, had not run in
the first pass. ``make handoff ECO=eco2`` and ``make handoff
DERIVATIVE=square`` then wrote 27 and 26 views, six more each than before, and
release 1.5.1's SS functional model equals the one it handed off before, byte
for byte.

With the recorded ``runs/signoff.csv``, the release bars in the project folder,
on builds with the same final DEFs and netlists, gave::

   SIGNOFF PASS tuloma_fft_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS tuloma_fft_square: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with lock and record (19 of 19) among the passed checks and nothing open.

Sign-off's figures changed only in ``power_mw``:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - ``tuloma_fft``
     - ``tuloma_fft_eco2``
     - ``tuloma_fft_square``
   * - Setup ``func`` SS/TT/FF, ps
     - +20.0, +80.8, +113.4
     - +20.5, +81.6, +112.8
     - +5.5, +70.1, +105.8
   * - Hold SS/TT/FF, ps
     - +19.3, +12.4, +8.0
     - +19.3, +12.4, +8.0
     - +22.1, +8.9, +4.7
   * - Setup ``shift`` SS/TT/FF, ps
     - +513.8, +648.3, +720.4
     - +513.7, +648.2, +720.3
     - +503.1, +641.0, +715.7
   * - ``power_mw`` before
     - 44.236
     - 44.2555
     - 44.2865
   * - ``power_mw`` with the derived figures
     - 44.2402
     - 44.2597
     - 44.2923
   * - IR drop
     - 1.78%
     - 1.78%
     - 2.08%

The worst paths at every corner are the same paths with the same slack,
since none ends at a chained port. The port budget paths show what moved
(``runs/port_paths*.txt``, setup at SS and hold at FF, ps):

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Budget
     - ``tuloma_fft``, before and after
     - ``tuloma_fft_eco2``, before and after
     - ``tuloma_fft_square``, before and after
   * - ``timebase_out`` setup
     - 174.9, 159.5
     - 174.9, 159.5
     - 179.3, 123.6
   * - ``ring_out`` setup
     - 4640.2, 4614.2
     - 4640.3, 4614.2
     - 4671.0, 4627.9
   * - ``timebase_out`` hold
     - 60.8, 74.1
     - 61.3, 74.6
     - 67.5, 85.8
   * - ``ring_out`` hold
     - 67.6, 75.2
     - 67.6, 75.1
     - 62.2, 76.8
   * - ``timebase_in`` setup
     - 128.3, 140.8
     - 128.3, 140.8
     - 188.2, 188.4
   * - ``timebase_in`` hold
     - 47.7, 39.3
     - 47.1, 38.8
     - 20.0, 14.2
   * - ``ring_in`` hold
     - 43.7, 37.9
     - 43.7, 37.9
     - 30.1, 24.6

The south outputs lose setup slack under the larger load, most on the square,
whose port buffers are ``BUFx2`` in RVT and whose nets are the heaviest, and
gain hold slack. The north inputs driven by buffers instead of a flop output
arrive with sharper edges, which gains setup on the tall outline and costs
hold. Every budget keeps a positive slack, and the least setup and hold of each
level are the fetch port's, as before.

CI
--

``bash .ci/run`` on a clean clone of ``ee4217b``, with an empty HOME and nothing
else running, gave 22 passed, 0 failed in 6.8 minutes. The new step runs
``make synth_refuses_bad`` beside the flow through placement (46 s), and both
early sign-offs passed ``sdc`` with the derived figures (21 of 21 items).

What was not run
----------------

* The whole ``make signoff`` was not run again on ``835f3d5``; only the view
  checks' refusal step was.

* The derived-figure layouts were stopped at the clock tree, so whether a new
  layout with them closes is not known.
* The timing models of the TT and FF corners and of the shift mode were not
  written from the 1.0 GHz constraints.
