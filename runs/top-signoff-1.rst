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
Drop on VDD (mV)                      21.1          13.3          10.1
Drop on VSS (mV)                      22.4          16.2          12.8
====================================  ============  ============  ============

Slew after routing
------------------

On ``top-route-4`` sign-off found one pin over its slew limit at every
corner, on a net that detailed routing had led round a crowded row channel::

    fail slew/func/SS: 1 pins over; worst remap70386/C 0.371 ns (at most 0.32)

The layout's own timer reads such wires faster than sign-off does, so the
routing stage now repairs the extracted routes once more, keeping a fifth of
each slew limit in hand, and routes the changes again.

Second whole run
----------------

The fifth layout (``top-route-5``), with the grid over the SRAMs and the
repair after detailed routing, went through the whole run with ``--record``
in 68 minutes and ended in SIGNOFF PASS, 29 checks passed. The tile's own
whole run had passed by then, so levels passed too, and the top's power
counts the tiles' own at 130.9 mW::

    drop/VSS pass 1.8317 % (at most 2), 12.8 mV at u_meta_ram.u_meta0 (214.996, 362.064)
    setup/func/SS pass 0.017558 ns (at least 0), rst_n to u_result_fifo.r_valid$_SDFFE_PP0P_/D
    hold/func/FF pass 0.012063 ns (at least 0), u_drain.sums[75]$_DFFE_PP_/QN to u_drain.sums[34]$_DFFE_PP_/SI
    slew/func/TT pass 34.252 ps (at most 60), u_activation.act_valid[4]$_SDFF_PP0_/CLK; 0 of 5977 pins over

Not checked, or failed elsewhere
--------------------------------

The flat clock check of the project on this layout passes insertion (latest
flop 532.8 ps at SS with late derate) and skew (61.1 ps at SS, 59.5 ps at
FF), and fails the port registers' window: all 926 arrive between 480 and
498 ps at SS, under the 560 to 590 ps that the specification asks for. The
tree follows the budget of 280 ps to the tile clock pins and puts the top's
flops at the tiles' mean, and the tile's own tree takes about 220 ps of its
280 ps share, so the whole block arrives about 70 ps before the window. The
skew parts there read 25.7 ps across the tile means and -15.7 ps between the
top's flops and the tiles' mean at SS.
