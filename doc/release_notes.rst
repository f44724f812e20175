=============
Release notes
=============

Release 1.3
===========

Release 1.3 holds the design files of commit 6a0132a; the commits after it
add documents, run records and one comment in a check. Both levels are
signed off: the sign-off command ends SIGNOFF PASS at the tile and at the
top, and every one of the project's own checks passes.

What changed
------------

- Shift mode is timed at every flop. The shift constraints of both levels
  held ``scan_en`` at 1 at the port, and the timer passes no clock edge
  through a clock gate whose scan enable is held at 1, so sign-off's shift
  mode and the hand-off shift constraints timed the ungated flops alone
  (151 of 5,412 in a tile, 274 in the top). They now hold SE at 1 at the
  scan flops' SE pins and leave the clock gates' free, and the scan enable
  of each clock gate and tile is timed in shift mode. The flat timing check
  reads the committed constraints and fails on a flop without a rising
  clock arrival; it failed on the former constraints (run flat-shift-1),
  and ``make flat-timing-fault`` plants that form.
- The metadata SRAM's typical view is scaled by the kit's own spread
  between corners, read off the tile's mean clock arrival (SS 1.359 and FF
  0.800 times TT): 1.36 for its late delays and setup time and 0.80 for its
  early delays, in place of 1.10 and 0.90 on its delays alone. Its hold
  time stays at the view's 50 ps, since sign-off's sdc check refuses a
  derate that eases a check (run top-signoff-13). ``make vt-timing-report``
  names the worst SRAM path at SS and FF.
- The designed H-tree nets keep twice the spacing at the least width
  (record ``runs/clock-ndr-1.rst``). Release 1.2's rule of twice the width
  was dropped by the router, spacing included, because the kit's width
  table on M4 to M7 lacks that width.
- The top's window latency assertion and its checks on returned credits
  take the sampled reset (record ``runs/assertion-reset-1.rst``); the
  synthesized netlist is unchanged.

What the release holds is otherwise what release 1.2 held, listed below.

The run
-------

The release was checked by one ``RECORD=1 make signoff`` on a fresh clone
of commit 6a0132a with an empty build folder, from 04:23 to 05:51 on
2026-12-23 (runs tile-signoff-11, top-signoff-15 and top-ir-15, and the own
checks on their layouts; record ``runs/top-signoff-15.rst``). It rebuilt
both levels from RTL to GDS at four threads. The final DEFs are byte for
byte those of the development build's runs tile-signoff-10 and
top-signoff-14. The views check on its layouts passed 18 items at each
level (runs tile-views-6 and top-views-6).

========================================= ===================== ==============================
Item                                      Limit                 Release run
========================================= ===================== ==============================
Sign-off verdict, tile                    SIGNOFF PASS          PASS, 26 checks
Sign-off verdict, top                     SIGNOFF PASS          PASS, 28 checks
Setup and hold, tile                      no negative slack     +22.6 ps at SS, +9.0 ps at FF
Setup and hold, top (estimate)            no negative slack     +30.8 ps at SS, +7.7 ps at FF
Port-register skew, top (estimate)        at most 44.45 ps      23.4 ps at SS
Port timing, neighbours (estimate)        no negative slack     input setup +2.0 ps at SS,
                                                                output hold +1.5 ps at FF
