# Bobbin-SMA top placement

source flow/top/session.tcl
source flow/common/scan.tcl
open_stage pdn

# Place the top's cells in the band, the channels and the south strip
global_placement -timing_driven -density 0.6

# Stitch the top's own eight scan chains by where their flops were placed,
# both ends of each near its ports on the south edge
stitch_scan_chains 8 south {{Ports 8k+8 to 8k+15 carry chains 0 to 7 of tile k (instance u_tile[k]) unchanged.}}
estimate_parasitics -placement

# Buffer every port, then repair slew, load and fanout at SS. This also
# builds the buffer tree of scan_en to every flop, clock gate and tile.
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
write_verilog $build_dir/scan.v
report_stage placed
report_rows placed
