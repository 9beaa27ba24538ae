Release 1.5.1: release 1.5 signed off
=====================================

Release 1.5.1 is release 1.5 with the netlist that sign-off's equivalence
check reads made by an ECO synthesis. The level stays ``tuloma_fft_eco2``,
with release 1.5's function, ``ID`` 0x7F0F0102 and layout, and the fix stays
metal-only against release 1.4's final layout. The enable of bank 6's SRAM
clock gate was tried five more times and stays unobserved.

Undecided lane 1
----------------

Release 1.5's sign-off left 115 registers of multiplier lane 1 undecided
between the final netlist and the fresh synthesis of the patched RTL. Two
scratch configurations (``runs/equiv_diagnosis``), each run as ``signoff run
CONFIG --only equiv`` with its own ``--out``, separate the two leads:

.. list-table::
   :header-rows: 1
   :widths: 36 30 34

   * - Synthesis
     - Layout
     - ``equiv``
   * - release 1.5 (fresh, patched RTL)
     - release 1.4 final, no metal fix
     - FAIL in 78 s: 45 ring registers differ (the patch), 113 lane-1
       registers undecided
   * - release 1.4
     - release 1.5 final, with the metal fix
     - FAIL in 73 s: the same 45 ring registers differ, every lane decided

The metal fix is not the cause: lane 1 stays undecided without it, and
release 1.4's synthesis proves every lane against the fixed layout. The cause
is the fresh synthesis. ``points.txt`` lists bits 5 to 14 of three byte
products of each of lane 1's four multipliers (``*_low_low``,
``*_high_low`` and ``*_high_high``). Both netlists build these products as
trees of full adders, but in different groupings. ``scripts/lane_matches.py`` simulates both netlists on
the same random words and counts the inner nets of a cone whose function (or
its complement) the other netlist also has, which are the points where an
equivalence check can cut its proof::

   first build/tuloma_fft/6_final.v, second build/tuloma_fft_eco2/synth.v
   lane  nets_first  nets_second  matched  share
      0        3773         3584     3483   97.2%
      1        3682         3542     1995   56.3%
      2        3719         3554     3473   97.7%
      3        3786         3574     3483   97.5%

By register word (``--by-register 1``), the three byte products of each
multiplier share 18.7 to 36.1% of their inner nets with the layout, against
96.1 to 98.9% for ``*_low_high`` and 96.6 to 100% for every other word of the
lane. The two netlists part right behind the partial products, so the
undecided words are those whose adder trees synthesis redrew. Release 1.5's
synthesis against release 1.4's synthesis (``scripts/lane_matches.py
build/tuloma_fft/synth.v build/tuloma_fft_eco2/synth.v``) gives the same
shares, so the redraw is synthesis's, before any layout step. Flat
synthesis maps the whole design in one step whose result depends on the order
of the gates, and an edit of the ring node alone redraws the lanes (run record
"Synthesis repeat trial").

ECO synthesis
-------------

Sign-off's ``files.synth`` for the level is now an ECO synthesis
(``make eco_synth ECO=eco2``, ``flow/eco.mk``). ``scripts/eco_cones.py``
simulates release 1.4's synthesized netlist and the fresh synthesis of the
patched RTL, finds the register and clock gate inputs whose function
differs, and copies their cones from the fresh synthesis as far as nets that
release 1.4's netlist already has. ``flow/eco_synth.tcl`` applies those edits
to release 1.4's synthesized netlist in the router and removes the gates left
without loads. Every other gate keeps release 1.4's mapping::

   6 pins change function:
     u_ring_node.ring_out_data[0]$_SDFF_PP0_/D
     u_ring_node.ring_out_data[1]$_SDFF_PP0_/D
     u_ring_node.stale_count[0]$_SDFFE_PP0P_/D
     u_ring_node.stale_count[1]$_SDFFE_PP1P_/D
     u_ring_node.u_payload_icg.u_cell/ENA
     u_ring_node.write_request$_SDFFE_PP0P_/D
   25 gates copied, 25 nets created
   eco synthesis: 45292 cells, 25 added, 19 dead cells removed

