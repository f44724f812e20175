Correlating the layout's extraction with sign-off's
===================================================

The whole sign-off run of top-route-33's layout (top_m15, record
``runs/top-route-33.rst``) passed setup at SS by only +0.2 ps, where the
layout's own final report read +14.6 ps. Sign-off read the tile clock pins
about 15 ps later than the layout's extraction did, and the data paths
about 1 to 10 ps faster. Run extraction-1 compares the two extractions of
that same layout net by net and layer by layer, finds the causes, and sets
the flow's extraction so that its figures fall within a few ps of
sign-off's. No layout was made: every figure below is from top-route-33's
routed top, and from the tile of release 1.0 for the tile.

You can repeat the comparison with ``make parasitics-report``, naming the
layout, the sign-off run and the tile views, for example::

    make parasitics-report PARASITICS_LAYOUT=<top build> \
      PARASITICS_SIGNOFF=<sign-off run>/parasitics PARASITICS_TILE_VIEWS=<tile views> \
      PARASITICS_DIR=build/reports/parasitics/top-route-33

It times the layout in the layout tool at SS and at FF, one corner a
session as sign-off does, on sign-off's SPEF (column signoff), on the
layout's own SPEF (layout, the flow before this change) and on the flow's
extraction as now set (flow). It then fits unit values over all 75,677
nets against the DEF's wire lengths and via cuts, and compares the clock
tree from the clock port to the tile clock pins and the 2,271 nets of the
worst 200 paths at SS (setup) and FF (hold). ``make top-retime`` times a
final top again as the final stage does, with both corners in one session.

Causes
------

Resistance is not a cause. Wire resistance per um agrees within 0.1% on
every layer, and sign-off's via cuts read about 0.5 ohm more each (17.6 to
17.8 ohm on V1 to V3 against 17.0 to 17.1), which is worth a few tenths of
a ps on a path. The timer is not a cause either: the layout tool timing
sign-off's SPEF gives sign-off's own hold at FF (+12.9 ps) and at SS
(+34.6 ps), setup into ``u_credits.credits[44]`` within 0.4 ps, and the
tile clock pins within 0.2 ps of the OpenROAD timer on the same file.

Capacitance per um differs by layer. The layout's extraction reads M2 21%
higher than sign-off, M3 and M5 7% higher and M4 4% higher, while it reads
M6 2% and M7 4% lower. Most data nets run on M2 to M5, so their cells see
more load. On the requantize path from ``u_drain.sums_group[0]`` to
``u_requant.g_lane[1].u_lane.part_high[34]`` the layout read +15.6 ps
where sign-off reads +25.1 ps, and 8.6 ps of the gap is spread over the
delays of eleven cells.

Sign-off places coupling differently on long wires. Its extractor builds
one resistor for each straight wire between vias or branches, splits the
ground capacitance between the two ends, and puts the whole coupling
capacitance on the far node. The layout's extraction cuts the same wire
into pieces of about 48 ohm and spreads both kinds along it. On
``clock_trunk``, 73 um of M7 is one resistor of 908 ohm in sign-off's
SPEF with all 5.3 fF of its coupling at the end, and 26 pieces in the
layout's. Over the 21 nets of the tree the two agree on resistance (33.4
and 33.2 kohm) and total capacitance (368 and 358 fF), but sign-off's
coupling sits on average 0.59 of the way to the slowest pin against 0.34,
and the sum of Elmore delays is 185 ps against 149 ps. That is why the
tile clock pins came out 8 to 16 ps early, most at row 3 (``u_tile[12]``
to ``[15]``). The same placement slows long straight data wires at
sign-off, for example 76 um of M3 on the path into ``u_drain.sums[36]``.

The designed tree nets do not have wide wires. ``flow/top/cts.tcl``
assigns them a rule of twice the width and spacing on M4 to M7, but the
DEF marks every one of their M4 to M7 segments ``TAPER``, that is, of
default width, and both extractions read them so: the 228 um of M6 in
``clock_row0`` is 2,985 ohm at sign-off and 2,975 ohm in the layout's
SPEF, 13 ohm/um, where a wire of twice the width would read about half.
This is no difference between the extractions, and nothing here changes
it.

Fix
---

