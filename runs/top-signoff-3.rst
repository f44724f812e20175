The release run: make signoff on a clean checkout
=================================================

``RECORD=1 make signoff`` ran on a fresh clone of commit 8cf6972, with an
empty build folder, from 23:47 to 02:46 (the tile's sign-off beside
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

All on the release run's own layouts and sign-off parasitics:

- scan shift through all 136 chains on the scan-inserted netlists: 137
  items pass;
- four-state reset: 8 of 8 items pass, at both levels;
- Vt mix: tile SLVT 7.34%, RVT 76.80%; top SLVT 20.76%, RVT 65.03%;
- outline: tile 56.52% full, 105.624 by 71.280 um (1.48); die 466.992 by
  390.960 um (1.194); channels 5.4 to 8.4 um;
- clock tree, flat: skew 51.9 ps at SS and 58.4 ps at FF; port registers
  560.4 to 583.0 ps at SS, all inside the window; insertion delay FAIL::

    FAIL  insertion delay SS: latest 606.8 ps at u_tile[4]/pixel_row[1].u_row.u_accumulator.accumulator[160]$_DFFE_PP_, at most 590 ps (earliest 554.9, mean 578.2)

  The tiles' means lie 30.9 ps apart at SS, against about 16 ps in the
  layout's own extraction of the same tree;
- port timing against the neighbours' clock: FAIL on one item of eight::

    FAIL  setup inputs SS: worst -2.7 ps, a_data[124] to u_activation.beat_data[124]$_DFFE_PP_/D, neighbours at 590.0 ps

- flat timing across the hierarchy: functional mode setup +9.2 ps at SS
  and +163.3 ps at FF, hold +26.2 ps at SS and +10.4 ps at FF; shift mode setup +2,821.5 ps
  at SS and +4,399.0 ps at FF, hold +26.2 ps and +10.4 ps. PASS.

The run took 180 minutes and ended ``8 passed, 3 failed``: the top's
sign-off, the port timing and the clock tree checks.

Next
----

The static drop and the insertion delay are the next work: the tiles'
flops aimed about 20 ps earlier, with the figures read from sign-off's
parasitics rather than the layout's own, and the VSS current at the north
edge spread or given more M7 (wider straps alone reached 2.23%, run
top-route-12).
