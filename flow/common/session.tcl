# Layout session of either level

# The level's own session has set design, build_dir, macro_lefs and
# macro_libraries before it sources this file
set report_dir $build_dir/reports
file mkdir $report_dir

# Read the technology, the cells and the macros
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}

# Read the corners that the stage names, SS alone by default
if {![info exists timing_corners]} {
  set timing_corners SS
}
define_corners {*}$timing_corners
foreach corner $timing_corners {
  foreach library [concat [corner_libraries $corner] [macro_libraries $corner]] {
    read_liberty -corner $corner $library
  }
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

# Write the timing and area figures of a stage, with hold once the tree
# is built
proc report_stage {stage} {
  set file $::report_dir/$stage.rpt
  puts "Reporting $stage into $file"
  set sides max
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    lappend sides min
  }
  set lines {}
  foreach side $sides {
    foreach corner $::timing_corners {
      set worst [worst_slack -$side -corner $corner]
      set total [total_negative_slack -$side -corner $corner]
      lappend lines [format "Slack %s at %s: worst %.1f ps, total %.1f ps" $side $corner $worst $total]
    }
  }
  lappend lines [threshold_mix]
  set channel [open $file w]
  puts $channel [join $lines \n]
  close $channel
  puts [join $lines \n]
  report_design_area >> $file
  foreach side $sides {
    report_checks -path_delay $side -group_path_count 20 -format end >> $file
    report_checks -path_delay $side -group_path_count 5 -fields {slew cap fanout} >> $file
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  report_design_area
}

# Count standard cells by threshold flavour, without taps and fill
proc threshold_mix {} {
  set counts {R 0 L 0 SL 0}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
      dict incr counts $flavour
    }
  }
  set total [tcl::mathop::+ {*}[dict values $counts]]
  format "Cells %d: RVT %.1f%%, LVT %.1f%%, SLVT %.1f%%" $total \
    [expr {100.0 * [dict get $counts R] / $total}] \
    [expr {100.0 * [dict get $counts L] / $total}] \
    [expr {100.0 * [dict get $counts SL] / $total}]
}

# Report how full the rows are, macros left out
proc report_rows {stage} {
  set block [ord::get_db_block]
  set cell_area 0.0
  set cell_count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match FILLER* [$master getName]]} continue
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
    incr cell_count
  }
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [$box dx] * [$box dy]}]
  }
  set dbu [$block getDefUnits]
  set line [format "rows: %d cells, %.1f um2 in %.1f um2 of rows, %.1f%% utilization" $cell_count \
    [expr {$cell_area / $dbu / $dbu}] [expr {$row_area / $dbu / $dbu}] [expr {100 * $cell_area / $row_area}]]
  puts $line
  set report [open $::report_dir/$stage.rpt a]
  puts $report $line
  close $report
}

# Let hold repair use the delay cells, which the bar on fractional
# sizes would otherwise keep out; with them it needs far fewer cells
proc allow_hold_cells {} {
  unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
}
