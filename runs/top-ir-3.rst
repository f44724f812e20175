Band straps against the top's drop at the worst strap offset
============================================================

Runs top-ir-1 to top-ir-3 added M7 straps over the north band to the
release layout (top-route-11, the layout of top-signoff-3) by the grid
script's own code, wrote its DEF, and ran the sign-off command's IR check
alone on it (``signoff run signoff/sma_top.toml --only ir``, 26 minutes
each) with the chip's M8 straps at the worst offset for one rail, its
last strap 40 um below the north edge (``flow/top/feed_points.py``).
The straps were not routed around, so the signal wires that they cross
were left as they were; the IR check reads only the supply nets.

These three runs counted the sixteen tiles without power: their project
copy held no sign-off run of the tile, so the sign-off command took the
tile's Liberty view, which states none (33.6 to 34.9 mW in all, against
128.3 mW in the release run). Their drops are therefore too low and do
not stand as results; they showed only how the band's straps compare.
Runs top-ir-4 and top-ir-5 repeat the check on the routed layout with
the tile's own run.

Cause
-----

The release run dropped VSS by 2.45% at the middle of the north edge.
The power that sign-off gives the two SRAMs there (9.2 mW each, 6 mW of
their own and what their Liberty adds) is 18.3 of the 18.8 mW drawn in
the 80 by 60 um around them; the clock buffers under the pin draw
0.02 mW. Sign-off's sheet resistance of M7 is 0.401 ohm a square, so a
0.544 um strap has 0.74 ohm a micron, and the current runs down it to the
last M8 strap. Cells right beside a feed point already read 7 to 8 mV.

Results, tiles without power
----------------------------

========== =============== ============= ======= =======
Run        Band straps     Last strap    VDD     VSS
========== =============== ============= ======= =======
top-sig.-3 none            VSS 31 um     1.46%   2.45%
top-ir-1   twice           VSS 40 um     1.15%   2.03%
top-ir-2   four times      VSS 40 um     0.72%   1.59%
top-ir-3   four times      VDD 40 um     1.15%   1.13%
========== =============== ============= ======= =======

Lines of the IR logs (``ir/VSS.log``, ``ir/VDD.log``)::

    top-ir-2  VSS  Worstcase IR drop: 1.11e-02 V   Percentage drop  : 1.59 %
    top-ir-3  VDD  Worstcase IR drop: 8.06e-03 V   Percentage drop  : 1.15 %

M7 above the band carried at most 15 signal wires in any 10 um of width
(156 tracks), so four times the straps (37% of M7 there) leave it ample
room. The grid script now puts three straps between each two over the
band, and the sign-off configurations put the chip's straps at the worst
offset of each rail (``make top-feed-points``).

Not checked here: the routed layout, which the next whole sign-off run of
the top covers, and the south edge at the worst offset of VDD. Below
y = 80 um the release run read 0.60% on VSS, whose strap lay 40 um above
the south edge, and 1.01% on VDD, whose strap lay 20 um above it. No run
put a VDD strap 40 um above the south edge.
