The H-tree at twice the spacing, at full size
=============================================

The designed H-tree nets of the top carried a rule of twice the width and
spacing that the router never kept (record ``runs/clock-ndr-1.rst``): the
kit's width table on M4 to M7 has no step at twice the least width, so every
segment was written at the least width and the rule's spacing went with it.
On release 1.2's layout the east half of ``clock_row1`` therefore ran as one
straight M6 wire beside signal wires, with 15.5 fF of coupling that sign-off
puts at its far end, and the flow read ``u_tile[6]`` and ``u_tile[7]`` 8 ps
early (record ``runs/extraction-2.rst``).

The flow's rule now keeps twice the spacing at the least width (commit
e547f02, ``flow/top/cts.tcl``). Run top-route-35 built the top with it from
synthesis, on a tile rebuilt from the same code (tile-final-6, whose final
DEF is byte for byte that of release 1.2). Nothing else changed, neither
the branch targets nor the row trims nor the extraction factors. Its
sign-off was run first on slack, electrical rules and clocks alone, then
whole with ``make signoff`` in the development build (runs tile-signoff-8,
top-signoff-11 and top-ir-11).

The router keeps the rule: 90 of the designed nets' 95 segments on M6 and
M7 carry it, and the other five, written at taper, are short stubs of 0.07
to 0.70 um near vias. ``clock_row1`` now jogs between M6 and M7 on both
halves.

Results
-------

======================================= ============== ==============
Figure                                  Release 1.2    top-route-35
======================================= ============== ==============
coupling on the east half of clock_row1 15.5 fF        8.0 fF
(sign-off's SPEF)
tile clock pins at SS, flow, mean       302.9 ps       246.8 ps
top flops at SS, flow, mean             511.5 ps       492.2 ps
tile clock pins against sign-off, SS    -8.0 to +0.5   -3.7 to +2.9
tile clock pins against sign-off, FF    -8.2 to -0.3   -3.7 to +2.1
setup at SS, sign-off / flow            +18.5 / +15.2  +17.7 / +19.1
hold at FF, sign-off / flow             +11.6 / +13.0  +11.9 / +12.6
setup at FF, sign-off / flow            +225.9 /       +225.9 /
                                        +217.4         +214.6
port-register skew at SS (sign-off)     37.8 ps        36.1 ps
port timing, input setup at SS          +10.6 ps       +15.2 ps
port timing, output hold at 370 ps FF   +54.8 ps       +39.1 ps
whole sign-off, top                     PASS, 28       PASS, 28
latest flop at SS (flat)                578.0 ps       547.7 ps
skew at SS / FF (flat)                  77.2 / 63.9    69.3 / 48.5
IR VSS / VDD at its worst offset        1.40 / 1.18%   1.35 / 1.18%
top power (TT, workload)                123.12 mW      123.21 mW
======================================= ============== ==============

The flow now reads every tile clock pin within 3.7 ps of sign-off, and
setup at SS and hold at both corners within 1.4 ps. Setup at FF stays
apart, now by 11.3 ps, on a port whose budget counts from a reference
register that the two timers pick differently (run extraction-1); that is
the one figure left outside the aim of 5 ps.

The tiles' clock arrives 56 ps earlier at SS, because the H-tree's rows
lost half their coupling, and the top's own flops 19 ps earlier. The row
trims (15 ps on rows 0 and 2) were measured on wires without the rule and
now overshoot: rows 0 and 2 stand about 11 ps after row 1 at SS in the
flow (254 against 243 ps), and the tile clock pins spread 18.0 ps against
15.9 ps.

The whole run passed: SIGNOFF PASS at the tile (26 checks) and at the top
(28), and all 14 steps of the own checks, with ``--record`` in the
development build (``runs/signoff.csv`` on this branch holds its figures).

What failed or went unchecked
-----------------------------

The run was made in the development build, not on a clean checkout, so it
makes no release. The row trims, the branch targets and the M6 and M7
resistance factor of the flow's extraction (fitted on the wires without the
rule) were not measured again.
