Clean rebuild of the release
============================

``make signoff`` was run on a fresh clone of commit ``fdfc316``. It rebuilt a
final DEF identical to that of the run of commit ``6cf110f`` (SHA-256
``c36f6fcc...``), and sign-off passed with the record check, which holds the
run's figures within 2% of ``runs/signoff.csv``::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS tuloma_fft: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every own check passed on it with the figures of the run record "West port
registers at their pins": scan shift through all 16 chains, the four-state
reset, the SLVT share (3.5%), the clock tree at SS, TT and FF, the timebase
structure, the Liberty models against flat timing, the two-instance abutment
and the flat column of four instances in both modes. Each view check failed
on its bad input. The whole command took 24 minutes.

The checks' shared file of commit ``201d391`` changes no check's figure. The
model accuracy, abutment and column checks and their bad inputs were run again
with it on the views, netlist and parasitics of this rebuild, and CI was run
on a clean clone of the same commit with an empty home folder (11 passed, 0
failed).
