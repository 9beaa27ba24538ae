Release 1.4: base for metal-only fixes
======================================

Release 1.4 keeps the function, register map, ``ID`` and targets of release
1.3 at 909 ps and adds 42 clusters of spare cells and a revision byte in metal
(Tuloma-FFT specification, Release 1.4). The outline, pins, macro places and
power grid are those of release 1.3.

Budget
------

``scripts/spare_budget.py`` measured the routed release 1.3 layout
(``runs/spare_budget_release_1_3.txt``). At SS with the late derate a
two-pin net from an x1 RVT driver costs 26.7 ps plus 1.47 ps per um over
7,273 nets. The lowest 10th percentile of register setup slack outside the
west port fence is 142.6 ps (north tier channels), and the release left
61.1 um2 below 54% utilization. A select 30 um from its register then costs
114.9 ps by the model, and the reach was set at 30 um. The review's trial
selects later measured 134.4 ps at that distance (finding T3), which still
leaves 8.2 ps at that percentile.

Placement and the clock tree
----------------------------

The first placement took a cluster for every tile of 300 cells or more and two
for every tile of more than 600, and gave 55 clusters (53 on tiles), about
74 um2, more than the area left. With two clusters only above 3,000 cells it
gave 40 (33 on tiles, 7 added for reach). Two clusters against each port
fence made 42: 33 on tiles, 4 at the fences and 5 added until every register
was within 27 um, 56.3 um2 in all.

