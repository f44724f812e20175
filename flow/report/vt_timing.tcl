# Vt mix and timing of one routed database

fconfigure stdout -buffering line
source flow/tile/platform.tcl
set level $::env(LEVEL)
set corner $::env(CORNER)
set mode $::env(MODE)
set output $::env(OUTPUT)
set database $::env(DATABASE)
set parasitics $::env(PARASITICS)
set constraints constraints/$level.$mode.sdc
if {[info exists ::env(CONSTRAINTS)]} {
  set constraints $::env(CONSTRAINTS)
}

proc stop {message} {
  puts "ERROR  $::level $::mode $::corner: $message"
  file delete -force $::output.part
  exit 1
}

# Check every input before reading any
set inputs [list $database $parasitics $constraints]
if {$level eq "sma_top"} {
  set tile_views $::env(TILE_VIEWS)
  lappend inputs $tile_views/sma_tile.lef $tile_views/sma_tile_$corner.lib $library_dir/fakeram7_256x32.lib
} elseif {$level ne "sma_tile"} {
  stop "unknown level $level"
}
if {$corner ni {SS FF}} {
  stop "unknown corner $corner"
}
foreach file [concat $inputs [corner_libraries $corner]] {
  if {![file isfile $file] || [file size $file] == 0} {
    stop "missing or empty input $file"
  }
}

# Read the cells and macros, then one corner's timing views
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
if {$level eq "sma_top"} {
  read_lef $platform_dir/lef/fakeram7_256x32.lef
  read_lef $tile_views/sma_tile.lef
}
define_corners $corner
foreach library [corner_libraries $corner] {
  read_liberty -corner $corner $library
}
if {$level eq "sma_top"} {
  read_liberty -corner $corner $library_dir/fakeram7_256x32.lib
  read_liberty -corner $corner $tile_views/sma_tile_$corner.lib
}

# Read the routed database and its extracted parasitics
puts "reading $database"
read_db $database
if {[[ord::get_db_block] getName] ne $level} {
  stop "$database holds [[ord::get_db_block] getName], not $level"
}
puts "reading $parasitics"
set spef [open $parasitics]
set head [read $spef 4096]
close $spef
if {![regexp -line {^\*DESIGN\s+"?([^"\s]+)"?} $head -> spef_design] || $spef_design ne $level} {
  stop "$parasitics is not the parasitics of $level"
}
read_spef -corner $corner $parasitics

# Read the mode's constraints after the parasitics, with the tree built,
# so that the port budgets count from the extracted mean clock arrival
puts "reading $constraints"
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]

# Name the files that the session read
set channel [open $output.part w]
puts $channel [join [list database $database [file size $database] [file mtime $database]] \t]
puts $channel [join [list parasitics $parasitics [file size $parasitics] [file mtime $parasitics]] \t]

# Count cells by threshold flavour, and taps, fill, decap and macros apart
set counts {SLVT 0 LVT 0 RVT 0 taps 0 fill 0 decap 0 macros 0}
set flavours {SL SLVT L LVT R RVT}
set unknown {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr counts macros
  } elseif {[string match TAPCELL* $name]} {
    dict incr counts taps
  } elseif {[string match FILLER* $name]} {
    dict incr counts fill
  } elseif {[string match DECAP* $name]} {
    dict incr counts decap
  } elseif {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour]} {
    dict incr counts [dict get $flavours $flavour]
  } else {
    dict lappend unknown $name [$inst getName]
  }
}
if {[dict size $unknown] > 0} {
  stop "cells of unknown flavour: [join [dict keys $unknown] {, }]"
}
dict for {kind count} $counts {
  puts $channel [join [list cells $kind $count] \t]
}
puts "cells: $counts"

