The release run of release 1.0: make signoff on a clean checkout of commit 9e0e414
=====================================================================================

``RECORD=1 make signoff`` ran on a fresh clone of commit 9e0e414, with an
empty build folder, from 15:09 to 18:46 on 2026-12-21. It rebuilt the tile
and the top from RTL to GDS at four threads, wrote the hand-off views, ran
the sign-off command on both levels with ``--record`` (runs tile-signoff-4
and top-signoff-7), the IR run with the last VDD strap at the north edge
(top-ir-7), and the project's own checks. Each step's log stood in
build/signoff_all. The tile's and the top's final DEFs are byte for byte
those of the closing run of commit 0c3cc11 (tile-signoff-3 and
top-signoff-6), and so the figures below equal that run's. Its sign-off
figures left ``runs/signoff.csv`` unchanged.

Sign-off
--------

Lines of the tile's report (tile-signoff-4)::

    OPEN  goals        2 of 3 items passed, 0 s
            error width_um: this run measured no figure width_um; it has all_levels_cells, ... die_width_um, ... [open: limit: the locked goal names a figure width_um, ...]
    figures: ... synth_cells=18310 die_area_um2=7528.9 ... power_mw=5.8366 period_ns=0.889 setup_slack_ns=0.026157 hold_slack_ns=0.00523 ...
    SIGNOFF OPEN sma_tile (not signed off): 25 passed; open: goals; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record

IR in the tile: VDD 0.36% (2.53 mV), VSS 0.31% (2.2 mV), at most 1%.

Lines of the top's report (top-signoff-7)::

    PASS  slack        36 of 36 items passed, 1746 s
    PASS  electrical   13 of 13 items passed, 1734 s
    PASS  clocks       10 of 10 items passed, 3338 s
            port_skew/func/SS/clk: 0.037299 ns (at most 0.04445), u_activation.beat_data[540]$_DFFE_PP_/CLK at 0.4679, mean 0.5052; 0 of 944 port registers over
    PASS  drc          3 of 3 items passed, 4213 s
    PASS  ir           2 of 2 items passed, 4821 s
            drop/VDD: 0.90214 % (at most 2), 6.31 mV at u_tile[5] (174.624, 195.48)
            drop/VSS: 1.5449 % (at most 2), 10.8 mV at hold104516 (223.155, 387.72)
    OPEN  levels       0 of 1 items passed, 0 s
            fail sma_tile: build/signoff/sma_tile/report.json says OPEN [open: listed at the block's level]
    PASS  goals        3 of 3 items passed, 0 s
    figures: ... synth_cells=21391 die_area_um2=1.8258e+05 ... power_mw=127.45 period_ns=0.889 setup_slack_ns=0.008912 hold_slack_ns=0.008711 timed_endpoints=50664 exceptions=2 excepted_endpoints=0
    SIGNOFF OPEN sma_top (not signed off): 27 passed; open: levels; not applicable: lock, frozen, antenna, rebuilt, faults, record

The lock check had nothing to compare in the clone, which has no copy of
the locked limits' source beside it; ``signoff lock`` in the development
checkout passed on the same files (``LOCK PASS``, 0 of 2 locked files
missing or changed).

IR with the last VDD strap 40 um below the north edge (top-ir-7,
``signoff/sma_top_vdd_north.toml``)::

    drop/VDD: 1.2431 % (at most 2), 8.7 mV at clkbuf_leaf_105_clock_top (243.27, 386.91)
    drop/VSS: 0.98286 % (at most 2), 6.88 mV at hold104516 (223.155, 387.72)

Every check of the sign-off command passes at both levels except the
tile's width goal, which names a figure that the command does not measure,
and the top's levels check, which takes the tile's verdict. Sign-off's
port-register skew, which top-signoff-4 failed at 50.1 ps, is 37.3 ps.

Own checks
----------

All on the release run's own layouts and sign-off parasitics:

- scan shift through all 136 chains: 137 items pass;
- four-state reset: 8 of 8 items pass, at both levels;
- Vt mix: tile SLVT 7.34%, RVT 76.80% of 22,108 cells; top SLVT 13.49%,
  RVT 67.55% of 67,431 cells;
- outline: tile 56.52% full, 105.624 by 71.280 um (1.482), width at most
  106.8 um; die 466.992 by 390.960 um (1.194); channels 5.4 to 8.4 um;
- feed points of the chip's straps: pass;
- clock tree, flat: latest flop 574.2 ps at SS (a flop of u_tile[6]),
  earliest 502.0 ps, mean 558.2 ps; 360.9 ps at FF; skew 72.2 ps at SS and
  60.5 ps at FF; the tiles' means 550.1 to 566.6 ps at SS; PASS;
- port timing against the neighbours' clock: FAIL on one item of twelve::

    FAIL  setup inputs SS at 590 ps: worst -22.8 ps, r_ready to u_result_fifo.stored[3]$_SDFF_PP0_/D

  on the same layout and parasitics, the closing run's look at each group
  read ``a_valid`` 21.5 ps short (to a clock gate enable) and ``a_data``
  10.1 ps short (``a_data[239]``); output hold at FF against 370 ps is
  +22.9 ps;
- flat timing across the hierarchy: functional mode setup +8.9 ps at SS
  and +171.6 ps at FF, hold +20.0 ps at SS and +8.7 ps at FF; shift mode
  setup +3,136.3 ps at SS and +4,528.3 ps at FF, hold +20.0 ps and
  +8.7 ps; PASS.

- Vt mix and timing report (``make vt-timing-report``, the layout's own
  extraction): top functional setup -4.9 ps at SS at two endpoints
  (``u_drain.sums_group[0]`` to ``u_requant.g_lane[2].u_lane.part_high[34]``),
  which sign-off's extraction and the flat timing check read +8.9 ps; every
  other level, mode and corner without a violation.

The run took 218 minutes and ended ``13 passed, 1 failed``: the port timing
check. Every figure above equals the closing run's.
