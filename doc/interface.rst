====================
Bobbin-SMA interface
====================

The engine ``sma_top`` has one clock and three valid/ready streams. Weights,
metadata, configuration and control arrive as packets on the weight stream,
activations arrive as beats on the activation stream, and requantized results
leave on the result stream. A transfer takes place at a rising edge of ``clk``
at which valid and ready are both high. Until the transfer you may drop valid
or change the data; only the values at the transfer edge count.

Every stream input goes straight into a register and every stream output comes
straight from one. ``w_ready``, ``a_ready`` and ``r_valid`` are registers, so
they never depend on an input in the same cycle. ``a_valid`` passes only the
acceptance gate on its way to the beat's valid flag and the ready registers,
and ``r_ready`` reaches only the enables of the output register and of the
result FIFO's two pointers. No path goes through the block from an input to an
output. Once ``r_valid`` is high, ``r_valid`` and ``r_data`` hold until the
beat is taken.


Top ports
=========

============= ===== ====== ====================================================
Port          Width Dir    Description
============= ===== ====== ====================================================
``clk``       1     in     core clock, 889 ps
``rst_n``     1     in     synchronous reset, active low
``w_valid``   1     in     weight stream valid
``w_ready``   1     out    weight stream ready
``w_type``    2     in     packet type
``w_data``    128   in     packet payload
``a_valid``   1     in     activation stream valid
``a_ready``   1     out    activation stream ready
``a_data``    576   in     one beat, two pixels of one tile
``r_valid``   1     out    result stream valid
``r_ready``   1     in     result stream ready
``r_data``    32    out    four INT8 results
``scan_en``   1     in     scan shift enable, 0 in operation
``scan_in``   136   in     scan chain inputs
``scan_out``  136   out    scan chain outputs
============= ===== ====== ====================================================

Bits 7 to 0 of ``scan_in`` and ``scan_out`` belong to the chains of the top,
and bits 8k+15 to 8k+8 to the chains of tile k. In the RTL ``scan_out`` is 0,
and the chains exist only in the scan-inserted netlists.


Weight stream
=============

Packets are taken in stream order, whatever their type. Configuration and
control packets take one stream cycle each, and a layer switch takes one once
its conditions hold; the cost of a metadata packet is given under Metadata.

====== ============== ====================================================
Type   Packet         Effect
====== ============== ====================================================
0      weights        the 16 weights of the next window
1      metadata       four index words for the load bank
2      configuration  one write to a shadow register
3      control        a layer switch, or nothing
====== ============== ====================================================

Weights
-------

================ ===========================================================
``w_data`` bits  Field
================ ===========================================================
8j+7 to 8j       weight j (j = 0 to 15), signed INT8
================ ===========================================================

Weight j belongs to group j/2 (rounded down) and meets the activation at dense
position 4(j/2) + index\ :sub:`j`, where index\ :sub:`j` comes from the index
word of the window. A block takes 16 × STEPS weight packets. Window n = 16s + c
is the window of step s and channel c, and the windows come in that order.

Metadata
--------

================ ===========================================================
``w_data`` bits  Field
================ ===========================================================
32k+31 to 32k    index word for load bank address p + k (k = 0 to 3)
================ ===========================================================

The write pointer p of the load bank is 8 bits wide. It is 0 after reset and
after each layer switch, advances by 4 with each metadata packet and wraps at
256. The index word at address a holds the indexes of window a of each block
that the chunk serves.

================ ===========================================================
Index word bits  Field
================ ===========================================================
2j+1 to 2j       index of weight j (j = 0 to 15), position 0 to 3 in its group
================ ===========================================================

A metadata packet takes one stream cycle. The decoder holds it and writes its
words in the next four cycles while other packets go on. The decoder takes a
second metadata packet in the cycle of the fourth write of the first at the
earliest, so back-to-back metadata packets go at one every four cycles, and the
packets behind them wait in stream order.

Configuration
-------------

================ ===========================================================
``w_data`` bits  Field
================ ===========================================================
7 to 0           register address
47 to 32         value
others           ignored
================ ===========================================================

A configuration packet writes one shadow register at once. The shadow registers
are copied into the active ones at the next layer switch, and only the active
ones are used. Both sets reset to the values below. A write to any other address
is ignored.

