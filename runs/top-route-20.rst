Input registers against the neighbours' clock
=============================================

Runs top-route-18 to top-route-20 tried to place the registers that take
the stream inputs early enough in the top's clock that hold repair leaves
their inputs alone, so that their setup against the neighbours' clock at
590 ps holds at SS (design review R14). None of them got there. The port
timing check was run on each final layout with the layout's own
parasitics, which read the top's own branches within 0.5 ps of sign-off's
(run top-route-17), except where noted.

========================= =========================================== ==========================
Run                       Input registers' clock                      Input setup at SS,
                                                                      neighbours at 590 ps
========================= =========================================== ==========================
top-signoff-3 (release)   with the rest of the top                    -2.7 ps (a_data[124])
top-route-17              one branch, aimed 20 ps before the top's    -30.6 ps (a_data[414]),
                          mean at SS                                  sign-off's parasitics
top-route-19              three groups by edge, each aimed by its     -48.0 ps (w_valid to the
                          latest register 8 ps before the mean         w_ready register)
top-route-20              as top-route-19, west group offset by       -56.7 ps (a_data[274])
                          41 ps, inputs' hold repaired after global
                          routing
========================= =========================================== ==========================

Every other direction and corner passed in each run, output hold at FF
against neighbours at 370 ps included (+9.0 ps in top-route-20, where the
outputs hold until 70 ps after the block's mean at FF).

Cause
-----

Sign-off's port budgets let the neighbours' data change at the block's
mean clock arrival (a minimum input delay of 0 from a register picked near
the mean), so an input register that sees the clock after that register
needs hold padding at FF. Hold cells are slow at SS: five of them took
230 ps on ``a_data[414]``. The estimates on which the flow aims the
branches and repairs hold misjudged where the input registers stand
against the block's mean, by 40 ps for the west group's long delay chain
(aimed latest at 504 ps, extracted at 450 to 463 ps in top-route-19) and
by up to 74 ps at the global routes' estimate (top-route-20), so hold
repair padded inputs that the extracted layout shows would not have
needed it:

    top-route-19, tree stage:  Found 2015 endpoints with hold violations, worst -67.669 ps at u_weight_port.entry_data[1][59]
    top-route-20, global route: worst -73.846 ps at u_activation.beat_data[209]

The top's own flops also stand early. Their latest flop lies about 60 ps
after their mean with the late derate, so the 590 ps cap holds their mean
near 500 ps, and paths from an input through logic to a register of the
top, such as ``w_valid`` to the ``w_ready`` register, lose the 90 ps
between that mean and the neighbours' 590 ps. The release run, whose top
stood 30 ps later, missed by 2.7 ps only, because its tiles then set the
latest flop.

The sign-off command's whole run on top-route-20 (top-signoff-5, stopped
once its timing checks had run) showed that the padding now broke the
block's own port budget as well, so the flow went back to top-route-17's
clock (commit 20fb017)::

    FAIL  electrical   7 of 13 items passed, 1693 s
            fail slew/func/SS: 1 pins over; worst remap97142/D 0.3403 ns (at most 0.32)
    FAIL  slack        35 of 36 items passed, 1711 s
            fail setup/func/SS: -0.00625 ns (at least 0), a_data[419] to u_activation.beat_data[419]$_DFFE_PP_/D; 89 of 25161 endpoints miss, by 0.176 ns in all

What would fix it
-----------------

The input registers' branches need aiming on extracted parasitics after
routing, with hold repair of the inputs after that, as a scripted stage on
the routed database; and the top's own spread, mostly the depth of the
trees behind its clock gates, needs narrowing, so that its mean can stand
nearer 560 ps under the cap.
