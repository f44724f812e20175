Wider M7 straps against the top's VSS drop
==========================================

Run top-route-12 took the top from its grid to the final database with
the release settings and one change in the grid: M7 straps 0.864 um wide
instead of 0.544 um (the pair still every 11.88 um). The sign-off
command's IR check then ran alone on it
(``signoff run signoff/sma_top.toml --only ir``, 26 minutes)::

    FAIL  ir           1 of 2 items passed, 1562 s
            fail drop/VSS: 2.2324 % (at most 2), 15.6 mV at clkbuf_leaf_142_clock_top (223.776, 386.1)

Against 2.45% in top-signoff-3 the drop fell by a tenth only, at the same
place, the middle of the north edge under the clock pin. The wider straps
took M7 tracks from the column buses: the flow's final setup slack fell
from +18.0 ps to +1.4 ps, and the latest flop of the top from 581.8 ps to
594.7 ps in the layout's own timing. The change was not kept; the drop
there needs more than the M7 straps' width (see the pending list).
