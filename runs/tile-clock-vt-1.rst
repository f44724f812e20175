One flavour in the tile's clock tree
====================================

Runs tile-clock-vt-1 and tile-clock-vt-2 rebuilt the tile from the placed
database of the release run of release 1.0 (tile-signoff-4), which was
copied into the build folder first, so that only the clock tree, routing
and final stages ran again (``make tile-final`` at four threads, about three
minutes each). The sign-off command's slack and electrical checks then ran
on each layout (``signoff run --only slack,electrical``, from a copy of
``signoff/sma_tile.toml`` naming the run's DEF), and the own clock tree check
ran on its parasitics (``make clock-tree-tile``).

Cause
-----

The plan gives each clock branch one flavour, and the tile's tree has LVT
buffers, but 853 of its 907 clock gates were SLVT in release 1.0. Synthesis
instantiates every gate as RVT (``ICGx1_ASAP7_75t_R``), and the placed
database still holds 907 RVT gates. A replay of the clock tree stage that
counted the gates after each command found 853 SLVT and 54 LVT gates right
after the tree builder's command, and the same counts after setup repair,
after hold repair and in the final database. The tree builder alone changes
them, although its list names LVT buffers alone.

The top was counted the same way. Its final database holds 979 LVT clock
gates and 1,139 LVT buffers, 955 of them behind the gates, and no other
flavour, because its clock tree stage makes every clock gate and every
buffer behind a gate LVT after the builder has run (1,934 cells in the
release run's log). A top built from the RTL and flow after release 1.0 has
the same 979 LVT gates, with 990 LVT buffers behind them.

Fix
---

Tile-clock-vt-1 made every clock gate LVT before the tree was built, with
ICGx1's SLVT and RVT flavours barred for the clock tree and routing stages.
The builder kept the gates LVT, but put a buffer behind 850 of them (455 in
release 1.0), so the tree grew from 610 to 1,089 buffers and the tile
filled 57.90% of its core, over the specification's 57%.

Tile-clock-vt-2, which is kept, makes the gates LVT right after the builder
has run, before the constraints are read again and before setup and hold
repair, and keeps the same bar through the repairs of the clock tree and
routing stages. The tree keeps the builder's shape: 155 buffers ahead of the
gates, 907 gates and 455 buffers behind them, seven levels, every cell LVT.

::

  Clock gates made LVT: 853
  Slack max at SS: worst 18.5 ps, total 0.0 ps
  Slack min at FF: worst 9.8 ps, total 0.0 ps
  Cells 22105: RVT 74.3%, LVT 21.4%, SLVT 4.3%

Results
-------

Setup and hold are the sign-off command's, the clock figures the own clock
tree check's on the sign-off parasitics (late arrivals at SS, flops of the
tile alone), utilization the own outline check's, and the Vt mix ``make
vt-timing-report``'s. Power is the layout tool's ``report_power`` at TT
on the layout's parasitics with the tool's default activity, which the
sign-off command's power check did not replace here. Its leakage for
release 1.0 is within 2 uW of sign-off's 42.0 uW.

==============================  ================  ================  ================
Figure                          tile-signoff-4    tile-clock-vt-1   tile-clock-vt-2
                                (release 1.0)     (gates before)    (kept)
==============================  ================  ================  ================
Setup slack, SS                 +26.2 ps          +24.0 ps          +22.6 ps
Hold slack, FF                  +5.2 ps           +5.8 ps           +9.0 ps
Hold slack, SS                  +26.2 ps          +23.3 ps          +24.1 ps
Electrical checks               pass              pass              pass
Clock gates SLVT / LVT          853 / 54          0 / 907           0 / 907
Clock buffers                   610               1,089             610
Latest flop clock, SS           236.3 ps          229.1 ps          242.8 ps
Mean flop clock, SS / FF        228.7 / 135.7 ps  217.4 / 124.2 ps  234.8 / 137.5 ps
Skew, SS / FF                   13.9 / 10.8 ps    20.7 / 12.8 ps    17.6 / 11.5 ps
Cells                           22,108            22,365            22,105
SLVT / RVT share                7.34% / 76.80%    4.98% / 70.99%    4.34% / 74.26%
Utilization                     56.52%            57.90% (fails)    56.48%
Leakage, TT                     40.2 uW           26.6 uW           20.9 uW
Clock power, default activity   6.17 mW           8.04 mW           5.76 mW
==============================  ================  ================  ================

The kept change costs 3.6 ps of setup at SS (+22.6 ps against +26.2 ps).
Its worst path, ``lane_activation[1]`` to ``product[14]`` in row 1, gets
17.6 ps of reconvergence credit, where the release's worst path got 26.0 ps.
It gains 3.8 ps of hold at FF, the tile's tightest figure, whose worst
endpoint is still an activation input (``act_data[123]``). The LVT gates
are slower than the SLVT ones, so the flops see the clock 6 ps later at SS
and 2 ps later at FF, and the skew grows by 3.7 ps at SS, within the tile's
40 ps share. Leakage halves and the clock cells draw less. Tile-clock-vt-2
is kept: it gives the clock tree one flavour, as the plan asks, within the
utilization target, and the 3.6 ps of setup it costs leaves +22.6 ps at SS.
Tile-clock-vt-1 is not kept, because of its utilization and its clock
power.

The top
-------

The top's clock cells are all LVT, so the plan's rule holds there. Its swap
comes after every tree of the stage is built. The tree on the top's own
tap net counts the delay that already stands behind each gate, which is
then that of SLVT cells, and the swap makes the gated flops later than it
counted. The specification puts most of the top's 60 ps spread on the trees
behind the gates. The proposed change, not run, moves the swap in ``flow/top/cts.tcl`` between the build of
the gated nets' trees and the build of the two branches on the tap nets,
and bars ICGx1's SLVT and RVT flavours from there through the routing stage,
as the tile now does. It may narrow that spread, which no run has measured.
The buffers behind the gates need no bar, since every
setup repair after the tree keeps each cell's flavour.

What was not run
----------------

Only the slack and electrical checks of the sign-off command ran on these
layouts. The whole sign-off, its power check on the bench's activity, the
equivalence check of the final netlist, the scan shift simulation and the
top with the new tile were not run. The tile's clock now arrives 6 ps later
at SS, which the top's trunk absorbs when its delay chains are aimed again
from the tile's timing view.
