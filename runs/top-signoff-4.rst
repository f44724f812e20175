Whole sign-off of the top of commit 20fb017
===========================================

Run top-route-21 rebuilt the top from the committed flow of commit
20fb017 at four threads; its floorplan, grid, placed, tree, routed and
final DEFs and its netlist are byte for byte those of run top-route-17.
Run top-signoff-4 is the sign-off command's whole run on it
(``signoff run signoff/sma_top.toml --out build/signoff/sma_top``, 78
minutes), in the development build folder, with the chip's last VSS strap
40 um below the north edge. The tile is the release run's, DEF for DEF.

Lines of the report::

    PASS  slack        36 of 36 items passed, 1678 s
    PASS  electrical   13 of 13 items passed, 1669 s
    FAIL  clocks       9 of 10 items passed, 3108 s
            fail port_skew/func/SS/clk: 0.050139 ns (at most 0.04445), u_activation.beat_data[540]$_DFFE_PP_/CLK at 0.4556, mean 0.5057; 88 of 944 port registers over
    PASS  drc          3 of 3 items passed, 3678 s
    FAIL  ir           2 of 3 items passed, 4091 s
            fail pending/drop/VSS: nothing fails under the pending row sma_top:ir:drop/VSS: remove the row
    FAIL  levels       0 of 1 items passed, 0 s
            fail sma_tile: no run of its own has judged this GDS; see 'signoff help levels'
    PASS  goals        3 of 3 items passed, 0 s
    figures: ... die_area_um2=1.8258e+05 ... power_mw=33.614 ... setup_slack_ns=0.00669 hold_slack_ns=0.00834
    SIGNOFF FAIL sma_top (not signed off): 26 passed; failed: ir, clocks, levels

Three of its failures belong to the run rather than to the layout. The
build folder held a sign-off run of an older tile, so the tiles' power
was left out (33.6 mW in all, against 127 mW with them) and the levels
check found no run of the tile for its GDS; the IR figures of this run do
not stand. The record was not kept in ``runs/signoff.csv`` for that
reason. Runs top-ir-4 and top-ir-5 repeat the IR check alone with the
release run's tile sign-off in place (the tile is the same DEF for DEF),
127 mW in all:

================================ ======= =======
Chip's last M8 strap 40 um below VDD     VSS
================================ ======= =======
the north edge, VSS (top-ir-4)   0.90%   1.60%
the north edge, VDD (top-ir-5)   1.22%   1.04%
================================ ======= =======

Both rails hold the top's 2% at their worst offset, so the pending row of
the VSS drop was removed.

The port-register skew is the layout's: the stream input registers'
branch, aimed 20 ps before the top's mean on the tree stage's estimate,
stood up to 50 ps before it once extracted.

The own checks on this run (logs in the development build folder):

============================= ===========================================
Check                         Result
============================= ===========================================
clock tree, SS                latest flop 574.1 ps, skew 85.0 ps: pass
clock tree, FF                latest flop 352.7 ps, skew 61.3 ps: pass
port timing                   input setup -30.6 ps at SS: fail; the other
                              11 items pass
flat timing, func             setup +6.7 ps at SS, hold +10.4 ps at FF:
                              pass
scan shift                    136 chains: pass
four-state reset              8 of 8: pass
Vt mix                        top SLVT 8.26%, RVT 72.83%: pass
outline                       5 of 5: pass
============================= ===========================================

Not run: the sign-off of the tile in this build folder and a ``make
signoff`` from a clean checkout.