The first clock tree on the spare layout stopped in the macro clock rounds:
after the second round the macro of bank 1 was 0.1 ps after the register mean,
outside its window of 0 to 40 ps before it. Round 1 had hung two macros on the
root net, and once round 2 moved them off, the register mean fell by 14 ps.
The rounds now repeat, up to four, until every macro lies in its window. The
next run ended after round 2 with every macro 5.3 to 8.4 ps before the mean.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Stage (flow's own timing at the slow corner)
     - Release 1.3
     - Release 1.4
   * - After the clock tree, setup and hold (ps)
     - +16.1, +8.0
     - +13.3, +8.1
   * - Design area after the clock tree (um2, taps included)
     - 19,447
     - 19,450
   * - Final, setup and hold (ps)
     - +22.7, +8.6
     - +7.0, +8.0
   * - Global route overflow, detailed route violations
     - 1 track, 0
     - 7 tracks, 0

The flow's final setup of +7.0 ps is ``fetch_req_ready`` into
``u_fetch.fetch_req_valid``. The router's timer adds 6.4 ps of joint-input
delay on its AO332 (see Sign-off below) and takes the port budget from the
flow's own reference register, and sign-off gives +20.6 ps on that path. The tightest area of the global route, 108% of what
detailed routing can fill at (118.6, 83.2) um, lies over cluster c21
(finding T6). Detailed routing ended with no violation.

Spares at every stage
---------------------

The place stage recorded 562 cells, 546 spares in 42 clusters and the 16
revision ties, and every later stage found them unchanged::

    spares after place: 50 TIEHIx1_ASAP7_75t_R, 50 TIELOx1_ASAP7_75t_R, 42 SDFHx1_ASAP7_75t_R,
      84 INVx1_ASAP7_75t_R, 42 BUFx3_ASAP7_75t_R, 42 HB1xp67_ASAP7_75t_R, 42 NAND2x1_ASAP7_75t_R,
      42 NOR2x1_ASAP7_75t_R, 42 AO21x1_ASAP7_75t_R, 42 OA21x2_ASAP7_75t_R, 42 XOR2x2_ASAP7_75t_R,
      42 AO22x1_ASAP7_75t_R
    spares after cts: (the same)
    spares after route: (the same)
    spares after final: (the same)

The tie counts include the eight high and eight low revision ties. On the
placed database, moving a spare, resizing a gate and removing one were each
refused by the database itself (ODB-0359 and ODB-0368, fixed status and
``dont_touch``), and with those guards lifted the record named all three
(``make check_spare_record_refuses_bad``).

The floorplan check on the final layout::

    spare clusters: 42 complete of 42, at least 42, dff 42, inv 84, buf 42, delay 42, nand 42, ...
    spare reach: 9974 registers, the farthest 26.3 um from its cluster
      (u_engine.u_banks.g_bank\[7\].u_sram.data_in\[98\]$_DFF_P_), limit 30 um
    spare reach by region: west column 24.4, port fences 15.6, engine band 26.3, north tier 23.1,
      south tier 20.7 um
    spare tie-off: 1008 inputs on their cluster's low net, 504 outputs open
    revision ties: 8'h01, REVISION 8'h01

Before and after
----------------

Release 1.3 from its run record "Release 1.3: 1.1 GHz". Release 1.4 from
``make signoff SIGNOFF_ARGS=--record`` on a clean clone of ``6029547``, whose
final DEF (SHA-256 ``8f3a9429...``) equals that of the working build, and its
own checks.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.3
     - Release 1.4
   * - Setup ``func`` at SS, TT, FF (ps)
     - +24.3, +88.8, +117.4
     - +20.0, +80.8, +113.4
   * - Setup ``shift`` at SS, TT, FF (ps)
     - +492.1, +633.8, +709.8
     - +513.8, +648.3, +720.4
   * - Hold at SS, TT, FF, both modes (ps)
     - +24.8, +13.9, +8.3
     - +19.3, +12.4, +8.0
   * - Insertion at SS, latest pin and mean (ps)
     - 288.2, 256.2
     - 264.4, 235.5
   * - Skew at SS, TT, FF (ps)
     - 55.5, 44.4, 39.8
     - 51.0, 38.5, 35.4
   * - Port registers from the mean, worst (ps)
     - 23.5 (SS)
     - 15.0 (SS)
   * - Static IR drop on VDD
     - 1.82% (12.7 mV)
     - 1.78% (12.5 mV)
   * - SLVT, LVT, RVT share of cells
     - 8.0%, 8.6%, 83.4%
     - 8.3%, 10.0%, 81.7%
   * - Placed cells, synthesized cells
     - 53,974, 46,358
     - 53,945, 45,284
   * - Cell area, utilization
     - 8,243.7 um2, 53.83%
     - 8,256.2 um2, 53.87% (spares 56.3 um2, revision ties 0.7 um2)
   * - Wire length
     - 561.6 mm
     - 553.3 mm
   * - ``power_mw``
     - 44.48
     - 44.24
   * - Compute cycles of a 4,096-point transform (testbench)
     - 6,232
     - 6,232

The worst setup path is still a fetch response input (``fetch_rsp_data[90]``
to ``u_fetch.response_data[90]``, +20.0 ps), and the worst hold is
``u_engine.u_butterfly.outputs[123]`` to ``outputs[126]`` at FF (+8.0 ps).
The new synthesis gave 1,074 fewer cells than release 1.3's, although the
RTL changed only in the revision byte, and its logic took back about the area
that the spares add. The cause of the difference was not traced.

Power by group, in mW, from ``make power_breakdown``:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Group
     - Release 1.3
     - Release 1.4
   * - Macros at their view
     - 6.799
     - 6.808
   * - Macros, ``power.macro_mw``
     - 16.000
     - 16.000
   * - Clock
     - 3.497
     - 3.261
   * - Sequential
     - 7.912
     - 8.097
   * - Combinational
     - 10.270
     - 10.070
   * - ``power_mw``
     - 44.478
     - 44.236

The spares are idle, so they draw leakage alone: 0.061 uW at TT and 0.84 uW at
SS for the 42 clusters by the review's estimate from the Liberty tables.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` on a clean clone of ``6029547`` gave::

    SIGNOFF PASS tuloma_fft: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    figures: bench_compute4096_cycles=6232 bench_cycles=56284 synth_cells=45284 die_area_um2=37896
      core_area_um2=36186 cell_area_um2=8256.2 wire_length_um=5.5334e+05 power_mw=44.236 period_ns=0.909
      setup_slack_ns=0.019999 hold_slack_ns=0.007967 ... die_aspect=1.6 core_utilization_pct=53.866

No sign-off check flagged a spare, so no ``[[allow]]`` entry was needed. The
early sign-off of the placed layout reported no unclocked register, and the
flow's constraint check lists exactly the 42 spare clock pins, which the place
stage sets aside.

The power breakdown, scan shift through all 16 chains (645 to 646 flops in
the core chains, 292 in the ring chain, the 42 spare registers set aside),
four-state reset, SLVT share (8.3%), clock tree, timebase structure,
floorplan check (with the spare checks above), floorplan picture, worst paths
(``runs/worst_paths.rst``) and port budget paths (``runs/port_paths.txt``)
passed, each refusing its bad input. The model accuracy check then failed on
one arc::

    FAIL func SS setup fetch_req_ready rise to clk: flat -24.1 ps, model -17.7 ps, 6.4 ps apart
    FAIL shift SS setup fetch_req_ready rise to clk: flat -24.1 ps, model -17.6 ps, 6.4 ps apart

The router writes the models, and its timer took the AO332 on that path
(``_083862_``) at 44.6 ps against 38.2 ps in OpenSTA and sign-off, with the
same slew and load. Its delay report shows the difference as a delay for
inputs that switch together, which sign-off does not apply. With that delay
turned off for the models (``a2c827d``, in ``tools/model_settings.tcl`` from
``9c8c9fe``) the router gave the path 933.03 ps of slack against OpenSTA's
933.09. A model written by OpenSTA itself was tried first and gave up to
56 ps more minimum clock-to-output than flat timing on 2,031 arcs, so it was
not used.

On the same layout the views were written again, and the model accuracy
(within 0.57, 0.48 and 0.47 ps in ``func`` and 6.08 ps or 1.2%, 1.94 and
1.36 ps in ``shift`` at SS, TT and FF), hand-off constraints (every slack
within 0.001 ps), pin order, abutment (timebase +354.5 ps setup and +228.5 ps
hold at SS), column of four (timebase chain +352.1 ps setup at SS and
+134.3 ps hold at FF), abstract (equal to release 1.1's) and spare list
checks passed, each refusing its bad input. ``make handoff`` wrote 20 views,
the spare list among them.

With this ``runs/signoff.csv`` committed (``bdebf3d``), ``signoff run
signoff/tuloma_fft.toml --release`` in the project on the same layout gave::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS tuloma_fft: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

What was not run
----------------

No metal fix was made on this base. The revision step and the trial selects
of the review were traced and timed on the routed layout, not routed and
checked. The spare checks hold idle spares only, and do not yet follow a spare
that a fix has put to use (finding T1).
