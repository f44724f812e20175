Tile scan chains stitched by location
=====================================

The tile's 5,412 scan flops were stitched into eight chains after the first
global placement, with ``make tile`` at four threads. Each chain has its own
eighth of the north edge for ``scan_in[k]`` and ``scan_out[k]``, set in the
floorplan. The flops, sorted west to east, are cut into eight columns of
equal count. A chain runs down the west half of its column and back up the
east half, in bands that turn at each end, so that both its ends lie near
its pins. ``scan_out[k]`` is fed from the last flop's QN through the buffer
that synthesis had tied low, and the freed tie cell is removed.

Results
-------

The chains hold 677, 677, 677, 677, 676, 676, 676 and 676 flops. Every
flop's SI takes the QN of the flop before it, so a bit is inverted at every
flop. The chain file (``build/sma_tile/chains.txt``) lists the flops of each
chain from ``scan_in`` to ``scan_out``.

The height of the bands decides the chain wire. It was measured as the sum
of the Manhattan distances between successive flops on the same placement:

==================  ===================
Band height         Chain wire (um)
==================  ===================
1 row               10,706
2 rows              8,174
4 rows              6,850
6 rows              6,839
12 rows             7,948
==================  ===================

Four rows were kept, which gives 6,890 um on the placed tile, about 5% of
the routed tile's signal wire. ``scan_en`` is buffered by the repair after placement into
a tree of 257 buffers and inverters that reaches all 5,412 flops and 907
clock gates.

A trace of the final netlist finds every chain whole. Hold and setup repair
put buffers and inverter pairs on some chain hops, never an odd number of
inverters, so the inversion at each flop still holds.

Not checked
-----------

No shift simulation was run on the chains.
