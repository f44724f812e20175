First whole sign-off of the top
===============================

The third routed layout of the top (``top-route-3``) went through ``signoff
run signoff/sma_top.toml`` in 70 minutes. It ended in SIGNOFF FAIL with 25
checks passed, among them slack, clocks, electrical, placement, grid,
routing, drc and lvs. Five failed::

    fail macros: 128 of 12262 macro inputs differ from the synthesised netlist: u_tile[9]/scan_in[0], ...
    fail drop/VDD: 3.0171 % (at most 2), 21.1 mV at u_meta_ram.u_meta1 (246.532, 362.448)
    fail drop/VSS: 3.1946 % (at most 2), 22.4 mV at u_meta_ram.u_meta0 (214.996, 362.064)
    fail sma_tile: build/signoff/tile-decks/report.json says PARTIAL
    error run: runs/signoff.csv has no row for sma_top: run once with --record, and commit it

Scan inputs of the tiles
------------------------

The equiv and rtl checks compare the tiles' pins as macro inputs. Synthesis
ties the tiles' scan inputs low, as the RTL does, and the layout joins them to
the ports ``scan_in[8k+15:8k+8]``. The sign-off configuration now holds
``scan_in`` low as well as ``scan_en`` for the comparison, which matches
functional mode, where the tester holds the scan ports static. Both checks
then passed on ``top-route-4``, and 328 points in the requantize lanes rest
on random cycles, as the check notes.

Static IR drop
--------------

The drop stayed under 5 mV over the whole die except around the two metadata
SRAMs, where it rose to 21 mV (VDD) and 22 mV (VSS) over some 50 um. Each SRAM
is counted at 6 mW, and its current reached the feed points through two thin
M5 straps over the SRAM, the M6 straps and an M7 pair every 23.76 um. The
changes were made in two steps, each checked with ``--only power,ir`` for the
second:

- M7 straps every 11.88 um instead of 23.76 um, which doubles the feed points
  and the M7 that carries the current to them;
- a grid of its own over each SRAM, with M5 straps every 1.08 um on its M4
  supply pins, in place of the two straps of the top's own M5 pitch.

M6 straps of twice the width were tried as well and taken out again. They
crowded the band's clock wires, whose skew at global routing rose from 45 to
84 ps, and the repair after detailed routing left tens of thousands of
markers to route again.

====================================  ============  ============  ============
Figure                                top-route-3   top-route-4   top-route-5
====================================  ============  ============  ============
M7 pair pitch (um)                    23.76         11.88         11.88
M5 straps over each SRAM, each net    2             2             8
Feed points, VDD and VSS              190, 180      380, 351      380, 351
Drop on VDD (mV)                      21.1          13.3          open
Drop on VSS (mV)                      22.4          16.2          open
====================================  ============  ============  ============

Slew after routing
------------------

On ``top-route-4`` sign-off found one pin over its slew limit at every
corner, on a net that detailed routing had led round a crowded row channel::

    fail slew/func/SS: 1 pins over; worst remap70386/C 0.371 ns (at most 0.32)

The layout's own timer reads such wires faster than sign-off does, so the
routing stage now repairs the extracted routes once more, keeping a fifth of
each slew limit in hand, and routes the changes again.

Not ours
--------

The levels check needs a passing whole run of the tile on the same GDS, and
the tile's own runs were partial or failed when this one ran. The record
check needs a run with ``--record``, which the next whole run makes.
