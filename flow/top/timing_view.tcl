# Top timing view for the chip, one corner a session

# Load one corner alone: with several, every view takes the slow
# corner's clock-to-output, which would hide hold at the chip level
set corner $::env(VIEW_CORNER)
set timing_corners $corner
set clock_tree_built 1
source flow/top/session.tcl
read_db $build_dir/final.odb

# Read the view's constraints, which have no driving cell, since the
# model would count its delay into every arc. scan_en is left free, so
# that the view also carries the scan arcs for the shift mode.
read_sdc $build_dir/views/view.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
unset_case_analysis [get_ports scan_en]
read_spef $build_dir/final.spef

write_timing_model -library_name ${design}_$corner $build_dir/views/${design}_$corner.lib
