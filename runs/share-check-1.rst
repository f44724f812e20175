Shared flow code: both layouts rebuilt unchanged
================================================

The tile and the top flows had each written out the same session
procedures, scan swap and chain stitch, GDS stream, stamp rule and
synthesis script, and CI and ``make signoff`` each had their own copy of
the step verdicts. Each of these now stands once (``flow/common/``,
``flow/common.mk``, the one synthesis script and ``checks/steps.sh``),
and each level keeps its own settings: its name, macros, constraints,
routing layers, chain count and port edge. None of this is meant to move
a cell, and this run shows that none did.

Run
---

On commit f84e3ad, with both levels' folders of the build emptied, ``make
tile-final tile-views`` (101 s) and then ``make top-final top-gds``
(911 s) rebuilt both levels from RTL at the pinned four threads. Before
the change, every DEF, the final netlists and the GDS of both levels
were copied from the build of the release run (commit 8cf6972, runs
tile-signoff-2 and top-signoff-3), and each new file was compared with
its copy byte for byte.

Results
-------

Synthesized netlists, DEFs of all seven stages, final netlists, scan
netlists and chain lists are identical at both levels. The SHA-256
prefixes of the main files:

===================  ======================  ======================
File                 Release run             share-check-1
===================  ======================  ======================
sma_tile final.def   e25eb7d340c3            e25eb7d340c3
sma_tile final.v     077d61e9fbef            077d61e9fbef
sma_tile final.gds   69a15d1fc6a1            69a15d1fc6a1
sma_top final.def    9a6f15e71f91            9a6f15e71f91
sma_top final.v      48fc9f22b194            48fc9f22b194
sma_top final.gds    ba4508da9e5d            c95aca81a516
===================  ======================  ======================

The top's GDS differs in 3,552 bytes, all in the date fields of its 296
library and cell headers. The release run's stream wrote the time of
writing there, and the shared stream writes none, as the tile's already
did. With those fields set to zero in both files, they have the same
SHA-256 (c95aca81a516), and a second stream of the same DEF gave the same
bytes again.

The flow's own final reports read as those of tile-final-4 and
top-route-11::

    sma_tile  Slack max at SS: worst 19.5 ps, total 0.0 ps
    sma_tile  Slack min at FF: worst 5.7 ps, total 0.0 ps
    sma_top   Slack max at SS: worst 18.0 ps, total 0.0 ps
    sma_top   Slack min at FF: worst 11.5 ps, total 0.0 ps
    sma_top   Clock at SS, latest at a top flop with the late derate: 581.8 ps

An earlier rebuild of the same code before it was committed gave the
same bytes. In it, a line added to ``flow/common/scan.tcl`` reran the
tile's scan and placement stages, and a line added to
``flow/common/session.tcl`` reran every layout stage of the tile and the
top's first stages, so the stamps list the shared files.

Not checked
-----------

The tile's abstract and timing views were rebuilt but not compared, since
no copy of them was kept; the top's stages that read them came out
identical. The top's own views (``make top-views``) were not built. The
sign-off command, CI and ``make signoff`` were not run, so the shared step
verdicts were run only on a scratch copy of each runner, with a passing,
a failing and a missing step. The top's synthesis now also keeps its
inner stages and equivalence hints, which no equivalence run has used
yet.
