==============================
Bobbin-SMA integration notes
==============================

Bobbin-SMA is delivered as one hard block, ``sma_top``, which contains sixteen
instances of the hard tile ``sma_tile`` and two metadata SRAMs. The NPU carries
two of these engines. You connect the weight buffer on the north edge, the
shared buffer of the NPU on the west edge, the result consumer on the east edge
and the tester on the south edge. The ports and their behaviour are given in
the Interface document, and the floorplan and its derivation in the
specification, section Floorplan.

Unless a table says otherwise, the figures below come from the release run
of release 1.3, a ``make signoff`` on a clean checkout of commit 6a0132a
(runs top-signoff-15, tile-signoff-11 and top-ir-15, with the project's own
checks on the same layouts). Both levels are signed off, and every figure
meets its target.


Outline and keep-outs
=====================

The block is a rectangle with its origin at the lower left corner. The sixteen
tiles stand in a 4 by 4 array, and a band along the north edge holds the logic
of the top and the two SRAMs.

===================== =============================== ===============
Quantity              Value                           Run
===================== =============================== ===============
outline               466.992 by 390.960 um           own check
width to height       1.194 (at most 1.2)             own check
die area              182,575 um² (at most 186,000)   top-signoff-15
tile                  105.624 by 71.280 um            tile-signoff-11
channels              8.424 um between tile columns,  own check
                      5.400 um between tile rows
===================== =============================== ===============

Place the block in R0, so that each pin group faces its neighbour. The pins
lie on the routing tracks of the PDK counted from the lower left corner of the
block (M4 and M5 at a pitch of 0.048 um, M6 at 0.064 um). To keep them on your
own tracks, place the corner at a multiple of 0.048 um in x and of 0.192 um in
y.

The LEF obstructs M1 to M7 over the whole outline, so you must route nothing
over the block below M8. M8 and M9 above it carry the power grid of the SoC.
The cell rows end 1.08 um inside the outline. Inside the block, each tile and
each SRAM has a keep-out of 1.08 um without rows, and the channels between the
tile columns hold no rows, only wires.


Pins
====

All signal pins are on the edges of the outline. The positions below are in
microns from the lower left corner, along the edge, and the exact shapes are
in the LEF.

===== ====================================== ===== ============ ================
Edge  Ports                                  Pins  Layers       Position
===== ====================================== ===== ============ ================
north ``w_valid``, ``w_ready``, ``w_type``,  134   M5           x 219.5 to 240.3
      ``w_data``, ``clk``, ``rst_n``
west  ``a_valid``, ``a_ready``, ``a_data``   578   M4 (330),    y 313.2 to 353.5
                                                   M6 (248)
east  ``r_valid``, ``r_ready``, ``r_data``   34    M4 (21),     y 313.2 to 323.0
                                                   M6 (13)
south ``scan_en``, ``scan_in``,              273   M5           x 10.7 to 456.1
      ``scan_out``
===== ====================================== ===== ============ ================

The weight pins sit at the middle of the north edge, above the weight port of
the block, with ``clk`` at x = 231.6 and ``rst_n`` at x = 235.4 among them. The
activation and result pins sit at the north ends of the west and east edges,
beside the band. On the south edge, ``scan_en`` and the top's own chains
(bits 7 to 0) are at the middle, and the sixteen bits of each tile's chains lie
under that tile's column. The power pins are described under Power.


Clock
=====

The block has one clock, ``clk``, and no asynchronous domain. It runs at
1.125 GHz (889 ps) in operation and at 100 MHz in scan shift. From a root
buffer under the pin, three branches leave, each with a delay chain of its
own: a trunk down into the tile array, where an H-tree reaches the sixteen
tile clock pins, a branch for the flops, clock gates and SRAMs of the top,
which hold every port register, and a branch for the registers that take a
stream input, which see the clock a little before the rest of the top.

Every flop must see the clock at most 590 ps after the ``clk`` pin at SS, late
derate included. The table gives the clock arrival at the flops, measured flat
across the hierarchy with sign-off's parasitics by the project's clock tree
check (release run top-signoff-15 and its own checks). Each arrival is the
late one, with the 5% OCV derate.

========================= ================ ========================= =========================
Figure                    Target           SS                        FF
========================= ================ ========================= =========================
latest flop               590 ps at SS     552.7 ps (a top flop)     331.3 ps
earliest flop                              478.8 ps                  292.0 ps
mean of all flops                          501.6 ps                  310.4 ps
input registers (853)                      499.5 to 529.3 ps,        292.0 to 308.3 ps,
                                           mean 510.3 ps             mean 301.7 ps