The script compared no clock gate enables before, since a routed database's
gates carry test logic. ``--enables`` compares them where the base is a
synthesized netlist. Without it the payload gate of the ring node, whose
enable the patch narrows to writable addresses, keeps its old enable, as in
the second scratch run, where the 40 write address and data registers behind
that gate differ.

Two own checks prove the ECO synthesis. ``make equiv_eco_synth ECO=eco2``
proves it equal to the patched RTL (EQUIVALENT), and
``equiv_eco_synth_refuses_bad`` builds it again without ``--enables`` and sees
the same check give NOT-EQUIVALENT at the payload gate. ``make equiv_final
ECO=eco2`` still proves the final netlist equal to the patched RTL, and
sign-off's ``rtl`` check still compares the final netlist with the patched
RTL. ``[[retimed]]`` and ``[[inserted]]`` are as in release 1.5: the five
observation registers, which the layout adds, are the only inserted
registers. A scratch configuration with the ECO synthesis passed
``--only equiv`` on release 1.5's layout with 6 of 6 items in 64 s, and
``scripts/lane_matches.py`` finds every lane of the ECO synthesis at 99.9 to
100% against the final netlist. The ECO synthesis starts from release 1.4's
synthesized netlist only if that has the recorded sha256 (``e54e7ea4...``,
``ECO_BASE_SYNTH_SHA256``), since the layout was built from it.

Whole-layout wiring check
-------------------------

The route stage now checks the spliced layout as a whole with the router's
DRC check (``flow/eco_check.tcl``), every net that the fix leaves alone held
as special wiring, and fails on any violation in its report and on opens or
dead ends of wiring, which the check names in its log only. On release 1.5 it
reports 0 violations and no open in 1.7 s. ``make eco_check_refuses_bad
ECO=eco2`` sees it refuse two copies of the spliced layout: one with an M2
segment of a held net copied onto a changed net (a short and two end-of-line
faults), and one with a wire segment of a changed net removed (opens).

Bank 6
------

Bank 6's enable ``_012877_`` runs on M2 at y = 85.743 um from the Y pin of
``_050967_`` (x = 117.423 um) to the ENA pin of its clock gate (x = 118.071
um). Every M3 track over that wire is taken, and the M2 track is closed by
``net4852`` at x = 117.297 um on the west and by an M2 jog of ``_010651_`` (bank
2 read data) at x = 118.197 um on the east. The ENA pin (M1, y = 85.661 to
85.790 um) has three more M2 tracks. Toward the west they end after at most
0.15 um against the M2 wires of ``_010666_`` (y = 85.671 um), ``_010718_``
(85.707 um) and ``net1722`` (85.779 um), under M3 tracks that are taken.
Toward the east:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - M2 track (um)
     - What closes it toward the east
   * - y = 85.671
     - the clock gate's own M2 obstruction at x = 118.286 um; the M3 tracks
       that it reaches (x = 118.089 to 118.233 um) carry ``net3605`` (wire up
       to M6), ``_010654_``, ``_004975_`` and ``_010651_`` (up to M7)
   * - y = 85.707
     - free only up to x = 118.219 um, where the clock gate's own CLK pin
       (M2, net ``sram_clock_6``) lies on it
   * - y = 85.779
     - ``scan_enable_1_6`` from x = 118.125 um

Five tries were made beside release 1.5's four, each with
``spare_c27_xor0`` as the exclusive OR of banks 6 and 7 in front of bank 7's
register ``spare_c27_dff0``, so that the register, its clock
leaf and its chain place stay those of bank 7. The map lines of these tries
were::

   use spare_c27_xor0 observe "enables of banks 6 and 7, exclusive OR"
   pin spare_c27_xor0 A spare_c27_low _012879_
   pin spare_c27_xor0 B spare_c27_low _012877_
   pin spare_c27_xor0 Y - eco2_observe_67
   pin spare_c27_dff0 D spare_c27_low eco2_observe_67

