The H-tree at twice the spacing, on a clean checkout
====================================================

Main's design files after release 1.2 differ from it in one flow change (the
designed H-tree nets keep twice the spacing at the least width, commit
e547f02; record ``runs/top-signoff-11.rst``) and in assertions of the top's
RTL that leave its synthesized netlist identical (commit 6cfb2bd). This run
is one ``RECORD=1 make signoff`` on a fresh clone of commit 54432f9 with an
empty build folder, started at 14:13 on 2026-12-22 and ended at 15:33 on a
new machine whose build cache was empty. It rebuilt both levels from RTL to
GDS at four threads (runs tile-signoff-9, top-signoff-12 and top-ir-12) and
ran every own check on their layouts. ``make pictures`` and ``make
views-check`` ran in the same clone afterwards: the pictures were drawn
(not committed; the README shows release 1.2's layouts) and the views check
passed 18 items at each level, the hand-off SDC giving the committed
constraints' slack (tile func setup +22.278 ps and hold +24.281 ps, top
+19.338 ps and +34.009 ps, at SS on the layout's own extraction).

Each sign-off figure equals that of the development build's runs
tile-signoff-8 and top-signoff-11. With ``--record`` the command wrote the
same figures to ``runs/signoff.csv`` that it already held (the clone's
working tree stayed clean).

Sign-off
--------

Both levels end SIGNOFF PASS::

    SIGNOFF PASS sma_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sma_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Lines of the reports::

    sma_tile setup/func/SS 0.022576 ns (at least 0), pixel_row[1].u_row.u_compact_merge.lane_activation[1]$_DFFE_PP_/QN to pixel_row[1].u_row.u_multiply.product[14]$_DFFE_PP_/D
    sma_tile hold/func/FF 0.008982 ns, power 5.521 mW, die_width_um 105.624
    sma_top setup/func/SS 0.017655 ns (at least 0), u_tile[8]/res_data[64] to u_drain.sums[64]$_DFFE_PP_/D
    sma_top hold/func/FF 0.0119 ns, port skew 0.036065 ns, placed cells 67150
    sma_top drop/VSS 1.3494 % (at most 2), total 123.2 mW on the run test=workload, mode func, corner TT
    sma_top_vdd_north drop/VDD 1.1786 % (at most 2), drop/VSS 0.84986 % (at most 2)

Own checks
----------

All 14 steps pass. Lines of their logs::

    PASS  insertion delay SS: latest 547.7 ps at u_issue.column_weight[337]$_DFFE_PP_, at most 590 ps (earliest 478.3, mean 499.4)
    PASS  skew SS: 69.3 ps ..., at most 100 ps
    PASS  skew FF: 48.5 ps ..., at most 100 ps
    PASS  setup inputs SS at 590 ps: worst 15.2 ps, r_ready to u_result_fifo.write_pointer[3]$_SDFFE_PP0P_/D
    PASS  hold outputs FF at 370 ps: worst 39.1 ps, u_weight_port.w_ready$_SDFF_PP0_/QN to w_ready
    PASS  setup func SS: worst 17.1 ps ... total negative 0.0 ps
    PASS  hold func FF: worst 10.0 ps ... total negative 0.0 ps
    PASS  sma_tile SLVT: 4.34% of 22105 cells, at most 28%
    PASS  sma_top SLVT: 10.72% of 67150 cells, at most 28%

What this run is not
--------------------

It is not tagged as a release: the README's table, the release notes, the
specification, the integration notes and the hand-off views document still
give release 1.2's figures, and its views check and pictures were not
brought into the documents. The row trims, the branch targets and the M6
and M7 resistance factor of the flow's extraction, fitted on wires without
the spacing rule, were not measured again; the flow's setup at FF stays
11.3 ps from sign-off's (pending row flow_correlation).
