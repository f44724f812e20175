# Tile placement

source flow/tile/session.tcl
open_stage pdn

# Place timing-driven around the fixed pins
global_placement -timing_driven -density 0.62
estimate_parasitics -placement

# Buffer every port, then repair slew, load and fanout at SS. scan_en is
# held by case analysis, so its net is buffered only on request.
buffer_ports
repair_design -case_ports
estimate_parasitics -placement

# Legalize
detailed_placement
check_placement -verbose
estimate_parasitics -placement

save_stage placed
report_stage placed
