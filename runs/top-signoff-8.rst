The release run of release 1.1: make signoff on a clean checkout of commit b9eecce
=====================================================================================

``RECORD=1 make signoff`` ran on a fresh clone of commit b9eecce, with an
empty build folder, from 21:32 on 2026-12-21 to 00:58 on 2026-12-22. It rebuilt the tile
and the top from RTL to GDS at four threads, wrote the hand-off views, ran
the sign-off command on both levels with ``--record`` (runs tile-signoff-5
and top-signoff-8), the IR run with the last VDD strap at the north edge
(top-ir-8), and the project's own checks. Each step's log stood in
build/signoff_all. The tile's final DEF is byte for byte that of release
1.0's release run (tile-signoff-4), since nothing of the tile changed. The
top's is byte for byte that of run top-route-33 (record
``runs/top-route-33.rst``), which was made from the same RTL and flow
before they were merged.

Sign-off
--------

Both levels end SIGNOFF PASS::

    SIGNOFF PASS sma_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sma_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Lines of the tile's report (tile-signoff-5)::

    PASS  slack        30 of 30 items passed, 392 s
            setup/func/SS: 0.026157 ns, pixel_row[0].u_row.u_compact_merge.lane_activation[41] to pixel_row[0].u_row.u_multiply.product[94]
            hold/func/FF: 0.00523 ns, act_data[124] to u_activation.staged_data[124]
    PASS  goals        3 of 3 items passed, 0 s
            die_width_um: 105.62 (at most 106.8)
    drop/VDD: 0.36129 %, drop/VSS: 0.31386 % (at most 1)

Lines of the top's report (top-signoff-8)::

    PASS  slack        36 of 36 items passed, 1532 s
            setup/func/SS: 0.000156 ns (at least 0), u_tile[12]/win_credit to u_credits.credits[44]$_SDFF_PP1_/D
            hold/func/FF: 0.012903 ns (at least 0), u_result_fifo.r_data[1]$_SDFFE_PP0P_/QN to u_result_fifo.r_data[25]$_SDFFE_PP0P_/SI
    PASS  clocks       10 of 10 items passed, 3088 s
            port_skew/func/SS/clk: 0.024486 ns (at most 0.04445), u_activation.beat_data[527]$_DFFE_PP_/CLK at 0.4749, mean 0.4994; 0 of 903 port registers over
    PASS  drc          3 of 3 items passed, 3627 s
    PASS  ir           2 of 2 items passed, 3658 s
            drop/VDD: 0.90243 % (at most 2), 6.32 mV at u_tile[5] (174.624, 195.48)
            drop/VSS: 1.3623 % (at most 2), 9.54 mV at clkbuf_leaf_135_clock_top (243.324, 387.18)
    PASS  levels       1 of 1 items passed, 0 s
    figures: ... synth_cells=21405 die_area_um2=1.8258e+05 cell_area_um2=10226 ... power_mw=129.06 period_ns=0.889 setup_slack_ns=0.000156 hold_slack_ns=0.012903 timed_endpoints=50660

IR with the last VDD strap 40 um below the north edge (top-ir-8,
``signoff/sma_top_vdd_north.toml``)::

    drop/VDD 1.2101 % (at most 2), 8.47 mV at clkbuf_leaf_135_clock_top (243.324, 386.91)
    drop/VSS 0.89857 % (at most 2), 6.29 mV at u_tile[2] (288.48, 272.16)

The lock check had nothing to compare in the clone, which has no copy of
the locked limits' source beside it; ``signoff lock`` in the development
checkout passed on the same files. ``--record`` left the tile's figures
in ``runs/signoff.csv`` unchanged and wrote the top's new ones.

Own checks
----------

All on the release run's own layouts and sign-off parasitics:

- scan shift: 9 of 9 items at the tile and 137 of 137 at the top, every
  one of the 136 chains shifting its data through;
- four-state reset: 8 of 8 items pass, at both levels;
- Vt mix: tile SLVT 7.34%, RVT 76.80% of 22,108 cells; top SLVT 15.24%,
  RVT 67.21% of 72,019 cells;
- outline: tile 56.52% full, 105.624 by 71.280 um, width at most 106.8 um;
  die 466.992 by 390.960 um (1.194); channels 5.4 to 8.4 um;
- feed points of the chip's straps: pass;
- clock tree, flat: latest flop 569.1 ps at SS (``u_tile[5]``), earliest
  509.1 ps, mean 546.0 ps; latest 357.6 ps at FF; skew 60.0 ps at SS and
  62.0 ps at FF; the top's own flops at a mean of 536.2 ps with a spread of
  54.3 ps; PASS;
- port timing against the neighbours' clock: 12 of 12 items pass::

    PASS  setup inputs SS at 590 ps: worst 7.3 ps, r_ready to u_result_fifo.write_pointer[3]$_SDFFE_PP0P_/D
    PASS  hold inputs FF at 320 ps: worst 73.0 ps, a_valid to u_activation.beat_load$_SDFF_PP0_/D
    PASS  hold outputs FF at 370 ps: worst 35.9 ps, u_result_fifo.r_data[16]$_SDFFE_PP0P_/QN to r_data[16]

- flat timing across the hierarchy: functional mode setup +2.1 ps at SS
  (``u_tile[12]/u_queue.credit`` to ``u_credits.credits[44]``) and
  +199.4 ps at FF, hold +26.2 ps at SS and +10.4 ps at FF (inside
  ``u_tile[10]``); shift mode setup +2,448.5 ps at SS and +4,202.0 ps at
  FF, hold +26.2 ps and +10.4 ps; PASS.

- Vt mix and timing report (``make vt-timing-report``, the layout's own
  extraction): every level, mode and corner without a violation; the
  top's functional setup +13.2 ps at SS and hold +13.4 ps at FF, the
  tile's +19.5 ps and +5.1 ps. The layout's extraction reads the top's
  setup 13 ps better than sign-off's here, where in release 1.0 it read it
  14 ps worse, since the worst path moved from the requantize lanes to
  the tile-to-top paths (run extraction-1).

Against release 1.0
-------------------

==================================== ============== ==============
Item                                 Release 1.0    Release 1.1
==================================== ============== ==============
tile verdict                         OPEN           PASS
top verdict                          OPEN           PASS
top setup at SS                      +8.9 ps        +0.2 ps
top hold at FF                       +8.7 ps        +12.9 ps
port skew at SS                      37.3 ps        24.5 ps
port timing, input setup at SS       -22.8 ps       +7.3 ps
top cells                            67,431         72,019
top cell area                        9,426 um2      10,226 um2
top power (TT, workload)             127.45 mW      129.06 mW
IR VSS / VDD at its worst offset     1.54% / 1.24%  1.36% / 1.21%
latest flop at SS                    574.2 ps       569.1 ps
==================================== ============== ==============

The top's setup margin fell to +0.2 ps at SS, on a path from a tile's
credit output to the credit counters. The routed repair aimed at 15 ps on
the layout's own extraction, which reads the tile clock pins about 19 ps
earlier than sign-off's, so the margin that the flow saw did not reach
sign-off. It passes, but with no margin to speak of (run extraction-1
finds the causes; the flow after the release corrects the extraction).
