========================
Tuloma-FFT design review
========================

The architecture plan was reviewed before design work by working concrete cases
through it, and every fault that could be shown with a failing case was fixed in
the plan. R1 to R9 (operation, limits and mode changes) and B1 to B5 (budgets)
are the findings of the Tuloma-FFT design review of the architecture plan. C1 to
C4 were found by a second reading of the plan, and each was a fault of the plan
that is fixed in it. C5 and C6 were found while the testbench and the RTL were
brought together, and were fixed in the same way. No target was relaxed. E1 to
E5 were found when the release 1.1 change (``QUEUE_PEAK`` and the revision in
``ID``) was reviewed with only the requirements, the specification and the RTL
change in hand. P1 to P8 were found in the same way in the release 1.2 change
that gates the SRAM clocks, with the placement and clock tree scripts in hand,
and Q1 to Q4 in the release 1.2 change that gates the engine's data path. That
review compared the gated engine with the ungated one cycle by cycle over 160
transforms of every size, with suspends and core resets in mid-transform, and
with every gated register made unknown while its gate was closed, and found no
difference. S1 was found in the release 1.3 change, which splits the
multiplier's full-product sum between its second and third stages for the
1.1 GHz clock. That review worked each case through the new multiplier beside
the old one: bit-exactness against the number formats over full-scale corners,
every exact half of either sign and 1.28 million random products in the
simulator, alternating bypass, suspension, back-to-back windows of 128, 2,048
and 4,096 points, the compute cycles, a core reset in mid-transform, the
four-state reset and the order of bank writes and reads, and found the RTL
equal in result and cycle to the old one.

T1 to T7 were found in the release 1.4 change, which adds spare clusters and
the revision byte in metal, by a review with the requirements, the
specification and the change in hand. It worked cases through the routed
layout: 34 trial selects built from spares in front of registers and timed
at SS, a register added to the ring node's read path, a revision step traced
track by track, each flow stage against the placement record, the spare
registers' clock pins, the spares' leakage (0.061 uW at TT, 0.84 uW at SS) and
the routing use over each cluster. Every register was within 26.3 um of a
cluster, every record entry matched the final layout, and only the 42 spare
clock pins were unclocked.

