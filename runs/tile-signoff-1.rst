Tile sign-off, first pass
=========================

The tile was signed off from its routed database at commit 725c2f1 (the
layout of run tile-final-2, the bench with the all-ones power-up run, and
the top RTL that the bench instantiates). Every check of the sign-off
command passed, in both modes at SS, TT and FF, and the figures were
recorded in ``runs/signoff.csv``.

The run before it (tile-final-2) failed only gate simulation: the top's
result FIFO assertion fired at time zero from a random power-up state,
before any reset had acted. The bench now switches assertions on when the
ports first become ready after reset, and gate simulation passes from
three random starts and from all ones.

Lines from the report::

    PASS  bench        13 of 13 items passed, 66 s
    PASS  slack        30 of 30 items passed, 254 s
    PASS  drc          3 of 3 items passed, 650 s
    PASS  mutants      2 of 2 items passed, 650 s
    PASS  gatesim      20 of 20 items passed, 978 s
    PASS  clocks       10 of 10 items passed, 1162 s
    PASS  ir           2 of 2 items passed, 1731 s
    SIGNOFF PASS sma_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

===========================  ===============  ===============
Figure                       tile-final-2     tile-signoff-1
===========================  ===============  ===============
Setup slack at SS            +26.5 ps         +26.5 ps
Hold slack at FF             +9.1 ps          +9.1 ps
Gate simulation              18 of 18 failed  20 of 20 passed
Power at TT                  6.02 mW          6.02 mW
Verdict                      FAIL             PASS
===========================  ===============  ===============

Not judged by this run: the scan shift through the chains, the four-state
reset check, flat timing across the hierarchy and the Vt mix, which are
the project's own checks. The DRC deck ran on 36 of the die's 88 windows
of 10 um, as the command does for a die of this size.
