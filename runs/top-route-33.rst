Closing the stream inputs' setup against the neighbours
=========================================================

Runs top-route-30 to top-route-33 went on from the trials of
``runs/top-route-29.rst`` (RTL A and B2, flow N), after release 1.0 had been
taken from commit 9e0e414. Each ran at four threads in a build folder of its
own. Top-route-30 started from the tree stage of top-route-29 and
top-route-33 from that of top-route-32; top-route-31 and -32 started from
synthesis. Port timing below is the own check ``make port-timing`` on
the final netlist with the layout's own extraction, neighbours at 590 ps at
SS. The group columns come from the same session of the layout tool that
the flow uses, with the inputs' maximum delays raised as in flow N.

Changes
-------

Flow T (trim on the extracted routes)
  After detailed routing and extraction, and before the routed repair, each
  stream input's shortest path at FF is read, and hold buffers on it that
  drive a single load are removed while the delay that they add stays
  within the hold slack less a kept margin (15 ps in top-route-30, 20 ps
  after). The merged nets lose their wires and are routed again, and the
  routed repair mends any hold that this leaves short. The cause: the tree
  stage's estimate reads the input registers' branch about 15 ps later at
  FF than extraction does, and the data wires shorter, so its hold repair
  padded ``a_data[135]`` with six buffers where extraction left 60.4 ps of
  hold slack at FF (top-route-29).

RTL B3 (result FIFO)
  B2, and every result is written into the free place at the write
  pointer, which advances only when the result is stored. The output
  register's next value is picked without ``r_ready``, which enables the
  load only. In top-route-29 ``r_ready`` still reached ``r_data[12]``
  through the select of the storage read and two RVT gates of 70 and
  59 ps.

Flow M (routed repair margin)
  The routed repair aims at 15 ps of setup at SS instead of 0.

RTL A2 (activation port)
  A, and each beat is counted in the cycle after it is taken, from
  ``beat_valid``. The next tile, the bank, the beats held per tile and the
  steps ahead are kept one beat behind, and the beat in the staging
  register is added back wherever a count is read. ``a_valid`` then reaches
  ``beat_valid`` and the select of the two ready registers only. In
  top-route-31 it still reached ``steps_ahead`` through the accept and an
  adder (-37.0 ps).

Both RTL forms are meant to keep the ports' behaviour cycle for cycle. No
proof of that against the earlier RTL was run; each passed all ten runs of
``make bench`` with the same figures as before (peak window rate 100.00%,
dense step 31.12 cycles).

Results
-------

============ ================ ============== ======== ======== ======== ======== ============
Run          Change           Setup / hold   a_data   a_valid  r_ready  w_*      Port timing
============ ================ ============== ======== ======== ======== ======== ============
top-route-29 A, B2, N         +10.6 / +10.9  -21.4    +3.6     -3.8     +49.1    -3.4 (fail)
top-route-30 A, B2, N, T 15   +10.6 / +8.2   +29.6    +3.5     -3.9     +49.1    -3.4 (fail)
top-route-31 A, B3, N, T 20   -55.8 / +5.2   +51.0    -37.0    +20.3    +71.4    -37.0 (fail)
top-route-32 A2, B3, N, T 20  +0.6 / +13.4   +12.9    +88.6    +12.2    +54.3    +12.8 (pass)
top-route-33 as -32, M 15     +14.6 / +13.4  see text                            +12.0 (pass)
============ ================ ============== ======== ======== ======== ======== ============

Setup at SS and hold at FF are the final stage's, with the layout's own
extraction and sign-off's budgets. The group columns give each group's worst
input setup in ps.

- Flow T took 1,592 hold buffers off 706 inputs in top-route-30, and
  ``a_data`` went from -21.4 to +29.6 ps. The removal and the reroute of
  751 nets took under a minute, with no routing violation left.
- Each RTL change moves the whole synthesis of the top: top-route-31's
  requantize lanes missed by 55.8 ps at the final stage (``u_drain`` to
  ``u_requant``), where top-route-30's met. Top-route-32, with the same
  scripts, met again.
- In top-route-32 every item of the port timing check passes: input setup
  at SS against 590 ps is +12.8 ps (``a_data[79]``), input hold at FF
  against 320 ps is +71.4 ps, and output hold against 370 ps is +38.5 ps.

Sign-off of top-route-32 and top-route-33
-----------------------------------------