With ``_012877_`` and ``eco2_observe_67`` the map would change 53 nets, so a
try that routed would have raised the ``nets_rerouted`` goal from 51 to 53.
Tries 1, 3 and 4 run with the stage's branch settings: a branch net keeps its
release wire, and a scratch net joins its new pins and its nearest old pin in
a second routing pass, with the old wire held as that net's own. Try 1 named
the 21 nets of the map that gain pins and lose none in ``ECO_BRANCH_NETS`` on
M2 to M4, try 3 named ``_012877_`` with ``ECO_BRANCH_MAX_LAYER = M5``, and try
4 added an M3 box over the gap at x = 118.197 um in ``ECO_BRANCH_BLOCKAGES``.
Tries 2 and 5 were scratch sessions, whose files were not kept.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Try
     - Result
   * - 1: every net that only gains pins (21) keeps its wire, M2 to M4
     - The router found ENA walled in. The branch shorts ``net3605`` on M3 at
       (118.080, 85.675) to (118.098, 85.721). ``_012438_``'s branch leaves an
       end-of-line fault against ``_046081_`` on M2 at (40.865, 91.440).
   * - 2: the router completes the 21 nets from their loaded wires
     - It moved the old wires of 11 of the nets. ``_012877_`` leaves an
       end-of-line fault against ``_010718_`` on M3 at (117.396, 85.721).
   * - 3: ``_012877_`` alone keeps its wire, and its branch routes on M2 to M5
       over the first pass's wires
     - The branch leaves on M2 at y = 85.671 um and climbs at x = 118.197 um,
       0.025 um below the line end of ``_010651_``: three faults
       (Lef58EolKeepOut, Lef58SpacingEndOfLine) on M3 at (118.188, 85.709) to
       (118.206, 85.729). The same with the old wire held as the branch's own.
   * - 4: as 3, with the M3 gap at x = 118.197 um blocked
     - The branch climbs at x = 118.089 um through ``net3605``: a short on M3
       at (118.080, 85.675) to (118.098, 85.721).
   * - 5: the first leg drawn into a copy of the routed layout, a V1 on ENA
       at y = 85.707 um, M2 east to x = 118.305 um and a V2 up to the free M3
       track there
     - The leg shorts the clock gate's CLK pin on M2 at (118.219, 85.698) to
       (118.319, 85.716). Ended with its V2 at x = 118.197 um, it leaves
       end-of-line and spacing faults against that pin and against
       ``_010651_`` on M3 at (118.188, 85.721) to (118.206, 85.729).

