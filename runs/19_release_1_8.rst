Release 1.8: the queue and the ring reset mended
================================================

Release 1.8 mends two faults of the function that the delivered levels of
releases 1.5.1 and 1.6 share, and lays out both outlines anew from the mended
RTL. The metal revision of release 1.4 leaves the build, since its base
layout is no longer built.

Faults and fixes
----------------

Deadline queue. The compare "a before b when ((a - b) mod 2^20) >= 2^19" is
not transitive where the queued deadlines span more than half the circle. The
insertion set ``behind[i]`` from entry i's compare alone, and ``place`` and
``shift_down`` assumed that ``behind`` is 0 over the leading entries and 1
over the rest. With 0xEDFB5 and 0x4DFB5 queued, 0xADFB5 gave ``behind`` = 1
at entry 0 and 0 at entry 1: entry 0 shifted over entry 1, the new descriptor
was written at positions 0 and 2, and ``count`` rose by one. 0x4DFB5 was never
fetched and 0xADFB5 was delivered twice. ``behind_next`` is now a running OR
of the compare from entry 0, so exactly one position is written. Within one
half circle the order is that of earlier releases.

Ring reset. ``packet`` was gated by ``rst`` only, while ``ring_out_valid`` is
cleared by ``rst | rst_early``. A write sampled at the second ``ring_clk`` edge
of a ring reset raised ``write_request`` for one ring cycle with its response
suppressed, and the core applied it. ``packet`` now also takes ``~rst_early``.
The release 1.5 testbench had predicted the outcome from the node's reset
synchronizer flops and so passed the fault. It now requires that a write with
no response leaves the register unchanged.

The tests, in the block's testbench patch, fail on release 1.7's RTL in the
sign-off's simulator on both outlines and pass on release 1.8's:

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Test
     - Release 1.7 RTL
     - Release 1.8 RTL
   * - ``queue_span``, in run ``queue+queue_span``
     - "window with deadline 0xadfb5 carrier 2 delivered twice"; random part:
       17 windows delivered twice, 19 never
     - every window delivered once, 24 queued at the stall
   * - ``ring_reset``
     - "SCRATCH 0xabcd0002 after a write sampled at edge 2 of a ring reset,
       expected 0x22222222"
     - edge 1 answered and applied, edges 2 and 3 neither
   * - ``refused``, in run ``ring+refused``
     - "SCRATCH after a ring reset 0 cycles into a refused write reads
       0x54000000, expected 0x53000000"
     - passes

The edge 1, edge 3 and edge 2 no-response checks do not fail on release 1.7,
which was right there. Each was seen to fail on a mutant of the ring node made
outside the project (``ring_out_valid`` cleared by ``rst`` alone, and
``rst_early`` taken from the first flop), and no fault was found that reaches
the edge 3 check. Coverage is 99.95% of lines and 99.97% of branches, and the
mutants give 29 of 30 and 19 of 20, the survivors being the two tag mutants
that ``make check_queue_tags`` proves unreachable. The proof passes on the new
queue.

Layouts
-------

Both outlines keep their floorplan, settings and constraints. Synthesis gives
45,495 cells on the tall outline and 45,460 on the square. Two flow faults
showed on the way:

* The square's placement stopped in the spare clusters: a register that global
  placement left over the seam of the north tier's two abutting SRAMs (141.5,
  175.6 um) lay 18.2 um in x from the nearest row that could take a cluster,
  beyond the 20 um search. The search now widens to the spare reach (30 um)
  where 20 um finds nothing. The tall outline's placement came out byte for
  byte.
