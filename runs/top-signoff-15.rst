Release 1.3: shift mode timed at every flop, the SRAM scaled by the kit's spread
===============================================================================

Two constraints made required checks weaker than a sign-off should be. In
shift mode both levels held ``scan_en`` at 1 at the port, and the timer
passes no clock edge through an ICG whose SE pin is held at 1, so only the
ungated flops had a clock there (151 of the tile's 5,412, 274 in the top),
in sign-off and in the hand-off shift constraints alike. And the top's
constraints derated the metadata SRAM's typical-only view by 0.90 and 1.10,
where the kit's own spread between corners, read off the tile's mean clock
arrival (SS 214.471 ps, TT 157.844 ps, FF 126.290 ps), is 1.359 and 0.800.

Changes (commits 6fc53e0 and 6a0132a):

- Both shift constraints hold SE at 1 at the scan flops' SE pins and leave
  the clock gates' free, where the netlist has scan flops (a netlist from
  synthesis has none). Every flop then has a clock in shift mode, and the
  scan enable of each clock gate, and at the top of each tile, becomes a
  timed endpoint there (907 more in the tile, 995 more in the top).
- The SRAM's late delays and setup time take 1.36, its early delays 0.80.
  Its hold time stays at the view's 50 ps: a first try with 0.80 on the
  hold time as well (run top-signoff-13) failed sign-off's sdc check, items
  derate/func and derate/shift, "fakeram7_256x32 -early -cell_check: the
  derate helps, by 20%".
- The flat timing check reads the committed constraints and fails on any
  flop without a rising clock arrival; ``make flat-timing-fault`` plants
  the former shift form. The Vt and timing report names the worst SRAM
  path at SS and FF, and holds each mode's endpoint count to both corners,
  shift mode adding one per clock gate and per tile.

Development runs
----------------

flat-shift-1
  The flat check's new step on the tile's final layout at FF, shift mode,
  on the flow's extraction. With the former constraints::

      FAIL  clock arrival shift FF: 151 of 5412 flops see a rising clock edge, such as pixel_row[0].u_row.u_accumulator.accumulator[0]$_DFFE_PP_/CLK
      PASS  hold shift FF: worst 12.8 ps from u_drain.res_data[66]$_SDFF_PP0_/QN to u_drain.res_data[98]$_SDFF_PP0_/SI

  With the new ones::

      PASS  clock arrival shift FF: 5412 of 5412 flops see a rising clock edge
      PASS  hold shift FF: worst 8.6 ps from act_data[123] to u_activation.staged_data[123]$_DFFE_PP_/D

tile-signoff-10, top-signoff-13
  A whole sign-off of each level in the development build, with the 0.80
  hold derate still in. The tile's layout does not read the shift
  constraints and is unchanged; every check passed but record
  (``timed_endpoints: 24643, recorded as 23736``, the 907 clock gates). The
  top was laid out again, because its functional constraints changed, and
  ended SIGNOFF FAIL on sdc (above), record and the tile's verdict, with
  setup +27.6 ps at SS, hold +8.5 ps at FF and port skew 23.8 ps. Its
  placement already differed from top-signoff-12's at the first timing
  driven iterations of global placement (2,660 more cells after the
  placement stage, 62,508 against 59,845 in a build of 7e10933 beside it),
  so every later figure moved.

