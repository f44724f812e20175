========================
Bobbin-SMA specification
========================

Bobbin-SMA is a sparse INT8 matrix engine for the NPU of a mobile application
processor, which carries two of them. It multiplies weights stored 2:4 sparse
with activations that carry a zero bitmap, adds the products into INT32
accumulators and returns requantized INT8 results. The engine is built on ASAP7
and runs at 1.125 GHz (889 ps). It consists of sixteen instances of one hardened
tile (``sma_tile``) under a top level (``sma_top``). The top holds the
sequencer, the packet decoder, two 256x32 metadata SRAMs and four requantize
lanes. The planned size is 26,000 cells per tile and 16,000 in the top, about
432,000 placed cells in all and 42,000 unique.

The ports, packet formats and registers are specified in the Interface document.


Parameters
==========

The sizes below are fixed in the package ``sma_pkg``.

========== ====== ===================================================
Parameter  Value  Meaning
========== ====== ===================================================
TILES      16     tile instances, in a 4 by 4 array
COLUMNS    4      tile columns, each with a broadcast register
CHANNELS   16     output channels per step and accumulators per pixel
POSITIONS  32     dense positions covered by one window
WEIGHTS    16     stored weights per window
LANES      10     dot-product lanes per pixel row
========== ====== ===================================================

LANES moves the tile size more than any other choice. It is set after trial
synthesis to the value from 8 to 10 that brings the tile nearest 26,000 cells,
and the RTL must work for any value in that range. Trial synthesis gave
17,015 cells at 8 lanes, 17,865 at 9 and 18,310 at 10, all below the
estimate, so the design uses 10 lanes. Values of 6 and 7 are
excluded, because a dense row would then need three passes and a step would
take 48 cycles.


Function
========

Windows
-------

A window is the weights of one output channel over 32 dense positions of the
reduction. Because the weights are 2:4 sparse, a window stores 16 signed INT8
weights, two for each group of four positions, and a 2-bit index for each weight
that names its position within the group. Weight j belongs to group j/2 (rounded
down) and meets the activation at dense position 4(j/2) + index\ :sub:`j`. The
two weights of a group may carry the same index, and each of them is then paired
with that activation on its own.

The 128 weight bits come from the weight stream and the 32 index bits from the
current metadata bank. The top joins them and broadcasts the window to all
sixteen tiles, one window a cycle at peak.

Pixels and activations
----------------------

Tile k holds pixel 2k in its row 0 and pixel 2k+1 in its row 1, so the array
covers 32 pixels. The activation window of a pixel is 32 signed INT8 values and
a 32-bit zero bitmap, and one 576-bit activation beat fills both pixels of one
tile. The bitmap alone decides whether a pair is dropped. An activation of 0
whose bit is clear is multiplied like any other value, and a non-zero activation
whose bit is set is dropped.

Each tile has two activation banks, which consecutive steps use in turn, and a
576-bit staging register in front of them. Step g, counted from reset across
blocks and layers, uses bank g mod 2.

Selection, compaction and passes
--------------------------------

In each row, sixteen 4:1 selectors fetch the activation that matches each
weight. A pair survives when the zero bit of its selected activation is clear.
The survivors are ranked in ascending weight order, and a two-level prefix
compaction packs them into the LANES dot-product lanes.

The first pass takes the survivors of rank 0 to LANES-1. A row with more than
LANES survivors takes a second pass for the remaining ranks, of which there are
at most 16-LANES, so two passes are always enough. While a row makes its second
pass, its four-entry window queue backs up. A row without survivors still makes
one pass with a sum of 0.

Accumulation
------------

The lanes multiply, an adder tree sums the products exactly, and the sum of the
pass goes into the accumulator of the window's channel. Each row has 16 signed
32-bit accumulators, one per output channel, which wrap modulo 2\ :sup:`32`.

In the first step of a block, the first pass of each window overwrites its
accumulator instead of adding to it. A second pass always adds, so it cannot
discard the first pass of the same window. The accumulate stage is a single-cycle
read-modify-write, which is why a second pass into the same channel in the next
cycle needs no forwarding.

Steps, blocks and chunks
------------------------

A step is 16 windows, channels 0 to 15 in that order, over one 32-position slice
of the reduction for all 32 pixels. It takes 16 cycles when no row has more
survivors than lanes and 32 cycles when all rows are dense.

A pixel block is STEPS steps, where STEPS is 1 to 16 and set by a configuration
register. After the last step the accumulators hold the final sums, and the
block drains through the requantize lanes to the result stream. Window n of a
block, with n = 16s + c for step s and channel c, takes its indexes from word n
of the current metadata bank.

A layer chunk is the metadata of up to 256 windows (16 channels by up to 16
steps). The current bank serves all blocks of the chunk, and each block reads
words 0 to 16 × STEPS − 1 again. The other bank, the load bank, takes the next
chunk from metadata packets. A layer switch makes the load bank current.

The peak rate is one window a cycle, which is 1,024 dense-equivalent MACs (32
positions for each of 32 pixels). It holds between drains while no row has more
survivors than lanes.

Metadata loading
----------------

