# Tile layout session

source flow/tile/platform.tcl
set design sma_tile
set build_dir $::env(TILE_BUILD)
set report_dir $build_dir/reports
file mkdir $report_dir

# Read the technology and the cells
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}

# Read the corners that the stage names, SS alone by default
if {![info exists timing_corners]} {
  set timing_corners SS
}
define_corners {*}$timing_corners
foreach corner $timing_corners {
  foreach library [corner_libraries $corner] {
    read_liberty -corner $corner $library
  }
}

# Load the functional constraints and wire values. Port delays count
# from the clock's mean arrival once a stage sets clock_tree_built.
proc load_constraints {} {
  read_sdc constraints/sma_tile.func.sdc
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  source $::platform_dir/setRC.tcl

  # Free scan_en, which each mode's constraints hold, so that repair
  # times the shift paths along the chains for hold as well
  unset_case_analysis [get_ports scan_en]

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

# Write the timing and area figures of a stage, with hold once the
# tree is built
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

# Write the mean, spread and latest clock arrival at the flops for each
# corner, midway between early and late as the port budgets take it
proc report_clock_arrival {stage} {
  set file [open $::report_dir/$stage.clock.rpt w]
  dict for {corner pins} [::clock_arrival::sinks clk] {
    set times [dict values $pins]
    set least [tcl::mathfunc::min {*}$times]
    set most [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set line [format "Clock at %s: %d flops, mean %.1f ps, %.1f to %.1f ps, skew %.1f ps" \
      $corner [llength $times] $mean $least $most [expr {$most - $least}]]
    puts $line
    puts $file $line
  }
  close $file
  report_clock_latency -digits 1 >> $::report_dir/$stage.clock.rpt
}

# Let hold repair use the delay cells, which the bar on fractional
# sizes would otherwise keep out; with them it needs far fewer cells
proc allow_hold_cells {} {
  unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
}
