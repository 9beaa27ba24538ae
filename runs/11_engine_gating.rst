Valid gating of the engine data path
====================================

The data path registers of the compute engine were moved behind clock gates
enabled by the valid bits of the pipeline (commit ``f52fe1a``, on the layout
flow of commit ``5945e6d``, groups and enables in the Tuloma-FFT
specification, Clock gating). The layout was rebuilt
from synthesis with the flow settings unchanged, and the ``power``, ``slack``,
``clocks`` and ``electrical`` checks of sign-off ran on it. The ``lock``,
``design``, ``bench``, ``coverage`` and ``mutants`` checks ran on the RTL.
The layout of commit ``5945e6d`` was rebuilt in the same way for comparison,
and only its ``power`` check was run.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Power (mW)
     - ``5945e6d``
     - ``f52fe1a``
     - Change
   * - ``power_mw``
     - 44.131
     - 42.460
     - -1.671
   * - Flip-flops
     - 8.688
     - 7.383
     - -1.305
   * - Clock (tree buffers and gates)
     - 3.128
     - 3.285
     - +0.157
   * - Clock gates (104 and 135)
     - 0.277
     - 0.535
     - +0.258
   * - Combinational
     - 9.839
     - 9.309
     - -0.530
   * - Flip-flops of ``u_engine.g_lane[*].u_cmul``
     - 3.716
     - 2.530
     - -1.186
   * - Flip-flops of ``u_engine.u_twiddle``
     - 0.764
     - 0.739
     - -0.025
   * - Flip-flops of ``u_engine.u_butterfly``
     - 0.677
     - 0.665
     - -0.012
   * - Flip-flops of ``u_engine.u_transpose``
     - 0.798
     - 0.763
     - -0.035

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - ``power_mw``
     - 42.46
   * - Flip-flops (9,926)
     - 7.383 mW
   * - Clock tree buffers (692) and clock gates (135)
     - 2.749 mW and 0.535 mW
   * - Setup slack, worst mode at SS
     - +30.2 ps (``twiddle_factor`` into a lane's byte products)
   * - Hold slack, worst at FF
     - +12.0 ps
   * - ``clk`` insertion and skew at SS (own clock tree check)
     - 288.0 ps and 63.1 ps
   * - ``compute4096_cycles``
     - 6,232
   * - Coverage, lines and branches
     - 99.95% and 99.97%
   * - Mutants, all and control
     - 29 of 30 and 19 of 20

The two surviving mutants are in the deadline queue (``has_tag`` and
``do_tag``) and have nothing to do with the gates.

Engine registers after the change:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Instance
     - Flip-flops
     - Flip-flop power (mW)
     - Clock gates
   * - ``u_engine.g_lane[*].u_cmul``
     - 1,712
     - 2.530
     - 20
   * - ``u_engine.u_twiddle``
     - 482
     - 0.739
     - 2
   * - ``u_engine.u_butterfly``
     - 264
     - 0.665
     - 2
   * - ``u_engine.u_transpose``
     - 726
     - 0.763
     - 20

Activity
--------

In the workload run the engine carries valid data in 93.5% of the cycles
(``side_valid[0]`` is high for that share of the run), so the valid enables
remove few edges and the butterfly and twiddle registers cost about what they
did on ``clk``. Most of the gain comes from the multiplier lanes, which load
their product registers only for a multiplied operand and their pass registers
only for a bypassed one. The pass registers of lanes 1 to 3 now take 0.22 uW
per flip-flop and the product registers of lane 0, which bypasses in every
inner stage, about 0.5 uW, against 1.9 to 2.0 uW for the product registers of
lanes 1 to 3.

Not checked
-----------

The routing, DRC, LVS, gate-level simulation, equivalence and the other
sign-off checks were not run on this layout.
