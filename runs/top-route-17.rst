Clock branches of the top, aimed apart
======================================

Runs top-route-13 to top-route-17 rebuilt the top's clock so that the
tiles, the top's own flops and the registers that take the stream inputs
each have a branch and a delay of their own, and nothing delays the whole
tree (design review R14 to R16). Each ran the top from its floorplan to
the final database at four threads, in about 15 minutes.

Causes
------

In the release run the latest flop saw the clock at 606.8 ps against the
590 ps cap, in tile 4. Sign-off's extraction read the tile clock pins 15 to
28 ps later than the layout's own: it puts the coupling of a long wire at
its far end, and the H-tree's second row reached its drivers through a row
pitch of M7 more, over nets that left M6 under the supply straps. The
input registers stood after the block's mean at FF, so hold repair padded
their inputs, and at SS the padding cost the 2.7 ps of setup that the
activation inputs missed against the neighbours.

What each run changed and showed
--------------------------------

============ ============================================ =====================================
Run          Change                                       Result (flow's extraction unless
                                                          noted)
============ ============================================ =====================================
top-route-13 three branches at the root; input registers  tile pins 306.6 to 319.1 ps; latest
             20 ps early; band straps doubled             top flop 606.2 ps late-derated
top-route-14 the top's clock gates on a branch of their   top flops 525 to 576 ps: the gates'
             own; every clock cell LVT                    branch 17 ps early once extracted;
                                                          dropped
top-route-15 H-tree nets at twice width and spacing;      stopped in detailed routing
             trims on rows 0 and 2; buffers off straps
top-route-16 one top branch; band straps four times;      top flops 519 to 589 ps after the
             outputs held for the neighbours              branches were aimed again at global
                                                          route; sign-off's tile pins 11 to
                                                          21 ps after the flow's
top-route-17 branches aimed at the tree stage only        sign-off slack passes; sign-off's
             (tiles 487 ps, top 28 ps after)              tile pins 310 to 325 ps; input setup
                                                          -30.6 ps against the neighbours
============ ============================================ =====================================

The global routes' estimate read the H-tree 50 to 70 ps later than the
extracted layout once its nets had the wider rule, and the top's branches
about 15 ps later, so aiming the branches again there moved the top 58 ps
too late in top-route-16. The branches are now aimed once, after the tree,
with the offsets that these runs measured.

In top-route-17 the input registers, one tree over the west edge and the
north pins, came 20 ps before the rest of the top at SS but 40 ps after it
at FF (``clkbuf_2_2__f_clock_input`` alone took 46.5 ps at FF), since that
tree ran mostly in wire, which does not speed up at FF. Hold repair padded
the inputs again, with five hold cells on ``a_data[414]``::

    FAIL  setup inputs SS at 590 ps: worst -30.6 ps, a_data[414] to u_activation.beat_data[414]$_DFFE_PP_/D
    PASS  hold outputs FF at 370 ps: worst 34.9 ps, u_result_fifo.r_data[8]$_SDFFE_PP0P_/QN to r_data[8]

The next run gives the input registers a compact tree and a branch for
each group: the activation registers at the west edge, the weight
registers under the north pins and those of ``r_ready`` at the east end.

Sign-off's reading of the tile clock pins in top-route-17 (late, SS)::

    row 0  317.1 to 317.9 ps    row 2  316.5 to 317.8 ps
    row 1  320.0 to 324.8 ps    row 3  310.2 to 310.8 ps

Not checked in these runs: the whole sign-off, the IR of the routed
layouts (runs top-ir-1 to top-ir-3 cover the band straps on the release
layout), and the clock tree check at FF.
