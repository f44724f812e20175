Top placement against the routed tile's views
=============================================

The top was placed again once the tile flow wrote its abstract and timing
views from the routed tile, with ``make top-place top-congestion
top-picture`` at four threads. The floorplan is that of top-place-3, since
the tile's outline (104.436 by 70.74 um) did not change.

Cause
-----

The first run missed the clock by 918 ps, at the ``scan_en`` pin of every
tile::

    u_tile[3]/scan_en        -917.68 (VIOLATED)
    u_tile[0]/scan_en        -916.84 (VIOLATED)
    u_tile[14]/scan_en       -684.26 (VIOLATED)

The tile's views are written with ``scan_en`` free, so that they carry the
scan arcs for shift mode. The setup check of ``scan_en`` in the view is over
1 ns, because the pin drives the buffer tree to every scan flop and clock
gate of the tile. The top's flow frees ``scan_en`` as well, so that its net
gets a buffer tree and hold repair sees the shift paths, and therefore timed
that check at the functional period.

Fix
---

The flow now leaves out setup from ``scan_en`` after freeing it. The mode
constraints are unchanged: functional mode holds ``scan_en`` at 0, and
shift mode times it at 10 ns.

=========================  =============  =============
Figure                     Before fix     After fix
=========================  =============  =============
Worst setup slack (ps)     -917.7         36.6
Total negative (ps)        -12,921.8      0
Global-route slack (ps)    -868.9         14.9
Worst hold slack (ps)      6.0            6.0
Die over 100% at route     1.9%           1.8%
=========================  =============  =============

After the fix the worst ends are the requantize lanes at placement and the
tile inputs of the bottom row at global route::

    u_requant.g_lane[2].u_lane.part_low[38]/D    36.59 (MET)
    u_tile[12]/win_weight[45]                    14.95 (MET)

The placed top has 58,796 cells (taps excluded) of 8,207 um2 with taps, which
fill 19.7% of the rows. Of these, 35,367 are buffers. The Vt mix is 69% RVT,
18% LVT and 13% SLVT.

Not checked
-----------

The clock is still ideal, so hold (6.0 ps) and the ports' budgets against
the tree are not judged yet. Shift-mode timing, the clock tree, detailed
routing and IR drop were not run.
