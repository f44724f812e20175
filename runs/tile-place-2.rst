Tile placement, first full run
==============================

The tile was built from its RTL (``LANES`` = 8) through synthesis, floorplan,
scan flop swap, power grid and timing-driven placement, with ``make tile``
at four threads. Placement was timed at SS with an ideal clock, 5% OCV and
27 ps of setup uncertainty. Hold was not timed, since it is repaired at FF
after the clock tree.

Results
-------

Synthesis gave 17,036 cells of 2,985 um2, and estimated the clock missed
by 30 ps at the path from the credit register to ``win_credit``. The
stages after it read:

=======================  ==========  ==========  ==========
Figure                   Floorplan   Scan swap   Placed
=======================  ==========  ==========  ==========
Cells, taps excluded     17,036      17,036      18,588
Area with taps (um2)     3,010       3,394       3,525
Utilization              46%         51%         53%
Worst setup slack (ps)   -7.0        -33.9       -0.6
Total negative (ps)      -236.5      -2,243.7    -0.6
=======================  ==========  ==========  ==========

The floorplan and scan figures are timed without placed wires. Placement added 751
input and 129 output port buffers and the timing repair of global
placement. The Vt mix of the placed cells is 82% RVT, 9%
LVT and 9% SLVT.

Worst paths
-----------

Every end within 30 ps of the clock lies in the dot-product stages of both
rows::

    pixel_row[0].u_row.u_adder_tree.sum[17]/D        -0.65 (VIOLATED)
    pixel_row[0].u_row.u_multiply.product[14]/D      16.33 (MET)
    pixel_row[1].u_row.u_adder_tree.sum[17]/D        20.99 (MET)

The adder tree (edge E9) ends at the top bits of the eight-lane sum, from
the product registers. The multipliers (edge E8) start at the compaction
lane registers and end at the top bits of each product, through a chain of
full adders. These paths will carry the clock tree's skew and the routed
wires next, so they are the first to watch.

Floorplan sizing
----------------

The core is 99.5 by 66.4 um, 1.5 wide by 1 high. It is sized so that the
scan netlist fills 51% of it, which is 45% of the synthesized area. The
scan flops add 383 um2 (13%), and the clock tree, port buffers and hold
repair are expected to add about a tenth more, for 57% in the routed
database.

Not checked
-----------

Clock tree, hold at FF, routing, IR drop and shift-mode timing through the
clock gates were not run. Synthesis gives 17,036 cells against the planned
26,000, and 18,227 with ``LANES`` = 10 in a trial synthesis.
