# Flat setup and hold across the hierarchy

# Usage: sta -exit checks/flat_timing.tcl with MODE, CORNER, REPORT_DIR and
# the inputs of checks/flat_session.tcl set in the environment
source [file dirname [info script]]/flat_session.tcl

source [file dirname [info script]]/verdicts.tcl

# Describe a path end at once, because a later search frees it
proc describe {path_end} {
  format "%.1f ps from %s to %s" [get_property $path_end slack] \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]
}

set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set tile_pins [get_pins -of_objects $tiles]
sta::set_report_path_format full_clock_expanded
sta::set_report_path_digits 1

# Write path ends to a report at once, which saves searching them again
proc write_paths {path_ends file} {
  sta::redirect_file_begin $file
  sta::report_path_ends $path_ends
  sta::redirect_file_end
}

# Every flop must see a rising edge of the clock under the mode's
# constraints, or its paths go untimed. Clock gates are left out, and so
# are the cells that their Liberty marks as macros; the metadata SRAM's
# view does not, so the top's count holds its two SRAMs with the flops.
# The arrivals are the sign-off arrival procedures' own.
puts "clock arrival at the flops ([elapsed] s)"
set flops {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro]} continue
  if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} continue
  lappend flops $pin
}
set clocked [dict create]
foreach {clock pins means} [::clock_arrival::measure clk] break
dict for {pin corners} $pins { dict set clocked [get_full_name $pin] 1 }
set unclocked [lmap pin $flops {
  if {[dict exists $clocked [get_full_name $pin]]} continue
  get_full_name $pin
}]
set example [expr {[llength $unclocked] > 0 ? ", such as [lindex [lsort $unclocked] 0]" : ""}]
judge [expr {[llength $flops] > 0 && [llength $unclocked] == 0}] "clock arrival $mode $corner" \
  "[expr {[llength $flops] - [llength $unclocked]}] of [llength $flops] flops see a rising clock edge$example"

foreach {check side} {setup max hold min} {

  # Worst path of the whole block
  puts "timing $check in $mode at $corner ([elapsed] s)"
  set worst [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  if {$worst eq ""} {
    judge 0 "$check $mode $corner" "no constrained path found"
    continue
  }
  set slack [get_property $worst slack]
  set worst_path [describe $worst]
  write_paths [list $worst] $report_dir/${check}_${mode}_${corner}.rpt
  set total [total_negative_slack -$side]
  judge [expr {$slack >= 0.0}] "$check $mode $corner" [format "worst %s, total negative %.1f ps" $worst_path $total]

  # Worst paths that cross a tile's boundary, into, out of or between tiles
  if {[llength $tile_pins] > 0} {
    set crossing [find_timing_paths -through $tile_pins -path_delay $side -group_path_count 5 \
                    -endpoint_path_count 1 -sort_by_slack]
    if {[llength $crossing] == 0} {
      judge 0 "$check $mode $corner across tiles" "no constrained path crosses a tile boundary"
      continue
    }
    set crossing_paths [lmap path_end $crossing {describe $path_end}]
    write_paths $crossing $report_dir/${check}_${mode}_${corner}_tiles.rpt
    foreach path $crossing_paths {
      puts "NOTE  $check $mode $corner across tiles: $path"
    }
  }
}

puts "flat timing of $level, $mode at $corner, done ([elapsed] s)"
puts "$passed passed, $failed failed"
if {$failed > 0} { exit 1 }