The flow's extraction now reads rules that the build writes from the
kit's ``rcx_patterns.rules`` (``flow/common/extraction_rules.py``, rule in
``flow/common.mk``), with factors by metal: capacitance, ground and
coupling alike, by sign-off's fitted value over the layout's (M2 0.824, M3
0.931, M4 0.966, M5 0.931, M6 1.024, M7 1.042), and the resistance of M6
and M7 by 1.25. The resistance factor does not claim a more resistive
metal. It stands for the far-end coupling on the long top-layer wires of
the H-tree, which the layout's extraction cannot place, and its value is
the one that brought the tile clock pins closest to sign-off's. In
trials with nearly the same capacitance factors, 1.2 left them up to 5.5
ps early and 1.3 up to 4.3 ps late. Raising the resistance of the lower
metals as well, by 1.1 on M3 to M5 or by 1.15 on M2 to M5, made the data
paths worse: the rms gap at sign-off's setup endpoints grew from 4.3 ps
to 4.6 and 4.9 ps. The routing stage, the routed repair's hook and the final stage
of the top, and the final stage of the tile, all extract with these rules
(``extract_routed_parasitics`` in ``flow/common/extraction.tcl``).

Results
-------

Unit values, fitted over all nets of top-route-33 (resistance in ohm/um,
capacitance in fF/um):

=====  ==========  ==========  ==========  ==========  ==========  ==========
Layer  R sign-off  R before    R after     C sign-off  C before    C after
=====  ==========  ==========  ==========  ==========  ==========  ==========
M2     29.70       29.71       29.71       0.169       0.205       0.169
M3     31.29       31.28       31.28       0.103       0.111       0.103
M4     18.02       18.04       18.04       0.179       0.185       0.179
M5     18.99       18.99       18.99       0.134       0.144       0.132
M6     11.87       11.88       14.85       0.142       0.139       0.142
M7     12.51       12.51       15.64       0.171       0.164       0.171
=====  ==========  ==========  ==========  ==========  ==========  ==========

Via cuts (ohm): V1 17.6 at sign-off against 17.1 before and after, V2 17.8
against 17.0, V3 17.7 against 17.0, V4 and V5 12.2 against 11.7, V6 8.6
against 8.1.

Tile clock pin arrivals, late, in ps (sign-off's SPEF in the layout tool,
which the OpenROAD timer matches within 0.2 ps):

======  ============  ==========  ==========  ==========
Corner  Pin           Sign-off    Before      After
======  ============  ==========  ==========  ==========
SS      u_tile[0]     315.7       304.1       314.9
SS      u_tile[4]     332.9       319.3       334.7
SS      u_tile[8]     318.2       309.1       319.7
SS      u_tile[12]    312.4       297.2       309.8
SS      all 16        312 to 333  -16.2 to    -3.4 to
                                  -8.2        +2.2
FF      u_tile[12]    198.8       184.6       196.7
FF      all 16        195 to 216  -15.1 to    -2.8 to
                                  -8.5        +1.3
======  ============  ==========  ==========  ==========

Worst slack in ps. Before is top-route-33's final report, after is ``make
top-retime`` on the same layout, both as the final stage times (both
corners in one session), and sign-off is the run's own report:

======  =====  ==========  ==========  ==========
Corner  Check  Before      After       Sign-off
======  =====  ==========  ==========  ==========
SS      setup  +14.6       -0.3        +0.2
SS      hold   +33.5       +34.7       +34.6
FF      setup  +212.1      +209.1      +223.3
FF      hold   +13.4       +13.0       +12.9
======  =====  ==========  ==========  ==========

After the change the flow's worst setup at SS is ``u_drain.sums[104]``
(sign-off +2.1 ps), followed by ``scan_out[20]`` at +0.6 ps and
``u_credits.credits[44]`` at +0.9 ps (sign-off +0.2 ps). Lines of
``retime.rpt``::

    Slack max at SS: worst -0.3 ps, total -0.3 ps
    Slack max at FF: worst 209.1 ps, total 0.0 ps
    Slack min at SS: worst 34.7 ps, total 0.0 ps
    Slack min at FF: worst 13.0 ps, total 0.0 ps

Slack at the endpoints of sign-off's worst 200 paths, less sign-off's,
in ps (one corner a session):

