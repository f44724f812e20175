# Top routing

set timing_corners {SS FF}
set clock_tree_built 1
source flow/top/session.tcl
open_stage cts

# Route globally on M2 to M7, stopping on any overflow
global_route -congestion_report_file $report_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage global_route
report_clock_arrival global_route

# Repair what the routed wires cost, then route the changed nets again.
# The branches of the tree keep the delays of the tree stage: the global
# routes' estimate reads the H-tree 50 to 70 ps later than the extracted
# layout, and the top's branches about 15 ps later (run top-route-16).
global_route -start_incremental
repair_timing -setup -setup_margin 5 -skip_vt_swap
allow_hold_cells
repair_hold_apart_from_inputs 15
detailed_placement
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing
report_stage global_repair
report_clock_arrival global_repair

# Route in detail, nothing above M7, where the SoC's grid begins
set route_layers {-bottom_routing_layer M2 -top_routing_layer M7}
detailed_route {*}$route_layers -output_drc $report_dir/route_drc.rpt

# Repair on the extracted routes what detailed routing cost, and route the
# changes again, by the hook that the tools give (tools/README.rst). Slew
# keeps a tenth of its limit in hand, because sign-off reads long and
# detoured wires slower than the layout's timer does.
source $::env(ROUTED_REPAIR_HOOK)

save_stage route
