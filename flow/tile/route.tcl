# Tile routing

set timing_corners {SS FF}
set clock_tree_built 1
source flow/tile/session.tcl
open_stage cts

# Keep the clock gates LVT, as the clock tree stage left them
set_dont_use {ICGx1_ASAP7_75t_R ICGx1_ASAP7_75t_SL}

# Route globally on M2 to M5, stopping on any overflow
global_route -congestion_report_file $report_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage global_route

# Repair what the routed wires cost, then route the changed nets again
global_route -start_incremental
repair_timing -setup -setup_margin 5
allow_hold_cells
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing
report_stage global_repair

# Route in detail on the same layers
detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer M5 \
  -output_drc $report_dir/route_drc.rpt

save_stage route