======  ======  ======  ==============  ==============
Corner  File    Median  10% to 90%      Least to most
======  ======  ======  ==============  ==============
SS      before  -0.6    -9.8 to +20.6   -19.7 to +33.6
SS      after   -1.6    -4.2 to +1.2    -14.0 to +15.2
FF      before  +0.6    +0.1 to +1.4    -0.5 to +2.5
FF      after   +0.3    -0.1 to +0.8    -0.8 to +5.2
======  ======  ======  ==============  ==============

The tile of release 1.0 has the same capacitance cause and no M6 or M7.
Its setup at SS reads +23.5 ps after the change, +19.5 ps before, and
+26.2 ps at sign-off; hold at FF +4.6 ps after, +5.1 ps before and +5.2
ps at sign-off. The median gap at sign-off's worst 200 setup endpoints
went from -3.3 to 0.0 ps, and the flops' clock arrivals stay within 1.7
ps of sign-off's.

Repair margins
--------------

The routed repair's setup margin of 15 ps (``tools/routed_repair.tcl``,
flow M of top-route-33) made up for the tile-to-top paths, which the
layout's extraction read 13 to 20 ps better than sign-off because it put
the tile clock pins early: ``u_drain.sums[104]`` at +14.6 ps and
``u_credits.credits[44]`` at +20.1 ps, against +2.1 and +0.2 at sign-off.
With the new extraction these read -0.3 and +0.9 ps, and 80% of sign-off's
worst 200 endpoints fall within -4.2 and +1.2 ps of it, so about 5 ps of
margin covers the usual spread. A few paths with long straight wires on
M3 to M5 still read up to 15 ps better than sign-off (``u_drain.sums[36]``
+16.9 ps against +1.9 ps), which a margin of 5 ps would not cover.

The row trims of ``flow/top/session.tcl`` (``row_trim_offsets``, 12 ps
on rows 0 and 2) serve the tree stage's estimate, which this change does
not touch. Midway between early and late at SS, sign-off reads rows 0 and
2 19 to 21 ps later than that estimate, and rows 1 and 3 29 to 42 ps
later, so the trims still fall short of the mean gap of 15 ps between the
pairs. The layout's own extraction accounted for only 4 ps of it. The
route stage's extraction now reads every row's mean within 3.1 ps of
sign-off's, so the trims can be checked at routing instead of at
sign-off. They can become a measured figure once the tree stage's
estimate is set from these unit values (``set_layer_rc`` by layer, with
the resistance of M6 and M7 raised alike), which is not done here.

What failed or was not checked
------------------------------

- No layout was made with the new extraction, so its effect on the routed
  repair, on port timing and on a new sign-off run is not known. The lead
  decides when the settings go through a layout.
- Worst setup at FF stays 14 ps below sign-off's (+209.1 against +223.3
  ps), as before the change (+212.1). Those paths are ports whose budgets
  count from a reference register, and the layout tool's timer reads them
  apart from sign-off's even on sign-off's own SPEF: ``scan_out[20]`` at
  -10.3 ps at SS against +59.7 ps at sign-off, ``rst_n`` at FF +219.1
  against +223.3 ps. In a session of one corner the layout tool picks
  ``u_config.scale[219]`` as the reference register where sign-off picks
  ``u_result_fifo.storage[5][1]``. This is no extraction matter and stays
  open.
- The resistance factor of M6 and M7 is fitted on one layout, whose tree
  runs long straight wires on those layers. Long straight wires on M3 to
  M5 still read faster than at sign-off, by up to 15 ps on a path.
- The placement and global-route estimates (``setRC.tcl`` and the clock
  wire setting in ``flow/top/session.tcl``) are unchanged.
- The tile's figures come from the release's tile, timed again in the
  layout tool, not from a new tile layout.
- The timing session (``flow/report/parasitics_timing.tcl``) also runs in
  OpenROAD on the DEF, where it gave sign-off's own worst slacks on
  sign-off's SPEF (+0.16 ps setup and +34.63 ps hold at SS) and the tile
  clock pin arrivals quoted above, but stopped at the list of worst paths
  on an object that the timer returned empty. The comparison's sessions
  run in the layout tool, where the script completes.
