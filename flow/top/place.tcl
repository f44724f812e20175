# Bobbin-SMA top placement

source flow/top/session.tcl
open_stage pdn

# Place the top's cells in the band, the channels and the south strip
global_placement -timing_driven -density 0.6
estimate_parasitics -placement

# Buffer every port, then repair slew, load and fanout at SS
buffer_ports
repair_design
estimate_parasitics -placement

# Repair setup with ideal clocks, since the buffers of repair_design are
# sized for slew alone and the long column wires need timing-driven ones
repair_timing -setup
estimate_parasitics -placement

# Legalize
detailed_placement
check_placement -verbose
estimate_parasitics -placement

save_stage placed
report_stage placed

# Report how full the rows are, macros left out
set block [ord::get_db_block]
set cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
  incr cell_count
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * [$box dy]}]
}
set dbu [$block getDefUnits]
set line [format "rows: %d cells, %.1f um2 in %.1f um2 of rows, %.1f%% utilization" \
  $cell_count [expr {$cell_area / $dbu / $dbu}] [expr {$row_area / $dbu / $dbu}] [expr {100 * $cell_area / $row_area}]]
puts $line
set report [open $report_dir/placed.rpt a]
puts $report $line
close $report