Each metadata SRAM writes one 32-bit word a cycle, and a metadata packet
carries four words. The decoder therefore holds one packet and writes its words
over the next four cycles while windows keep flowing, so a metadata packet costs
one stream cycle. The next metadata packet waits until the held packet has been
written.

A full chunk is 64 packets and 256 write cycles. During a drain of 128 cycles
the stream carries no windows, so at most 32 packets are hidden in one drain.
The next chunk loads without cost when the current chunk serves two or more
blocks and you send its packets behind the last weight packet of a block. A
chunk that serves a single block costs the stream cycles of its packets.

Requantization
--------------

The top drains a block through four requantize lanes, one result each per
cycle. A lane takes the accumulator a of channel c and the active registers
SCALE[c] and SHIFT, and computes the INT8 result r as follows.

.. math::

   p &= a \cdot \mathrm{SCALE}[c] \quad \text{(48-bit signed, scale zero-extended)}

   q &= p \quad \text{for SHIFT} = 0

   q &= (p + 2^{s-1} - 1) \gg s \quad \text{for } p < 0,\ s = \mathrm{SHIFT} = 1 \ldots 47

   q &= (p + 2^{s-1}) \gg s \quad \text{for } p \ge 0,\ s = \mathrm{SHIFT} = 1 \ldots 47

   r &= \min(127, \max(-128, q))

The shift is arithmetic. The result is rounded to nearest with ties away from
zero, and the sum before the shift is formed in 49 bits to avoid an overflow at
a SHIFT of 47. For example, a = 3 with a scale of 1 and a shift of 1 gives 2,
and a = -5 with a shift of 2 gives -1.


Pipeline
========

A window passes through the stages below, one edge each. The first three are in
the top and the rest in the tile.

==== ====================================================== =====
Edge Stage                                                  Level
==== ====================================================== =====
E1   weight port register (two-entry skid buffer)           top
E2   issue register, weights joined with prefetched indexes top
E3   column broadcast register, one copy per tile column    top
E4   window queue entry                                     tile
E5   selectors                                              tile
E6   compaction level 1                                     tile
E7   compaction level 2                                     tile
E8   multipliers                                            tile
E9   adder tree                                             tile
E10  accumulator                                            tile
==== ====================================================== =====

When no row stalls and nothing holds the issue, a window reaches its
accumulator ten cycles after it is registered at the weight port. The limit is
14 cycles, because the drain and the layer switch of the sequencer rely on it to
know when the tile pipeline has emptied. The four spare cycles are the only
margin for adding stages, and an assertion checks the limit.


Flow control
============

Credits
-------

The top keeps a credit counter for each tile, which starts at 4, the depth of
the window queue. A window is issued only when all tiles have a credit, and a
credit that arrives in the same cycle counts. The tile returns a credit
(``win_credit``) when both of its rows have popped the window.

The credit loop is four cycles long. It runs from the issue register (E2)
through the column register (E3) and the queue entry (E4) to the credit register
in the tile (E5, set in the cycle the entry is popped), and back to the issue
decision. Four queue entries therefore sustain one window a cycle, and no stage
may be added on this loop. An assertion checks its length.

Activation banks and the staging register
-----------------------------------------

A beat goes into the staging register of its tile and waits there until the
bank it is for has been released. The tile moves the beat into that bank itself,
in the cycle in which the last window of the step that used the bank
(``win_last``) pops from both rows. The top knows that a staging register has
emptied once the tile has returned the credit for that window, so the tile needs
no release signal.

The staging register is needed for the peak rate. With two banks alone, step s
frees its bank only when the credit of its last window returns, four cycles
after issue. The sixteen beats of step s+2 then take 16 cycles in tile order, so
every second step would start four cycles late (32 windows in 36 cycles). With
the staging register, the beats of step s+2 arrive during step s+1 and wait a
few cycles at most.

Each tile can hold three beats, one in each bank and one in the staging
register. ``a_ready`` is high when the tile of the next beat holds fewer than
three beats whose steps have not been released. A step is released when the
credit of its last window returns.

The top issues a window of step s only after all sixteen beats of step s have
been accepted. A window reaches the selectors at least three cycles after its
issue, which is later than its beat reaches the bank.

Metadata prefetch
-----------------

The indexes are read ahead into a three-entry prefetch buffer, so the SRAM
address is not on the issue path. The prefetch reads words 0 to 16 × STEPS − 1 of
the current bank in order and then starts again at word 0 for the next block.

The read is decided from the registered occupancy of the buffer, and the SRAM
data is captured a cycle after the read. An entry is therefore busy for three
cycles from the issue that empties it to the issue that uses its next word. Two
entries would give only two windows in three cycles, so three are needed for
one window a cycle.


Sequencing
==========

Issue
-----

A window is issued when all of the following hold:

* a weight packet is at the head of the weight port,
* a prefetched index word is ready,
* each tile has a credit, counting one that arrives in that cycle,
* all 16 beats of the window's step have been accepted,
* no drain is in progress.

A block starts with its first weight packet. The sequencer counts windows and
steps against the active STEPS, sets ``win_clear`` on the windows of step 0 and
``win_last`` on channel 15 of each step, and names the bank of the step on
``win_bank``.

