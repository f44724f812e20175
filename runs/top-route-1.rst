Top routing and the first sign-off timing
=========================================

The top was routed from its clock tree stage with ``make top-final`` at four
threads: global routing on M2 to M7, setup and hold repair on the global
routes, detailed routing with nothing above M7, fill, extraction and the GDS
stream. Global routing ended with no overflow, and detailed routing with no
violation. Sign-off timing ran with ``signoff run signoff/sma_top.toml --only
slack,electrical,clocks``.

Cause
-----

The layout met setup and hold at both corners by its own extraction, but
sign-off missed hold at FF on the paths from the column registers into the
tiles::

    fail hold/func/FF: -0.007791 ns (at least 0), u_activation.column_data[851]$_DFFE_PP_/QN to u_tile[1]/act_data[275]; 64 of 26406 endpoints miss, by 0.1353 ns in all

Both read the same parasitics, but sign-off's timer puts the long wires of the
H-tree later than the router's does. The late clock at ``u_tile[1]/clk`` at
FF was 213.0 ps in sign-off and 186.0 ps in the layout, while the branch of
the top's own flops agreed within 3 ps. A later tile clock is a tighter hold
check on every path into a tile. The delay buffers of the branch were also
RVT, which speed up more from SS to FF than the tiles' LVT trees, so the
top's flops were 25 ps ahead of the tiles' mean at SS and 37 ps at FF.

The clock slew at the typical corner came within 0.5 ps of its limit, at
flops behind a clock gate that drove its six flops with no buffer::

    slew/func/TT: 59.488 ps (at most 60), u_issue.column_weight[173]$_DFFE_PP_/CLK; 0 of 6550 pins over

Fix
---

- The centre of the H moved from the middle row channel to the one above it.
  Both are one half row pitch from the middle of the tile clock pins, and the
  longest path from the root to a tile pin lost one row pitch (76 um) of wire.
- The branch's delay buffers are LVT, like the tiles' trees.
- After global routing the branch is moved again to the tiles' mean, by adding
  or taking out a delay buffer, since routing moves the H-tree more than the
  branch.
- Hold repair on the global routes keeps 15 ps in hand instead of 5.
- Every clock gate whose flops would see an edge slower than 45 ps at SS gets
  a tree of its own, 979 of them, built before the tree of the tap.

Results
-------

The third column is the layout after the first four changes, the fourth after
the last one as well. Figures from the layout are from its own extraction,
midway between early and late.

==========================================  ==========  ==========  ==========
Figure                                      First       Second      Third
==========================================  ==========  ==========  ==========
Sign-off setup slack (ps)                   50.5        24.5        28.1
Sign-off hold slack (ps)                    -7.8        7.8         8.3
Sign-off clock slew at TT (ps)              59.5        not run     28.2
Layout setup slack at SS (ps)               41.4        19.7        26.4
Layout hold slack at FF (ps)                8.8         6.9         8.2
Tile clock pins at SS, mean (ps)            257.0       233.5       240.1
Tile clock pins at SS, skew (ps)            14.3        10.6        12.0
Top flops at SS, mean (ps)                  451.7       450.4       453.9
Top flops at SS, skew (ps)                  33.9        30.2        27.0
Latest top flop, late derate (ps)           506.9       501.7       500.9
Cells, taps and fill excluded               51,975      52,509      53,103
Cell area with taps (um2)                   8,043       7,745       7,666
==========================================  ==========  ==========  ==========

The first layout has 6,550 flops in the top and the others 5,977, because the
top's RTL changed between them. The tile's insertion read from its view was
220 ps at the pins' slew, so the tiles' mean is about 460 ps at SS.

Not checked
-----------

The flat check of the clock tree and the port registers' window were not run
on these layouts. The third layout went through the whole sign-off run, whose
other results are in the sign-off record of the top.
