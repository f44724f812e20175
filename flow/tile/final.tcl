# Tile fill and final database

set timing_corners {SS FF}
set clock_tree_built 1
source flow/tile/session.tcl
source flow/common/extraction.tcl
open_stage route

# Fill every gap in the rows with plain fill of each threshold flavour,
# which the filler takes to match its neighbours' implant. Decap cells
# are left out because their metal could meet the routed wires.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

# Save before extraction, which drops the router's patches
save_stage final
write_verilog -remove_cells {TAPCELL_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*} $build_dir/final.v

# Extract the routed wires and time them at both corners
extract_routed_parasitics
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
report_stage final
report_clock_arrival final