Drains
------

After the last window of a block, the block drains once all credits have
returned and the tile pipeline has emptied. The drain reads 128 results of four
channels each, pixel 0 to 31 and, for each pixel, channel groups 0 to 3. For
pixel p it sends a request to tile p/2 with ``drn_pixel`` = p mod 2 and the
group on ``drn_group``. The tile answers on ``res_data`` one cycle later, each
column ORs the answers of its four tiles, and the top selects the column of the
requested tile. The four sums then pass the requantize lanes into the result
FIFO, whose output register drives ``r_valid`` and ``r_data``.

The top holds the requests while the result FIFO cannot take all results in
flight, so a slow receiver only slows the drain. No window of the next block is
issued before the drain has read all accumulators. The time from a block's last
weight transfer to its first result beat is free: this specification sets no
bound on it.

Layer switches
--------------

A control packet can request a layer switch. The switch waits until both of
these hold:

* the engine is idle, which means that all windows of a started block have been
  issued, the drain of the last block has finished and the requantize lanes are
  empty (results may still sit in the result FIFO),
* the decoder has written all four words of any metadata packet it holds.

Then, in one cycle, the banks swap, the prefetch buffer is emptied and a read in
flight is discarded, the prefetch restarts at word 0 of the new current bank,
the write pointer of the new load bank is set to 0, and the shadow SCALE, SHIFT
and STEPS_M1 registers are copied into the active ones.

The second condition matters when the last metadata packet of a chunk is
followed at once by the switch. Without it the banks would swap while words are
still being written, and the last windows of the new chunk would use stale
indexes.


Reset
=====

There is one clock domain, so a reset always covers the whole engine. The reset
``rst_n`` is synchronous and active low. It is registered in the top and again
in each tile. The ``w_ready``, ``a_ready`` and ``r_valid`` registers are also
cleared straight from ``rst_n``, so no port accepts a transfer while the logic
behind it is in reset.

The top holds its tile-facing state (credit counters, beat counters and the
sequencer) in reset until the tiles have left reset, whatever the length of the
pulse. This is needed because the reset register of a tile follows that of the
top by one cycle. After a one-cycle reset in mid-traffic a tile can still pop a
window and return its credit at the edge after the pulse, and a top that
already counted again would end with five credits for a four-entry queue.

After reset the configuration registers hold their reset values, bank 0 is
current, the write pointer is 0, and the accumulators, queues, banks and result
FIFO are empty. The SRAM contents are kept, and they are undefined after
power-up. The exact cycles at the ports are given in the Interface document,
section Reset.


Scan
====

The design has full scan. Every flop is a scan flop, which the synchronous
reset allows. The RTL contains no clock gates, and synthesis infers ICGx1 gates
from the register enables, with their SE pin on ``scan_en``.

Each tile has eight chains and the top has eight, so 136 chains reach the ports
of the top. No chain crosses a partition, and no lockup latch is needed between
the levels. The chains exist only in the scan-inserted netlists.

``scan_en`` is not registered. A registered copy would itself sit on a chain,
so each chain would alternate between shift and capture. It goes from the pin
through a buffer tree, built in the layout, to the scan-enable pins of the flops
and clock gates, in each tile and in the top.

The ASAP7 scan flops have only an inverting output, and the chains are stitched
from that output to the next scan input. Each flop therefore inverts the bit
that it shifts, and a bit leaves a chain of n flops after n shift cycles,
inverted when n is odd. The scan shift simulation expects this.


Clocking
========

Modes and corners
-----------------

There is one clock, ``clk``, and no asynchronous domain.

====== =========== ======== ================================
Mode   ``scan_en`` Period   Use
====== =========== ======== ================================
func   0           889 ps   operation at 1.125 GHz
shift  1           10 ns    scan shift at 100 MHz
====== =========== ======== ================================

Setup uncertainty is 27 ps and hold uncertainty 8 ps. OCV is 5% early and late
on cells and nets. Setup and hold are closed at SS (0.63 V, 100 C), and hold is
also closed at FF (0.77 V, 0 C).

The shift constraints hold ``scan_en`` at 1 at the scan flops' SE pins and
leave the clock gates' SE pins free, since the timer passes no clock edge
through a gate whose scan enable is held at 1; so every flop is timed in both
modes. The metadata SRAM has a typical view only, which the constraints scale
by the kit's own spread between corners, measured as the tile's mean clock
arrival at SS and FF against TT: its delays 1.36 times late and 0.80 times
early, and its setup time 1.36 times. Its hold time stays at the view's 50 ps,
more than the 40 ps of the FF ratio. Figures that rest on the SRAM are
estimates.

Insertion delay and skew
------------------------

Insertion delay is at most 590 ps at SS, late derate included, from the ``clk``
pin to every flop, tiles included. About 60,000 flops sit under this cap, which
leaves few buffer levels. It is split as follows.

=================================== =======
Part                                Budget
=================================== =======
pin to each tile clock pin          280 ps
tile clock pin to its flops         280 ps
balancing                           30 ps
total                               590 ps
=================================== =======