Tries 3 to 5 were judged by the whole-layout check, so the scratch nets'
false faults at the old pin do not count there. An M2 leg that stops clear of
the CLK pin reaches only the M3 tracks at x = 118.089, 118.125 and 118.161 um,
which ``net3605``, ``_010654_`` and ``_004975_`` hold. A cell pin can't move in
a metal fix. Rerouting one of those neighbours whole would move its M6 (and
M7) wire, which the frozen layers keep. A detour of only its local M3 piece
on M2 to M5, which would leave its upper wire and V5 in place, was not tried:
the stage routes between pins, and such a piece ends in wire on both sides.
Bank 6 therefore stays unobserved, and its row stays in ``signoff/pending``
under the key ``check_capture_eco2_bank6`` with 7 of 8 enables observed. The
level lists bank 6 as unobserved (``CAPTURE_UNOBSERVED`` in
``eco/eco2/settings.mk``), and the capture check fails if any other bank is
left out (``check_capture_map_refuses_bad``, a map without bank 7's
register). The stage without branch nets rebuilds release 1.5 to the final
DEF ``a549cae8...``.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` ran on a clean clone of ``7403b91``
with an empty HOME and build folder, and rebuilt every level from the sources
in 2 hours 12 minutes; the memory in use, sampled every 30 s, peaked at 26 GB.
It shared its sign-off lock with an earlier clean run of ``80e575f``, which
had given SIGNOFF PASS for releases 1.4 and 1.6 and was stopped before the
metal fix's level, once the review's checks were in (X1 to X9). The record
(``runs/signoff_clean_checkout.txt``, by ``make signoff_excerpt``)::

   SIGNOFF PASS tuloma_fft: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tuloma_fft_square: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tuloma_fft_eco2: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Every own check group of the three levels passed, and ``make`` ended with exit
0. The final DEFs are ``8f3a9429...``, ``0c254cb5...`` and ``a549cae8...``, and
the ECO synthesis is ``3bb26224...``, byte for byte the working build's. The
metal fix's own checks gave, among the rest::

   Verdict: EQUIVALENT (exit 0)          equiv_final
   PASS the equivalence check refuses the release's final netlist without the fix
   Verdict: EQUIVALENT (exit 0)          equiv_eco_synth
   PASS the equivalence check refuses the ECO synthesis without the clock gate enables
   PASS the whole-layout check refuses a short (3 violations) and an open
   PASS 9 of 45 layers differ, masks to remake: M1 V1 M2 V2 M3 V3 M4 V4 M5
   PASS capture: 280 checks, 5 observation registers, 21 captures
   PASS check_capture refuses a map that leaves bank 7 unobserved

The run renewed ``synth_cells`` of ``tuloma_fft_eco2`` in ``runs/signoff.csv``
(45,290) and no other figure. With that file, ``signoff run
signoff/tuloma_fft_eco2.toml --release`` in the project folder, on the working
build whose final DEF and ECO synthesis are byte for byte those of the clean
clone, gave::

   PASS  equiv        6 of 6 items passed, 838 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS tuloma_fft_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Before it, ``make signoff_level ECO=eco2`` on the working build of
``96ef3f5`` had given SIGNOFF PASS with 30 checks passed and no failed own
check. ``make handoff ECO=eco2`` collected 21 views, the mask list and the
spare list among them.

Before and after
----------------

Release 1.5 from its run record, release 1.5.1 from the clean-checkout run
above and the release bars on the same layout.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.5
     - Release 1.5.1
   * - ``equiv``
     - FAIL, 115 lane-1 registers undecided (2,552 s at four times the time)
     - PASS, 6 of 6 items
   * - Netlist that ``equiv`` compares (``synth_cells``)
     - fresh synthesis, 45,031 cells
     - ECO synthesis, 45,290 cells
   * - Verdict of the level
     - SIGNOFF FAIL, 28 passed; release bars FAIL
     - SIGNOFF PASS, 28 passed on the clean clone; release bars PASS, 30
       passed
   * - Rows in ``signoff/pending``
     - ``equiv`` ('tool:') and bank 6
     - bank 6 only, a row of the project's own
   * - Final DEF
     - ``a549cae8...``
     - ``a549cae8...``
   * - Setup ``func`` SS, TT, FF (ps)
     - +20.5, +81.6, +112.8
     - +20.5, +81.6, +112.8
   * - Hold SS, TT, FF (ps)
     - +19.3, +12.4, +8.0
     - +19.3, +12.4, +8.0
   * - Setup ``shift`` SS, TT, FF (ps)
     - +513.7, +648.2, +720.3
     - +513.7, +648.2, +720.3
   * - ``power_mw``, IR drop
     - 44.26, 1.78%
     - 44.26, 1.78%
   * - Cells added, moved, removed, resized; nets rerouted
     - 0, 0, 0, 0; 49
     - 0, 0, 0, 0; 49
   * - SRAM clock gate enables observed
     - 7 of 8
     - 7 of 8
   * - Own checks of the metal fix
     - final equivalence, mask list, capture, spare map
     - also the ECO synthesis's equivalence and its refusal, the
       whole-layout wiring check's refusal and the capture map's refusal

What was not run
----------------

Bank 6 is still not observed, and a detour of a neighbour's local M3 piece,
which keeps its frozen wire, was not tried. Tries 2 and 5 ran in scratch
sessions whose files were not kept, and the scratch configuration of the
first 64 s equivalence run was not committed (the committed configuration
differs from it only in the ECO synthesis's path, whose netlist is byte for
byte the same). The release bars ran on the working build, not on the clean
clone's, with the same final DEF and ECO synthesis. The whole-layout wiring
check reads the router's DRC rules, not sign-off's deck.
