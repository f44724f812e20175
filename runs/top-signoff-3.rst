The release run: make signoff on a clean checkout
=================================================

``RECORD=1 make signoff`` ran on a fresh clone of commit 8cf6972, with an
empty build folder, from 23:47 to about 02:30 (the tile's sign-off beside
the top's layout, the two flat timer checks side by side). It rebuilt the
tile and the top from RTL to GDS, wrote the hand-off views, ran the
sign-off command on both levels with ``--record`` and then the project's
own checks. Each step's log stood in build/signoff_all. The tile's and the
top's layouts came out identical, DEF for DEF, to runs tile-final-4 and
top-route-11 of the development build: the flow repeats exactly at its
fixed thread count.

Sign-off
--------

- sma_tile (run tile-signoff-2): SIGNOFF PASS, 26 checks; setup +26.2 ps
  at SS, hold +5.2 ps at FF, IR 0.36%, 22,108 placed cells, 56.5% of the
  core.
- sma_top (run top-signoff-3): SIGNOFF FAIL, 28 checks passed and one
  failed::

    FAIL  ir           1 of 2 items passed, 3358 s
            fail drop/VSS: 2.4451 % (at most 2), 17.1 mV at clkbuf_leaf_120_clock_top (223.29, 386.64)

  VDD dropped 1.46%. Setup +16.2 ps at SS, hold +11.0 ps at FF, clock
  skew 27.4 ps and port registers within 12.6 ps of the mean (sign-off's
  own clock figures), 64,723 placed cells, SLVT 20.76%.

The drop stands at the middle of the north edge. The die is 4.3 um taller
than top-signoff-2's (the tile grew with its lower utilization), and the
VSS straps of the chip's M8 grid, assumed 40 um apart, leave 31 um between
the last one and the north edge, which the band's current runs down on the
M7 straps. Top-signoff-2 dropped 1.83% there.

Own checks
----------

@OWN@