Skew across all flops is at most 100 ps at each corner.

================================================ =======
Part                                             Budget
================================================ =======
inside a tile                                    40 ps
across the sixteen tile clock pins               30 ps
between the top's flops and the tiles' mean      30 ps
total                                            100 ps
================================================ =======

The clock of the top is a designed tree. A root buffer under the ``clk`` pin
feeds three branches, each with a delay chain of its own, so that nothing
delays the whole tree:

=================== ======================================================
Branch              Sinks
=================== ======================================================
tiles' trunk        the sixteen tile clock pins, through an H-tree
top                 the top's flops, clock gates and SRAMs
stream inputs       the registers that take a stream input through
                    buffers alone, and the clock gates whose flops are
                    all such registers
=================== ======================================================

The trunk runs down the central column channel to the H-tree, whose nets are
routed at twice the spacing and the least width. The H-tree has cell rows only in the
row channels, so rows 1 and 3 reach their drivers through one row pitch of
M7 more than rows 0 and 2. Rows 0 and 2 take a trim buffer in its place. The
designed buffers stand on cell rows that no M6 supply strap covers, so that
their nets stay on M6 and M7.

The tiles' trunk is aimed so that the latest tile flop lies about 15 ps under
the 590 ps cap in sign-off's extraction, since a tile's flops spread about
35 ps above the tiles' mean. The top's flops, which hold every port register
and set the mean that sign-off's port budgets count from, are aimed at 590 ps
less their own late spread. That spread is about 60 ps with the late derate,
mostly from the trees behind the clock gates, which the tree builder does not
balance against the ungated flops. The stream input registers are aimed 8 ps
before the rest of the top (see Port register arrival). Every buffer and
clock gate of the top's tree is LVT, and so is every clock cell of the tile,
so that the branches keep step between SS and FF (section Vt mix). The delay
chains are aimed once, on the layout's estimate after the tree, with offsets
that the extracted layout and sign-off's extraction were seen to add (runs
top-route-16 and top-route-17). The global routes' estimate read the H-tree
50 to 70 ps late, so the chains are not aimed again there. Sign-off's
extraction puts the coupling of a long wire at its far end, where the
layout's own extraction spreads it along the wire, and read the tile clock
pins 15 to 28 ps later in the run of commit 8cf6972 (top-signoff-3). The
flow therefore extracts the routed wires with the kit's rules scaled by
metal: capacitance to sign-off's per um on M2 to M7, and the resistance of
M6 and M7, on which the H-tree runs, raised by a quarter to stand for the
coupling at the far end. Rows 0 and 2 of the tiles are trimmed 15 ps
against rows 1 and 3, the mean gap that sign-off reads between the pairs
beyond the tree stage's estimate. The designed H-tree nets keep twice the
spacing at the least width, a rule that the router keeps; a rule of twice
the width, as in release 1.2, is dropped by the router, spacing included,
because the kit's width table on M4 to M7 has no step between the least
width and five times it (run clock-ndr-1). With the spacing rule the flow
read every tile clock pin within 3.7 ps of sign-off (run top-signoff-11),
where release 1.2's layout read them 8.2 ps early to 0.5 ps late (runs
top-signoff-9 and -10) and release 1.3's reads them 8.6 ps early to 0.4 ps
late, row 1 the earliest (run extraction-3). The trims and the resistance
factor were fitted without the spacing rule and were not fitted again.

Port timing
-----------

Every stream signal is registered at the boundary. A port budget counts from
the mean clock arrival at the port registers, and the budget of each stream
applies in both directions. The outside share belongs to the neighbour, and the
inside share is the rest of the cycle, of which the 27 ps setup uncertainty is
part.

================= ================================= ======== ========
Port              Signals                           Outside  Inside
================= ================================= ======== ========
weight stream     ``w_valid``, ``w_type``,          355 ps   534 ps
                  ``w_data``, ``w_ready``
activation stream ``a_valid``, ``a_data``,          445 ps   444 ps
                  ``a_ready``
result stream     ``r_valid``, ``r_data``,          400 ps   489 ps
                  ``r_ready``
reset             ``rst_n``                         445 ps   444 ps
scan, in func     ``scan_en``, ``scan_in``,         200 ps   689 ps
                  ``scan_out`` (held by the tester)
every port, shift all                               4 ns     6 ns
================= ================================= ======== ========

So ``w_ready`` has an output delay of 355 ps and ``r_ready`` an input delay of
400 ps.

Port register arrival
---------------------

The budgets above are referenced to the mean arrival of the block itself, and
the insertion check only caps that arrival. The neighbours (the second engine
and the shared buffer) are balanced to 590 ps at SS. A port register that sees
the clock much earlier launches its output before the neighbour has captured
the previous value, and its inputs lose the same time of setup. With a tree
mean of 430 ps, for example, ``a_ready`` would change at the port about 520 ps
after the edge at the pin, before the shared buffer captures at 590 ps, and a
check against the arrival of the block would still pass.

