Release 1.1 as an ECO of release 1.0
====================================

Release 1.1 adds ``QUEUE_PEAK`` at ring address 0x07 and the revision byte
0x01 in ``ID`` (Tuloma-FFT interface, Register ring). It is built as a
functional ECO on the routed database of release 1.0 (Tuloma-FFT
specification, Release 1.1). ``make signoff`` rebuilds release 1.0 with its
own sources, then applies ``eco/rtl.patch`` and ``eco/tb.patch`` to copies,
synthesizes the patched RTL and runs the ECO stage on the release database.

Change
------

The patched RTL synthesized to 43,609 cells. The ECO stage found the 15 added
registers by name, and carried their cones and those of the five named read
data registers of the ring node::

    15 registers added:
      u_config.copy_bundle[142]$_DFF_P_ ... u_ring_node.copy_peak[4]$_DFF_P_
    5 pins change function:
      u_ring_node.ring_out_data[0]$_SDFF_PP0_/D ... u_ring_node.ring_out_data[4]$_SDFF_PP0_/D
    57 gates copied, 72 nets created

Without the names the simulation found the change of bit 0 (the revision in
``ID``) only once the random words were given segments of one bias, and never
found bits 1 to 4, whose change lies behind the decode of address 0x07. A
first version that reused any database net of equal simulated function would
therefore have taken the old read decode for the new one. The cones are now
copied down to registers, macros and ports, and a database net is reused only
where an exhaustive comparison over at most 14 inputs proves it equal.

The first routed ECO moved 8 cells of the release by up to 0.27 um, because
repair shifts placed neighbours to make room for its buffers. The release's
cells now stay locked through repair, and no cell of the release moves. The
first sign-off of the ECO then failed ``parasitics`` on 42 nets and could not
read the parasitics for ``power``, because the new registers had been created
with plain brackets in their names, where the database escapes them. With the
escaped form every check but ``record`` passed.

Recorded sign-off
-----------------

``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of commit ``9547295``
rebuilt the final DEF of release 1.0 identical to that of run record "Release
1.0" (SHA-256 ``fc46976f...``), gave SIGNOFF PASS for it, then built the ECO
(final DEF SHA-256 ``d0351c55...``, the same as the ECO built in the working
tree before) and gave::

    SIGNOFF PASS tuloma_fft: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tuloma_fft_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    figures: ... synth_cells=43609 cell_area_um2=8046.4 wire_length_um=5.44e+05 power_mw=61.211
      setup_slack_ns=0.040004 hold_slack_ns=0.01253 ... die_aspect=1.6 core_utilization_pct=53.286

Every own check passed on the ECO layout, and each failed on its bad input:
scan shift through all 16 chains with the new flops, the four-state reset on
the patched RTL, floorplan and scan, clock tree, SLVT share, timebase
structure, worst paths (``runs/worst_paths_eco1.rst``) and port budget paths
(``runs/port_paths_eco1.txt``), model accuracy, hand-off constraints, pin
order, two-instance abutment, the column of four, and the abstract against
release 1.0's, which it equals. The ECO's bench passed its 12 runs with 99.95%
of lines and 99.97% of branches covered and 29 of 30 and 19 of 20 mutants
caught, and ``equiv`` and ``rtl`` proved the routed netlist against the
synthesized patched netlist and the patched RTL. The whole command, both
releases, took 80 minutes on 15 cores, with a CI run beside it for part of the
time.

Release sign-off and hand-off
-----------------------------

With ``runs/signoff.csv`` of the recorded run committed (commit ``0f3f5f8``),
``signoff run signoff/tuloma_fft_eco1.toml --release`` on the same build
applied the release bars, with nothing open, and compared the figures with the
record::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS tuloma_fft_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

``make handoff`` and ``make handoff ECO=eco1`` then wrote the 19 views of each
release, in ``build/tuloma_fft/handoff`` and ``build/tuloma_fft_eco1/handoff``.
The two LEF abstracts and the two pin orders are identical files.

ECO figures
-----------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Cells added, removed, resized, moved
     - 
     - 120, 19, 0, 0
   * - Nets rerouted
     - 
     - 297
   * - Placed cells, cell area
     - 51,732, 8,033 um2
     - 51,833, 8,046 um2
   * - Scan chains
     - 641 to 642 (core), 287 (ring)
     - 641 to 646 (core), 292 (ring)
   * - Setup func SS, TT, FF (ps)
     - +40.0, +136.8, +174.0
     - +40.0, +137.4, +173.4
   * - Setup shift SS, TT, FF (ps)
     - +628.2, +755.2, +822.2
     - +586.5, +727.1, +803.1
   * - Hold func and shift, SS, TT, FF (ps)
     - +32.2, +22.0, +12.5
     - +32.2, +22.0, +12.5
   * - TNS
     - 0
     - 0
   * - Power on the workload
     - 61.19 mW
     - 61.21 mW
   * - Static IR drop on VDD
     - 2.37% (16.6 mV)
     - 2.37% (16.6 mV)
   * - Router and DRC violations
     - 0, 0
     - 0, 0

The 120 added cells are the 15 registers, the 57 copied gates and 48 buffers
of repair (16 of them for hold). The 19 removed cells are the old read data
decode of the ring node. Every setup and hold figure in ``func`` moves by
less than 1 ps. Setup in ``shift`` loses 41.7 ps at SS, because the worst path
there is the 1 ns maximum delay of the ring write payload into the core, and
``queue_peak`` is a new end of it: the payload's address passes the decode of
0x07 and the restart gate into ``queue_peak[2]`` in 392.9 ps, against 340.3 ps
into ``control[1]``, the worst end in release 1.0::

    Startpoint: u_ring_node.write_address[6]$_DFF_P_ (ring_clk)
    Endpoint: u_config.queue_peak[2]$_SDFFE_PP0P_ (clk)
        0.3929   data arrival time
        1.0000   max_delay
        0.5865   slack (MET)

CI
--

``bash .ci/run`` on a clean clone of ``9547295`` with an empty home folder
gave 12 passed, 0 failed, in 13.2 minutes beside the recorded run, with the
bench sign-off of the ECO taking 216 s of it. Commits after ``9547295`` change
documents, records and the README picture only.

What was not run
----------------

No test forces a core reset at a chosen cycle of a register copy. The testbench
knows the edge at which a write to 0x07 is applied only to within about 45
cycles, so the case of a write applied at an edge that also inserts or removes
an entry is checked within a range.
