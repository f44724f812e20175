Why the designed clock nets route at the least width
====================================================

The top's clock tree stage gives the 20 designed H-tree nets (``clock_root``,
``clock_trunk``, ``clock_centre``, ``clock_north``, ``clock_south`` and the
row nets) a rule of twice the width and spacing on M4 to M7
(``clock_designed`` in ``flow/top/cts.tcl``). In the routed top of main's
development build (top-route-34) the DEF keeps the rule on each of these nets,
but writes every one of their M4 to M7 segments ``TAPER``, at the least
width. The 228 um of M6 in ``clock_row1`` reads 13 ohm/um, as a plain wire
does. Run clock-ndr-1 finds the cause on a small routed case and proposes a
rule that the router keeps. No layout of the design was made.

Cause
-----

The kit's technology LEF lists the widths that a wire may have on each
layer, and twice the least width is not among them:

=====  ==========  =============================  ==========  =============
Layer  Least (um)  Width table (um)               Pitch (um)  Wide spacing
=====  ==========  =============================  ==========  =============
M4     0.024       0.024, 0.12, 0.216, 0.312 ...  0.048       0.072
M5     0.024       0.024, 0.12, 0.216, 0.312 ...  0.048       0.072
M6     0.032       0.032, 0.16, 0.288, 0.416 ...  0.064       0.072
M7     0.032       0.032, 0.16, 0.288, 0.416 ...  0.064       0.072
=====  ==========  =============================  ==========  =============

The router writes a wire whose rule asks for a width that the table lacks at
the least width, and drops the rule's spacing with it. Its log on
top-route-34 says so for M4 to M7 and counts 2,558 um of rule wire written as
taper (the message stands in ``tools/README.rst``). The tree builder's own
rules on the same layout, of the least width and twice the spacing, are
kept: 6,845 of their 8,497 segments on M4 to M7 carry the rule, and the
other 1,652 are written as taper.

Test case
---------

Four BUFx12f_ASAP7_75t_L buffers stand fixed in a die of 320 by 40 um. The
driver at x = 10 um drives a net, marked as a clock, to loads at 100, 200
and 300 um. Eight plain nets run along the same rows from about 6 to 295 um.
The layers are set as in the top (signals on M2 to M7, clocks on M4 to M7),
and the case is routed globally and in detail with 4 threads. In the
crowded form, M6 is blocked outside a band 1.5 um high between x = 20 and
280 um, the plain nets are held to M6 and the clock net to M6 and M7, so
that neighbours run beside it. The figures come from the database (wire by
layer and width), the layout tool's extraction with the kit's unscaled
rules, the arrival at the far load at SS with the LVT buffer library alone,
and the DEF (the least edge spacing on M6 to another net over more than
1 um of run).

Each variant changes one thing against the top's rule. Crowded form:

========================================  =====  =====  =======  =====  ========  =======
Rule and setting                          Taper  Width  Spacing  R      Coupling  Far end
                                          (um)   on M6  on M6    (ohm)  (fF)      (ps)
========================================  =====  =====  =======  =====  ========  =======
No rule                                   0      0.032  0.032    3,930  54.9      173.5
Top's rule, width and spacing ``*2``      300    0.032  0.032    3,974  45.3      165.1
The same in microns (0.048 and 0.064)     300    0.032  0.032    3,974  45.3      165.1
Assigned after global routing             300    0.032  0.032    3,974  45.1      165.0
Net not marked as a clock                 300    0.032  0.032    3,974  45.3      165.1
Automatic taper turned off for the net    300    0.032  0.032    3,974  45.3      165.1
Rule on M6 and M7 alone                   298    0.032  0.032    4,060  45.2      167.4
Width ``*2`` alone                        299    0.032  0.032    3,930  54.9      173.5
Spacing ``*2`` alone                      0      0.032  0.096    3,931  26.7      137.5
Table widths, spacing ``*2``              8      0.160  0.096    1,402  27.1      123.2
Table widths, spacing 0.072               0      0.160  0.096    1,185  26.8      116.3
Table widths on M6 and M7, spacing 0.072  0      0.160  0.096    1,119  26.8      119.3
========================================  =====  =====  =======  =====  ========  =======