output registers (35)                      515.5 to 531.9 ps,        299.3 to 308.1 ps,
                                           mean 527.8 ps             mean 305.8 ps
skew across all flops     100 ps           73.9 ps                   39.3 ps
========================= ================ ========================= =========================

The sixteen tiles' mean arrivals lie between 488.3 and 508.3 ps at SS, and
the top's own flops spread 53.2 ps (mean 527.8 ps), from the input registers
to the column registers of the activation port. Sign-off's own clock check
puts the port registers within 23.4 ps of their mean at SS (at most
44.45 ps).


Neighbours' clock
-----------------

You must balance the flops of the second engine and of the shared buffer that
face the ports to 590 ps at SS. At FF their clock must arrive between 320 and
370 ps after the ``clk`` pin. The range is 590 ps scaled by the FF to SS ratio
of this block's own tree (about 0.58), with about 8% either side. The block
meets port setup and hold at both ends of the range. Its stream outputs hold
their value until at least 70 ps after the block's own mean clock arrival at
FF, which covers the upper end, and its input registers see the clock before
that mean, so that data launched at the lower end still meets their hold. If
your FF latency lies outside the range, give it to the owners of the block,
because port hold depends on it.


Port timing
===========

Each stream has an outside share of the cycle, which belongs to you, and the
share applies to both directions of the stream. The shares are given in the
specification, section Port timing. For example, your weight buffer must
deliver ``w_data`` within 355 ps of its clock edge, and it has 355 ps for its
own path from the ``w_ready`` pin to its flop. The constraints drive every
input from a ``BUFx4_ASAP7_75t_R`` and load every output with 10 fF.

All stream outputs come straight from registers, every stream input goes
straight into one, and there is no combinational path through the block.
``a_valid`` passes only the acceptance gate before its registers, and
``r_ready`` only the enables of the result FIFO's output register and
pointers. The block needs no hold from you beyond a minimum delay of 0 at its inputs.

Sign-off counts the shares from the mean clock arrival at the registers of
the block. The project's port timing check times them once more against an
ideal clock at the latency of your flops, 590 ps at SS and both ends of the
range under Neighbours' clock at FF. The table gives the worst slack of each
direction (release run top-signoff-15 of release 1.3, with its parasitics).
There the port registers saw the clock at a mean of 476.1 ps at SS and
282.4 ps at FF, midway between early and late arrival.

================ ================================== =========== ===========
Check            SS, 590 ps                         FF, 320 ps  FF, 370 ps
================ ================================== =========== ===========
input setup      +2.0 ps (``a_data[209]``)          +213.8 ps   +163.8 ps
input hold       +185.4 ps                          +80.1 ps    +130.1 ps
output setup     +192.9 ps                          +275.4 ps   +325.4 ps
output hold      +75.1 ps                           +51.5 ps    +1.5 ps
================ ================================== =========== ===========

Every item passes, two of them by little. The least input setup at SS is on
``a_data``, which loads the activation port's beat register, and the least
output hold at FF on ``r_data``, with your clock at the upper end of the
range.


Reset
=====

``rst_n`` is synchronous and active low. You must synchronize it to ``clk``
before the pin, where it has the timing of the activation stream. A reset pulse
of one cycle is enough. ``w_ready`` and ``a_ready`` are low after every edge at
which ``rst_n`` is sampled low, and they are high again after the fourth edge
at which it is sampled high, so the first transfer can take place at the edge
after that. ``r_valid`` stays low until the first result of a new block. The
Interface document, section Reset, gives every edge.

After reset the configuration registers hold their reset values and the
metadata SRAMs keep their contents, which are undefined after power-up. There
is nothing to sequence at power-up beyond the reset, but the first block must
follow a chunk of metadata and a layer switch. The project's four-state reset
check found no unknown value on the ready, valid and result ports after the
reset edge on the release run (8 of 8 items pass).


Scan
====

The block has full scan with 136 chains, eight in the top and eight in each
tile, with ICGx1 clock gates whose SE pin is ``scan_en``. Bit n of ``scan_in``
and ``scan_out`` is chain n.

