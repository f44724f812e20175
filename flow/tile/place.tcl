# Tile placement

source flow/tile/session.tcl
source flow/common/scan.tcl
open_stage pdn

# Place timing-driven around the fixed pins
global_placement -timing_driven -density 0.62

# Stitch the eight scan chains by where their flops were placed, both ends
# of each near its pins on the north edge
stitch_scan_chains 8 north {}
estimate_parasitics -placement

# Buffer every port, then repair slew, load and fanout at SS. This also
# builds the buffer tree of scan_en to every flop and clock gate.
buffer_ports
repair_design
estimate_parasitics -placement

# Legalize
detailed_placement
check_placement -verbose
estimate_parasitics -placement

save_stage placed
write_verilog $build_dir/scan.v
report_stage placed