Static IR drop, top (estimate)            2% of the supply      VSS 1.52%, VDD 1.31%
Top outline                               at most 186,000 um2   182,575 um2
Power, top (sign-off's corner; estimate)                        124.1 mW
Clock cells                               one Vt a branch       every clock cell LVT
Own checks                                every one passes      every one passes
========================================= ===================== ==============================

The top's IR drop is given with each rail's last strap 40 um below the
north edge. The top's figures rest on the metadata SRAM's typical-only view
and are estimates.

What is open
------------

The flow against sign-off
  On release 1.3's layout the flow reads the worst setup and hold at both
  corners within 3.7 ps of sign-off, but the clock pins of the tiles of
  row 1 (``u_tile[4]`` to ``u_tile[7]``) 5.2 to 8.6 ps early at SS, over
  its aim of 5 ps (run extraction-3). Row 1's trunk carries the most
  coupling at sign-off, which accounts for 1.9 ps of it; the rest was not
  traced. The row
  trims, branch targets and M6 and M7 resistance factor of the flow's
  extraction were fitted without the spacing rule and were not fitted
  again. It stands in ``signoff/pending``.

Thin port margins
  Release 1.3's layout has +2.0 ps of input setup against the neighbours at
  SS and +1.5 ps of output hold with the neighbours' clock at 370 ps at FF
  (+15.2 ps and +39.1 ps on top-signoff-12's layout). Both pass.

The README lists the known weaknesses that do not fail a check.

Release 1.2
===========

Release 1.2 is commit 9cac0a8, whose design files are those of commit
5a6917f. Both levels are signed off: the sign-off command ends
SIGNOFF PASS at the tile and at the top, and every one of the project's own
checks passes.

What changed
------------

- The flow extracts routed wires with the kit's rules scaled by metal, so
  that its timing reads as sign-off's does: capacitance to sign-off's per
  um on M2 to M7, and the resistance of M6 and M7 raised by a quarter to
  stand for sign-off's coupling at the far end of long wires (record
  ``runs/extraction-1.rst``). ``make parasitics-report`` compares the two
  extractions on a routed top.
- The tile's clock gates are made LVT once its tree is built, and their
  other flavours are barred in the repairs after it, so that every clock
  cell of both levels is LVT (record ``runs/tile-clock-vt-1.rst``). ``make
  vt-timing-report`` lists the clock cells by kind, flavour and level of
  the tree.
- The routed repair aims at 20 ps of setup, and the tile rows 0 and 2 are
  trimmed 15 ps against rows 1 and 3, the mean gap that sign-off reads.
- ``make top-retime`` times a final top again as the final stage does.
- ``signoff/pending`` lists the flow's misses of its 5 ps aim against
  sign-off, and the design's own assertions that fired alike in both tops
  in one stalled reset case of the lockstep run (see What is open).

What the release holds is what release 1.0 held, listed below.

The run
-------

The release was checked by one ``RECORD=1 make signoff`` on a fresh clone
of commit 5a6917f with an empty build folder, from 03:30 to 06:20 on
2026-12-22 (runs tile-signoff-7, top-signoff-10 and top-ir-10, and the own
checks on their layouts; record ``runs/top-signoff-10.rst``). It rebuilt
both levels from RTL to GDS at four threads. The final DEFs of both levels
are byte for byte those of the development build's runs tile-final-5 and
top-route-34, and every sign-off figure equals that of runs tile-signoff-6
and top-signoff-9. The views check on its layouts passed 18 items at each
level (runs tile-views-4 and top-views-4).

========================================= ===================== ==============================
Item                                      Limit                 Release run
========================================= ===================== ==============================
Sign-off verdict, tile                    SIGNOFF PASS          PASS, 26 checks
Sign-off verdict, top                     SIGNOFF PASS          PASS, 28 checks
Setup and hold, tile                      no negative slack     +22.6 ps at SS, +9.0 ps at FF
Setup and hold, top                       no negative slack     +18.5 ps at SS, +11.6 ps at FF
Port-register skew, top                   at most 44.45 ps      37.8 ps at SS
Port timing against the neighbours        no negative slack     input setup +10.6 ps at SS
Static IR drop, top (each rail's last     2% of the supply      VSS 1.40%, VDD 1.18%
strap 40 um below the north edge)
Top outline                               at most 186,000 um2   182,575 um2
Power, top (sign-off's corner)                                  123.1 mW
Clock cells                               one Vt a branch       every clock cell LVT
Own checks                                every one passes      every one passes
========================================= ===================== ==============================

What is open
------------

The flow against sign-off
  The flow reads the top's worst setup at SS and hold at both corners
  within 3.3 ps of sign-off, and 14 of the 16 tile clock pins within 4 ps.
  Two figures miss the aim of 5 ps. Setup at FF reads 8.5 ps apart, on a
  port whose budget counts from a reference register that the two timers
  pick differently (run extraction-1). The clock pins of ``u_tile[6]`` and
  ``u_tile[7]`` read 8 ps early, because the half row of the H-tree that
  feeds them is one straight wire with the most coupling of any, which
  sign-off puts at its far end (run extraction-2). Both stand in
  ``signoff/pending``.

Assertions after a one-cycle reset
  In the lockstep run's reset1 case with half the cycles stalled (seed 3),
  the top's assertions "tile N returned a credit it never had" and "window
  late or wrong" fire at the end of the reset, alike in the release 1.0 top
  and this one, while every output matches. The run passes, since it judges
  equality. The cause, found after the release, lies in the assertions
  alone (record ``runs/assertion-reset-1.rst`` on main).

Port-register skew
  Sign-off's port-register skew is 37.8 ps of its 44.45 ps (24.5 ps in
  release 1.1), with the weight port's data registers 38 ps before the
  mean, since the LVT clock gates made the tiles' branches about 6 ps later.

The README lists the known weaknesses that do not fail a check.

Release 1.1
===========

Release 1.1 is commit 9a620c5, whose design files are those of commit
b9eecce. Both levels are signed off:
the sign-off command ends SIGNOFF PASS at the tile and at the top, and
every one of the project's own checks passes.

What changed
------------

- The activation port counts each beat from the beat's valid flag in the
  cycle after it is taken, and the result FIFO picks its output register's
  next value without ``r_ready``, so that every stream input goes straight
  into a register (commit b8391ad, an RTL change after freeze, with the port
  timing report of release 1.0's release run as its reason). A formal
  miter, a lockstep run of both tops and a sequential equivalence check
  show that both ports behave as in release 1.0 in every cycle
  (specification, section Ports against release 1.0).
- The top's tree and routing stages time the stream inputs against the
  neighbours' clock, the routing stage takes out the activation inputs'
  hold padding beyond 20 ps on the extracted routes, and the routed repair
  aims at 15 ps of setup.
- The tile's width goal names ``die_width_um``, the figure that the
  sign-off command reports, with the same bound of 106.8 um.
- The hand-off views' stamp rules work, so a second ``make views`` reruns
  nothing (commit 0451fff).

What the release holds is what release 1.0 held, listed below, with the
checks of the changed ports in ``checks/``.

The run
-------

The release was checked by one ``RECORD=1 make signoff`` on a fresh clone
of commit b9eecce with an empty build folder, from 21:32 on 2026-12-21 to
00:58 on 2026-12-22 (runs tile-signoff-5, top-signoff-8 and top-ir-8, and the own checks
on their layouts; record ``runs/top-signoff-8.rst``). The commits from
b9eecce to the release commit add documents, run records and the checks of
the changed ports, and change no design file or layout. The tile's final
DEF is byte for byte that of release 1.0, and the top's that of run
top-route-33, made from the same code before the merge.

========================================= ===================== ==============================
Item                                      Limit                 Release run
========================================= ===================== ==============================
Sign-off verdict, tile                    SIGNOFF PASS          PASS, 26 checks
Sign-off verdict, top                     SIGNOFF PASS          PASS, 28 checks
Setup and hold, tile                      no negative slack     +26.2 ps at SS, +5.2 ps at FF
Setup and hold, top                       no negative slack     +0.2 ps at SS, +12.9 ps at FF
Port-register skew, top                   at most 44.45 ps      24.5 ps at SS
Port timing against the neighbours        no negative slack     input setup +7.3 ps at SS
Static IR drop, top (each rail's last     2% of the supply      VSS 1.36%, VDD 1.21%
strap 40 um below the north edge)
Top outline                               at most 186,000 um2   182,575 um2
Power, top (sign-off's corner)                                  129.1 mW
Own checks                                every one passes      every one passes
========================================= ===================== ==============================

What is open
------------

Setup margin of the top
  Sign-off reads the top's setup at +0.2 ps at SS, on a path from
  ``u_tile[12]`` to the credit counters. The layout's own extraction reads
  the top's data paths slower than sign-off's and the H-tree's tile clock
  pins earlier, so the routed repair's aim does not reach sign-off as a
  margin. A comparison of both extractions on this layout found the causes
  (record ``runs/extraction-1.rst``). Flow changes after the release scale
  the flow's extraction rules by metal and aim the routed repair at 20 ps.
  A whole sign-off of both levels built with them in the development build
  read +18.5 ps of setup at SS at the top (run top-signoff-9); no ``make
  signoff`` on a clean checkout has run on them.

Clock gates of the tile
  853 of the tile's 907 clock gates are SLVT, as the tree builder left
  them, while its clock buffers are LVT, against the plan's rule of one
  flavour in each clock branch. A flow change after the release makes them
  LVT after the tree is built (record ``runs/tile-clock-vt-1.rst``), and
  the tile then passed a whole sign-off in the development build with
  +22.6 ps of setup at SS and +9.0 ps of hold at FF (run tile-signoff-6);
  no ``make signoff`` on a clean checkout has run on it.

Release 1.2 closes both items. The README lists the known weaknesses that
do not fail a check.

Release 1.0
===========

Release 1.0 is commit 9e0e414. It is not signed off. The
sign-off command ends SIGNOFF OPEN at both levels: at the tile only because
its width goal names a figure (``width_um``) that the command does not
measure, and at the top only because its levels check takes the tile's
verdict. One of the project's own checks fails: port timing against the
neighbours' clock, where ``r_ready`` misses input setup at SS by 22.8 ps.
Both items are listed in ``signoff/pending`` and below.

What the release holds
----------------------

The release holds the whole design at full size, as a block owner hands it
to chip integration:

- the RTL of the tile and the top, and the testbench with its reference
  model and cases;
- the constraints of both modes, functional and scan shift;
- the flow of both levels from synthesis through scan, floorplan, power
  grid, placement, clock tree and routing to GDS, and the sign-off
  configurations in ``signoff/``;
- the hand-off views that ``make views`` writes for both levels (GDS, LEF,
  the scan-inserted netlist, Liberty at SS, TT and FF, SPEF and the SDC of
  each mode), listed in the hand-off views document;
- the specification, interface, integration notes, hand-off views and
  design review documents, and the run records in ``runs/``.

The run
-------

The release was checked by one ``RECORD=1 make signoff`` on a fresh clone
of commit 9e0e414 with an empty build folder, from 15:09 to 18:46 on
2026-12-21 (runs tile-signoff-4, top-signoff-7 and top-ir-7, and the own
checks on their layouts; record ``runs/top-signoff-7.rst``). It rebuilt
both levels from RTL to GDS at four threads and wrote the hand-off views.
The final DEFs of both levels are byte for byte those of the closing run of
commit 0c3cc11 (top-signoff-6), and every sign-off figure equals that
run's.

========================================= ===================== ==============================
Item                                      Limit                 Release run
========================================= ===================== ==============================
Sign-off verdict, tile                    SIGNOFF PASS          OPEN: 25 checks pass, the
                                                                width goal is not measured
Sign-off verdict, top                     SIGNOFF PASS          OPEN: 27 checks pass, levels
                                                                follows the tile
Setup and hold, tile                      no negative slack     +26.2 ps at SS, +5.2 ps at FF
Setup and hold, top                       no negative slack     +8.9 ps at SS, +8.7 ps at FF
Port-register skew, top                   at most 44.45 ps      37.3 ps at SS
Static IR drop, top (each rail's last     2% of the supply      VSS 1.54%, VDD 1.24%
strap 40 um below the north edge)
Top outline                               at most 186,000 um2   182,575 um2
Power, top (sign-off's corner)                                  127.45 mW
Own checks                                every one passes      port timing fails; scan
                                                                shift, reset, Vt mix, outline,
                                                                feed points, clock tree and
                                                                flat timing pass
========================================= ===================== ==============================

The README's table gives every target with its figure and run.

What is open
------------

Port timing against the neighbours' clock
  The other engine and the shared buffer are balanced to 590 ps, while the
  top's own registers stand near 505 ps at SS. Against neighbours that
  launch at 590 ps, three stream inputs miss setup at SS: ``r_ready`` by
  22.8 ps in the own check ``make port-timing`` on sign-off's parasitics,
  and, read per group on the same parasitics, ``a_valid`` by 21.5 ps and
  ``a_data`` by 10.1 ps. ``r_ready`` reaches the
  result FIFO's count of stored results through an adder in the same cycle,
  and ``a_valid`` reaches about 70 clock gate enables, so both pass through
  logic before their registers. The activation data inputs carry hold
  padding from the tree stage's estimate that the routed layout does not
  need (56.4 ps of hold slack left at FF on ``a_data[239]``). Every other
  direction and corner passes, output hold at 370 ps FF included. Changes
  made after the release remove each cause, and every item of the port
  timing check passes with them on the parasitics of a whole sign-off run
  of the top. They stand on the branch ``port-timing``, are recorded in
  ``runs/top-route-33.rst`` and are not in this release.

The tile's width goal
  The locked goal names a figure ``width_um``, which the sign-off command
  does not measure (it reports ``die_width_um``), so the goal cannot pass,
  and the top's levels check follows the tile. The tile is 105.624 um wide
  against the limit of 106.8 um, which the own outline check judges. This
  is a fault of the limit's wording, not of the design.

Hand-off views rebuilt on every call
  In this release ``make views`` runs the top's netlist stage and both
  levels' clock arrival and constraint stages again on every call, because
  they call stamp rules that no longer exist. Their output is the same each
  time. The flow after the release (commit 0451fff) gives them the shared
  stamp rule.

The README lists the known weaknesses that do not fail a check, such as
the three control mutants that sign-off's draw counts as survivors.
