Top scan insertion and designed clock tree
==========================================

The top was taken from its synthesized netlist through floorplan, scan flop
swap, power grid, placement with the chain stitch and the clock tree, with
``make top-cts`` at four threads, against the routed tile's views.

Scan
----

All 6,550 flops of the top became SDFH scan flops, and their scan enables and
those of the 1,078 clock gates were joined to ``scan_en``. The 128 tile chains
were joined to ports 8k+8 to 8k+15, in place of the tie that synthesis left on
the tile inputs and behind the ``scan_out`` buffers. After global placement the
top's own flops were cut west to east into eight chains of 818 or 819 flops,
each running up the west half of its column of the band and down the east
half, so that both ends lie near the scan ports at the middle of the south
edge. Placement then timed at +56.0 ps at SS with the ideal clock.

Tree
----

The root buffer stands under the clock pin, and a trunk buffer at the bottom
of the band over the central column channel splits the clock between the
H-tree of the tiles and the branch of the top's own sinks. The H-tree has its
buffers only in the row channels, the only places with cell rows between the
tiles. The branch runs through a chain of delay buffers to a tap buffer in
the middle of the band, and the tree builder builds the rest from the tap.
The delay buffers are added one at a time until the top's flops reach the
tiles' mean arrival, which is the arrival at the tile clock pins plus the
tile's own insertion, read from its slow timing view at the pins' slew.

The first tree put 400 of the top's flops between 540 and 736 ps at SS,
over the 590 ps limit::

    Clock at SS, top flops: 6552 pins, mean 479.5 ps, 466.6 to 736.0 ps, skew 269.4 ps
    Clock at SS, latest at a top flop with the late derate: 788.8 ps at u_config.scale[30]$_SDFFE_PP0P_/CLK

The tree builder had delayed the trees behind some clock gates by up to
300 ps to spare hold buffers on paths between them, and had added a level
behind every gate, since every gated net was listed for a tree. Building with
no such delay, and only on the gated nets whose flops spread far, brought the
latest flop to 615 ps. The rest came from the gated trees, which were built
in the same call as the tap's tree and so were not counted when that tree was
balanced. The gated trees are now built first, and the tap's tree after them.

=====================================  ============  ============  ============
Figure at SS, placed wires             First tree    No delay      Gated first
=====================================  ============  ============  ============
Tile clock pins, mean (ps)             237.6         237.6         237.6
Tile clock pins, skew (ps)             3.4           3.4           3.4
Top flops, mean (ps)                   479.3         479.1         456.2
Top flops, skew (ps)                   269.4         149.1         32.0
Latest flop, late derate (ps)          788.8         658.8         506.0
Hold buffers                           2,308         1,860         1,534
=====================================  ============  ============  ============

Not checked
-----------

The figures rest on placed wires. Routing, sign-off timing and the clock slew
at the typical corner were not run here.
