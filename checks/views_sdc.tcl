# Timing of one level under one constraint file

set sdc $::env(SDC)
source flow/timer_session.tcl

# Read the constraints with the tree built and the corner named
puts "reading $sdc"
set ::clock_tree_built 1
set ::sma_corner $corner
puts "constraints begin"
read_sdc $sdc
puts "constraints end"
set_propagated_clock [all_clocks]
puts "FIGURE arrival_procedures [llength [info commands at_mean_arrival]]"

# List the ports that have no delay
check_setup -verbose -no_input_delay -no_output_delay > $::env(WORK)/missing.txt
set channel [open $::env(WORK)/missing.txt]
foreach line [split [read $channel] \n] {
  if {[string trim $line] ne ""} { puts "MISSING [string trim $line]" }
}
close $channel

# Worst slack overall and at the ports
puts "FIGURE setup [worst_slack -max]"
puts "FIGURE hold [worst_slack -min]"
foreach side {max min} {
  foreach {label ends} [list inputs [list -from [all_inputs]] outputs [list -to [all_outputs]]] {
    set paths [find_timing_paths -path_delay $side {*}$ends]
    if {[llength $paths] == 0} {
      puts "FIGURE ${side}_$label none"
    } else {
      puts "FIGURE ${side}_$label [get_property [lindex $paths 0] slack]"
    }
  }
}
puts "session done"
