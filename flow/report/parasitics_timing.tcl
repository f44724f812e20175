# Timing of a routed level on one set of parasitics

fconfigure stdout -buffering line
source flow/tile/platform.tcl
set level $::env(LEVEL)
set corner $::env(CORNER)
set database $::env(DATABASE)
set parasitics $::env(PARASITICS)
set output $::env(OUTPUT)
set path_count 200
set endpoint_count 2000

proc stop {message} {
  puts "ERROR  $::level $::corner [file tail $::parasitics]: $message"
  file delete -force $::output.part
  exit 1
}

# Check every input before reading any
if {$corner ni {SS FF}} {
  stop "unknown corner $corner"
}
set inputs [list $database constraints/$level.func.sdc]
if {$level eq "sma_top"} {
  set tile_views $::env(TILE_VIEWS)
  lappend inputs $tile_views/sma_tile.lef $tile_views/sma_tile_$corner.lib $library_dir/fakeram7_256x32.lib
} elseif {$level ne "sma_tile"} {
  stop "unknown level $level"
}
if {$parasitics ne "extract"} {
  lappend inputs $parasitics
}
foreach file [concat $inputs [corner_libraries $corner]] {
  if {![file isfile $file] || [file size $file] == 0} {
    stop "missing or empty input $file"
  }
}

# Read one corner as sign-off does: the cells, and at the top the SRAM
# and the tile
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
set libraries [corner_libraries $corner]
if {$level eq "sma_top"} {
  read_lef $platform_dir/lef/fakeram7_256x32.lef
  read_lef $tile_views/sma_tile.lef
  lappend libraries $library_dir/fakeram7_256x32.lib $tile_views/sma_tile_$corner.lib
}
define_corners $corner
foreach library $libraries {
  read_liberty -corner $corner $library
}
puts "reading $database"
if {[file extension $database] eq ".def"} {
  read_def $database
} else {
  read_db $database
}
if {[[ord::get_db_block] getName] ne $level} {
  stop "$database holds [[ord::get_db_block] getName], not $level"
}

# Extract with the flow's own settings, or read a given file. The SPEF
# goes in before the constraints, whose port budgets count from the
# extracted mean clock arrival, and again after them.
if {$parasitics eq "extract"} {
  source flow/common/extraction.tcl
  set parasitics $output.spef
  extract_routed_parasitics
  write_spef $parasitics
}
set spef [open $parasitics]
set head [read $spef 4096]
close $spef
if {![regexp -line {^\*DESIGN\s+"?([^"\s]+)"?} $head -> spef_design] || $spef_design ne $level} {
  stop "$parasitics is not the parasitics of $level"
}
puts "reading $parasitics"
read_spef -corner $corner $parasitics
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]
read_spef -corner $corner $parasitics

set channel [open $output.part w]
puts $channel [join [list parasitics $parasitics $corner] \t]

# Write the clock arrival, early and late, and the slew at every pin of
# the tree from the clock port to its sinks: the tile clock pins at the
# top, the flops in the tile
proc arrival {pin} {
  with_output_to_variable text [list report_arrival -scene $::corner -digits 6 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    stop "no clock arrival at [get_full_name $pin]"
  }
  list $early $late
}
set block [ord::get_db_block]
set sinks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {$level eq "sma_top" && [$master getName] eq "sma_tile"} {
    lappend sinks [$inst findITerm clk]
  } elseif {$level eq "sma_tile" && [$master findMTerm CLK] ne "NULL" && ![string match ICG* [$master getName]]} {
    lappend sinks [$inst findITerm CLK]
  }
}
if {[llength $sinks] == 0} {
  stop "no clock sinks"
}
set tree {}
set sink_names {}
foreach iterm $sinks {
  dict set sink_names [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] 1
  set inst [$iterm getInst]
  for {set step 0} {$step < 40} {incr step} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      stop "clock pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    dict set tree [$net getName] 1
    if {$driver eq "NULL"} break
    set iterm [[$driver getInst] findITerm A]
    if {$iterm eq "NULL"} {
      set iterm [[$driver getInst] findITerm CLK]
    }
    if {$iterm eq "NULL"} {
      stop "clock driver [[$driver getInst] getName] has no input A or CLK"
    }
  }
}
set pins 0
foreach name [dict keys $tree] {
  foreach pin [get_pins -quiet -of_objects [get_nets [string map {[ \\[ ] \\]} $name]]] {
    lassign [arrival $pin] early late
    set kind load
    if {[get_property $pin direction] eq "output"} {
      set kind driver
    } elseif {[dict exists $sink_names [string map {\\ {}} [get_full_name $pin]]]} {
      set kind sink
    }
    puts $channel [join [list clock $name $kind [get_full_name $pin] $early $late \
      [format %.3f [get_property $pin slew_max]]] \t]
    incr pins
  }
}
puts "clock tree: [dict size $tree] nets, $pins pins"

