Tile sized for 50% after the scan swap
======================================

Runs tile-final-3 and tile-final-4 rebuilt the tile from synthesis with
``make tile-final tile-views`` at four threads (about two minutes each),
then ran the sign-off command's slack and electrical checks on each
layout (``signoff run signoff/sma_tile.toml --only slack,electrical``).

Cause
-----

The tile of run tile-final-2 filled 57.45% of its core against the
specification's 57% (Targets; the architecture's floorplan sizes the tile
for 57% in the final routed database). Its floorplan sized the core for
51% of the scan netlist's area, and the tree, port buffers and hold and
setup repair added 6.5 points.

Fix and results
---------------

The floorplan now sizes the core for 50%. The die is 105.624 by 71.280 um
(aspect 1.48), 1.4 um wider and 0.7 um taller than before.

==============================  ==============  ==============
Figure                          tile-final-3    tile-final-4
==============================  ==============  ==============
Hold margin in the flow         5 ps            10 ps
Setup slack, SS (sign-off)      +29.6 ps        +26.2 ps
Hold slack, FF (sign-off)       +2.8 ps         +5.2 ps
Utilization (own check)         56.33%          56.52%
Electrical checks               pass            pass
==============================  ==============  ==============

With a 5 ps hold margin the extracted routes left only 2.8 ps of hold at
FF; flat timing of a tile inside the top read hold a few ps worse than
the tile alone in earlier runs, so the flow now keeps 10 ps at the tree
and after global route. The sign-off figures are from ``--only`` runs;
the whole sign-off of this layout is left to ``make signoff``.
