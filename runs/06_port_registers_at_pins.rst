West port registers at their pins
=================================

The fence of the fetch and descriptor ports is an 8 x 25 um strip against the
west core edge, and the placer kept each register anywhere inside it. On the
layout of commit ``6289634`` the fetch registers lay up to 30.2 um from their
pins (pin centre to flop centre, along x and y), against the 15 um of the
specification::

    desc_*         74 regs, mean 13.4 um, worst 26.9 um (desc_data[40])
    fetch_req_*    14 regs, mean 26.7 um, worst 30.2 um (fetch_req_ready)
    fetch_rsp_*   129 regs, mean 11.6 um, worst 28.5 um (fetch_rsp_valid)

Each of these 217 registers is now placed at the free slot nearest its pin, in
three columns 1.62 um apart against the west edge, and held there through both
global placements, then released for legalization and repair (commit
``6c08245``). The floorplan check fails where one lies farther than 15 um from
its pin, and refused a floorplan with a register 42.8 um away. The registers
came to lie within 6.9 um at placement and within 11.4 um on the routed
layout.

The first whole sign-off of that layout passed with setup at +41.7 ps, but hold
fell to +4.9 ps at FF, at the data inputs of bank 0::

    0.0049 Startpoint: u_engine.u_banks.g_bank[0].u_sram.data_in[69]$_DFF_P_ Endpoint: u_engine.u_banks.g_bank[0].u_sram.u_macro

The repair on the global routes had seen this path at +20.6 ps. Its launching
register sits on a leaf behind the bank's data clock gate, which arrived at
128.2 ps in the estimate and at 118.7 ps once routed and extracted, while the
SRAM clock pin moved by 1.8 ps only. The hold repair on the global routes now
takes 18 ps of hold uncertainty at the SRAM clock pins in place of the
constraints' 8 ps (commit ``6cf110f``). It inserted 1,010 hold buffers instead
of 710, and sign-off hold came back to +9.6 ps.

.. list-table::
   :header-rows: 1

   * - Stage (ps)
     - ``6289634``
     - ``6c08245``
     - ``6cf110f``
   * - Legal placement, setup
     - +19.0
     - +28.7
     - +28.7
   * - Clock tree and repair, setup / hold
     - +17.1 / +15.0
     - +16.7 / +15.0
     - +16.7 / +15.0
   * - Global route and repair, setup / hold
     - +14.8 / +15.0
     - +26.0 / +15.0
     - +26.0 / +15.0
   * - Sign-off, setup (func SS) / hold (func FF)
     - +24.1 / +10.4
     - +41.7 / +4.9
     - +42.0 / +9.6
   * - Cell area (um2), sign-off
     - 8,002
     - 7,944
     - 7,976
   * - Farthest fetch or descriptor register (um)
     - 30.2
     - not measured
     - 11.4

Both runs had no global-route overflow and no router or DRC violation. The
run of commit ``6cf110f`` was made with ``make signoff SIGNOFF_ARGS=--record``
and renewed ``runs/signoff.csv``::

    SIGNOFF PASS tuloma_fft: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its own checks passed: 50,980 logic cells with 3.5% SLVT, clock insertion
250.8 ps at SS with 59.6 ps of skew over registers and macro clock pins, every
port register within 10.6 ps of the mean arrival, static IR drop 2.23%
(15.6 mV) on VDD, 60.65 mW, and the column of four instances met setup and hold
in both modes at SS, TT and FF. The result registers on the east edge were left
to their fence and lie up to 19.7 um from their pins.