The top's flops are therefore aimed near the neighbours, at 590 ps less their
own late spread. Within sign-off's window for port registers (5% of the
period about the mean), the registers that take a stream input are aimed
8 ps before the rest, so that the neighbour's data, which sign-off lets
change at the mean arrival, needs little hold padding at FF. The lead is
bounded by that window: aimed 20 ps early, the input registers stood up to
50 ps before the mean once extracted. With the 5% early and late derates,
the hold check compares the reference register's early clock with the
input register's late one, so every input still needs some padding at FF.
Padding at FF costs about twice as much setup at SS (a hold cell about 2.6
times its FF delay, a buffer about 1.9 times), and a register 31 ps after
the mean missed input setup against the neighbours by 74 ps. The stream
inputs' hold is therefore repaired in a pass of its own, with plain buffers
and no margin, after the rest of the top's. To keep the first pass off
them, the flow declares their hold paths false for that pass alone and
removes the exception before the second pass, which repairs them; no
exception reaches the constraints, and sign-off times their hold in full
(release run top-signoff-15 of release 1.3: hold +7.7 ps at FF for the
whole top, and the own port timing check's input hold +80.1 ps against
neighbours at 320 ps). The routed repair keeps its 5 ps hold margin for
every path. The output registers stay with the rest of the top, and their
hold is padded where the neighbours need it.

Every stream input goes straight into a register. ``a_data`` loads the
activation port's beat register, and ``a_valid`` reaches only the beat's
valid flag and the two ready registers, through the acceptance gate and
the ready select. The port counts each beat into the tile, bank, occupancy
and step counts in the cycle after it is taken, from the beat's valid flag,
and adds the beat in the register back wherever a count is read, so the
port's behaviour is the same cycle for cycle. ``r_ready`` reaches only the
enables of the result FIFO's output register and of its two pointers' steps,
and the flag that hands a place back to the requests. The output register's next value is
picked from the storage or the lanes without it, and every result is
written into the free place at the write pointer, which advances only when
the result is stored. A miter of each module against its form in release
1.0 and a lockstep run of both tops are described under Sign-off and
verification.

In the routing stage the flow times the stream inputs against the
neighbours' clock, and after detailed routing it takes out hold buffers
on the inputs' shortest FF paths while 20 ps of hold slack stays, on the
extracted routes, since the tree stage's estimate pads them for more than
the routed layout needs. The routed repair that follows mends what the
trim leaves short.

Port setup and hold are also checked against an external clock at the latency
of the neighbours, with the budgets above. That latency is 590 ps at SS. At FF
the integration notes state a range for it (section Clock and reset), and
port timing is checked at both ends. The own check ``make port-timing`` does
this on the routed layout with sign-off's parasitics, and ``make clock-tree``
reports where the port registers sit.

Tile port budgets
-----------------

Each tile input comes from a column register of the top through the channel
and the column bus. Each tile output goes to a register of the top, through the
column bus and either the column OR of the drain or the credit count and the
issue decision. The tile side of each path is a register and at most the height
of the tile in wire, while the top side crosses up to four tile rows and the
column logic.

The tile therefore gets 30% of the cycle (267 ps, uncertainty included) and the
top 70% (622 ps). The constraints of the tile set an input and output delay of
622 ps, counted from the mean clock arrival in the tile, on all ports except
``clk``, ``scan_en``, ``scan_in`` and ``scan_out``. The credit path is the
longest on the top side. Flat timing across the hierarchy is the check that
signs these paths off.


Floorplan
=========

Tile
----

The tile is a logic-only rectangle, 1.5 wide by 1 high, at 57% utilization in
the final routed database. Its outline is derived from the cell estimate.

============================ ============== =================================
Quantity                     Value          Basis
============================ ============== =================================
cells                        26,000         estimate
mean cell area               0.131 um²      nine sites of 0.054 by 0.27 um,
                                            an estimate
cell area                    3,410 um²
utilization                  57%
tile area                    5,980 um²
outline                      95 by 63 um    width to height 1.5
============================ ============== =================================