============================ ========= ============== ==================
Chains                       Level     Flops a chain  ``scan_out``
============================ ========= ============== ==================
0                            top       748            as shifted in
1 to 7                       top       747            inverted
8k+8 to 8k+11                tile k    677            inverted
8k+12 to 8k+15               tile k    676            as shifted in
============================ ========= ============== ==================

The chains hold 92,569 flops, 5,977 in the top and 5,412 in each tile, so a
full load takes 748 shift cycles. The ASAP7 scan flops have only an inverting
output, so each flop inverts the bit it shifts, and a chain with an odd number
of flops returns its pattern inverted. Your test patterns must allow for this.
The scan shift simulation of the release run shifted data through all 136
chains of the routed netlists with the lengths and inversions above.

=========== ============= =========== ============================================
Mode        ``scan_en``   Clock       Use
=========== ============= =========== ============================================
func        0             889 ps      operation, scan ports held static
shift       1             10 ns       scan shift at 100 MHz
=========== ============= =========== ============================================

In shift mode every port has 4 ns outside, and in functional mode the tester
holds the scan ports with 200 ps outside. ``scan_en`` reaches the flops and
clock gates through a buffer tree and is not registered, so you must hold it
stable in each mode. The shift constraints hold it at 1 at the scan flops' SE
pins and leave the clock gates' SE pins free, because a timer passes no clock
edge through a gate whose scan enable is held at 1; time shift mode so, or the
flops behind the gates go untimed.


Power
=====

The block uses M1 to M7, and its power pins are the VDD and VSS straps on M7.
The supply enters where your M8 straps cross them. Over the tiles a VDD and a
VSS strap stand every 11.88 um. Over the north band, above y = 308.88 um, three
more straps stand between each two, so that each rail has a strap about every
3 um there.

The static IR drop of the block is analysed with your M8 grid assumed as
horizontal straps over the whole block, a VDD and a VSS strap every 40 um, each
midway between two of the other rail. Each crossing with an M7 strap of the
same net is an ideal feed point. Your offset is free: the block's drop is
checked with the last VSS strap 40 um below the north edge (the sign-off run)
and with the last VDD strap there (a second IR run), which are the worst
places for each rail, because the band draws most current. Your grid on M8
and above is not part of the budget below. If your straps have a pitch of more
than 40 um, the drop must be computed again with your positions.

The limit is 3% of the supply per rail. Because the drops of the two levels
add, 2% of it belongs to the grid of the top and 1% to the grid inside a tile.
Each metadata SRAM is counted at 6 mW, an estimate.

========== ====== ===== ============================ ===============
Level      Rail   Limit Worst drop                   Run
========== ====== ===== ============================ ===============
top        VDD    2%    0.85% (last VSS strap 40 um  top-signoff-15
                        below the north edge)
top        VSS    2%    1.52% (same)                 top-signoff-15
top        VDD    2%    1.31% (last VDD strap 40 um  top-ir-15
                        below the north edge)
top        VSS    2%    0.96% (same)                 top-ir-15
tile       VDD    1%    0.35% (2.5 mV)               tile-signoff-11
tile       VSS    1%    0.31% (2.2 mV)               tile-signoff-11
========== ====== ===== ============================ ===============

The drops are percentages of the nominal 0.7 V, with the block's power at
124 mW at TT on the testbench's workload run, each tile counted from its own
run. Every rail's worst drop in the release run lies at the north edge
between the two SRAMs, at a leaf buffer of the top's clock (x = 243.3 um),
with either rail's strap at its worst offset. The figure rests on the
estimated SRAM power. Below y = 80 um the
run of commit 8cf6972 (top-signoff-3) read 0.60% on VSS with a strap 40 um above the south edge; no
run put a VDD strap 40 um above the south edge.


Views
=====

``make views`` builds the GDS, LEF, scan-inserted netlist, Liberty, SPEF and
SDC files of both levels from the final routed databases. The Hand-off views
document lists each file with the run that wrote it and the check that
covers it, and it tells you how to read the constraints, which state their
port delays by corner. Timing is closed at SS (0.63 V, 100 C) for setup and
hold, and at FF (0.77 V, 0 C) for hold.

The metadata SRAMs are the abstract 256x32 macro of the ASAP7 platform, with
one typical timing corner. The constraints scale that view by the kit's own
spread between corners: its delays 1.36 times late and 0.80 times early, and
its setup time 1.36 times, with its hold time kept at 50 ps. Every figure that
passes through them is an estimate, and the SRAM views must be replaced by
those of a real memory before tape-out.
