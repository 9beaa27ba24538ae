Release 1.0
===========

Release 1.0 is the layout of commit ``4ab2ca5``, the outline at the die aspect
with the west column split at the port fence (run record "Outline at the die
aspect and the west column"). Later commits change documents,
records, comments and the names of scratch folders of the checks only.

Recorded sign-off
-----------------

``make signoff SIGNOFF_ARGS=--record`` was run on a fresh clone of commit
``4ab2ca5``. It rebuilt a final DEF identical to that of the run of commit
``371541b`` (SHA-256 ``fc46976f...``), renewed ``runs/signoff.csv`` and gave::

    SIGNOFF PASS tuloma_fft: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... die_area_um2=37896 core_area_um2=36186 cell_area_um2=8033.3 wire_length_um=5.4216e+05
      power_mw=61.19 period_ns=1 setup_slack_ns=0.040009 hold_slack_ns=0.01253 ... die_aspect=1.6
      core_utilization_pct=53.25

The bench passed its 15 runs, the ``test_mode`` run among them, with 99.95% of
lines and 99.97% of branches covered and 29 of 30 and 19 of 20 mutants caught.
Static IR drop was 2.37% (16.6 mV) on VDD at 61.19 mW.

The own checks then passed on the rebuilt layout, and each failed on its bad
input:

* scan shift through all 16 chains (641 to 642 flops in the core chains, 287
  in the ring chain) and the four-state reset;
* SLVT share 4.0% of 51,732 logic cells (LVT 8.9%, RVT 87.1%);
* clock tree: insertion 248.2 ps at SS, skew 49.9, 43.4 and 44.9 ps at SS, TT
  and FF, every port register within 8.4 ps of the mean arrival;
* timebase structure, 20 bits from pin to one register to pin;
* floorplan on the final layout: die 153.90 x 246.24 um, utilization 53.2%,
  fetch and descriptor registers within 11.2 um and result registers within
  8.2 um of their pins, region densities 41.3 and 30.9% (tiers), 49.8% (band),
  34.7, 39.8 and 11.9% (column north, ports and south);
* worst paths, 8 of them equal to the sign-off figures within 0.1 ps, and the
  port budget paths, every budget met;
* Liberty models against flat timing, worst 0.75, 0.50 and 0.54 ps in
  ``func`` and 4.12, 3.59 and 2.72 ps in ``shift`` at SS, TT and FF;
* hand-off constraints against the project constraints, 1,100 slacks each in
  both modes at three corners, within 0.0001 ps;
* pin order against the abstract, 547 signal pins;
* two-instance abutment, timebase chain +593.4 ps setup and +190.7 ps hold at
  SS, +111.0 ps hold at FF;
* column of four instances in both modes at SS, TT and FF, whole-column slack
  equal to the block's (``func``: +40.0 ps setup at SS, +12.5 ps hold at FF;
  ``shift``: +628.2 ps and +12.5 ps).

The whole command took 29 minutes on 15 cores.

Release sign-off
----------------

With ``runs/signoff.csv`` of the recorded run committed (commit ``54f3599``),
``signoff run signoff/tuloma_fft.toml --release`` on the same build applied
the release bars, with nothing open, and compared the figures with the
record::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS tuloma_fft: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report gives ``release: true`` and no check left out. The run took 16
minutes. ``make handoff`` on the same build then collected 19 views in
``build/tuloma_fft/handoff`` (444 MB): the GDS, the LEF abstract, the
functional and shift models at SS, TT and FF, the sign-off netlist, the SPEF
of each corner, the hand-off constraints of both modes at each corner and the
pin order.

CI (``bash .ci/run``) on a clean clone of commit ``a1f6ad0`` with an empty
home folder gave 11 passed, 0 failed, in 8.6 minutes beside the release run,
and again on commit ``c12ea63``, in 7.6 minutes. The model accuracy's bad
input and the hand-off constraint check were run again on the release build
after commit ``6772972`` renamed their scratch folders, and passed.

Worst paths
-----------

The worst setup and hold path of each mode at SS and FF, from the sign-off
reports of the recorded run, are in ``runs/worst_paths.rst``, written by
``make worst_paths``. Setup at SS is limited by the complex multipliers of the
middle band, setup at FF by the fetch request path from ``fetch_req_ready``,
and hold in both modes by the bank 6 data paths at the SRAM::

    func SS setup  +40.0 ps  u_engine.g_lane[2].u_cmul.real_imag_low_low[0] -> u_engine.g_lane[2].u_cmul.sum_imag[32]
    func SS hold   +32.2 ps  u_engine.u_butterfly.outputs[58] -> u_engine.u_banks.g_bank[6].u_sram.data_in[8]
    func FF setup +174.0 ps  fetch_req_ready -> u_fetch.fetch_req_addr[1]
    func FF hold   +12.5 ps  u_engine.u_banks.g_bank[6].u_sram.data_in[37] -> u_engine.u_banks.g_bank[6].u_sram.read_data[67]

The shift mode has the same hold paths, and its setup is limited by a
crossing bounded to one core period, at +628.2 ps (SS). The limiting path of
each port budget is listed in ``runs/port_paths.txt`` and in the integration
notes.

Hold at FF stands at +12.5 ps, above the +9.6 ps of the layout of commit
``6cf110f``, and still rests on the SRAM's typical-only view.