proc name_of {object} {
  if {$object eq "" || $object eq "NULL"} {
    return -
  }
  get_full_name $object
}

# Write the worst path of each check, then the worst paths at this
# corner's own check with the nets that they pass through
foreach {check side} {setup max hold min} {
  set worst [lindex [find_timing_paths -path_delay $side -group_path_count 1] 0]
  if {$worst eq ""} {
    stop "no $check path"
  }
  set ends [list [name_of [get_property $worst startpoint]] [name_of [get_property $worst endpoint]]]
  puts $channel [join [concat worst $check [format %.3f [get_property $worst slack]] $ends] \t]
  puts [format "worst %s: %.2f ps, %s to %s" $check [get_property $worst slack] {*}$ends]
}

# Write the worst path into a register alone too, since the port budgets
# that count from a reference register are read apart by each timer
set registers [all_registers -data_pins]
foreach {check side} {setup max hold min} {
  set worst [lindex [find_timing_paths -to $registers -path_delay $side -group_path_count 1] 0]
  if {$worst eq ""} {
    stop "no $check path into a register"
  }
  set ends [list [name_of [get_property $worst startpoint]] [name_of [get_property $worst endpoint]]]
  puts $channel [join [list worst "$check into registers" [format %.3f [get_property $worst slack]] {*}$ends] \t]
  puts [format "worst %s into a register: %.2f ps, %s to %s" $check [get_property $worst slack] {*}$ends]
}

set check [expr {$corner eq "SS" ? "setup" : "hold"}]
set side [expr {$corner eq "SS" ? "max" : "min"}]
set rank 0
foreach path [find_timing_paths -path_delay $side -group_path_count $path_count -endpoint_path_count 1] {
  set nets {}
  set stages {}
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {$pin eq "" || $pin eq "NULL"} continue
    set arrival [get_property $point arrival]
    if {$previous ne ""} {
      lappend stages [get_full_name $pin] [format %.3f [expr {$arrival - $previous}]]
    }
    set previous $arrival
    if {[get_property $pin direction] eq "output" || [get_property $pin is_port]} {
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne ""} { lappend nets [get_full_name $net] }
    }
  }
  puts $channel [join [list path $check [incr rank] [format %.3f [get_property $path slack]] \
    [name_of [get_property $path startpoint]] [name_of [get_property $path endpoint]] \
    [join [lsort -unique $nets] ,] [join $stages ,]] \t]
}
puts "$rank $check paths written"

# Write the slack of the worst endpoints, so that sessions on other
# parasitics can be compared end by end
set count 0
foreach path [find_timing_paths -path_delay $side -group_path_count $endpoint_count -endpoint_path_count 1] {
  puts $channel [join [list end $check [name_of [get_property $path endpoint]] [format %.3f [get_property $path slack]]] \t]
  incr count
}
puts "$count endpoints written"
puts $channel end
close $channel
file rename -force $output.part $output
puts "wrote $output"
