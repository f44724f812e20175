# Tile clock tree

set timing_corners {SS FF}
source flow/tile/session.tcl
open_stage placed
estimate_parasitics -placement

# Build the tree from LVT buffers with a strong root. A clock slew limit
# of 55 ps at SS lets a clock gate drive its own few flops, where the
# libraries' sharper aim of 33 ps put a buffer behind nearly every gate.
# The layout tool's own options bound the skew (see tools/).
set_max_transition 55 -clock_path [all_clocks]
clock_tree_synthesis \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -root_buf BUFx16f_ASAP7_75t_L \
  {*}$::env(CLOCK_TREE_OPTIONS)
report_cts -out_file $report_dir/cts.rpt

# Make every clock gate LVT, the flavour of the tree's buffers, so that
# the whole tree moves alike between SS and FF. The tree builder moves
# most gates to SLVT, and the other flavours stay barred, so that no
# repair moves a gate back. The swap follows the build: with LVT gates
# before it, the builder put a buffer behind 850 of the 907 gates, which
# took the tile to 57.9% utilization.
set_dont_use {ICGx1_ASAP7_75t_R ICGx1_ASAP7_75t_SL}
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(ICG\w+)_ASAP7_75t_(R|SL)$} [[$inst getMaster] getName] -> base]} {
    $inst swapMaster [[ord::get_db] findMaster ${base}_ASAP7_75t_L]
    incr swapped
  }
}
puts "Clock gates made LVT: $swapped"

# Read the constraints again, so that port delays follow the tree
set clock_tree_built 1
load_constraints
estimate_parasitics -placement
report_clock_arrival cts

# Repair setup at SS and hold at FF, keeping a little of each in hand.
# Hold keeps 10 ps, since the extracted routes took 2 ps of a 5 ps margin
# (run tile-final-3) and a tile's hold reads a few ps worse inside the top.
repair_timing -setup -setup_margin 10
allow_hold_cells
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
estimate_parasitics -placement

save_stage cts
report_stage cts