vt-report-1
  ``make vt-timing-report`` on the development build first stopped on the
  endpoint counts (the tile's shift mode timed 12,775 endpoints against
  11,868 in func, its 907 clock gates' scan enable). The rule became shift
  = func + clock gates + tiles; it stopped once more on the top (995 more,
  not its 979 gates) until its 16 tiles, whose scan enable pins carry a
  check in their view, were counted. ``make vt-timing-report-fault`` then
  caught all six planted faults, the top session without its SRAM path
  among them.

top-signoff-14
  The top laid out again without the hold derate (the design files of
  6fc53e0), ``--only slack,electrical,sdc,clocks``: all four pass, sdc 20
  of 20, setup +30.8 ps at SS, hold +7.7 ps at FF.

The release run
---------------

One ``RECORD=1 make signoff`` on a fresh clone of commit 6a0132a with an
empty build folder, from 04:23 to 05:51 on 2026-12-23, at four threads
(runs tile-signoff-11, top-signoff-15 and top-ir-15, and the own checks).
Its layouts equal the development build's of top-signoff-14. ``make
views-check``, ``make pictures``, ``make flat-timing-fault`` and ``make
parasitics-report`` ran in the same clone afterwards (runs tile-views-6,
top-views-6 and extraction-3). With
``--record`` the command wrote the new figures to ``runs/signoff.csv``:
the tile's endpoint count, and the top's slacks, cell area, power, wire
length and endpoint count.

Both levels end SIGNOFF PASS::

    SIGNOFF PASS sma_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sma_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Lines of the reports::

    sma_tile setup/func/SS 0.022576 ns, hold/func/FF 0.008982 ns, hold/shift/FF 0.008982 ns, die_width_um 105.62, power 5.521 mW
    sma_tile drop/VDD 0.35229 %, drop/VSS 0.30829 % (at most 1)
    sma_top setup/func/SS 0.0308 ns (at least 0), u_drain.sums_group[0]$_DFFE_PP_/QN to u_requant.g_lane[0].u_lane.part_low[26]$_DFFE_PP_/D
    sma_top hold/func/FF 0.00773 ns, u_issue.column_index[8]$_DFFE_PP_/QN to u_issue.column_weight[135]$_DFFE_PP_/SI
    sma_top hold/shift/FF 0.00773 ns, setup/shift/SS 3.2739 ns (scan_en to u_tile[15]/scan_en)
    sma_top port_skew/func/SS 0.023421 ns (at most 0.04445), mean 0.4909; 0 of 903 port registers over
    sma_top drop/VSS 1.5174 %, drop/VDD 0.854 % (at most 2), total 124.1 mW on the run test=workload, corner TT
    sma_top_vdd_north drop/VDD 1.3101 %, drop/VSS 0.95843 % (at most 2)
    sma_top figures cell_area_um2=10676 wire_length_um=1.9031e+06 timed_endpoints=51655

Own checks
----------

All 14 steps pass. Lines of their logs::

    PASS  insertion delay SS: latest 552.7 ps at u_activation.column_data[260]$_DFFE_PP_, at most 590 ps (earliest 478.8, mean 501.6)
    PASS  skew SS: 73.9 ps ..., at most 100 ps
    PASS  skew FF: 39.3 ps ..., at most 100 ps
    PASS  setup inputs SS at 590 ps: worst 2.0 ps, a_data[209] to u_activation.beat_data[209]$_DFFE_PP_/D
    PASS  hold inputs FF at 320 ps: worst 80.1 ps, a_data[376] to u_activation.beat_data[376]$_DFFE_PP_/D
    PASS  hold outputs FF at 370 ps: worst 1.5 ps, u_result_fifo.r_data[1]$_SDFFE_PP0P_/QN to r_data[1]
    PASS  clock arrival func SS: 92570 of 92570 flops see a rising clock edge
    PASS  setup func SS: worst 22.6 ps ... total negative 0.0 ps
    PASS  hold func FF: worst 7.7 ps ... total negative 0.0 ps
    PASS  clock arrival shift FF: 92570 of 92570 flops see a rising clock edge
    PASS  hold shift FF: worst 7.7 ps from u_issue.column_index[8]$_DFFE_PP_/QN to u_issue.column_weight[135]$_DFFE_PP_/SI
    PASS  sma_tile SLVT: 4.34% of 22105 cells, at most 28%
    PASS  sma_top SLVT: 11.48% of 73661 cells, at most 28%
    PASS  sma_top RVT: 65.47% of 73661 cells, at least 30%

The flat check's count of 92,570 holds the 92,568 flops and the two
SRAMs, whose Liberty view does not mark them as macros. The Vt and timing
report (flow's extraction) gives the worst SRAM paths: setup +96.3 ps at SS
into ``u_meta_ram.u_meta1/wd_in[19]``, hold +23.7 ps at FF into
``u_meta_ram.u_meta0/wd_in[5]``, and hold +113.7 ps at SS; a hold time of
68 ps at SS, the SS ratio, would leave about +96 ps there.

What moved against top-signoff-12
---------------------------------

The top's layout is a new one: setup at SS +30.8 ps (+17.7), hold at FF
+7.7 ps (+11.9), port skew 23.4 ps (36.1), 73,661 cells (67,150) and
10,676 um2 of cell area (9,596), 124.1 mW (123.2), IR VSS 1.52% (1.35%).
Two margins of the own port timing check are thin: input setup against the
neighbours at SS +2.0 ps (+15.2) and output hold at 370 ps at FF +1.5 ps
(+39.1).

Checks run after the release run
--------------------------------

The views check passed 18 items at each level; the hand-off constraints
gave the committed ones' slack within 0.001 ps (tile func setup +22.278 ps
and hold +24.281 ps, top +30.487 ps and +12.699 ps, shift setup +5,134.715
ps and +3,277.247 ps, at SS on the layout's own extraction).

``make flat-timing-fault`` passed: both planted faults were caught::

    PASS  planted fault caught: FAIL  setup func SS: worst -1271.9 ps ...
    PASS  planted fault caught: FAIL  clock arrival shift FF: 151 of 5412 flops see a rising clock edge, such as pixel_row[0].u_row.u_accumulator.accumulator[0]$_DFFE_PP_/CLK

``make parasitics-report`` (run extraction-3) on the release layout, worst
slack in ps, with sign-off's own report beside::

    Corner  Check   signoff  layout  flow   report
    SS      setup   30.6     30.3    30.3   30.8
    SS      hold    12.6     12.7    12.7   12.6
    FF      setup   225.9    224.1   224.1  227.8
    FF      hold    7.8      7.5     7.5    7.7

The tile clock pins read from 8.6 ps early to 0.4 ps late at SS in the
flow against sign-off, and from 7.4 ps early to 0.9 ps late at FF. Those
of row 1 (``u_tile[4]`` to ``u_tile[7]``) read 5.2 to 8.6 ps early at SS,
and those of ``u_tile[4]`` and ``u_tile[5]`` 7.3 ps early at FF. Every
other pin is within 2.3 ps. Row 1's trunk net ``clock_row1`` (226.7 um of
M6) carries 14.7 fF of coupling at sign-off, the most of the four row
trunks (10.1 to 10.5 fF on the others), against 9.4 fF in the flow, and its
Elmore delay to the slowest pin reads 19.953 ps at sign-off against
18.088 ps in the flow; its half rows read 0.7 to 1.0 ps later in the flow.
The rest of the gap, in the delays of the buffers behind the trunk, was not
traced.