U1 to U15 were found in release 1.5, the first metal revision of release 1.4, by
a review with the specification, the interface, the patches, the spare map and
the routed layout in hand. It evaluated the six changed next-state functions
of the ring node on 131,072 input patterns over all 256 addresses (no
difference from the patched RTL), ran the gate-level bench on the release 1.5
netlist (every run passes, and ``refused`` fails on release 1.4's), extracted
both layouts, timed the new paths and checked every changed net for opens and
loops.

V1 to V14 were found in release 1.6, the square-outline derivative, by a review
with the requirements, the specification, the settings and stage scripts, the
global route of the first floorplan and the routed layout in hand. It timed
the routed layout with the sign-off extraction at SS and FF (setup +5.54 ps,
hold +4.66 ps, as sign-off's slack check gave), traced the timebase, ring,
fetch and clock paths, measured the spare reach and the utilization, and
counted the route guides across the band and the channel mouths.

W1 to W4 were found in release 1.5.1 by the diagnosis of release 1.5's
equivalence check, which compared each synthesis with each layout and counted
the inner nets that the netlists share by function, and by the further routing
attempts for bank 6 (run record "Release 1.5.1: release 1.5 signed off"). X1
to X9 were found by a review of that change with the commits, the documents
and the built netlists in hand. It built the ECO synthesis again without the
clock gate enables and ran the project's and sign-off's equivalence on it,
repeated every share of the lane comparison, copied a wire between two held
nets to see what the whole-layout check judges, and probed the pin and wire
geometry around bank 6's enable in release 1.4's layout.

Y1 and Y2 are the two items that release 1.7 was made for, the load at the
south outputs (V3) and the hand-off at one grade. Y3 to Y10 were found by a
review of the change with the commits, the documents and the working build in
hand. It recomputed every load and driver of the three levels from their views
and netlists, checked sign-off's matching of port names and the order of the
configuration's entries, traced which abutment file every reader of the
constraints takes, and compared the two grades' hand-off files of the square
command by command.

Z1 and Z2 are the faults of the function that release 1.8 mends, and Z3 to Z7
were found while it was tested and laid out. Z8 to Z10 were found in the
documents, Z8 before the change and Z9 and Z10 by a review of the change with
the commits, the documents and the RTL in hand. The review compared the new
queue formally with release 1.7's under the documented ordering rule, checked
that no insertion, removal or tag loses or doubles a window for any deadlines,
and traced every reset edge of the ring node in simulation.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 29 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - Clock gates hold queue valid bits, slot states and counters while their
       enable is 0, so the synchronous reset is never clocked in. The queue
       stays unknown after power-up, and old windows replay after a core reset
       in mid-traffic.
     - high
     - Every clock gate's enable includes its domain's reset.
     - Four-state reset simulation (``make check_reset_x``) without traffic,
       and ``test=core_reset`` with a full queue, checking that no old window
       is delivered
   * - R2
     - Entries left the queue only at compute start. A 128-point window
       finishes while a 4,096-point window still loads, the freed slot loads
       the same head again, and the second compute start removes the wrong
       entry, so one window is delivered twice and another is lost.
     - high
     - Each entry carries a slot tag. A free slot loads the first untagged
       entry, a compute start removes the entry tagged with its slot, and a
       dropped load clears its tag.
     - ``test=queue``, 128- and 4,096-point windows mixed with later
       descriptors inserted ahead of a loading entry, every window delivered
       exactly once in every run
   * - R3
     - On a suspension the control transform overwrites the peak, so the
       resumed stage takes its shift from the control window. Bins saturate or
       lose bits and ``res_exponent`` is wrong.
     - high
     - The next stage's shift is set at the boundary before suspending and
       saved in the context entry with the stage, exponent and coefficient.
     - ``test=suspend``, suspension at every stage boundary of 4,096- and
       2,048-point transforms with control windows of a different peak,
       bit-exact
   * - R4
     - The peak was taken and values saturated before the twiddle multiply.
       A full-scale butterfly output times W^512 gives 46,339, which wraps in
       16 bits, and the next shift differs from the model at the thresholds.
     - high
     - The order is butterfly, shift, multiply, round half to even, saturate,
       and the peak is taken over the saturated values written back.
     - ``test=sizes``, full-scale and threshold vectors at every size
       including the 46,339 case and the last-stage rotation, bit-exact
   * - R5
     - Configuration and status copies diverge after a reset of one domain. A
       core reset returns core copies to defaults while ring reads show the
       programmed values, a core reset in mid-handshake loses or repeats a
       write, and a ring reset zeroes status copies.
     - high
     - Configuration lives in the core domain. Ring writes cross one at a time
       with a busy response, the core copies configuration and status to the
       ring continuously, and the outcome of a write that overlaps each reset
       is specified.
     - ``test=core_reset``, ``test=ring_reset``, ``test=both_reset`` and
       ``test=ring``, each reset alone and both together at every offset of a
       write's handshake, reads checked against the specification
   * - R6
     - A load is dropped while its next request waits at the port with
       ``fetch_req_ready`` low. The drain counts only the outstanding
       responses, the waiting request is accepted later, and its response
       becomes word 0 of the control window.
     - medium
     - The drain counts every accepted request of the dropped load, including
       one that waited at the port.
     - ``test=promote`` (two seeds), control promotion while
       ``fetch_req_ready`` stalls a load, response latency random up to 64
       cycles, control window bit-exact
   * - R7
     - Deadline order and control promotion can deliver two windows of one
       carrier out of posting order, and the result port carried only the
       carrier.
     - medium
     - The result port also carries ``res_control`` and ``res_deadline``.
     - Every run checks the identity fields of each beat against the model,
       ``test=workload`` and ``test=queue`` with mixed carriers
   * - R8
     - The platform's SRAM model ORs each write into the old word, and a
       simulation with it fails at the first in-place write-back.
     - low
     - The project has its own model of the macro, which replaces the word.
     - Every run uses the project's model, and ``test=workload`` reuses slots
       and checks that old data does not leak
   * - R9
     - A synchronous reset on the timebase register puts logic between pin and
       register and sends 0 down the column during a core reset.
     - low
     - The timebase register has no reset.
     - ``test=core_reset`` checks the timebase passing through a core reset,
       and ``make check_timebase`` the netlist path from pin to one register
       to pin
   * - B1
     - Tiers 107 um wide in a 148 um outline left 6,900 um2 at the side
       unused, while the 68 um middle band had to hold 66% of its rows before
       growth.
     - high
     - Tiers flush with the east edge, and a 49 um west column over the full
       height for the fetch, descriptor, queue, scheduler, context table, ring
       node and timebase. The band carries only the compute path.
     - ``make check_floorplan`` (utilization, tier placement, pin sides and
       the density of every region of the floorplan table) in CI and on the
       final layout, run record "Outline at the die aspect and the west
       column"
   * - B2
     - The outline was sized from synthesized area, but utilization is
       measured on the final layout. Scan swap and repair would put it at 57
       to 61%.
     - medium
     - The outline is sized from the projected final area (156 x 250 um first)
       and fixed at RTL freeze from the first full pass.
     - ``make check_floorplan`` and the sign-off utilization figure on the
       final layout, run records "RTL freeze and final outline" and "Outline
       at the die aspect and the west column"
   * - B3
     - Port registers must be clocked within 50 ps of the mean arrival, which
       the 80 ps skew target does not bound, and the 320 ps fetch budget
       ignored setup, derate and that window.
     - medium
     - Port registers within 40 ps of the mean at every corner, and about
       250 ps of buffer and wire planned for the fetch path.
     - ``make check_clock_tree`` at SS, TT and FF, and the sign-off clocks
       check
   * - B4
     - The 350 ps and 4 ns budgets let each instance pass alone with 620 ps
       and 6 ns on its side, and two abutted instances could both pass and still
       fail together.
     - low
     - The constraints hold the timebase ports to 650 ps and the ring ports to
       5 ns, half the cycle each side.
     - ``make check_abutment``, two instances abutted in a column and timed
       with the Liberty models at SS, TT and FF
   * - B5
     - Sixteen chains balanced within 10% without mixing domains would need
       the ring domain to hold 6% of the flops, and it holds about 4%.
     - low
     - Fifteen core chains balanced within 10% and one ring chain.
     - ``make check_scan_shift`` through every chain with chain lengths, and
       chain count and balance in ``make check_floorplan``
   * - C1
     - A reset asserted asynchronously and used as a synchronous reset reaches
       the request and payload flops of a crossing at different times and can
       corrupt a crossing word and the core configuration.
     - high
     - Both edges of each reset are synchronized by plain flops.
     - ``test=core_reset``, ``test=ring_reset`` and ``test=both_reset``, each
       reset at its minimum length, alone and together, from a random start
       state and at every offset of a crossing transfer, and the crossings
       check of sign-off on the netlist
   * - C2
     - A window dropped by control promotion is fetched again later, after
       the sample buffer may have reused its space, so its bins are computed
       from other samples.
     - high
     - The specification requires a window's samples to stay unchanged until
       its first result beat, and the testbench overwrites them right after
       it.
     - ``test=promote`` and ``test=workload``, dropped windows fetched again
       from rewritten sample space would fail bit-exact checks
   * - C3
     - Ring reads return old or cleared values right after a taken write or a
       reset.
     - medium
     - The read copy is stale after a taken write and after either reset, and
       a stale read gets the not-ready code 4'hF until a fresh copy arrives.
     - ``test=ring``, ``test=ring_reset`` and ``test=core_reset``, reads
       right after writes and after each reset
   * - C4
     - A control window that arrives while another control transform computes
       waits behind the data window loaded in the other slot.
     - medium
     - Control promotion and suspension depend on the current slot states,
       whatever computes.
     - ``test=suspend``, a control window arriving during a control
       transform with a data window loaded, computed next
   * - C5
     - With one fetch port, a free slot waits while the other slot loads. A
       control entry that arrives during a data load, with the other slot
       free, waits for the whole data load, then loads, and then waits for the
       next boundary of the data transform.
     - medium
     - Control promotion also drops a data load that holds the fetch port.
       Loads start one at a time, from the first untagged entry when the port
       is free.
     - ``test=promote`` (two seeds), a phase with a data load holding the
       port while the other slot is free
   * - C6
     - ``desc_ready``, ``fetch_req_valid`` and ``ring_out_valid`` are
       registers that clear at the first edge in reset, so a transfer could
       complete at that edge while the logic behind the port was already in
       reset.
     - low
     - A third synchronizer flop delays the logic reset by one cycle, and the
       port handshake registers clear from the second flop.
     - ``test=core_reset``, ``test=ring_reset`` and ``test=both_reset``,
       handshake outputs low from edge 3 of a reset and first transfers at the
       specified edges
   * - E1
     - A core reset starts while a copy is crossing. If the snapshot's clock
       gate opened on ``rst``, as the clock gating rule reads for every group,
       the snapshot would reload at the first edges of the reset while the ring
       side still captures, and a read could return a mixture such as a peak of
       31.
     - high
     - No fault in the RTL, because the snapshot and the write payload have no
       reset and their gates open only at a launch or a taken write, which
       never happens in reset. The specification now says so in Clock gating
       and Register crossings.
     - ``test=core_reset`` (a core reset at every other cycle of a ring write,
       with copies crossing throughout, and reads checked after it),
       ``test=queue_peak`` core reset with a peak of 10 held. No test forces
       the reset at a chosen cycle of a copy.
   * - E2
     - The start edge of the peak across a core reset. With a write to 0x07
       applied just before the registers take their reset, the definition
       gave that write as the start edge, and a peak of 10 after the reset
       where the RTL gives 2.
     - medium
     - The start edge is the later of the last applied write and the last
       edge of the core reset.
     - ``test=queue_peak`` core reset with a peak held, and the bench's model
       of ``QUEUE_PEAK`` checked at every valid read of every run
   * - E3
     - The first copy after a write was said to hold the occupancy just after
       the write, which is wrong when entries arrive before that copy is
       launched.
     - medium
     - The sentence was removed. The copy holds the largest occupancy from the
       start edge to its launch edge.
     - ``test=queue_peak`` reads after arrivals that follow a write
   * - E4
     - A write to 0x07 and an occupancy change a few ``clk`` edges after the
       ring edge that samples the write. The interface gave no window for the
       apply edge, so a testbench could not know whether the change counts.
     - medium
     - The interface gives the apply edge as the third or fourth ``clk`` edge
       after the request, and an occupancy change at those edges may or may
       not be counted.
     - ``test=queue_peak`` writes while entries arrive and leave, checked
       against the range that the bench's model allows
   * - E5
     - The peak was said never to fall below the current occupancy, which a
       later ``STATUS`` read from a newer copy can contradict.
     - low
     - The interface says that within one copy the peak is at least the
       ``STATUS`` occupancy, and that two reads can return different copies.
     - ``test=queue_peak`` fill and drain, peak and ``STATUS`` read at each
       step
   * - P1
     - The placement puts each SRAM clock gate off the row grid and fixes it,
       and a fixed cell off the grid is not legalized.
     - none
     - No change. The gates join the port registers that are released for
       legalization before the first detailed placement.
     - ``check_placement`` in the placement, clock tree and route stages of
       the release build, and the floorplan check on the final layout (every
       gate within 6 um of its pin)
   * - P2
     - The clock tree script may size a gate up to ICGx8DC, which keeps its
       origin and grows 0.63 um into the macro halo on west-facing pins.
     - none
     - No change. The clock tree stage legalizes after sizing, and the
       floorplan check counts cells inside a halo on the final layout.
     - floorplan check on the final layout of the release (no cell inside a
       halo)
   * - P3
     - The macro arrival is aimed at SS, while hold at the macro inputs binds
       at FF, where the macro's 50 ps hold stays and the registers get faster.
     - low
     - The aim stays at SS, and hold repair at FF takes what the offset
       leaves. The run record gives the macro offsets and the hold at the
       macro inputs at FF.
     - sign-off ``slack`` at FF on the release layout, run record "Release
       1.2: SRAM clock gates"
   * - P4
     - The script took the register mean once, while the buffers it hangs
       on nets above the leaves move that mean, and it never checked the
       result.
     - medium
     - The choice is made in two rounds, each with the mean taken again, and
       the stage stops if a macro comes after the mean or more than 40 ps
       before it. A first layout had the north macros 9 to 16 ps early where
       20 was aimed at.
     - clock tree stage log of the release build (offsets 18.9 to 21.5 ps)
   * - P5
     - The enable logic of each SRAM clock gate drives only the macro, a
       black box for scan, so its stuck-at faults cannot be observed.
     - low
     - The Test section states it, and that the macros are written at random
       during shift. A gate stuck closed is found by any functional read.
     - none for scan (listed as open in the runs index)
   * - P6
     - The text said that the gate's enable comes from one register and
       named the wrong clock phase.
     - low
     - The Clock gating section names both sources of the enable and the
       clock gating checks.
     - sign-off ``slack`` (clock gating checks in both modes)
   * - P7
     - The Clock tree section still called the macro pins sinks of the
       register tree, and gave figures without a run.
     - low
     - The section was rewritten, with the figures from the run record.
     - run record "Release 1.2: SRAM clock gates"
   * - P8
     - The release was not described and its reason was not given.
     - medium
     - The specification's Release 1.2 section derives the saving from the
       access pattern, and the runs index's release table gives the commit from
       which each release builds.
     - run record "Release 1.2: SRAM clock gates"
   * - Q1
     - The RTL freeze and Release 1.2 sections gave no reason or figure for
       the gating of the engine's data path.
     - low
     - Both sections name the change, its reason and its run record.
     - run record "Valid gating of the engine data path"
   * - Q2
     - The list of uses qualified by a valid bit left out registers and gate
       enables that read gated data without one.
     - low
     - The Clock gating section lists them and says why stale data in them
       changes no result.
     - the testbench's 12 runs on the gated RTL and netlists
   * - Q3
     - The text said that lane 0's product registers take edges only in the
       last stage, which is true of its byte products and sums, not of its
       ``product`` register.
     - low
     - The sentence was corrected.
     - none needed
   * - Q4
     - A gate that opens more often than needed changes no result, so no
       functional test catches it, and the testbench checks results, not that
       each gated register holds its ungated value when read.
     - low
     - No change. The gates' effect is measured by the power check.
     - listed as open in the runs index
   * - S1
     - The specification bounded the magnitude of the full product below 2^31, but
       (-32768 - j32768) x (-32768 - j32768) gives an imaginary part of
       exactly 2^31, whose high part is 65536.
     - low
     - The Data path section bounds it by 2^31 and the rounded high part by
       [-65535, 65536], which still fits the 18-bit sum. The RTL needed no
       change.
     - the review's corner run, and the testbench's 12 runs on the RTL and
       netlists
   * - T1
     - The own checks cannot tell a spare in use from an idle one. A fix that
       clocks a spare register from a ring leaf and stitches it into chain 15
       fails the spare check on every used pin and the chain count, and the
       clock tree check never times its clock pin.
     - medium
     - No change in release 1.4, whose spares are all idle. The metal fix that
       first uses a spare must declare it, and the scan and clock tree checks
       must then set aside only spare registers still clocked from their tie.
     - release 1.5: the spare, scan and clock tree checks follow its spare map (run record "Release 1.5: first metal revision of release 1.4", Own checks)
   * - T2
     - The text said that a revision step changes only V1 and M2. For bits 1
       and 6 of the routed layout no M2 track of the read net crosses the
       unread tie's pin, so the step needs V2 and an M3 jog.
     - medium
     - The Release 1.4 section and the integration notes give the layers bit
       by bit. The routing was not changed.
     - the review's track trace of the routed layout, not a project test
   * - T3
     - The budget's 26.7 + 2.94 d ps model underrates a select: trial selects
       cost 31.5 + 3.43 d ps, 134.4 ps at the 30 um reach, which leaves 8.2 ps
       at the lowest 10th-percentile slack in place of 27.7 ps.
     - low
     - The Release 1.4 section gives the measured cost, and the integration
       notes give 135 ps. The reach stands.
     - the review's 34 trial selects, not a project test
   * - T4
     - The tightest multiplier product registers (23.7 ps) miss with a select
       at their nearest cluster, 12 um away, by about 50 ps. The text named
       only the port fences as exceptions.
     - low
     - The Release 1.4 section names them and sends such a fix to the input
       side of the stage.
     - the review's trial select on ``real_imag_high_high[14]`` of lane 3
   * - T5
     - The text said that the spares hold more than one change of release
       1.1's size. The whole block holds 84 buffers and delay cells, enough
       for one, and only three clusters lie within 30 um of the ring node.
     - low
     - The Release 1.4 section gives what each region holds and that a local
       change larger than that needs longer reach or new base layers.
     - the spare inventory's table by region
   * - T6
     - Cluster c21 lies under the most crowded routing of any cluster (M5 84%
       and M7 90% of tracks within 2 um, three of the six overflow markers of
       the global route within 2.3 um), so a fix there may find no free track.
     - low
     - No change in release 1.4. The cluster search does not weigh
       congestion.
     - kept open in this table
   * - T7
     - The text gave a cluster 14 cells and 73 sites and placed the clusters
       after the first global placement. It holds 13 cells and 92 sites, and
       they are placed after the second, which follows scan stitching.
     - low
     - The text was corrected.
     - none needed
   * - U1
     - A refused write in the ring cycle in which the crossing frees is
       answered with data 2 and leaves the crossing free for the next write.
     - none
     - No change.
     - test ``refused`` in the release 1.5 bench
   * - U2
     - A write to 0x07 right after a refused write is taken, as the crossing
       is idle.
     - none
     - No change.
     - test ``refused``
   * - U3
     - A refused write is answered in the node's two cycles. The new gates
       cost about 65 ps of setup at SS on ``write_request`` within the 10 ns
       ring period, and hold at FF is unchanged or better.
     - none
     - No change.
     - test ``refused``, sign-off slack
   * - U4
     - Cluster c00 lies nearer the address decode and the response register
       than c06 and would have cut the wire estimate from 189.1 to 176.1 um.
     - low
     - No change, since the ring domain has 9 ns to spare.
     - none needed
   * - U5
     - The five observation registers arrive at 230.6 to 249.5 ps at SS
       within the register range of 213.4 to 264.4 ps, so skew stays 51.0 ps.
       Leaf ``clknet_leaf_102_clk`` reaches its two registers 9.0 ps later at
       SS. ``clknet_leaf_99_clk`` was routed on M5, against the map's note.
     - low
     - The map's note was corrected.
     - the clock tree check on the release 1.5 layout
   * - U6
     - The observation loads cost the SRAM gate enables up to 27.0 ps of
       setup at SS (bank 2, 381.5 to 354.5 ps), and every bank keeps 303.0 ps.
     - none
     - No change.
     - sign-off slack
   * - U7
     - Every new chain segment holds in ``shift`` at FF with 17.6 ps or more.
       The register of bank 5 joins the chain in front of ``read_words[112]``
       on a gated leaf, not on its own leaf as the text said.
     - low
     - The text was corrected.
     - sign-off slack in ``shift``
   * - U8
     - The core chains hold 645 to 647 flops. Chain 1 takes one more
       inversion, so scan patterns of release 1.4 must be generated again.
     - low
     - The integration notes say so.
     - the scan shift check
   * - U9
     - All 49 routed nets connect every pin with no loop, short or floating
       metal. The flow fails a changed net only when it has no wire at all,
       so a partly routed net would pass the stage, and only sign-off's
       routing check would find it.
     - low
     - No change in the flow. Sign-off's routing check passed.
     - sign-off routing; superseded by X2
   * - U10
     - Bit 1 of the revision needs V2 and an M3 jog as the Release 1.4 text
       says. Bit 0's read net runs up to M4, so its step changes V1 to V3 and
       M2 to M4 in release 1.5, not V1 and M2 alone.
     - low
     - Recorded here and in the run record.
     - the mask list
   * - U11
     - The six ring gates are right. The map's header named a stage script
       that does not exist.
     - low
     - The header was corrected.
     - none needed
   * - U12
     - Bank 6's enable reproduces the end-of-line faults against a bank 2 read
       data wire with the register in c21 and with M5 allowed. A route that
       keeps the old wire and adds only the branch was not tried.
     - low
     - Bank 6 stays unobserved. Release 1.5.1 tried the kept wire (W4).
     - listed as open in the README
   * - U13
     - The capture results in the build folder came from an earlier map with
       six registers. On the final netlist the check passes with 5 registers
       and 280 checks.
     - low
     - The capture check was run again on the final layout.
     - ``make check_capture ECO=eco2``
   * - U14
     - Sign-off's equivalence of release 1.5 leaves 115 multiplier registers
       of lane 1 undecided. No multiplier cell changed between the releases.
     - medium
     - The check was pending with a tool reason, and the project's equivalence
       check of the final netlist against the patched RTL stood in. Release
       1.5.1 found the cause and removed the row (W1).
     - ``make equiv_final ECO=eco2`` and its refusal
   * - U15
     - The configuration said that M5 loses wires of three nets, and the
       specification counted five tie nets. They are two and six.
     - low
     - The texts were corrected.
     - none needed
   * - V1
     - The specification said that no region of the first floorplan's global
       route is over its tracks on M4 to M7. By guides, 23 M4 gcells (21 in
       the band), two M5 and one M6 are, and the slot multiplexer's read
       registers stand mostly in the channels, not the band. The router
       itself reported no overflow at the flow's 25% derating.
     - medium
     - The band text gives the guide counts beside the router's figures, the
       tracks at the router's M2 pitch less the M6 straps, the channel mouth
       cuts and the band's real contents.
     - ``make route_probe DERIVATIVE=square``; sign-off routing and drc
   * - V2
     - Utilization is 52.75% on the final layout and 51.71% at placement.
     - none
     - none needed
     - the floorplan check; sign-off's utilization goal
   * - V3
     - The timebase and ring paths close at SS and FF (timebase +189.5 ps in
       and +178.0 ps out at SS). The constraints load the south outputs with
       0.5 fF, where the abutting instance's input net is 10.9 to 14.0 fF.
     - low
     - The two-instance and four-instance checks time the abutted nets with
       the real loads.
     - ``make check_abutment check_column DERIVATIVE=square``
   * - V4
     - The worst setup path of the layout is ``fetch_rsp_data[113]`` to its
       port register, +5.5 ps at SS, of which 106.7 ps is a hold cell. The
       far tier has +174.2 ps from the fetch registers into bank 7.
     - medium
     - Recorded with the worst and port budget paths.
     - ``make port_paths worst_paths DERIVATIVE=square``
   * - V5
     - Banks 6 and 7 come 45.9 and 48.8 ps before the register mean, past the
       block's 40 ps, under a derivative window that the specification did not
       state.
     - low
     - The window of 0 to 60 ps and its reason are in the specification,
       Release 1.6, Clock tree and power grid.
     - ``make check_clock_tree DERIVATIVE=square``
   * - V6
     - The M9 straps run the full height, so two stacked instances join.
     - none
     - none needed
     - sign-off grid check
   * - V7
     - The IR drop at the band, which lies between two bump rows, had not
       been measured.
     - medium
     - The full sign-off measured 2.08% (14.6 mV) over the die, under the 3%
       limit. The drop inside the band is not reported apart.
     - sign-off ir check
   * - V8
     - Every register is within 30 um of a spare cluster (26.2 um at most).
     - none
     - none needed
     - the floorplan check's spare reach
   * - V9
     - The eight observation registers sample their gates' enable nets on
       ungated leaves, with 24.2 to 67.4 ps of shift hold at FF, but the
       capture check had run on the placed netlist only.
     - low
     - The capture check runs on the final netlist in the level's own checks.
     - ``make check_capture check_capture_refuses_bad DERIVATIVE=square``
   * - V10
     - The synthesis repeat trial proves one rewritten expression of the ring
       node against the final layout. It leaves out a layout changed by a
       spare map, an edit in the multiplier lanes and a time limit.
     - medium
     - The run record states what the trial proves and leaves out.
     - ``make repeat_trial DERIVATIVE=square``
   * - V11
     - Software that matched ``ID[31:8]`` against 0x7F0F01 rejects the
       derivative.
     - medium
     - The interface and the integration notes say to match ``ID[31:16]``
       and read the outline from ``ID[15:8]``.
     - the ring test of the derivative's bench reads 0x7F0F0202
   * - V12
     - The flow's routed-stage parasitics do not belong to the final DEF, and
       timed with them setup reads +2.43 ps.
     - low
     - The views, timing checks and sign-off use the sign-off extraction of
       the final layout, not the flow's file.
     - sign-off parasitics check
   * - V13
     - Only the slack and electrical checks of sign-off had run.
     - medium
     - The full sign-off (SIGNOFF PASS, 28 passed, and 29 with the release
       bars) and every own check ran on the final layout.
     - ``make signoff_level DERIVATIVE=square``
   * - V14
     - The derivative's abstract reference was missing.
     - low
     - The release 1.6 abstract is committed as the reference for later
       metal fixes.
     - ``make check_abstract DERIVATIVE=square``
   * - W1
     - Sign-off's equivalence of release 1.5 leaves 115 lane-1 registers
       undecided. The metal fix is not the cause: release 1.5's synthesis
       leaves lane 1 undecided against release 1.4's layout too, and release
       1.4's synthesis decides every lane against release 1.5's layout. The
       fresh synthesis redrew the adder trees of three byte products of each
       lane-1 multiplier, which share 19 to 36% of their inner nets with the
       layout, against 96 to 100% for every other word.
     - medium
     - Sign-off compares the final layout with an ECO synthesis that keeps
       release 1.4's mapping of the untouched logic (Release 1.5.1). U14's
       pending row is removed.
     - ``runs/equiv_diagnosis``, ``scripts/lane_matches.py``, sign-off
       equivalence, ``make equiv_eco_synth equiv_eco_synth_refuses_bad
       ECO=eco2``
   * - W2
     - The cone comparison compared no clock gate enables, so an ECO
       synthesis built with it keeps the payload gate's old enable, and the
       40 write address and data registers behind that gate differ.
     - medium
     - ``scripts/eco_cones.py --enables`` compares them where the base is a
       synthesized netlist.
     - the second diagnosis run, ``make equiv_eco_synth ECO=eco2``
   * - W3
     - The metal fix judged its wiring by the route session's report, in
       which a branch's scratch net gives false faults at its old pin, and
       never checked the spliced wiring as a whole.
     - low
     - The spliced layout is checked as a whole by the router's DRC check,
       and the stage fails on any violation. Opens (U9) are still found only
       by sign-off's routing check.
     - ``make eco_check_refuses_bad ECO=eco2``
   * - W4
     - Bank 6's enable, tried five more times: a branch from the kept wire,
       the router's completion of the kept wires, a second pass up to M5, the
       same with the M3 gap blocked, and a drawn first leg. Each left a short
       or end-of-line fault, and the drawn leg shorts the clock gate's own CLK
       pin. A detour of a neighbour's local M3 piece was not tried.
     - low
     - Bank 6 stays in ``signoff/pending`` under a key of the project's own.
       The level lists it as unobserved, and the capture check fails if
       another bank is left out.
     - ``make check_capture check_capture_map_refuses_bad ECO=eco2``
   * - X1
     - The run record and commit messages named the ECO synthesis proved and
       release 1.5 signed off before the own checks had run, and cited no
       whole sign-off run of the level. ``runs/signoff.csv`` still held
       release 1.5's ``synth_cells``.
     - medium
     - The record cites the whole sign-off and own checks of the level, and
       the clean-checkout run renews ``runs/signoff.csv``.
     - ``make signoff SIGNOFF_ARGS=--record`` on a clean clone
   * - X2
     - The whole-layout check names opens and dead ends of wiring in its log
       only, and the stage tested only its report.
     - medium
     - The stage also fails on that log message, and the refusal removes a
       wire segment of a changed net.
     - ``make eco_check_refuses_bad ECO=eco2``
   * - X3
     - The refusal of the ECO synthesis's proof fed release 1.4's whole
       netlist, which differs in 45 registers, not the fault that W2 fixes,
       and it passed on any verdict, also on no answer. Built without
       ``--enables``, the ECO synthesis fails the project's equivalence at
       the payload gate and sign-off's with 40 registers.
     - medium
     - The refusal builds the ECO synthesis without ``--enables`` and
       requires NOT-EQUIVALENT, as the final netlist's refusal now does.
     - ``make equiv_eco_synth_refuses_bad ECO=eco2``
   * - X4
     - The review table, the README and the specification still said that
       a kept-wire route was not tried and that the equivalence row was
       pending, and the table announced W4 before it had a row.
     - low
     - The texts were corrected and W4 added.
     - none needed
   * - X5
     - The bank 6 record said every neighbour has M6 and M7 wire (``net3605``
       has M6 only), listed a track below the ENA pin, argued only the east
       side, and did not say that a routed try would have raised the
       ``nets_rerouted`` bound to 53. A local detour of a neighbour's M3
       piece, which keeps its frozen wire, was not considered.
     - low
     - The record was corrected, gives the west side and the bound, and
       names the detour as not tried.
     - none needed
   * - X6
     - The settings of the bank 6 tries, the run of the shares of release
       1.5's synthesis against release 1.4's, and the configuration of the
       64 s equivalence run were not named.
     - low
     - The record names the settings and the command. Tries 2 and 5 and the
       scratch configuration were not kept, as it says.
     - none needed
   * - X7
     - The ECO synthesis is right only if release 1.4's synthesized netlist
       is the one its layout was built from, and nothing held it to that.
     - low
     - ``ECO_BASE_SYNTH_SHA256`` holds the netlist's sha256, and the ECO
       synthesis stops on any other.
     - ``make eco_synth ECO=eco2``
   * - X8
     - The run record quoted a message code of the router, the branch
       settings were not documented, and ``ECO_BRANCH_MAX_LAYER`` had no
       default.
     - low
     - The record says it in words, ``flow/eco.mk`` documents the settings
       and takes ``ECO_MAX_LAYER`` as the default.
     - none needed
   * - X9
     - The capture check printed bank 6 as not observed but would have passed
       a map that loses another bank.
     - low
     - The level lists its unobserved banks (``CAPTURE_UNOBSERVED``), and the
       check fails on any other.
     - ``make check_capture_map_refuses_bad ECO=eco2``
   * - Y1
     - The constraints loaded the south outputs with 0.5 fF and drove the
       north inputs from ``SDFHx2_ASAP7_75t_L``, where the abutting
       instance's input nets are 3.8 to 17.0 fF (tall) and 5.3 to 15.4 fF
       (square) and its south outputs are driven by port buffers (V3).
     - low
     - Each level's constraints and sign-off entries take the load and
       driver derived from its own views and netlist (Tuloma-FFT
       specification, Release 1.7, Abutting ports). The stages of the
       released layouts keep the figures they were built with, because the
       derived figures change synthesis.
     - ``make check_abutment_ports``; sign-off ``sdc`` and ``slack``; run
       record "Release 1.7: hand-off for chip integration"
   * - Y2
     - The hand-off constraints were written at 1.1 GHz only, while the
       product is the 1.0 GHz modem.
     - low
     - ``make handoff`` writes the constraints of both modes at each corner
       for both grades, and the hand-off constraint check compares each with
       the project constraints of its grade and checks the clock period.
     - ``make check_handoff_sdc``; ``checks_views_refuse_bad`` (a 1.0 GHz
       file at 909 ps)
   * - Y3
     - The released stages' figures were chosen by outline, so a new metal fix
       of the tall outline would have been laid out with the old figures, and a
       level without its own abutment file took the tall outline's.
     - medium
     - ``AS_BUILT_LEVELS`` names the three released levels. The abutment files
       follow the level's name, and the check fails if the sign-off
       configuration names others. No stamp of the three levels changed.
     - ``make check_abutment_ports``; stamps of ``make final`` for each level
   * - Y4
     - The synthesis refusal used an abutment file outside ``constraints/``,
       which synthesis may not read at all, so the missing nested file was
       never reached.
     - medium
     - The case names a missing file under ``constraints/abutment``.
     - ``make synth_refuses_bad``, also in CI
   * - Y5
     - Both sides of the 1.0 GHz hand-off comparison come from the same grade
       script, so a wrong grade file could pass.
     - medium
     - Each 1.0 GHz file must equal the 1.1 GHz file of its mode and corner in
       every command but the core clock and the bounds of one core period,
       which must hold 1000 ps. A file with the bounds at 909 ps is refused by
       both comparisons.
     - ``make check_handoff_sdc``; ``checks_views_refuse_bad``
   * - Y6
     - The grade script missed the period written with decimals (909.0).
     - low
     - It matches the decimal forms.
     - none needed
   * - Y7
     - The abutment check ran only the exact source line of the abutment file,
       and would have timed the pair with no drivers or loads for any other
       form.
     - low
     - It fails on a source line that it does not know.
     - ``make check_abutment``
   * - Y8
     - The integration notes gave no rule for the column ends, did not say
       that the hand-off names buffers of all three Vt libraries, and listed
       neither the square's file names nor the mask list.
     - medium
     - The notes give the ends' driver and load, the libraries, the names and
       the mask list.
     - none needed
   * - Y9
     - The specification said that both abutment checks time the joined nets
       with parasitics, and that releases 1.1 to 1.6 had the old figures.
     - low
     - Only the four-instance check reads parasitics, and release 1.0 had the
       same figures. Both are corrected.
     - none needed
   * - Y10
     - The first line of a 1.0 GHz hand-off file named a build intermediate,
       and the abutment files always wrote the driver pin as Y.
     - low
     - The first line names the project file and the grade, and the script
       writes the pin that it found.
     - none needed
   * - Z1
     - Three data descriptors with deadlines 0xEDFB5, 0x4DFB5 and 0xADFB5 wait
       in the queue while fetch is held. The modular compare is not transitive
       on them, the insertion of 0xADFB5 writes it at two positions and
       overwrites 0x4DFB5, so one window is never fetched and the other is
       delivered twice.
     - high
     - The new descriptor goes ahead of the first entry that it is earlier
       than and of every entry after it, so exactly one position is written.
     - ``queue_span`` (bench patch), with 40 random deadlines over the whole
       circle as well
   * - Z2
     - A ring write sampled at the second ``ring_clk`` edge of a ring reset is
       executed while its response is already suppressed, and the core applies
       it.
     - medium
     - The node executes no packet while ``rst_early`` is high.
     - ``ring_reset``: a write sampled at edges 1, 2 and 3 of a ring reset
   * - Z3
     - The release 1.5 testbench predicted which writes ``SCRATCH`` takes from
       the node's reset synchronizer flops, so it passed Z2.
     - medium
     - A write with no response must leave the register unchanged.
     - ``refused``, which fails on release 1.7's RTL
   * - Z4
     - Case analysis holds ``scan_en`` and ``test_mode`` constant, so the
       layout's timer took no slew on their trees, and sign-off found 66 clock
       gate SE pins over 320 ps at SS (553 ps worst) behind an undersized
       repair buffer of the scan enable tree.
     - medium
     - The repair on the extracted routing lifts the case analysis for the
       design rules and restores it before the hold repair.
     - Sign-off ``electrical`` on both outlines
   * - Z5
     - Global placement left a register of the square outline over the seam of
       two abutting SRAMs, more than 20 um from any row that could take a
       spare cluster, and placement stopped.
     - low
     - The search widens to the spare reach (30 um) where 20 um finds nothing.
     - Placement of both outlines; the tall one is unchanged byte for byte
   * - Z6
     - CI ran the block's sources stamp from two steps at once in one build
       folder, and the flow step failed on the stamp's temporary file.
     - low
     - The sources are made once before the steps that read them.
     - CI on a clean clone
   * - Z7
     - The derived abutment figures come from each level's own views and
       netlist, so a level laid out anew with them would move the figures it
       reads.
     - low
     - The stages of every level read fixed figures, and sign-off, the
       hand-off and the checks read the derived ones.
     - ``make check_abutment_ports`` on each level
   * - Z8
     - The documents left a reader at the ports to guess when ``desc_ready``
       is 1, which slot loads a promoted control window, what the 2^19 rule
       means, how long a read stays not ready, the latencies at the ports and
       whether the stage table binds every size, and stated three edges or
       figures wrongly.
     - medium
     - Each figure was confirmed from the RTL and stated where a reader looks
       for it.
     - none needed
   * - Z9
     - Inserting deadlines 0x00000, 0x40000, 0xA0000 and then 0x40000 puts the
       last one ahead of the first 0x40000, against "queued in arrival order",
       which the documents stated without a condition.
     - low
     - Arrival order among equal keys is stated as part of the order that the
       interval rule bounds.
     - none needed
   * - Z10
     - "From the second edge until the reset ends" left open whether packets
       sampled at the first three edges after ``ring_rst_n`` rises are
       handled. They are ignored.
     - low
     - The window is given in pin edges, from the second edge that samples the
       pin low to the third that samples it high.
     - ``ring_reset``