# Count the clock cells by kind, flavour and level of the tree, walking
# from the clock pin to the flops and macros. Level 1 drives from the pin,
# and a cell behind a clock gate counts as gated.
set block [ord::get_db_block]
set clock_port [$block findBTerm clk]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
  stop "no net on the clock pin clk"
}
set clock_kinds {BUF buffer HB buffer INV inverter ICG gate}
set clock_cells {}
set reached {flops 0 macros 0}
set unknown {}
set nets [list [list [$clock_port getNet] 0 tree]]
while {[llength $nets] > 0} {
  lassign [lindex $nets 0] net depth place
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set name [$master getName]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
      dict incr reached macros
    } elseif {[regexp {^(SDF|DFF)} $name] && $pin eq "CLK"} {
      dict incr reached flops
    } elseif {[regexp {^(BUF|HB|INV|ICG)\w*_ASAP7_75t_(SL|L|R)$} $name -> prefix flavour] &&
              ($prefix ne "ICG" || $pin eq "CLK")} {
      set kind [dict get $clock_kinds $prefix]
      dict incr clock_cells [list $kind [dict get $flavours $flavour] [expr {$depth + 1}] $place]
      set driven [$inst findITerm [expr {$kind eq "gate" ? "GCLK" : "Y"}]]
      if {[$driven getNet] ne "NULL"} {
        lappend nets [list [$driven getNet] [expr {$depth + 1}] [expr {$kind eq "gate" ? "gated" : $place}]]
      }
    } else {
      lappend unknown $name/$pin
    }
  }
}
if {[llength $unknown] > 0} {
  stop "clock reaches cells that are no buffer, inverter, clock gate, flop or macro: [join [lsort -unique $unknown] {, }]"
}

# Every flop must hang on the tree, or the walk has missed a branch
set flops 0
foreach inst [$block getInsts] {
  if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} { incr flops }
}
if {[dict get $reached flops] != $flops} {
  stop "the clock reaches [dict get $reached flops] of $flops flops"
}
foreach key [lsort [dict keys $clock_cells]] {
  puts $channel [join [list clock {*}$key [dict get $clock_cells $key]] \t]
}
puts $channel [join [list sinks $flops [dict get $reached macros]] \t]
puts "clock cells: [tcl::mathop::+ 0 {*}[dict values $clock_cells]] over $flops flops and [dict get $reached macros] macros"

# Count the timed endpoints, for the comparison of the modes
set endpoints [llength [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1]]
puts $channel [join [list endpoints $endpoints] \t]
puts "$endpoints timed endpoints"

# Write the worst path of each side, and how many endpoints miss
foreach {check side} {setup max hold min} {
  set worst [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  if {$worst eq ""} {
    stop "no $check path"
  }
  set slack [get_property $worst slack]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    stop "no finite $check slack ($slack)"
  }
  set start [get_full_name [get_property $worst startpoint]]
  set end [get_full_name [get_property $worst endpoint]]
  set missed 0
  foreach path_end [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1] {
    if {[get_property $path_end slack] < 0} { incr missed }
  }
  puts $channel [join [list $check [format %.1f $slack] $missed $start $end] \t]
  puts [format "%s: worst %.1f ps from %s to %s, %d endpoints below 0" $check $slack $start $end $missed]
}
# Write the worst path into or out of the metadata SRAMs, whose timing
# rests on their typical view, scaled as the constraints say
if {$level eq "sma_top"} {
  set srams [get_cells -filter "ref_name == fakeram7_256x32" *]
  if {[llength $srams] == 0} {
    stop "no metadata SRAM in the top"
  }
  set sram_inputs [get_pins -of_objects $srams -filter "direction == input"]
  foreach {check side} {setup max hold min} {
    set ends [concat \
      [find_timing_paths -from $srams -path_delay $side -group_path_count 1 -sort_by_slack] \
      [find_timing_paths -to $sram_inputs -path_delay $side -group_path_count 1 -sort_by_slack]]
    if {[llength $ends] == 0} {
      stop "no $check path into or out of an SRAM"
    }
    set worst [lindex $ends 0]
    foreach path_end $ends {
      if {[get_property $path_end slack] < [get_property $worst slack]} { set worst $path_end }
    }
    set slack [get_property $worst slack]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      stop "no finite $check slack at the SRAMs ($slack)"
    }
    set start [get_full_name [get_property $worst startpoint]]
    set end [get_full_name [get_property $worst endpoint]]
    puts $channel [join [list sram_$check [format %.1f $slack] $start $end] \t]
    puts [format "SRAM %s: worst %.1f ps from %s to %s" $check $slack $start $end]
  }
}
puts $channel end
close $channel
file rename -force $output.part $output
puts "wrote $output"
