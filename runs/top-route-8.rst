The whole tree later, towards the neighbours' latency
=====================================================

Runs top-route-7 to top-route-11 took the top from its floorplan to the
final database with the tile of run tile-final-4 (each about 12 minutes
at four threads), to bring the port registers towards the 560 to 590 ps
at SS at which the neighbours are balanced (design review R13), without
a branch of their own (see top-route-6.rst).

Method
------

Delay buffers between the root buffer and the trunk move every flop, tiles
included, by the same amount. Paths inside the block keep their slack,
since the delay is common to launch and capture, and the port budgets,
which count from the mean arrival, move with it. The top's branch is then
placed a few ps after the tiles' mean. The flat figures below come from
``checks/clock_tree.sh`` and ``checks/port_timing.sh`` on each run's final
netlist and extracted parasitics; a run's latest top flop is the layout
timer's own late-derated figure, which came within 2 ps of the flat one.

Results
-------

=============  ==========  ======  =========  =============  ==============  ==============
Run            Tiles' aim  Top     Latest     Port regs      Port timing     Flow setup /
               at tree     offset  flop       (SS, late)     worst           hold
=============  ==========  ======  =========  =============  ==============  ==============
top-route-5    none        0 ps    530.5 ps   481 to 500 ps  -57.7 ps input  sign-off +17.6
                                                             setup, -4.2 ps  / +12.1 ps
                                                             output hold FF
top-route-7    500 ps      0 ps    552.3 ps   524 to 545 ps  -30.0 ps input  +31.8 / +13.3
                                                             setup
top-route-8    528 ps      10 ps   585.1 ps   558 to 581 ps  -4.9 ps input   +23.1 / +9.1
               (539                           (21 under      setup
               reached)                       560)
top-route-9    538 ps      10 ps   592.3 ps   not measured   not measured    +16.1 / +12.5
top-route-11   535 ps      8 ps    582.6 ps   not measured   -14.2 ps input  +18.0 / +11.5
                                                             setup
top-signoff-3  535 ps      8 ps    606.8 ps   560.4 to       -2.7 ps input   sign-off +16.2
(release)                                     583.0 ps       setup           / +11.0
=============  ==========  ======  =========  =============  ==============  ==============

The port timing of top-route-5 was measured on its sign-off netlist and
parasitics with the tile views of tile-final-4, since its own tile views
were rebuilt before the check was written.

Skew stayed between 33 and 35 ps at SS and under 39 ps at FF; the
top's flops sat within 2 ps of the tiles' mean. Sign-off's slack,
electrical and clock checks of top-route-8 passed (setup +22.0 ps, hold
+9.4 ps, port registers within its 44 ps of the mean).

Diagnosis
---------

The window is narrow against the spreads under the cap: the top's own
tree spreads over about 31 ps and the tiles' flops over about 36 ps, so
with the latest flop under 590 ps the earliest port registers stand near
555 ps. Every ps that the port registers gain comes back in part as hold
padding at the activation inputs, since the port budgets count from the
block's mean arrival with a minimum delay of 0: from top-route-7 to
top-route-8 they moved 32 ps and the setup against the neighbours gained
25 ps.

The layout of the release run is built with the settings of top-route-11
(535 ps, 8 ps), and came out identical to it. Up to top-route-11 the flat
figures rest on the layout's own extraction (the flow's final SPEF); the
release row rests on sign-off's extraction of the same layout, which
reads the clock later: the latest flop at 606.8 ps instead of 582.6 ps,
the tiles' means 30.9 ps apart (16.3 ps in top-route-8 with the layout's
extraction), and the port registers later too, all of them inside the
window, with the port timing at -2.7 ps instead of -14.2 ps. The targets were set against the
layout's own extraction, so the release run misses the insertion cap by
16.8 ps. Aiming the tiles' flops about 20 ps earlier at the tree, with
the figures read from sign-off's parasitics, is the next step.