============ =========== ===== ============================================ =====
Address      Register    Bits  Written from the value                       Reset
============ =========== ===== ============================================ =====
0x00 to 0x0F SCALE[c]    15:0  all 16 bits, the unsigned scale of channel c 1
                               whose number is the address
0x10         SHIFT       5:0   the value, or 47 for any value above 47      0
0x11         STEPS_M1    3:0   bits 3 to 0, which give STEPS minus 1        15
============ =========== ===== ============================================ =====

With the reset values a block is 16 steps, and each result is its accumulator
saturated to INT8.

Control
-------

================ ===========================================================
``w_data`` bits  Field
================ ===========================================================
0                1 requests a layer switch, 0 does nothing
127 to 1         ignored
================ ===========================================================

The layer switch and its conditions are described in the specification,
section Layer switches.


Activation stream
=================

One beat holds both pixels of one tile. Pixel r = 0 is the pixel in row 0 and
r = 1 the one in row 1.

======================= ====================================================
``a_data`` bits         Field
======================= ====================================================
288r+8i+7 to 288r+8i    activation i (i = 0 to 31) of pixel r, signed INT8
288r+256+i              zero bit i of pixel r, set for an activation to drop
======================= ====================================================

Each step takes 16 beats, for tiles 0 to 15 in that order, and the beat for
tile k carries pixels 2k (r = 0) and 2k+1 (r = 1). The beats of consecutive
steps follow without a gap, across blocks and layer switches. The bitmap alone
decides whether a pair is dropped.

``a_ready`` is high when the tile of the next beat can take it. A tile can hold
the beats of three steps that have not yet been released.


Result stream
=============

========================= ================================================
``r_data`` bits           Field
========================= ================================================
8i+7 to 8i                result of channel 4g+i (i = 0 to 3), signed INT8
========================= ================================================

A block gives 128 beats, pixel p = 0 to 31 and, for each pixel, channel groups
g = 0 to 3. Pixel p is held in row p mod 2 of tile p/2. Each result is the
accumulator requantized with the active SCALE and SHIFT, as the specification
gives in section Requantization. The results of a block leave in that order,
and the next block follows.


Rules for the sender
====================

The stream that you send must keep to these rules:

* a block is 16 × STEPS weight packets, with STEPS from the active STEPS_M1,
* each step is 16 activation beats, and the beats of all steps are sent,
* a layer switch is sent only between blocks,
* the first block after power-up follows a chunk loaded into bank 1 and a layer
  switch.

The three streams are independent. Beats may arrive ahead of the weights of
their step or behind them, and results are taken whenever ``r_ready`` allows.
To hide the load of the next chunk, send its metadata packets right behind the
last weight packet of a block, because the weight port then waits for the drain.
At most 32 packets are hidden by one drain.


Reset
=====

There is one clock domain, and ``rst_n`` resets the whole engine. Let edge k be
an edge at which ``rst_n`` is sampled low, and edge m the first edge after that
at which it is sampled high again. A reset may last one cycle, so that
m = k + 1.

* ``w_ready``, ``a_ready`` and ``r_valid`` are low in every cycle after an edge
  at which ``rst_n`` is sampled low.
* A transfer at an edge at which ``rst_n`` is sampled low does not take place
  on any stream, and everything in flight is discarded with it. A weight packet
  or beat presented there is not taken, and a result beat shown there does not
  count as delivered, because the reset discards it with the result FIFO.
* ``w_ready`` and ``a_ready`` stay low in the cycles after edges m, m+1 and m+2
  and are high in the cycle after edge m+3. The first transfer can take place
  at edge m+4, and it must work.
* ``r_valid`` stays low until the first result of a new block exists.

For a reset of one cycle the ports behave as follows.

========= =============== ============================ ==================
Edge      ``rst_n``       ``w_ready``, ``a_ready``     ``r_valid``
          sampled         after the edge               after the edge
========= =============== ============================ ==================
k - 1     high            as in operation              as in operation
k         low             low                          low
m = k + 1 high            low                          low
m + 1     high            low                          low
m + 2     high            low                          low
m + 3     high            high                         low until results
========= =============== ============================ ==================

After reset the configuration registers hold their reset values, bank 0 is
current and bank 1 is the load bank, the write pointer is 0, and no window,
beat or result is held. Each tile has four credits. The metadata SRAMs keep
their contents, which are undefined after power-up. A reset keeps the words of
a held metadata packet that are already written and discards the others.


Where requests meet
===================

