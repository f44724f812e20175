# Tile layout session

source flow/tile/platform.tcl
set design sma_tile
set build_dir $::env(TILE_BUILD)
set report_dir $build_dir/reports
file mkdir $report_dir

# Read the technology, the cells and the slow corner
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach library $slow_libraries {
  read_liberty $library
}

# Load the functional constraints and wire values
proc load_constraints {} {
  read_sdc constraints/sma_tile.func.sdc
  source $::platform_dir/setRC.tcl

  # Time clock wires as M4 and M5, where the tree is routed. The
  # platform's clock value of 51 ohm/um is over twice theirs.
  set_wire_rc -clock -layers {M4 M5}
  set_dont_use $::dont_use_cells
}

# Route signals on M2 to M5 and the clock on M4 and M5
proc set_layers {} {
  set_routing_layers -signal M2-M5 -clock M4-M5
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
  report_design_area >> $file
  report_checks -path_delay max -group_path_count 20 -format end >> $file
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_design_area
}
