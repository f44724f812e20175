Test cases
==========

The testbench drives the engine from files that the reference model writes to
tests/cases/. Each case NAME has four files, and each file may start with
``//`` comment lines, which ``$readmemh`` skips. You regenerate every case with
``python3 model/make_cases.py``. The files are generated and must not be edited
by hand.

Files
-----

======================  ==========  ==========================================================
File                    Digits      Line
======================  ==========  ==========================================================
``NAME.w.hex``          33          one weight-stream packet, ``{w_type[1:0], w_data[127:0]}``
``NAME.a.hex``          144         one activation beat, ``a_data[575:0]``
``NAME.r.hex``          8           one expected result beat, ``r_data[31:0]``
``NAME.n.hex``          1 to 8      one run setting, in the order of the next table
======================  ==========  ==========================================================

The packets and beats are given in stream order. The results are every beat
that the engine must put out for the whole file, in order. The weight packet
lines carry the packet type in their top digit (0 to 3).

Run settings
------------

Every number in ``NAME.n.hex`` is hexadecimal. Packet numbers count lines of
``NAME.w.hex`` from 0.

=====  ==================  ============================================================
Line   Setting             Use
=====  ==================  ============================================================
0      packets             lines in ``NAME.w.hex``
1      beats               lines in ``NAME.a.hex``
2      results             lines in ``NAME.r.hex``
3      stall percent       chance (0 to 99) that ``w_valid``, ``a_valid`` and ``r_ready``
                           are each held low in a cycle, drawn independently
4      reset after         packets accepted before the reset is applied (0 for none)
5      reset cycles        cycles for which ``rst_n`` is held low at that point
6      first measured      first weight packet of the measured block
7      last measured       last weight packet of the measured block
8      figure              0 none, 1 ``peak_window_rate_pct``, 2 ``dense_step_cycles``,
                           3 ``metadata_packet_cycles``
9      held packet         packet that is not presented before the two counts below
10     held beats          activation beats that must have been accepted first
11     held results        result beats that must have been received first
12     cycle limit         cycles after which the run fails as hung
13     result pace         ``r_ready`` is high in at most one cycle of this many (0 or 1
                           for every cycle)
14     measured after      result beats that must have been received before the first
                           measured packet is presented
=====  ==================  ============================================================

A case without a held packet has 0 in lines 9 to 11. The measured block spans
the handshakes of packets ``first`` to ``last``. Over it, ``cycles`` is the
cycle of the last handshake minus the cycle of the first, plus one.
``windows`` is the number of weight packets in the block and ``metadata`` the
number of metadata packets. The figures are:

* ``peak_window_rate_pct`` = 100 * ``windows`` / ``cycles``, which must be 100;
* ``dense_step_cycles`` = 16 * ``cycles`` / ``windows``, which must be at most 32;
* ``metadata_packet_cycles`` = (``cycles`` - ``windows``) / ``metadata``, which
  must be 1, because a metadata packet costs one stream cycle. The block may hold
  nothing but windows and metadata packets, four or more packets apart.

The first measured packet is presented 16 cycles or more after the packet
before it and after the result in line 14 has been received. The engine has
then taken every packet ahead of it, so the handshakes at the weight port
follow the issue of the windows.

Cases
-----

===============  ===============================================================================
Case             Content
===============  ===============================================================================
``workload``     two layers with ``STEPS`` of 4 and 2, four blocks each, 2:4 weights (some
                 groups repeat an index), 40 to 60% of activations marked zero, a few unmarked
                 zeros and a few marked non-zero values, about 13% of rows with a second pass
``peak``         metadata, configuration and layer switch, then one block at ``STEPS`` = 16 in
                 which no row has more than ``LANES`` survivors and about three quarters of
                 the rows have ``LANES`` - 1 or ``LANES``
``dense``        no activation marked zero, so every row takes two passes in every step,
                 including the first step of each block, with two blocks at ``STEPS`` = 8
``stalls``       traffic like ``workload`` from another seed, with random stalls on all streams
``reset_pre``    dense traffic at ``STEPS`` = 4 that a reset cuts in the middle of its second block
``reset_post``   its own metadata, configuration and layer switch, then a dense, a sparse and a
                 dense block
