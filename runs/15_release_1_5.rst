Release 1.5: first metal revision of release 1.4
================================================

Release 1.5 refuses ring writes to addresses without a writable register,
reads ``ID`` 0x7F0F0102 and observes the SRAM clock gate enables by scan. It is
made from the routed release 1.4 database in the metal and via layers alone,
by ``make ECO=eco2`` (Tuloma-FFT specification, Release 1.5).

Spare map
---------

The resynthesized patched RTL and the release 1.4 netlist, compared by
simulation on the same random words (``scripts/eco_cones.py``), differed in
the next state of five ring registers (``ring_out_data[1:0]``, both stale
count bits and ``write_request``). With the map applied to the release 1.4
netlist, the same comparison found no register or output that differs. The
map takes six gates of c06, two exclusive ORs, five registers and the
revision ties of bits 0 and 1, and moves 63 pins on 51 nets.

The observation registers took four tries:

- Bank 6's enable net joins an OR gate and its clock gate, which abut under
  the tightest routing of the block. With the register in c28 on M1 to M4,
  on M1 to M5, through the exclusive OR of c27 with bank 7, and with the
  register in c21, the router left an end-of-line or short fault against the
  read data wires of bank 2 (``_010651_``, ``_011687_``) or found the pins
  walled in. Bank 6 is left unobserved.
- The register of banks 0 and 1 first sat in c20 on ``clknet_leaf_37_clk``,
  which clocks one clock gate. It came 51 ps before the next chain register at
  FF, and the segment missed hold in ``shift`` by 12.0 ps with the cluster's
  delay cell behind it.
- In c12 on the queue's ungated leaf ``clknet_leaf_85_clk`` the segments held,
  but that leaf, 72 um on M2 to M6 in release 1.4, was rerouted as 134 um on
  M1 to M4 and came later, and hold into its registers missed by 32.0 ps at
  FF. The register went to c32 on ``clknet_leaf_88_clk``, a short M1 to M3
  leaf of bank 3's control registers, and every leaf that the fix extends was
  routed below M4 in release 1.4 except ``clknet_leaf_99_clk`` (M5).

The changed nets first routed on M1 to M4 with three loops on the tie nets of
used clusters (the router's wiring check). On M2 to M4 they routed with no
fault and no loop.

The stage (``make route ECO=eco2``) applies the map to the release 1.4
database and checks that each pin was on the net the map gives and that no
cell changed, routes in a scratch session from the DEF where the 57,588 held
nets are special wiring (1,224,175 shapes), and splices the routed nets back.
The splice stops unless the components and supply nets are the release's
text and every held net has the release's pins and wires. The stage takes
about a minute. A clean clone of ``29e594e`` rebuilt release 1.4 with its
final DEF ``8f3a9429...`` and release 1.5 with ``a549cae8...``, both byte for
byte those of the working build.

Masks
-----

``make mask_list ECO=eco2`` against release 1.4's GDS (the whole list, written
by ``scripts/mask_list.py``, is ``runs/mask_list_release_1_5.txt``)::

   20/0 M2 drawing (metal): 214 shapes removed and 281 added in tuloma_fft, ...
   30/0 M3 drawing (metal): 139 shapes removed and 247 added in tuloma_fft, ...
   50/0 M5 drawing (metal): 4 shapes removed and 0 added in tuloma_fft, ...
   PASS 9 of 45 layers differ, masks to remake: M1 V1 M2 V2 M3 V3 M4 V4 M5

M1 changes only by the landing of new V1s on cell pins. M5 and V4 only lose
the wires of ``_013044_`` and ``clknet_leaf_99_clk``. The compare fails on
release 1.4 with one spare moved by a site (``mask_list_refuses_bad``).

Sign-off
--------

``make signoff ECO=eco2 SIGNOFF_ARGS=--record`` on the working layout::

   PASS  frozen       17 of 17 items passed
   PASS  routing      6 of 6 items passed
   PASS  slack        36 of 36 items passed
   ERROR equiv        5 of 6 items passed, 4670 s
           error registers: 115 of 9982 registers' next states are undecided:
           u_engine.g_lane[1].u_cmul.imag_imag_high_high[10], ...
   SIGNOFF FAIL tuloma_fft_eco2 (not signed off): 28 passed; failed: equiv

