Top placement, channel widths and setup repair
==============================================

The top was built with ``make top-place top-congestion top-picture`` at four
threads, from its synthesized netlist (22,161 standard cells, the sixteen
tiles as the timing view of the placed tile at ``LANES`` = 10, and the two
metadata SRAMs). Timing is at SS with an ideal clock, 5% OCV and 27 ps of
setup uncertainty. The congestion figures come from a global route of the
placed design on M2 to M7, which is not kept.

Setup repair
------------

The first placement ran global placement, port buffering, ``repair_design``
and legalization only. It missed the clock by 297 ps. The worst ends were
``a_ready``, the step counters of the activation port and the per-tile
credit counters, all behind ``win_credit`` of the far tiles::

    u_activation.a_ready/D              -297.07 (VIOLATED)
    u_activation.steps_ahead[2]/D       -255.65 (VIOLATED)
    u_credits.credits[44]/D             -250.97 (VIOLATED)

The buffers that ``repair_design`` puts on the long column wires are sized
for slew alone, and a bottom-row credit crossed eight of them before
reaching the band. A setup repair with the ideal clock was added after
``repair_design``. It rebuffers those wires and resizes the requantize
lanes, and it closed every end.

Channel widths
--------------

Row channels run above each tile row and hold the drops from the column
buses to the tile pins and twelve rows of cells. Column channels run
between tile columns and hold no rows. Trial floorplans differed only in
the two widths, and each was placed and globally routed:

=================  ==========  ==========  ============  ===============
Column by row      Die (um)    Band (um)   Die > 100%    Tracks > 115%
=================  ==========  ==========  ============  ===============
5.7 by 5.4         448 x 376   63.7        3%            1,412
6.6 by 5.4         453 x 378   65.9        2%            not read
8.3 by 5.4         462 x 387   74.5        1%            647
10.0 by 5.4        470 x 393   81.0        1%            not read
8.3 by 6.8         462 x 387   67.8        2%            not read
8.3 by 4.3         462 x 387   79.9        3%            2,057
=================  ==========  ==========  ============  ===============

The crowded places sat in the column channels beside the upper tile rows
and over the tiles' north edges. The tiles block M1 to M5 and the buses
fill most of M7, so M3 and M5 in the column channels are the only other
vertical tracks. Row channels narrower than 5.4 um left gcell edges short
of tracks at the pin rows, and wider ones gained nothing. The floorplan now
takes 8.1 um for column channels (8.316 um on the placement grid) and 5.4
um for row channels. The wider die also raises the band to 74.5 um, under
the 1.2 aspect limit.

Results
-------

=========================  ============  ============  ============
Figure                     top-place-1   top-place-2   top-place-3
=========================  ============  ============  ============
Tile (um)                  101.6 x 68.6  104.4 x 70.7  104.4 x 70.7
Channels (um)              5.5 by 5.4    5.7 by 5.4    8.3 by 5.4
Worst setup slack (ps)     -297.1        20.3          28.7
Total negative (ps)        -19,473.9     0             0
Global-route slack (ps)    not run       0.1           25.8
Overflow after routing     0             0             0
Cells, taps excluded       64,756        59,562        56,600
Rows filled                not read      22.7%         17.7%
=========================  ============  ============  ============

The final die is 461.808 by 386.640 um (aspect 1.194), with a 74.52 um band.
The tiles sit at x = 9.504, 122.256, 235.008 and 347.760 um and, from the
north row down, y = 234.900, 158.760, 82.620 and 6.480 um. The SRAMs stand at
y = 341.280 um, the west one mirrored at x = 210.816 um and the east one at
x = 242.352 um, so that their pin edges face each other 23.2 um apart about
the middle. The global route used 27% of M7 and at most 19% of each other
layer::

    Layer         Resource        Demand        Usage (%)
    M4             2071725        386403           18.65%
    M6             4092251        468298           11.44%
    M7             4592282       1256703           27.37%

Of the 56,600 placed cells, 33,242 are buffers, most of them repeaters of the
activation and window buses down the four columns.

Not checked
-----------

Hold (-5.3 ps at the input registers, ideal clock), the clock tree, detailed
routing, IR drop and shift-mode timing were not run. The tile views come
from the placed tile, with its ideal clock, so paths into and out of the
tiles will move once the tile has a tree. The top's RTL was still changing
between these runs, and the figures of top-place-1 rest on the earlier tile.
