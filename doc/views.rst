=========================
Bobbin-SMA hand-off views
=========================

Bobbin-SMA is handed to chip integration as two hard blocks: the tile
``sma_tile`` and the top ``sma_top``, which places sixteen tiles and the two
metadata SRAMs. ``make views`` writes the views of both levels from their
final routed databases into ``build/handoff/sma_tile`` and
``build/handoff/sma_top``. Each stage that it runs has a stamp that holds a
hash of its inputs, so a second ``make views`` reruns nothing while the
inputs are unchanged. In release 1.0 the top's netlist stage and both
levels' clock arrival and constraint stages wrote no stamp and ran again on
every call, with the same output each time.


Views
=====

Every file is named after its level (``LEVEL`` below). The runs are listed
in ``runs/runs.csv``. Runs tile-signoff-11 and top-signoff-15 are the
release run of release 1.3 (commit 6a0132a), which wrote every view below
from its own layouts, and runs tile-views-6 and top-views-6 are the views
check on them.

============ ============================ ============================== ================= ===================================
View         File                         Written by                     Run               Check
============ ============================ ============================== ================= ===================================
GDS          ``LEVEL.gds``                the stream stage, from the     tile-signoff-11,  sign-off's DRC and LVS, passed in
                                          final DEF, the tiles merged    top-signoff-15    both runs
                                          into the top
LEF          ``LEVEL.lef``                the abstract stage             tile-signoff-11,  tile: every stage of the top and
                                                                         top-signoff-15    the top's sign-off read it; top:
                                                                                           none
netlist      ``LEVEL.v``                  tile: the final stage; top:    tile-signoff-11,  the scan shift check (both levels,
                                          the netlist stage, which       top-signoff-15    on the release run) and the views
                                          leaves out taps and fill                         check, which links and times both
Liberty      ``LEVEL_SS.lib``,            the timing view stage, one     tile-signoff-11,  tile: the top's flow and sign-off
             ``LEVEL_TT.lib``,            corner a session, from the     top-signoff-15    time the tiles with it; top: none
             ``LEVEL_FF.lib``             functional constraints
                                          without a driving cell
SPEF         ``LEVEL_rcmax.spef`` (SS),   the final stage's extraction   tile-signoff-11,  the views check reads it; sign-off
             ``LEVEL_rcmin.spef`` (FF),                                  top-signoff-15    extracts its own
             ``LEVEL_rctyp.spef`` (TT)
SDC          ``LEVEL.func.sdc``,          the arrival stages and the     tile-signoff-11,  the views check (tile-views-6,
             ``LEVEL.shift.sdc``          constraint generator           top-signoff-15    top-views-6)
============ ============================ ============================== ================= ===================================

The netlists are scan-inserted, with every chain stitched. The top's GDS
holds the tiles' layouts and each SRAM as an empty cell, because the kit has
no layout for the SRAM.

The three SPEF files of a level are the same extraction, byte for byte. The
ASAP7 kit has one set of extraction rules, so its max RC, min RC and typical
extractions are one and the same, and no scale factor is applied. Pair
``rcmax`` with SS, ``rcmin`` with FF and ``rctyp`` with TT.


Constraints
===========

There is one SDC file for each mode, func and shift. It is written by
``flow/handoff_sdc.tcl`` from the committed constraints of the mode, and it
says so in its first lines. The committed files count every port delay from
the register whose clock arrival is nearest the mean, through the sign-off
command's arrival procedures. The hand-off files state that arrival as figures instead and source
no other file, so you can read them anywhere.

The port delays differ by corner. Before you read a file, you set the Tcl
variable ``sma_corner`` to SS, TT or FF, and the file stops with an error
if it is not set::

    set sma_corner SS
    read_sdc sma_top.func.sdc

A session that times several corners reads the file once for each of them.

