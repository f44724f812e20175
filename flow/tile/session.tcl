# Tile layout session

source flow/tile/platform.tcl
set design sma_tile
set build_dir $::env(TILE_BUILD)

# The tile has no macros
set macro_lefs {}
proc macro_libraries {corner} {}
source flow/common/session.tcl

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
