# Tile scan flop swap

source flow/tile/session.tcl
source flow/common/scan.tcl
open_stage floorplan

# Swap the flops and drive the clock gates' test enables from scan_en
swap_scan_flops

# Remove the tie cells that held the test enables low
remove_unused_ties

# Check that every flop and latch is now a scan flop
check_scan_flops

save_stage scan
report_stage scan
