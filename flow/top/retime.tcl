# Top final timing on the present extraction

set timing_corners {SS FF}
set clock_tree_built 1
source flow/top/session.tcl
source flow/common/extraction.tcl
open_stage final

# Extract the final layout again, with the flow's present rules, and time
# it as the final stage does, without changing or saving it
extract_routed_parasitics
write_spef $build_dir/retime.spef
read_spef $build_dir/retime.spef
report_stage retime
report_clock_arrival retime
