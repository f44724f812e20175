Release 1.2: the release run
============================

Release 1.2 takes the flow changes made after release 1.1 (extraction scaled
to sign-off's by metal, LVT clock gates in the tile, a routed repair aimed at
20 ps and row trims of 15 ps), which the development build had signed off
whole in runs tile-signoff-6 and top-signoff-9 (record
``runs/top-signoff-9.rst``). Its release run is one ``RECORD=1 make
signoff`` on a fresh clone of commit 5a6917f with an empty build folder,
started at 03:30 on 2026-12-22 and ended at 06:20. It rebuilt both levels
from RTL to GDS at four threads (runs tile-signoff-7, top-signoff-10 and
top-ir-10) and ran every own check on their layouts. Beside its last own
checks, ``make pictures`` and ``make views-check`` ran in the same clone on
the same layouts (runs tile-views-4 and top-views-4).

The final DEFs of both levels are byte for byte those of the development
build's runs tile-final-5 and top-route-34, and each sign-off figure equals
that of tile-signoff-6 and top-signoff-9. With ``--record`` the command
wrote the same figures to ``runs/signoff.csv`` that it already held.

Sign-off
--------

Both levels end SIGNOFF PASS::

    SIGNOFF PASS sma_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sma_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Lines of the reports::

    sma_tile setup/func/SS 0.022576 ns (at least 0), pixel_row[1].u_row.u_compact_merge.lane_activation[1]$_DFFE_PP_/QN to pixel_row[1].u_row.u_multiply.product[14]$_DFFE_PP_/D
    sma_tile hold/func/FF 0.008982 ns (at least 0), act_data[123] to u_activation.staged_data[123]$_DFFE_PP_/D
    sma_tile drop/VDD 0.35229 % (at most 1), drop/VSS 0.30829 % (at most 1)
    sma_top setup/func/SS 0.018516 ns (at least 0), u_drain.sums_group[0]$_DFFE_PP_/QN to u_requant.g_lane[2].u_lane.part_high[18]$_DFFE_PP_/D
    sma_top hold/func/FF 0.011634 ns (at least 0), u_drain.sums[29]$_DFFE_PP_/QN to u_drain.sums[24]$_DFFE_PP_/SI
    sma_top port_skew/func/SS/clk 0.037811 ns (at most 0.04445), u_weight_port.entry_data[0][125]$_DFFE_PP_/CLK at 0.4671, mean 0.5049
    sma_top drop/VDD 0.85343 % (at most 2), drop/VSS 1.3996 % (at most 2), last VSS strap 40 um below the north edge
    sma_top_vdd_north drop/VDD 1.18 % (at most 2), drop/VSS 0.86314 % (at most 2), last VDD strap 40 um below the north edge
    sma_top total 123.1 mW on the run test=workload, mode func, corner TT

Own checks
----------

Every step of ``checks/signoff_all.sh`` passed:

- port timing against the neighbours: 12 of 12 items, input setup
  +10.6 ps at SS (``r_ready``), input hold +51.3 ps at FF against 320 ps,
  output hold +54.8 ps against 370 ps;
- clock tree, flat: latest flop 578.0 ps at SS (``u_tile[7]``), skew
  77.2 ps at SS and 63.9 ps at FF;
- Vt mix: tile SLVT 4.34%, RVT 74.26% of 22,105 cells; top SLVT 9.96%,
  RVT 72.25% of 65,550 cells;
- outline: tile 56.48% full, 105.624 um wide; die aspect 1.194; channels
  5.400 to 8.424 um;
- feed points of the chip's straps, both configurations;
- scan shift: 9 of 9 items at the tile and 137 of 137 at the top;
- four-state reset: 8 of 8 items;
- IR with the last VDD strap 40 um below the north edge (run top-ir-10):
  VDD 1.18%, VSS 0.86%;
- flat timing across the hierarchy: functional mode setup +18.5 ps at SS
  and +223.9 ps at FF, hold +24.1 ps at SS and +10.0 ps at FF (inside
  ``u_tile[13]``); shift mode setup +2,847.7 ps at SS and +4,397.3 ps at
  FF, hold +24.1 ps and +10.0 ps;
- Vt mix and timing report (``make vt-timing-report``, the flow's
  extraction): every level, mode and corner without a violation, the top
  +15.2 ps of setup at SS and +13.0 ps of hold at FF, the tile +21.6 ps
  and +8.5 ps; every clock cell of both levels LVT (tile 155 buffers,
  907 gates and 455 buffers behind them; top 194, 979 and 1,009). The
  report equals the development build's but for the commit it names.

Views check
-----------

``make views-check`` on the release layouts passed 18 items at the tile
(run tile-views-4) and 18 at the top (run top-views-4). Each hand-off SDC
stands alone and times the final database within 0.001 ps of the committed
constraints in both modes.

Against the development build
-----------------------------

=========================================  ==================  ==================
Item                                       top-signoff-9       This run
=========================================  ==================  ==================
tile / top final DEF                       reference           byte for byte equal
tile setup at SS / hold at FF              +22.6 / +9.0 ps     +22.6 / +9.0 ps
top setup at SS / hold at FF               +18.5 / +11.6 ps    +18.5 / +11.6 ps
port skew at SS                            37.8 ps             37.8 ps
IR VSS / VDD at its worst offset           1.40 / 1.18%        1.40 / 1.18%
top power (TT, workload)                   123.12 mW           123.12 mW
=========================================  ==================  ==================

What failed or went unchecked
-----------------------------

Nothing failed. The record check of both sign-off runs wrote figures and
compared none, since ``--record`` was given. The flow's own timing misses
its aim of 5 ps against sign-off in two places, listed in
``signoff/pending`` (setup at FF 8.5 ps apart, and the clock pins of
``u_tile[6]`` and ``u_tile[7]`` 8 ps early); the layouts being those of
top-route-34, ``make parasitics-report`` was not run again on them. The
port-equivalence check runs outside this run, as outside CI.
