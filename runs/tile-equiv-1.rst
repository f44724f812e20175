Tile equivalence with the RTL
=============================

The tile's netlists were proved equal to the RTL by the equivalence
checker, with ``make tile-equiv`` and ``make tile-equiv-final`` at four
threads. Synthesis keeps its inner stages and writes hints on the
registers it gated or kept, and the checker is guided by these. The
reference is the RTL as written, read flat and not optimised. Clock gates
are taken as the enables of their flops.

The final netlist has the stitched chains, so ``scan_out`` is taken off the
reference and off a copy of that netlist, and ``scan_en`` is held at 0. The
taps and fill are left out of the final netlist.

Results
-------

==========================  ==============  ===========  ============
Netlist                     Verdict         Wall time    Peak memory
==========================  ==============  ===========  ============
Synthesized (18,310 cells)  equivalent      14.6 s       652 MB
Final, with scan (21,954)   equivalent      14.6 s       604 MB
==========================  ==============  ===========  ============

Both proofs end with a certificate that the checker's own proof checker
accepted. The one of the final netlist assumes ``scan_en`` at 0.

Not checked
-----------

Registers were compared free, not paired one to one. Scan mode
(``scan_en`` at 1) is not covered by the proof, and the chains were checked
only by a trace of the netlist.
