# Clock arrival at the registers

# Load one corner alone: with several loaded, the arrival procedures' mean would
# take the registers of every corner together
source flow/timer_session.tcl
set mode $::env(MODE)

# Read the mode's constraints whole, driving cells included, because the
# clock pin's driver sets the slew at the root of the tree
puts "reading constraints/$level.$mode.sdc"
set ::clock_tree_built 1
read_sdc constraints/$level.$mode.sdc
set_propagated_clock [all_clocks]

# Take the register nearest the mean arrival, as the committed
# constraints do through the arrival procedures, and read its early and late arrival
set mean [mean_clock_arrival clk]
set count [dict size [lindex [::clock_arrival::measure clk] 1]]
set words [at_mean_arrival clk]
if {$count == 0 || [llength $words] != 4} {
  error "no register sees the clock in $mode at $corner"
}
set reference [lindex $words 3]
with_output_to_variable text [list report_arrival -digits 6 $reference]
set head "(clk ^) r "
set at [string first $head $text]
if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
  error "no rising clock arrival at [get_full_name $reference] in $mode at $corner"
}

# Write the figures in ps, one line for the corner
set line [list $corner mean [format %.3f $mean] early [format %.3f $early] late [format %.3f $late] \
  registers $count reference [get_full_name $reference]]
puts "clock arrival in $mode: $line"
set file [open $::env(OUTPUT) w]
puts $file $line
close $file