A sign-off run of top-route-32's layout with the checks of timing and logic
alone (slack, clocks, electrical, parasitics, corners, equiv, rtl and
structure) passed every check but slack::

    PASS  equiv        6 of 6 items passed, 161 s
    PASS  rtl          7 of 7 items passed, 462 s
    PASS  electrical   13 of 13 items passed, 1425 s
    FAIL  slack        35 of 36 items passed, 1437 s
            fail setup/func/SS: -0.009135 ns (at least 0), u_tile[12]/res_data[67] to u_drain.sums[67]$_DFFE_PP_/D; 5 of 25159 endpoints miss, by 0.0266 ns in all
    PASS  clocks       10 of 10 items passed, 2531 s
            port_skew/func/SS/clk: 0.024565 ns (at most 0.04445), u_activation.beat_data[527]$_DFFE_PP_/CLK at 0.4749, mean 0.4995; 0 of 903 port registers over

Hold at FF was +12.9 ps. The flow had read the failing path at +5.5 ps:
sign-off's extraction puts the tile clock pins about 19 ps later than the
layout's own (313.4 ps late-derated at ``u_tile[12]/clk``, against 279.3 ps
midway in the flow), as it did in earlier runs (specification, section
Clock tree). Top-route-33 therefore gives the routed repair a setup margin
of 15 ps (flow M). It added six cells and took the final stage's setup from
+0.6 to +14.6 ps at SS, with hold unchanged at +13.4 ps, and port timing
still passes every item (+12.0 ps input setup at SS).

A whole sign-off run of top-route-33's layout (``signoff run`` with the
top's configuration pointed at this build folder, named top_m15 after its
file, with the tile's run of the release beside it) passed every check but
two::

    PASS  slack        36 of 36 items passed, 1952 s
    PASS  clocks       10 of 10 items passed, 3203 s
            port_skew/func/SS/clk: 0.024486 ns (at most 0.04445), u_activation.beat_data[527]$_DFFE_PP_/CLK at 0.4749, mean 0.4994; 0 of 903 port registers over
    PASS  ir           2 of 2 items passed, 4150 s
            drop/VDD: 0.90243 % (at most 2), 6.32 mV at u_tile[5] (174.624, 195.48)
            drop/VSS: 1.3623 % (at most 2), 9.54 mV at clkbuf_leaf_135_clock_top (243.324, 387.18)
    PASS  drc          3 of 3 items passed, 7023 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail sma_tile: build/signoff/sma_tile/report.json says OPEN, but changed since: rtl/sma_top_activation.sv, rtl/sma_top_result_fifo.sv
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for top_m15: run once with --record, and commit it
    figures: ... synth_cells=21405 ... cell_area_um2=10226 ... power_mw=129.06 period_ns=0.889 setup_slack_ns=0.000156 hold_slack_ns=0.012903 ...
    SIGNOFF FAIL top_m15 (not signed off): 27 passed; failed: levels, record; not applicable: lock, frozen, antenna, rebuilt, faults

Design, bench, coverage, mutants, gatesim, equiv, rtl, LVS, electrical and
the rest passed too. The two misses come from how the run was made, not
from the layout: the levels check wants the tile's run on the same RTL
tree, and the record check a row under the configuration's name. Setup is
+0.2 ps at SS, from ``u_tile[12]`` to ``u_credits.credits[44]``, so the
tile-to-top paths still take most of the margin that flow M gives. The own
port timing check on this run's parasitics passes every item: input setup
at SS against 590 ps +7.3 ps (``r_ready`` to
``u_result_fifo.write_pointer[3]``), input hold at FF against 320 ps
+73.0 ps, output hold against 370 ps +35.9 ps.

The other own checks ran on this layout and that run's parasitics at the
end of the session, in its build folder:

- scan shift through all 136 chains: 137 items pass (92,568 flops);
- four-state reset: 8 of 8 items pass;
- Vt mix of the top: SLVT 15.24%, RVT 67.21% of 72,019 cells, pass (the
  release has 67,431);
- clock tree, flat, at SS: latest flop 569.1 ps (earliest 509.1 ps, mean
  546.0 ps), skew 60.0 ps, pass; its FF half had not finished when this
  record was written;
- flat timing across the hierarchy, functional mode at SS: setup +2.1 ps
  (``u_tile[12]/u_queue.credit`` to ``u_credits.credits[44]``), hold
  +26.2 ps; the FF corner and shift mode had not finished when this record
  was written.

What was not run
----------------

No ``make signoff`` on a clean checkout has run on these changes, and none
of them is in release 1.0. They stand on the branch ``port-timing``
(commits cd65ebc and 2234727, the latter a change of the tools' hook
alone), built from the committed files in a development build folder. The
equivalence of the new RTL with the RTL of release 1.0 was not proved.