``layer``        two blocks of a first chunk with the next chunk loaded during the first drain,
                 a one-block chunk of 4 steps during which a 16-step chunk loads, a last
                 metadata packet followed at once by a switch while the engine is idle, two
                 switches with a metadata packet between them that rewrites four words of the
                 chunk which then becomes current again, and two switches right behind the last
                 window of a block that change every scale and the shift, all with results taken
                 at one beat every three cycles
``requant``      five layers of one block: shifts 1 and 2 over every accumulator from -128 to 127
                 at scale 1, shift 0 with saturation at both ends and scale 0, shift 47 (written
                 as 63), and shift 16 over 16 steps with the extreme accumulators
===============  ===============================================================================

A block adds at most 16 windows of 16 products into an accumulator, so it stays
within -4,161,536 (16 x 16 x 127 x -128) and 4,194,304, and neither the 32-bit wrap nor
an accumulator of -2^31 can be reached from the ports. The ``requant`` case
reaches both extremes, which give a tie at shift 16 and scale 1 (-63.5 becomes
-64). Every reachable product is below 2^38 in magnitude, so shifts of 39 to 47
give 0 and the shift 47 layer shows only that the shift is decoded in full.

Reset cases
-----------

``reset_pre`` and ``reset_post`` form one run. You present ``reset_pre`` until
the number of packets in its line 4 has been accepted, and then hold ``rst_n``
low for the cycles in its line 5. No further packet or beat of ``reset_pre`` is
presented. Every result received before the reset must match the start of
``reset_pre.r.hex`` in order, and the rest of that file is not expected. After
the reset, ``reset_post`` runs from its first line and is checked in full. Its
first packet and beat should be waiting with valid asserted when the ports
become ready, so that a transfer happens in the first ready cycle.

The same pair of files also serves a reset of exactly one cycle at the same
point, because the dense windows of ``reset_post`` fill every tile queue and so
show a credit counter that is one too high.

Power-up state
--------------

The ``requant`` case runs a second time from a power-up state in which every
register and memory bit is 1 (the simulator option ``+verilator+rand+reset+1``).
The results must not change, so a register that the reset leaves undefined and
the engine reads before writing it shows as an error. The testbench keeps every
assertion off until the ports become ready after the power-up reset, because the
checks inside the engine would otherwise judge registers that no reset has
cleared.

Held packet
-----------

In ``peak`` and ``dense`` the first measured weight packet is held until the
first three steps of activation beats have been accepted, so that the rate is
measured with activations waiting. In ``layer`` the last metadata packet of the
16-step chunk is held until every result of the three blocks before it has been
received. The engine is then idle, and the layer switch right behind that
packet must wait for its four writes, because the last four windows of the next
block read the words it carries.

One-block chunk
---------------

The measured block of ``layer`` is the one-block chunk. A metadata packet of
the next chunk follows every third window, so each packet comes four stream
cycles after the one before it and never waits for its writes. No row has more
than ``LANES`` survivors, so each window takes one cycle. The 64 windows and 21
metadata packets must take 85 cycles at the weight port, which the run prints
as ``metadata_packet_cycles``.

Switch behind a drain
---------------------

In the two blocks before the last one of ``layer`` the metadata and configuration of the next
layer arrive after the first window, and the layer switch follows the last
window at once. The switch then waits at the head of the weight stream while
the block drains. The configuration changes every ``SCALE`` and the shift, so
that the gain is about three times or a third of the one before, and the
generator checks that the last result beat of each drain differs in every
channel when it is requantized with the new scales, the new shift or both. The
paced result stream fills the result FIFO, so the drain requests come one
every three cycles and the last group of sums enters the requantize lanes
alone. A switch that fires before those sums have left the lanes changes the
last beat of the drain.

Reference model
---------------

The expected results come from the reference model in model/sma_model.py, which
follows the interface specification bit for bit with ``LANES`` as a parameter.
You check the case files against it with ``python3 model/sma_model.py``, which
prints one line per case, and run its self-test with
``python3 model/test_model.py``.
