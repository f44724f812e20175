Input registers' lead and their hold padding
============================================

Runs top-route-22 to top-route-24 took the top of commit 20fb017 (run
top-route-21) from its placed database through the tree, routing and the
final stage at four threads, with the synthesis, floorplan, scan, grid and
placement of that commit unchanged. They aimed at two misses of
top-signoff-4: sign-off's port-register skew (the stream input registers
50.1 ps before the top's mean at SS, against 44.45 ps) and the own port
timing check's input setup against the neighbours (-30.6 ps at SS).

Runs top-route-23 and -24 were each made twice, from build folders
that started empty; each gave the same figures both times.

What was tried
--------------

========================= =========================================== ===========================
Run                       Change against top-route-21                 Result (the layout's own
                                                                      parasitics)
========================= =========================================== ===========================
top-route-22              input registers 5 ps before the top's mean;  routed hold -28.6 ps; one
                          the stream inputs' hold left to the routed   round put in 1,681 hold
                          repair (a false hold path from the stream    buffers and left final
                          inputs at the tree stage and global route,   hold at -23.6 ps at the
                          removed before the routed repair)            ``beat_data`` inputs;
                                                                       dropped
top-route-23              input registers 8 ps before the top's mean   setup +1.8 ps at SS, hold
                          (was 20); hold repaired as before            +13.2 ps at FF; input
                                                                       setup against the
                                                                       neighbours -51.0 ps
top-route-24              as top-route-23, and the stream inputs' hold setup -4.9 ps at SS, hold
                          repaired apart from the rest, with plain     +7.6 ps at FF; input
                          buffers and no margin                        setup against the
                                                                       neighbours -24.5 ps
========================= =========================================== ===========================

Clock and port figures of the final stage at SS (the flow's report, late
derate on the latest flop)::

    top-route-23: top flops 5979 pins, mean 504.4 ps, 470.1 to 530.1 ps; latest 569.8 ps at u_config.scale[231]
    top-route-24: top flops 5979 pins, mean 504.6 ps, 468.7 to 532.1 ps; latest 571.6 ps at u_config.scale[233]

The earliest top flop, an input register, stands 34.3 ps (top-route-23) and
35.9 ps (top-route-24) before the mean of the top's flops, inside the
44.45 ps of sign-off's port skew. Aimed 20 ps early, they had stood 50 ps
before it (top-signoff-4), since the tree stage's estimate reads their
long branch later than extraction does.

Port timing against the neighbours' clock, own check on the final netlist
with the layout's own parasitics at both corners (sign-off's read the top's
branches within about 1 ps of them in top-route-17)::

    top-route-23: FAIL  setup inputs SS at 590 ps: worst -51.0 ps, a_data[404] to u_activation.beat_data[404]$_DFFE_PP_/D
    top-route-24: FAIL  setup inputs SS at 590 ps: worst -24.5 ps, r_ready to u_result_fifo.stored[3]$_SDFF_PP0_/D

Every other item passed in both, at SS against 590 ps and at FF against
320 and 370 ps; output hold at FF against 370 ps was +34.4 ps and
+24.8 ps. Top-route-21 gave -34.6 ps on the same parasitics.

Cause
-----

With the 5% early and late derates, the port budgets' minimum input delay
of 0 launches the neighbours' data at the early FF clock of sign-off's
reference register, and the input register checks hold at its own late FF
clock. The two differ by about 10% of the FF arrival even where the input
register stands before the reference, so each input needs some padding at
FF however early its register is aimed. The layout's extraction put
``beat_data[540]`` at 456.8 ps at SS and 272.9 ps at FF, within about 1 ps
of sign-off's 455.6 and 272.4 ps, so the padding is real and not an error
of the estimate. Top-route-22 showed that leaving it to the routed repair
fails: one round cannot pad 836 inputs without new misses.

Padding costs setup at SS. A hold cell of the kit's HB family costs about
2.6 times its FF delay at SS and a plain buffer about 1.9 times; in
top-route-23 the hold cells on ``a_data[404]`` took about 108 ps each at SS.
Top-route-24 pads the stream inputs with plain buffers at no margin, in a
repair of their own after the rest of the top's hold is repaired, and the
activation inputs then miss by 12.7 ps at worst (``a_data`` to
``beat_data``).

The worst inputs left in top-route-24 are logic paths of the RTL, not
padding:

- ``r_ready`` sets the result FIFO's output load, which the count of stored
  results takes in the same cycle (``output_load = ~r_valid | r_ready``),
  a path of about 330 ps through an adder at SS;
- ``a_valid`` reaches the enables of about 70 clock gates, whose setup at
  SS is 50.6 ps (-22.7 ps against the neighbours).

The top's flops also stand near 505 ps at SS against the neighbours' 590 ps,
because the top's latest flop lies about 65 ps after their mean with the
late derate and the insertion limit caps it at 590 ps; an input path that
crosses logic before its register loses those 85 ps against the
neighbours. Closing the check needs the two inputs registered before their
logic in the RTL, a change that the flow cannot make.