The table gives the outcome wherever two requests meet on one resource, or
states that the order is free.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Metadata packet followed by a layer switch
     - The switch waits until the decoder has written all four words of the
       held packet. The new current bank is complete.
   * - Metadata packet followed by another
     - The second waits for the writes of the first, as given under Metadata.
   * - Metadata packet during a block
     - It is written to the load bank while windows go on reading the current
       bank. The order is free.
   * - Configuration write during a block
     - It goes to the shadow register and is active only after the next layer
       switch. The running block and its drain use the active values. Of two
       writes to one register before a switch, the later one counts.
   * - Drain while ``r_ready`` is low
     - The drain requests are held while the result FIFO cannot take all
       results in flight. ``r_valid`` and ``r_data`` hold, and no result is
       lost.
   * - Beat for a tile whose staging register is full
     - ``a_ready`` is low and the beat waits at the port. The beats behind it
       wait too.
   * - Weight packet during a drain
     - It waits until the drain has read all accumulators. ``w_ready`` goes
       low once the port register is full, and the packets behind it wait.
   * - Layer switch while a drain runs
     - The switch waits until the drain has finished and the requantize lanes
       are empty. Results of the drain may still be in the result FIFO.
   * - Layer switch inside a block
     - The switch waits for the end of the block, whose remaining weight
       packets are behind it, so the weight stream stops. You must not send
       it.
   * - Packets before the first layer switch
     - Metadata goes to bank 1 and configuration to the shadow registers.
       Windows read bank 0, whose indexes are undefined after power-up, and
       use the reset values of the active registers. Such results are
       undefined.
   * - Two layer switches in a row
     - The second waits for its own conditions and swaps the banks back. The
       order with other packets is that of the stream.
   * - Beats and weight packets of one step
     - The order is free. The first window of a step is issued once all 16
       beats of the step have been taken.
   * - Reset during any of these
     - The reset discards everything in flight, as given under Reset.


Tile ports
==========

The tile ``sma_tile`` is only seen by the top. Every tile input except
``clk``, ``scan_en`` and ``scan_in`` goes straight into a register, and every
output except ``scan_out`` comes straight from one.

=============== ===== ==== =====================================================
Port            Width Dir  Description
=============== ===== ==== =====================================================
``clk``         1     in   core clock
``rst_n``       1     in   registered reset of the top, active low
``win_valid``   1     in   a window this cycle
``win_weight``  128   in   weight j at bits 8j+7 to 8j, signed INT8
``win_index``   32    in   index of weight j at bits 2j+1 to 2j
``win_channel`` 4     in   output channel, 0 to 15
``win_clear``   1     in   window of the first step of a block
``win_bank``    1     in   activation bank that the window reads
``win_last``    1     in   last window (channel 15) of its step
``win_credit``  1     out  one credit, high for one cycle
``act_valid``   1     in   beat for this tile into the staging register
``act_bank``    1     in   bank that the staged beat is for
``act_data``    576   in   two pixels, laid out like ``a_data``
``drn_valid``   1     in   drain request for this tile
``drn_pixel``   1     in   row 0 or 1 (pixel 2k or 2k+1)
``drn_group``   2     in   channel group g, channels 4g to 4g+3
``res_data``    128   out  accumulator of channel 4g+i at bits 32i+31 to 32i
``scan_en``     1     in   scan shift enable, not registered
``scan_in``     8     in   scan chain inputs
``scan_out``    8     out  scan chain outputs, 0 in the RTL
=============== ===== ==== =====================================================

The tile registers ``rst_n`` again. A window with ``win_valid`` high enters the
window queue of both rows. The top keeps at most four windows outstanding, and
``win_credit`` is high for one cycle for each window that has popped from both
rows. Only the first pass of a window with ``win_clear`` overwrites the
accumulator.

A beat with ``act_valid`` high goes into the staging register. The top sends it
only when the staging register is empty. The tile moves the beat into bank
``act_bank`` as soon as that bank is free, which is in the cycle in which the
window with ``win_last`` of the step holding that bank pops from both rows, or
at once when no step holds it.

A drain request sampled at one edge is answered on ``res_data`` after the next
edge, with the accumulators of channels 4g to 4g+3 of the requested row.
``res_data`` is 0 after an edge without a request, so the top can OR the four
tiles of a column. The port budgets of the tile are given in the specification,
section Tile port budgets.