The outline is an estimate and is set again from the measured cell area before
RTL freeze (see the README's results table).

All signal pins and the clock pin are on the north edge, on the vertical layers
M3 and M5, because the top feeds each tile from the channel above it. The 898
pins use about a fifth of the 2,638 M3 and 1,979 M5 tracks along that edge.
Row 0 fills the west half of the tile and row 1 the east half. Each half runs
from its window queue and activation banks at the north edge, through the
selectors and the compaction, down to the multipliers and accumulators at the
south edge. This splits the two compaction crossbars, which would otherwise
crowd the center of the tile. The tile routes on M1 to M5.

Top
---

The tiles stand in a 4 by 4 array, all in R0, with channels of 10 um. A band
along the north edge holds the logic of the top. The die is near-square, with
width to height at most 1.2, and the margin on the west, east and south edges is
10 um, the width of a channel, for the edge wiring and the power grid.

================================ ====================== ========
Quantity                         Derivation             Value
================================ ====================== ========
array width                      4 x 95 + 3 x 10 um     410 um
array height                     4 x 63 + 3 x 10 um     282 um
die width                        410 + 2 x 10 um        430 um
least die height                 430 / 1.2              358 um
die height                       rounded up             360 um
band height                      360 - 282 - 10 - 10 um 58 um
================================ ====================== ========

The band height subtracts the south margin and a 10 um channel between the band
and the first tile row. It is set by the aspect limit and is more than the 42 um
of the SRAMs. The logic of the top needs far less area (about 2,100 um² of cells
at the same mean cell area, an estimate, and 700 um² of SRAM in about
25,000 um²). All these sizes follow the tile outline and are estimates until it
is measured.

In the band, the weight port and the decoder sit at the middle of the north
edge, with the SRAMs and the sequencer beside them and a broadcast register
above each column. The activation port is at the west end and the drain mux,
the requantize lanes and the result FIFO at the east end. Each SRAM (8.36 by
42 um, pins on M4 along one long side) stands with its pin side toward the
decoder, the one east of it in R0 and the one west of it mirrored (MY), with a
keep-out of 2 um around it.

Each tile column has a vertical bus on M7 over the tiles. It carries the window
(169 signals), the activation beat with its strobes (581), the drain requests
and the ORed results (135), the credits (4) and the scan wires of four tiles
(64), and drops to the pins of each tile in the channel above it. That is about
950 of the 1,484 M7 tracks over a column of 95 um, an estimate, so the M7 power
straps over the tiles are kept sparse and M6 carries most of the grid of the
top. The top routes on M1 to M7.

========== ================================== ======= ================
Edge       Ports                              Pins    Layers
========== ================================== ======= ================
north      weight stream, ``clk``, ``rst_n``  134     M5, M7
west       activation stream, beside the band 578     M4, M6
east       result stream, beside the band     34      M4, M6
south      scan ports                         273     M5, M7
========== ================================== ======= ================

The 58 um of the band on the west edge offer 1,208 M4 and 906 M6 tracks for the
578 activation pins.

Power
-----

M8 and M9 carry the power grid of the SoC, so the power pins of the top are on
M7. The grid of a tile ends in M5 straps, which the M6 straps of the top join.
Static IR drop is at most 3% per rail, shared out between the levels because
their drops add.

====================================== ======
Part                                   Limit
====================================== ======
grid of the top, feed point to tile    2%
inside a tile                          1%
total per rail                         3%
====================================== ======

The drop of the top is computed from feed points where the M8 straps of the SoC
cross the M7 straps of the top, at the strap pitch that the Integration notes
assume in section Power. That pitch is 40 um for each rail, and the offset is
the SoC's to choose, so the sign-off run puts the last VSS strap 40 um below
the north edge, its worst place, and a second IR run puts the last VDD strap
there. Each metadata SRAM is counted at 6 mW, to which sign-off adds the power
of its Liberty view (9.2 mW in all). The SRAM model is an abstract one with a
single typical corner, so each drop and timing figure that rests on the SRAMs
is an estimate.

The top's grid has M1 and M2 rails on the rows, M5 straps where no tile lies
below, M6 straps over the whole die at a 5.4 um pitch and M7 straps, which
are the pins, a pair every 11.88 um. M7 is left sparse over the tiles for the
column buses. The north band, where the two SRAMs draw most of the top's own
current, has three more M7 straps between each two, because the current runs
up to 40 um down M7 to a feed and M7 has 0.74 ohm a micron in a 0.544 um
strap. M7 over the band carries few signals, so the straps cost no routing.

Vt mix
------

In each tile and in the top, SLVT cells are at most 28% of cells and RVT cells
at least 30%, to meet the standby leakage budget of the NPU. The mix is counted
over standard cells other than taps, fill and decap in the routed database.
Timing is closed first with LVT and SLVT cells, and cells with slack are then
moved to RVT without new setup or hold violations at SS or FF.

How the mix was reached
~~~~~~~~~~~~~~~~~~~~~~~

No stage moves cells to RVT once timing is closed, and none ran. Synthesis
already leans to RVT, and the mix stayed inside both limits at every later
stage, so the planned move to RVT had nothing to do.

Synthesis of both levels reads all three flavours at SS and bars none of them.
It prices the leakier flavours higher, so it takes RVT unless a path needs a
faster cell. The scan swap gives each scan flop the flavour of the flop it
replaces. Every stage bars the fractional sizes, the flops without a scan
twin, latches and every clock gate but ICGx1. The only flavours barred are
those of the clock gate other than LVT, in the tile's stages from the clock
tree on.

The layout stages may use any flavour for the cells they add or resize, with
these exceptions:

* The clock tree stage names LVT buffers alone, and the delay buffers that
  move the top's branches are LVT or RVT.
* Setup repair of the top keeps each cell's flavour after the clock tree,
  after global routing and after detailed routing, because with flavour swaps
  the repair after the tree took SLVT from 19.1% to 28.9% of the top's cells
  (run top-route-6). Only its repair at placement, with ideal clocks, may
  swap. Setup repair of the tile may move a cell to a faster flavour.
* Hold repair may also use the fractional HB1 to HB4 delay cells, except
  for the top's stream inputs, whose hold is repaired in a pass of their own
  with plain buffers (section Port register arrival). In the run of
  commit 8cf6972 (tile-signoff-2 and top-signoff-3) every cell that hold repair added came out RVT (1,583 in the tile and
  4,552 in the top).

Synthesis instantiates every clock gate as RVT. The tree builder moves the
gates to faster flavours when it builds the tree, and it builds the trees
behind the top's gates from SLVT buffers, although its list names LVT
buffers alone. The clock tree stage of each level therefore makes every
clock gate LVT once the tree is built, and the top's stage also every
buffer behind a gate. The tile's later stages bar the gate's other
flavours, so that no repair moves a gate back. ``make vt-timing-report``
counts the clock cells of both final databases by kind, flavour and level
of the tree. In release 1.3 (release runs tile-signoff-11 and
top-signoff-15) every clock cell of both levels is LVT:

=========  ===============================  =======  =======  =======
Level      Clock cells                      SLVT     LVT      RVT
=========  ===============================  =======  =======  =======
tile       buffers ahead of the gates       0        155      0
tile       clock gates                      0        907      0
tile       buffers behind the gates         0        455      0
top        buffers ahead of the gates       0        203      0
top        clock gates                      0        979      0
top        buffers behind the gates         0        1,004    0
=========  ===============================  =======  =======  =======

The tile's clock passes through at most seven clock cells, the top's
through at most seventeen down to its own flops, most of them the delay
chains of its branches. In release 1.1 the tile's gates were still as the
builder left them, 853 SLVT and 54 LVT. Made LVT after the tree was built,
they cost the tile 3.6 ps of setup at SS and gave it 3.8 ps of hold at FF
in sign-off's slack check (+22.6 ps and +9.0 ps, against +26.2 ps and
+5.2 ps), with the tree's size unchanged and SLVT down from 7.34% to 4.34%
of the tile's cells (record ``runs/tile-clock-vt-1.rst``). Made LVT before
the build, the gates took a buffer behind 850 of them and the tile over its
utilization, so the gates are swapped after it.