* Sign-off's ``electrical`` failed on both outlines: 66 clock gate SE pins over
  320 ps at SS on the tall outline (553.5 ps worst) and 45 on the square
  (636.9 ps), behind undersized buffers that placement's repair had put into
  the scan enable tree. Case analysis holds ``scan_en`` constant in both modes,
  so the layout's timer took a slew of 146 ps there and never repaired it. The
  repair on the extracted routing now lifts the case analysis on ``scan_en``
  and ``test_mode`` for the design rules and reads the constraints again before
  the hold repair. On the tall outline it resized 4 cells and added 4 buffers,
  and ``electrical`` then passed 13 of 13.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Sign-off, working build
     - ``tuloma_fft``
     - ``tuloma_fft_square``
   * - Before the routed repair fix
     - FAIL, ``electrical`` only; setup +25.5 ps, hold +7.3 ps
     - FAIL, ``electrical``; setup +6.2 ps, hold +9.6 ps
   * - After it
     - SIGNOFF PASS, 28 passed; setup +25.4 ps, hold +6.9 ps
     - SIGNOFF PASS, 28 passed; setup +6.7 ps, hold +9.6 ps

The limiting setup path of both outlines is ``fetch_req_ready`` to
``u_fetch.fetch_req_valid``, as in release 1.6. The running OR of the queue
compare does not appear among the worst paths.

Abutting ports
--------------

The derived drivers and loads were written again from each new layout's views
and final netlist (``scripts/abutment_ports.py``), after a first sign-off on
release 1.7's figures had given the views. The stages read the fixed figures
of ``constraints/abutment/as_built.sdc``, because a layout built with the
derived figures would move them.

Clean runs
----------

In one clean clone with an empty HOME and build folder, ``make signoff_level
SIGNOFF_ARGS=--record`` ran for ``tuloma_fft`` at ``9ac1d74`` (83.5 minutes)
and, once the square's derived figures were committed, for
``tuloma_fft_square`` at ``ea26dfc`` beside it. The final DEFs
(``85ea2c4e...`` and ``c65cbc27...``) equal the working build's byte for byte,
and every own check passed on both levels. ``make signoff`` as a whole, which
runs the two levels side by side from one commit, was not run on this release.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``tuloma_fft``
     - ``tuloma_fft_square``
   * - Sign-off
     - SIGNOFF PASS, 27 passed (lock N/A outside the project)
     - SIGNOFF PASS, 27 passed (lock N/A outside the project)
   * - Setup ``func`` SS/TT/FF, ps
     - +25.4, +84.3, +110.0
     - +6.7, +71.4, +104.2
   * - Hold SS/TT/FF, ps
     - +10.5, +8.1, +6.9
     - +22.1, +15.4, +9.6
   * - ``power_mw``; IR drop
     - 44.27; 1.73%
     - 45.01; 2.21%
   * - Insertion at SS; skew SS/TT/FF, ps
     - 273.2; 58.9, 48.6, 46.8
     - 312.3; 65.3, 52.7, 45.3
   * - Least port budget slack, setup SS and hold FF, ps
     - +27.6 (``fetch_req_ready``), +8.4
     - +8.2 (``fetch_req_ready``), +10.8
   * - Models, worst difference ``func`` and ``shift`` at SS, ps
     - 0.68; 6.82 (1.0%)
     - 0.79; 9.77 (1.4%)
   * - Four instances, whole column setup SS and hold FF, ps
     - +27.6, +7.3
     - +6.9, +9.6
   * - Placed cells; utilization
     - 53,986; 53.87%
     - 54,830; 52.95%

Against releases 1.5.1 and 1.6, setup at SS moved from +20.5 to +25.4 ps on
the tall outline and from +5.5 to +6.7 ps on the square, hold at FF from +8.0
to +6.9 ps and from +4.7 to +9.6 ps, and the square's skew at SS from 78.9 to
65.3 ps. ``power_mw`` rose by 0.03 and 0.72 mW.

In the project folder, ``signoff run signoff/tuloma_fft.toml --release`` and
``signoff run signoff/tuloma_fft_square.toml --release`` on the same final DEFs
and netlists, with the clean run's ``runs/signoff.csv``, gave SIGNOFF PASS with
29 checks passed each, lock 3 of 3 and record 19 of 19 among them, nothing
open. ``make handoff`` and ``make handoff DERIVATIVE=square`` in the clean
clone wrote 26 views each.

The excerpt ``runs/signoff_clean_checkout.txt`` was written in the clone at
``ea26dfc`` from both levels' build folders; the tall level's run had started
at ``9ac1d74``, and the commit between them changes only the square's derived
figures. The timing models were not written again from the 1.0 GHz
constraints.
