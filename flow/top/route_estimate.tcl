# Top congestion and timing from a global route of the placed design

source flow/top/session.tcl
open_stage placed

# Route globally, keeping the result out of the database
global_route -verbose -allow_congestion -congestion_report_file $report_dir/congestion.rpt

# Time with the parasitics of the global routes
estimate_parasitics -global_routing
set file $report_dir/route_estimate.rpt
report_worst_slack -max -digits 1 > $file
report_tns -max -digits 1 >> $file
report_worst_slack -min -digits 1 >> $file
report_checks -path_delay max -group_path_count 20 -format end >> $file
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} >> $file
report_worst_slack -max -digits 1
report_tns -max -digits 1
