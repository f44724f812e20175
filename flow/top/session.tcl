# Top layout session

source flow/tile/platform.tcl
set design sma_top
set build_dir $::env(TOP_BUILD)
set tile_views $::env(TILE_VIEWS)
set report_dir $build_dir/reports
file mkdir $report_dir

# Read the technology, the cells, the macros and the slow corner
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $platform_dir/lef/fakeram7_256x32.lef
read_lef $tile_views/sma_tile.lef
foreach library $slow_libraries {
  read_liberty $library
}
read_liberty $library_dir/fakeram7_256x32.lib
read_liberty $tile_views/sma_tile_SS.lib

# Load the functional constraints and wire values
proc load_constraints {} {
  read_sdc constraints/sma_top.func.sdc
  source $::platform_dir/setRC.tcl
  set_dont_use $::dont_use_cells

  # Free scan_en, which the mode constraints hold, so that repair gives
  # it a buffer tree and hold repair sees the shift paths. Its setup
  # counts only in shift mode, at 10 ns, so the flow leaves it out here.
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
}

# Route signals on M2 to M7 and the clock on M4 to M7
proc set_layers {} {
  set_routing_layers -signal M2-M7 -clock M4-M7
}

# Open the database of an earlier stage
proc open_stage {stage} {
  puts "Opening $::build_dir/$stage.odb"
  read_db $::build_dir/$stage.odb
  load_constraints
  set_layers
}

# Save a stage as database and DEF
proc save_stage {stage} {
  puts "Saving $::build_dir/$stage.odb"
  write_db $::build_dir/$stage.odb
  write_def $::build_dir/$stage.def
}

# Write the timing and area figures of a stage
proc report_stage {stage} {
  set file $::report_dir/$stage.rpt
  puts "Reporting $stage into $file"
  report_worst_slack -max -digits 1 > $file
  report_tns -max -digits 1 >> $file
  report_worst_slack -min -digits 1 >> $file
  report_design_area >> $file
  report_checks -path_delay max -group_path_count 20 -format end >> $file
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} >> $file
  report_checks -path_delay min -group_path_count 5 -format end >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_design_area
}