Port budgets count from the mean clock arrival at the level's own
registers. As in sign-off, whose arrival procedures name the register nearest that
mean as the reference of every port delay, the figures are the early and
late clock arrival at that register, with the mean beside them. Macros and
clock gates are not counted as registers. Setup checks take the arrival
late and hold checks early, so each input delay adds that figure to the
budget and each output delay subtracts it. OpenSTA measures them on the
final netlist and the level's own extracted parasitics, one mode and corner
in each session, and the file names the reference register of each corner.

The shift constraints hold the scan enable at 1 at the scan flops' SE pins
and leave the clock gates' free, since the timer passes no clock edge
through a gate whose scan enable is held at 1. Every register then has an
arrival in both modes, and the shift figures equal the functional ones.

========= ======= ====== ========== ========= ========== =========
Level     Mode    Corner Registers  Mean (ps) Early (ps) Late (ps)
========= ======= ====== ========== ========= ========== =========
sma_tile  func    SS     5,412      214.471   195.459    233.482
sma_tile  func    TT     5,412      157.844   144.780    170.910
sma_tile  func    FF     5,412      126.290   116.101    136.479
sma_tile  shift   SS     5,412      214.471   195.459    233.482
sma_tile  shift   TT     5,412      157.844   144.780    170.910
sma_tile  shift   FF     5,412      126.290   116.101    136.479
sma_top   func    SS     5,994      492.333   453.623    531.040
sma_top   func    TT     5,994      362.511   336.254    388.762
sma_top   func    FF     5,994      288.282   267.831    308.734
sma_top   shift   SS     5,994      492.333   453.623    531.040
sma_top   shift   TT     5,994      362.511   336.254    388.762
sma_top   shift   FF     5,994      288.282   267.831    308.734
========= ======= ====== ========== ========= ========== =========

The figures are those of the release run of release 1.3 (tile-signoff-11
and top-signoff-15). The tile's equal release 1.2's; the top's moved with
its new layout (510.907 ps at SS in func in release 1.2, run top-views-4).
The top's figures at SS and FF are estimates (see below).


Estimates
=========

The metadata SRAM has a typical timing view only, which stands in at every
corner, scaled by the kit's spread between corners: its delays 1.36 times
late and 0.80 times early, and its setup time 1.36 times, with its hold time
kept at 50 ps. No arc of the top's
Liberty views passes through an SRAM, because a register stands between
every port of the top and each SRAM. The top's branch of the clock tree drives the
SRAMs' clock pins as well, though, with the load of their typical view. The
top's clock arrival at SS and FF in its SDC files and the clock latency in
its SS and FF Liberty views are therefore estimates, and so is every slack
of the top that the views check reports, since the worst paths may start or
end at an SRAM.


The views check
===============

``make views-check`` times each level at SS on its final netlist and
parasitics twice, once under the committed constraints and once under the
hand-off ones, in sessions of OpenSTA. It passes when the hand-off
file sources no other file, every name in it matches an object, the same
ports have delays, and the worst setup and hold slack, overall and at the
inputs and outputs, agree within 1 ps. ``make views-check-fault`` feeds the
generator a corner without a measured arrival, and the check a file with a
budget 5 ps too long and a port name that matches nothing. Both must fail.

In runs tile-views-6 and top-views-6, on the release run's layouts of
release 1.3, every item passed at both levels (18 each), and the hand-off
files gave the slack of the committed ones within 0.001 ps. These figures
come from the layout's own extraction, and sign-off's, from its own, are in
the README. The top's are estimates, and its functional setup reads
+30.487 ps here where sign-off's extraction reads +30.8 ps (run
top-signoff-15). In shift mode the worst setup is the scan enable's, which
is timed there at the clock gates and, in the top, at the tiles.

========= ====== ================ ===============
Level     Mode   Setup at SS (ps) Hold at SS (ps)
========= ====== ================ ===============
sma_tile  func   22.278           24.281
sma_tile  shift  5,134.715        24.281
sma_top   func   30.487           12.699
sma_top   shift  3,277.247        12.699
========= ====== ================ ===============
