Hand-off views from the release layouts
=======================================

Runs tile-views-1 and top-views-1 are ``make views`` and ``make
views-check`` at commit 0df6a28, in a build folder that held the layouts of
the release run (commit 8cf6972, runs tile-signoff-2 and top-signoff-3).
Every layout, abstract and Liberty stage found its stamp unchanged and did
not run. The new stages wrote the top's netlist without taps and fill (the
final stage's netlist keeps 1.17 million of them), the clock arrival of
each level by mode and corner in twelve sessions of the open timer (about
45 s each for the tile and 80 s for the top, 1.4 GB), and the SDC files of
both modes. A second ``make views`` ran nothing.

Cause and fix
-------------

The first version of the constraints stated the registers' mean early and
mean late arrival. The views check passed the tile but failed the top::

    FAIL  sma_top func setup at SS: 13.659962104965516 ps committed, 12.549739075904126 ps hand-off
    FAIL  sma_top shift hold at SS: 27.121471843486308 ps committed, 22.507718001615896 ps hand-off

The committed constraints count from one register, the one whose arrival
is nearest the mean, and the timer takes that register's own early and
late arrival. In functional mode its midway is the mean, but its spread is
74.4 ps against the registers' mean spread of 76.6 ps. In shift mode only
the 275 registers that no clock gate drives have an arrival, and the
nearest of them stands 3.0 ps after their mean. The constraints now take
the early and late arrival of the register that the arrival procedures pick, and
state the mean beside them.

The layout tool was tried first for the measurement. Its mean agreed with
the open timer's within 0.01 ps in functional mode (211.305 against
211.315 ps for the tile at SS), but it picked another reference register,
and in shift mode it gave all 5,412 registers of the tile an arrival where
the open timer gives 151. The open timer, which sign-off also runs,
therefore measures.

Worst slack at SS on the final netlist and the layout's own parasitics:

======== ===== ============ ========= =============== =================
Level    Mode  Item         Committed Mean arrivals   Reference register
======== ===== ============ ========= =============== =================
sma_tile func  setup        20.205    20.205          20.205
sma_tile func  input setup  23.885    24.193          23.885
sma_tile shift hold         31.571    30.992          31.571
sma_top  func  setup        13.660    12.550          13.660
sma_top  func  input hold   39.307    38.198          39.307
sma_top  shift hold         27.121    22.508          27.122
======== ===== ============ ========= =============== =================

All 36 items of the views check pass with the fix. The planted faults
fail as they must: the generator refuses a corner without a measured
arrival, and a tile file with a 5 ps longer input budget and the port
``win_credits`` fails five items.

Not checked
-----------

No check of the project reads the top's LEF or its Liberty views. The
scan shift check ran on the final stage's netlist of the top, not on the
hand-off netlist, which differs from it only by taps and fill. The views
check runs at SS alone. The shift constraints follow the timer, which
stops the clock at a gate held open, rather than the silicon, in which
every register sees the clock: the top's mean would be 525.0 ps instead of
508.2 ps at SS, immaterial against the 4 ns budgets of that mode.