The configuration then had four times the default time for every check. A
separate ``--only equiv`` run had ended the same way in 2,552 s, and the one
before with the default time in 1,171 s, so the extra time was taken out
again. The undecided registers are all in lane 1 of the multipliers, which no
fix touched. ``make equiv_final ECO=eco2`` proves the final netlist equal to
the patched RTL in about five minutes, and ``equiv_final_refuses_bad`` sees it
give NOT-EQUIVALENT on release 1.4's final netlist. The check stands in
``signoff/pending`` with a reason that begins 'tool:'.

The frozen check keeps ports, pins, pin order, outline, base layers,
placement and the clock tree with the five observation registers excepted,
and the layers M6 to M9 and V5 to V9. An ``except`` that named every spare and
tie of the map was refused, since no kept item covers their connections.

Before and after
----------------

Release 1.4 from its run record "Release 1.4: base for metal-only fixes",
release 1.5 from the run above and the own checks on the same layout.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.4
     - Release 1.5
   * - Setup, ``func`` SS, TT, FF (ps)
     - +20.0, +80.8, +113.4
     - +20.5, +81.6, +112.8
   * - Hold, ``func`` and ``shift`` SS, TT, FF (ps)
     - +19.3, +12.4, +8.0
     - +19.3, +12.4, +8.0
   * - Setup, ``shift`` SS, TT, FF (ps)
     - +513.8, +648.3, +720.4
     - +513.7, +648.2, +720.3
   * - Insertion at SS, skew SS, TT, FF (ps)
     - 264.4, 51.0, 38.5, 35.4
     - 264.4, 51.0, 38.5, 35.4
   * - ``power_mw`` (clock, sequential, combinational)
     - 44.24 (3.261, 8.097, 10.070)
     - 44.26 (3.267, 8.105, 10.075)
   * - IR drop
     - 1.78%
     - 1.78% (12.5 mV)
   * - Cells, utilization
     - 53,945, 53.87%
     - 53,945, 53.87%
   * - Wire
     - 553.9 mm
     - 553.9 mm
   * - Nets rerouted, cells changed
     - none
     - 49 of at most 51, 0
   * - Core chains
     - 645 to 646
     - 645 to 647

The ring fix's gates cost about 65 ps of setup on ``write_request`` within the
10 ns ring period, and the observation loads up to 27.0 ps of setup on the
SRAM gate enables, which keep 303.0 ps at SS (review findings U3 and U6).

Own checks
----------

On the same layout the scan shift through all 16 chains passed (9,973 flops,
core chains 645 to 647), with the four-state reset, the SLVT share, the clock
tree at every corner, the timebase, the floorplan and spare checks following
the map, the views and every view check, the abstract against release 1.1's,
the mask list and the capture simulation::

   PASS capture: 280 checks, 5 observation registers, 21 captures

The capture simulation loads the chip-enable registers through the chains,
applies one capture clock with ``scan_en`` low, unloads, and checks each
observation register against its gate's enable (or the exclusive OR of two),
with every enable at 0 and 1 and with each enable net forced both ways. It
fails with the D of ``spare_c14_dff0`` tied low. The spare map checks fail on a
layout with two used spares wired as before the fix and on one with a free
register on a chain and a clock and a free inverter driving a logic net.

``signoff run signoff/tuloma_fft_eco2.toml --release`` on the same layout,
with this ``runs/signoff.csv`` and the pending row::

   ERROR equiv        5 of 6 items passed, 2012 s
           error registers: 115 of 9982 registers' next states are undecided: ...
           [open: tool: 115 multiplier registers of lane 1 ...]
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL tuloma_fft_eco2 (not signed off): 29 passed; failed: equiv

The release bars admit no open item, so release 1.5 fails them on the
equivalence check alone. The worst paths are in ``runs/worst_paths_eco2.rst``
and the port budget paths in ``runs/port_paths_eco2.txt``, whose slacks are
release 1.4's within 0.6 ps.

CI on a clean clone of ``4851421`` with an empty HOME and nothing else
running: 14 passed, 0 failed in 10.1 minutes, with the release 1.5 bench
sign-off. ``make handoff ECO=eco2`` collected 21 views.

What was not run
----------------

Sign-off did not pass, for the equivalence check alone. No clean clone ran ``make signoff`` for both
releases in one go: the clean clone rebuilt both layouts byte for byte, and
the sign-off and own checks ran on the working build. Bank 6's enable is not
observed. The flow's own timing includes the router's joint-input delay and
reads +7.0 ps setup and +8.0 ps hold, as for release 1.4.