The mix after each stage of release 1.3's layouts (release runs
tile-signoff-11 and top-signoff-15) is given below. The first four rows come from the flow's
stage reports, and the last from the own Vt mix check.

========================== ======== ======== ======== ======== ======== ========
Stage                      Tile     Tile     Tile     Top      Top      Top
                           cells    SLVT     RVT      cells    SLVT     RVT
========================== ======== ======== ======== ======== ======== ========
synthesis                  18,310   6.2%     82.4%    21,494   14.0%    73.9%
placement                  20,129   8.2%     75.0%    62,508   13.1%    63.3%
clock tree and repair      21,669   4.9%     73.1%    69,627   12.0%    63.7%
global routing and repair  22,105   4.3%     74.3%    74,335   11.4%    65.8%
final routed database      22,105   4.34%    74.26%   73,661   11.48%   65.47%
========================== ======== ======== ======== ======== ======== ========

You get the worst slack and its path for each level, mode and corner, with
the flow's extraction, from ``make vt-timing-report``, and the worst path
into or out of the metadata SRAMs. On release 1.3's layouts it reads every
level, mode and corner without a violation: the top's functional setup
+30.3 ps at SS and hold +7.5 ps at FF, the tile's +21.6 ps and +8.5 ps, and
the SRAMs' worst setup +96.3 ps at SS and hold +23.7 ps at FF. Sign-off,
with its own extraction, which is the one that judges, gave the tile setup
+22.6 ps and hold +9.0 ps and the top setup +30.8 ps and hold +7.7 ps. The flow's extraction scales the kit's
rules by metal to sign-off's (section Clock tree, run extraction-1), and no
setup or hold violation comes with the Vt mix in sign-off's timing.


Sign-off and verification
=========================

The levels are ``sma_tile`` and ``sma_top``. Their locked planned sizes are
52,000 and 32,000 cells, twice the estimates, because synthesis settings alone
move the count by half. The design is still sized to the estimates through
LANES.

Sign-off runs the testbench on the RTL and the netlists and checks the timing,
the electrical rules, the layout and the IR drop. Short scripts of the project
cover the rest: flat timing across the hierarchy, insertion delay and skew, the
port register arrival and the check against the external clock, the Vt mix,
utilization, the aspect of the die, the scan shift through all chains, and a
four-state simulation in which no control output is unknown after reset.

The testbench is self-checking against a reference model written from this
specification and the Interface document. It has the runs below, and its
assertions check the 14-cycle latency, the four-cycle credit loop and that no
cycle goes without an issue while a window, the credits and the activations are
all available.

=========== =========================================================== ==============================
Run         Traffic                                                     Figure or check
=========== =========================================================== ==============================
workload    sustained sparse traffic over two layers                    throughput, activity for power
peak        STEPS = 16, metadata preloaded, no row above its lanes      ``peak_window_rate_pct`` = 100
dense       no activation marked zero, second passes from step 0        ``dense_step_cycles`` <= 32
stalls      random stalls on every stream, two seeds                    results
reset       reset of several cycles in mid-traffic                      ports at the sampling edge,
                                                                        transfer in first ready cycle
reset1      one-cycle reset under full traffic, then dense windows      credits, results, transfer in
                                                                        first ready cycle
