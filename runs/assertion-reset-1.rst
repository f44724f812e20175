Assertions across a one-cycle reset
===================================

The lockstep run of the changed ports (record ``runs/port-equivalence-1.rst``)
passed its reset1 case with half the cycles stalled and seed 3, but the
design's own assertions fired at the end of the reset, alike in both tops:
16 times "tile N returned a credit it never had" and 4 times "window late
or wrong in column N". Every output matched. Run assertion-reset-1 finds
the cause and corrects the assertions. It changes no logic.

Cause
-----

The top registers its reset twice (``reset_tile_n``, then ``reset_n``, the
AND of both), and each tile registers ``reset_tile_n`` once more. A reset of
one cycle therefore holds the top's ``reset_n`` low at two edges and the
tile's own reset at one edge, a cycle later. The tile keeps working for a
cycle after the top enters reset, and can return a window credit that the
top's reset has already taken back. The credit counters ignore it, because
they still sample ``reset_n`` low at that edge.

The assertions read the reset only through their disable condition, which
sees the value after the edge. At the edge that leaves reset, the disable
condition already reads ``reset_n`` high, while the sampled values are those
of the last reset cycle: the tile's late credit and a full counter. The
credit check then fires. The window latency check fires alike a few edges
later, because its antecedent reaches three cycles back, into the cycles
before the reset. The tile's window queue checks had met the same cause
before the RTL freeze and already need the sampled reset.

Values at the edges around the reset (seed 3, 50% stalls), from a monitor
in the simulator::

    cycle 571  rst_n=0 reset_tile_n=1 reset_n=1 tile reset_n=1 win_credit=ffff credits[0]=1
    cycle 572  rst_n=1 reset_tile_n=0 reset_n=0 tile reset_n=1 win_credit=0000 credits[0]=2
    cycle 573  rst_n=1 reset_tile_n=1 reset_n=0 tile reset_n=0 win_credit=ffff credits[0]=4

Fix
---

The checks on returned credits (``rtl/sma_top_credits.sv``) now need the
reset released as sampled at the edge, and the window latency check
(``rtl/sma_top.sv``) needs it released at each of the four edges that its
antecedent and consequent read. Neither the design's logic nor its
synthesized netlist changes: the top's netlist from synthesis is identical,
byte for byte, before and after.

The lockstep run now fails on any message of the current top's own
assertions. The release 1.0 top keeps its old window latency check, so its
messages are listed but not judged.

Results
-------

================================  ==================  ==================
Check                             Before              After
================================  ==================  ==================
lockstep, 57 runs                 57 pass             57 pass
reset1, 50% stalls, seed 3        20 messages in      none in the current
                                  each top            top, 4 in the
                                                      release 1.0 top
testbench, 10 runs                10 pass             10 pass
================================  ==================  ==================

Each changed check fails on a planted fault in a copy of the RTL. A credit
counter that takes each credit of tile 0 twice fires "returned a credit it
never had" (3 times in the workload run, beside 35 messages of the counter
bound), and the lockstep run fails on it although no output differs
(``make port-lockstep-fault``). A column register that loads bit 0 of
column 0 inverted fires "window late or wrong" in the peak, dense and
stalls runs.

What failed or went unchecked
-----------------------------

The window latency check sees no fault in the reset, layer and requant runs
under that planted fault, because its antecedent needs a packet that enters
an empty port and issues at once. The other assertions of the top still
read the reset only through their disable condition. None of them fired in
any run, and none was examined for this cause.
