After release 1.1: correlated extraction, LVT clock gates in the tile and a 20 ps routed aim
==========================================================================================

Release 1.1 (runs tile-signoff-5 and top-signoff-8) passed sign-off with
+0.2 ps of setup at SS at the top, and its tile kept 853 SLVT clock gates
under LVT buffers. Three changes went into one build of both levels after
it, each from a measured cause:

- Extraction (record ``runs/extraction-1.rst``): both levels' routed
  extraction takes the kit's rules scaled by metal, capacitance to
  sign-off's per um on M2 to M7, and M6 and M7 resistance raised by a
  quarter to stand for sign-off's coupling at the far end of long wires.
- Tile clock gates (record ``runs/tile-clock-vt-1.rst``): every clock gate
  is made LVT once the tree is built, and the gate's other flavours are
  barred in the repairs after it.
- Aim: the routed repair aims at 20 ps of setup, since a few paths with
  long straight M3 to M5 wires still read up to 15 ps better in the flow
  than at sign-off, and rows 0 and 2 of the tiles are trimmed 15 ps against
  rows 1 and 3, the mean gap that sign-off reads between the pairs.

The tile was rebuilt from the release run's placement (runs tile-final-5
and tile-signoff-6), the top from synthesis, since the tile's timing view
changed (runs top-route-34 and top-signoff-9). Both ran at four threads in
the development build folder, from the code of commit 0b1eaf2 merged with
the records of release 1.1. Both whole sign-off runs used ``--record``.

Sign-off
--------

Both levels end SIGNOFF PASS::

    SIGNOFF PASS sma_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sma_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Lines of the reports::

    sma_tile setup/func/SS: 0.022576 ns, pixel_row[1].u_row.u_compact_merge.lane_activation[1] to pixel_row[1].u_row.u_multiply.product[14]
    sma_tile hold/func/FF: 0.008982 ns, act_data[123] to u_activation.staged_data[123]
    sma_top setup/func/SS: 0.018516 ns, u_drain.sums_group[0]$_DFFE_PP_/QN to u_requant.g_lane[2].u_lane.part_high[18]$_DFFE_PP_/D
    sma_top hold/func/FF: 0.011634 ns, u_drain.sums[29]$_DFFE_PP_/QN to u_drain.sums[24]$_DFFE_PP_/SI
    sma_top port_skew/func/SS/clk: 0.037811 ns (at most 0.04445), u_weight_port.entry_data[0][125]$_DFFE_PP_/CLK at 0.4671, mean 0.5049
    sma_top drop/VDD: 0.85343 %, drop/VSS: 1.3996 % (at most 2), last VSS strap 40 um below the north edge
    sma_top power total: 123.1 mW on the run test=workload, mode func, corner TT

The flow against sign-off
-------------------------