layer       back-to-back switches, metadata loaded during drains,       results, ``metadata_packet_cycles``
            a one-block chunk, a metadata packet just before a switch,  = 1
            a switch right behind a block's last window
requant     ties at shift 1 for both signs, shifts 0 and 47, the        results
            extreme reachable accumulators, saturation at both ends
requant     the same, from a power-up state with every register at one  results
=========== =========================================================== ==============================

The figures are measured at the weight port, where the testbench sees them.
``peak_window_rate_pct`` is 100 times the block's windows over the cycles
from the first to the last weight transfer of the block. The port's skid
buffer keeps the transfers in step with the issues once the first window
of the block has issued, so the figure equals the issue rate between
drains. For that reason the testbench offers the block's first weight
packet only after the prefetch has restarted and the activations of the
first three steps are in. ``dense_step_cycles`` is the number of cycles of
one step in which no activation is marked zero. ``metadata_packet_cycles``
is the stream cycles that each metadata packet of the next chunk costs
inside a one-block chunk, when the packets come at least four cycles
apart. Each run
also compares all results with the model. The measured figures are in the
README's results table.

Three more checks are bound into modules of the engine. Each holds a register
to a rule that the results cannot confirm, because breaking it changes nothing
at the ports under the engine's own traffic. The checks act on every instance
of their module in the RTL runs of ``make bench``. A netlist has none of
these modules, and the gate-level runs leave them out. The sign-off
command's bench leaves them out too, because it may not reach inside the
design.

================ ========================== ====================================================
Check            Module                     Rule
================ ========================== ====================================================
``column_held``  ``sma_top_drain``          each column's ``column_pixel`` and ``column_group``
                                            hold their values in every cycle without a request
                                            for that column
``lane_reset``   ``sma_tile_compact_merge`` ``lane_valid`` is low in every cycle after an edge
                                            at which the reset is sampled low
``bank_held``    ``sma_tile_window_queue``  an entry's bank field changes only at an edge at
                                            which the queue writes that entry
================ ========================== ====================================================

Only the reset and reset1 runs, which reset the engine with windows in flight,
can fail ``lane_reset``.

Ports against release 1.0
-------------------------

After release 1.0 the activation port (``sma_top_activation``) and the result
FIFO (``sma_top_result_fifo``) were changed so that the stream inputs reach
only registers. The activation port counts each beat from ``beat_valid`` in
the cycle after it is taken, and the result FIFO picks its output register's
next value without ``r_ready``. Both ports must behave as in release 1.0 in
every cycle. Three checks compare them with renamed copies of the release 1.0
modules in ``checks/release_1_0``. You write the copies again with
``make release-forms``, from a clone that holds commit 9e0e414.

================  ======================  =====================================================
Check             Target                  Claim
================  ======================  =====================================================
miter             ``port-miter``          each port beside its release form, with the same
                                          inputs: every output equal in every cycle after a
                                          common reset, proved by k-induction of depth 2
lockstep run      ``port-lockstep``       the release 1.0 top beside the current top in the
                                          testbench, with its cases and random stalls on every
                                          stream: every output of the top equal in every cycle
port equivalence  ``port-equivalence``    each port's synthesized netlist sequentially equal to
                                          its release 1.0 RTL after one cycle of both resets
================  ======================  =====================================================

The miter begins as every reset of the top begins at the port's pins, with
``rst_n`` low in the first cycle and ``reset_n`` and ``ports_enable`` low in
the second, because the top registers ``rst_n`` into both. Every input is
free from the third cycle on, so the miter assumes nothing else about the
surroundings. It removes the assertions inside both forms, which state what
the surroundings must do, and it holds past an overflow of the result FIFO
too, because both forms count stored results modulo 16. The induction closes
with asserted invariants that relate the two forms. The release form's
registered counts equal the current form's counts plus the beat in its
staging register, the staged beats agree while ``beat_valid`` is high, and
the stored results agree wherever the read pointer can reach them. An
activation column register is compared from its first strobe after the
reset, because neither form resets it.

The lockstep run uses the testbench unchanged, under a wrapper top that adds
the release 1.0 top. It takes the bench's nine runs, then each test again with
20% and 50% stalls and three seeds, 57 runs in the four-state simulator. It
stops at the first difference, and fails on any message of the current
top's own assertions. The release 1.0 top's messages are listed but not
judged, since its window latency assertion fires after a one-cycle reset
(record ``runs/assertion-reset-1.rst``).

Each check has a fault target (``port-miter-fault``, ``port-lockstep-fault``
and ``port-equivalence-fault``) that changes one line in a copy of each port
and must see the check fail. The result FIFO's copy takes its storage for
empty when the pointers differ only in their wrap bits, and the activation
port's copy counts a step from a staged tile number without ``beat_valid``.
The lockstep run's target also plants a credit counter that takes each
credit of tile 0 twice, which changes no output in these runs, and must see
the current top's assertions fail the run.
CI runs the miter, the lockstep run and their fault targets. The port
equivalence takes several minutes at four threads and runs outside CI. None
of these checks replaces the sign-off bench, equivalence or mutant checks.
