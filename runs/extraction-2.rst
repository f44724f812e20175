Late tile clock pins on row 1
=============================

After the flow's extraction was scaled by metal (record
``runs/extraction-1.rst``), the flow reads every tile clock pin within 4 ps
of sign-off but two: ``u_tile[6]`` and ``u_tile[7]`` arrive 7.8 ps later at
sign-off than in the flow at SS (335.3 against 327.5 ps) and 7.9 ps later at
FF (run top-signoff-9, ``make parasitics-report`` on top-route-34). Run
extraction-2 finds why. It makes no layout and changes no setting.

You can repeat the figures below with the sign-off run's SPEF and the
layout's own::

    python3 flow/report/branch_elmore.py --net clock_row1 \
      signoff=<sign-off run>/parasitics/SS.spef flow=<top build>/final.spef

It walks each net's resistor tree from its driver and gives, for each sink,
the Elmore delay with coupling taken as ground, as both timers take it, and
the coupling on the part of the net that leads to that sink alone.

Cause
-----

Sign-off's extraction puts the whole coupling of each straight wire on its
far end, and the flow's spreads it along the wire (run extraction-1). The
error grows with the coupling that one straight wire carries. Each row of
the H-tree is one net from the row buffer in the middle to a branch buffer
at each end, 113 to 115 um of M6 a side. The east half of ``clock_row1``,
which feeds ``u_tile[6]`` and ``u_tile[7]``, is a single straight wire of
112.7 um with 15.5 fF of coupling at sign-off, the most of any half row.
Its west half carries 11.7 fF but jogs to M7 twice, so it is three wires
and its coupling sits at three places. Sign-off then reads the east branch
buffer 7.0 ps later than the flow does, and the west one alike.

The flow's resistance factor of 1.25 on M6 and M7 was fitted to the tree's
mean, which fits the halves with 4 to 10 fF of coupling within 3.5 ps. The
coupling comes from signal wires routed beside the row nets. The flow gives
these nets a rule of double width and spacing, but the router does not keep
it (every segment is written at default width), so nothing holds
neighbours off.

Results
-------

Elmore delay to each branch buffer at SS in ps, and the coupling in fF on
the half row that leads to it alone, on top-route-34:

==========  ======  ==========  ==========  ==========  ==========  ======
Row         Half    Sign-off    Flow        Coupling,   Coupling,   Gap
                    delay       delay       sign-off    flow
==========  ======  ==========  ==========  ==========  ==========  ======
0           east    20.65       17.15       8.04        6.77        +3.5
0           west    17.20       16.16       4.28        3.77        +1.0
1           east    29.62       22.60       15.49       11.83       +7.0
1           west    19.97       20.00       11.65       9.21        0.0
2           east    22.38       18.99       9.88        8.09        +3.4
2           west    20.08       17.82       6.77        4.96        +2.3
3           east    15.19       15.42       3.27        3.18        -0.2
3           west    16.24       15.88       4.28        4.49        +0.4
==========  ======  ==========  ==========  ==========  ==========  ======

The gaps follow the tile clock pins of the parasitics report: ``u_tile[6]``
and ``u_tile[7]`` 7.8 ps early, ``u_tile[2]`` and ``u_tile[3]`` 3.8 and 4.1
ps early, the other tiles within 3.1 ps at SS. Row 3 (``u_tile[12]`` to
``[15]``) takes its 2 to 3 ps from ``clock_south``, 10.2 ps at sign-off
against 7.8 ps, whose wire to ``clock_row3_buffer`` is a single straight
wire of 77 um on M7.

What failed or went unchecked
-----------------------------

No fix was tried here. Keeping signal wires off the row nets, by a rule
that the router keeps or by routing blockages beside them, would remove
the cause rather than fit it; raising the factor for one net would not
hold for another layout. The figures are from one layout and the SS corner.
The aggressor nets were read from the SPEF only by name (repair and
buffer nets), not traced to their drivers.