``make parasitics-report`` on the new top (the flow's extraction is now
the layout's own) against sign-off's parasitics of top-signoff-9:

====================================== ============= ============= =============
Figure                                 Flow          Sign-off      Apart
====================================== ============= ============= =============
setup at SS, worst                     +15.2 ps      +18.5 ps      3.3 ps
hold at SS, worst                      +33.7 ps      +34.3 ps      0.6 ps
setup at FF, worst                     +217.4 ps     +225.9 ps     8.5 ps
hold at FF, worst                      +13.0 ps      +11.6 ps      1.4 ps
tile clock pins at SS, late            311.6 to      313.4 to      -8.0 to
                                       328.2 ps      335.3 ps      +0.5 ps
tile clock pins at FF, late            197.5 to      198.6 to      -8.2 to
                                       208.6 ps      216.5 ps      -0.3 ps
====================================== ============= ============= =============

The worst setup and hold at SS and hold at FF fall within 5 ps of
sign-off's. Setup at FF stays 8.5 ps apart, on the ``a_ready`` output,
whose budget counts from a reference register that the layout tool picks
apart from sign-off (run extraction-1). Fourteen tile clock pins lie within
4 ps of sign-off's; ``u_tile[6]`` and ``u_tile[7]`` read 8 ps early at both
corners, which the 5 ps aim does not meet. At the endpoints of sign-off's
worst 200 setup paths the flow reads a median 1.6 ps better than sign-off,
with 80% between +0.3 and +2.8 ps and the extremes at -17.0 and +25.0 ps.

Own checks
----------

On the layouts and sign-off parasitics of this run:

- port timing against the neighbours: 12 of 12 items pass, input setup
  +10.6 ps at SS (``r_ready``), input hold +51.3 ps at FF against 320 ps,
  output hold +54.8 ps against 370 ps;
- clock tree, flat: latest flop 578.0 ps at SS (``u_tile[7]``), skew
  77.2 ps at SS and 63.9 ps at FF; PASS;
- Vt mix: tile SLVT 4.34%, RVT 74.26% of 22,105 cells; top SLVT 9.96%,
  RVT 72.25% of 65,550 cells;
- outline: tile 56.48% full, width 105.624 um; die aspect 1.194;
- feed points of the chip's straps: pass;
- scan shift: 9 of 9 items at the tile and 137 of 137 at the top;
- four-state reset: 8 of 8 items pass;
- IR with the last VDD strap 40 um below the north edge
  (``signoff/sma_top_vdd_north.toml``, run top-ir-9): VDD 1.18% and VSS
  0.86%, at most 2%;
- flat timing across the hierarchy: functional mode setup +18.5 ps at SS
  and +223.9 ps at FF, hold +24.1 ps at SS and +10.0 ps at FF (inside
  ``u_tile[13]``); shift mode setup +2,847.7 ps at SS and +4,397.3 ps at
  FF, hold +24.1 ps and +10.0 ps; PASS;
- Vt mix and timing report (``make vt-timing-report``, the flow's
  extraction): every level, mode and corner without a violation, the top
  +15.2 ps of setup at SS and +13.0 ps of hold at FF, the tile +21.6 ps
  and +8.5 ps; every clock cell of both levels LVT (tile 155 buffers,
  907 gates and 455 buffers behind them; top 194, 979 and 1,009).

Against release 1.1
-------------------

==================================== ============== ==============
Item                                 Release 1.1    This run
==================================== ============== ==============
tile setup at SS / hold at FF        +26.2 / +5.2   +22.6 / +9.0
top setup at SS / hold at FF         +0.2 / +12.9   +18.5 / +11.6
port skew at SS                      24.5 ps        37.8 ps
port timing, input setup at SS       +7.3 ps        +10.6 ps
tile clock gates                     853 SLVT       907 LVT
tile / top SLVT share                7.34 / 15.24%  4.34 / 9.96%
top cells                            72,019         65,550
top power (TT, workload)             129.06 mW      123.12 mW
tile power (TT, workload)            5.84 mW        5.52 mW
latest flop at SS                    569.1 ps       578.0 ps
skew SS / FF                         60.0 / 62.0    77.2 / 63.9
IR VSS / VDD at its worst offset     1.36 / 1.21%   1.40 / 1.18%
==================================== ============== ==============

The top's setup margin at sign-off rose from +0.2 to +18.5 ps, and every
level keeps at least 5 ps of setup at SS and of hold at FF. The flow's
figures now come within a few ps of sign-off's, so the routed repair's
aim reaches sign-off. The LVT clock gates made the tiles about 6 ps later,
so the latest flop rose to 578.0 ps and the skew to 77.2 ps, within their
limits, and sign-off's port-register skew rose to 37.8 ps of 44.45 ps,
with the weight port's data registers 38 ps before the mean. The top has
6,469 fewer cells and uses 6 mW less. Its clock tree stage added 1,933
cells against 6,055 in release 1.1 (the tile's timing view and the row
trims changed before it); which repairs account for the difference was
not looked into.

What was not run: a ``make signoff`` on a clean checkout of these changes,
the views and the views check on these layouts, and the equivalence of the
final netlists outside sign-off's own check.