Table widths are 0.12 um on M4 and M5 and 0.16 um on M6 and M7, the first
steps of the table. The router reported no violation in any variant. Only
the width decides. Every rule with twice the least width is written as
taper whatever else changes, and every rule of the least width or of a
table width is kept, but for a few um at pins. Spacing counts only where a
rule is kept. Beside the top's rule, a neighbour runs on the next track of
M6, 0.032 um away, and beside the spacing rule it stands one track further.

In the open form no neighbour comes within 0.096 um of the clock, so it
shows the layers that global routing picks rather than spacing. With the top's
rule the clock net has 232.5 um of M6 at 0.032 um, 4,345 ohm and 121.2 ps to
the far load, and with spacing alone the same wires and 117.3 ps. With table
widths on M4 to M7, the global router put 153.6 um on M4 at 0.12 um and
135.5 um on M6 at 0.16 um (1,289 ohm, 87.9 ps). With table widths on M6 and
M7 alone it put the same 153.8 um on M4 at the least width, which left 3,495
ohm and 134.9 ps, worse than no rule. Held to M6 and M7 by a layer range of
its own, the net kept 289.1 um of M6 at 0.16 um (1,049 ohm, 80.1 ps), but the
flow's scripts can't set such a range per net (``tools/README.rst``).

OpenROAD's rule check on the case's DEF found nothing on the variants
without a rule, with the top's rule or with spacing alone. On table widths
it found Min Area on short rule wires at vias: 12 in the crowded form and 4
in the open one with table widths on M4 to M7, and 1 in the open form with
table widths on M6 and M7 and the net held to those layers. Each marker is drawn at the least width (0.024 or 0.032 um
high), where the router wrote the wire at the rule's width. Whether that
checker reads the rule's width for such stubs was not settled.

Fix
---

The top's flow keeps the rule's spacing and drops its width. In
``flow/top/cts.tcl`` the rule becomes::

    create_ndr -name clock_designed -spacing {M4:M7 *2}

The rule's comment and the stage's message say twice the spacing, and the
specification and README say why the nets keep the least width. This is the
smallest change that the router keeps. In the case it cut the clock's
coupling by two fifths (45.3 to 26.7 fF) and brought the far load 28 ps earlier at
the same resistance, with no marker from either check.

Table widths would cut the rows' resistance about 3.5 times, with the rule
``-width {M4 0.12 M5 0.12 M6 0.16 M7 0.16} -spacing {M4:M7 0.072}``. The
spacing of 0.072 um is what the kit's spacing table asks beside any wire
wider than the least. That rule moves the rows' delay by tens of ps,
so the branch targets, the row trims (``row_trim_offsets``) and the
resistance factor of 1.25 on M6 and M7 in the flow's extraction, fitted on
wires of the least width (run extraction-1), would all need new figures. A
wire of 0.16 um on M7 with its spacing takes about five tracks where the
column buses fill most of M7, and the Min Area markers above stand
unexplained. It is left as the next step if spacing alone does not bring
the rows near sign-off.

=========================  ==============  ============  ============
Crowded case               Top's rule      Spacing       Table widths,
                           (before)        (proposed)    spacing 0.072
=========================  ==============  ============  ============
Rule wire written taper    300 um          0 um          0 um
M6 width                   0.032 um        0.032 um      0.160 um
Least spacing on M6        0.032 um        0.096 um      0.096 um
Resistance                 3,974 ohm       3,931 ohm     1,185 ohm
Coupling                   45.3 fF         26.7 fF       26.8 fF
Arrival at the far load    165.1 ps        137.5 ps      116.3 ps
=========================  ==============  ============  ============

What failed or was not checked
------------------------------

- The changed rule has not been through a layout of the top. Its effect on
  the tree's arrivals, the tile clock pins, congestion on M4 to M7 and
  sign-off is not known. The flow's extraction raises the resistance of M6
  and M7 by a quarter to stand for far-end coupling, which the spacing rule
  reduces, so the flow may read the rows later than sign-off once the rule
  is kept.
- The case times one corner with the LVT buffer library alone, on the
  kit's unscaled extraction rules, and its figures are not the design's.
- OpenROAD's Min Area markers on table-width wires were not settled, and no
  KLayout check was run on the case.
- In the open form spacing was not tested, since no neighbour came near.
- The case's scripts are not part of the repository, which holds the
  design alone.
