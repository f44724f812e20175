# Outline targets of the final routed levels

# Usage: openroad -exit checks/outline.tcl with LEVEL (sma_tile or sma_top),
# DEF (the final routed design) and, for the top, TILE_LEF set in the environment
set level $::env(LEVEL)
set def_file $::env(DEF)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
source [file dirname [info script]]/verdicts.tcl

proc finish {} {
  puts "$::passed passed, $::failed failed"
  exit [expr {$::failed > 0 || $::passed == 0}]
}

# Check the inputs before reading any
set inputs [list $def_file]
if {$level eq "sma_top"} { lappend inputs $::env(TILE_LEF) }
foreach file $inputs {
  if {![file exists $file] || [file size $file] == 0} {
    judge 0 "$level input" "$file missing or empty"
    finish
  }
}

# Read the kit's views, the tile's abstract and the design
puts "reading $def_file"
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
if {$level eq "sma_top"} {
  read_lef $platform_dir/lef/fakeram7_256x32.lef
  read_lef $::env(TILE_LEF)
}
read_def $def_file
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  judge 0 "$level design" "$def_file holds [$block getName]"
  finish
}
proc um {value} { ord::dbu_to_microns $value }
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

if {$level eq "sma_tile"} {

  # Sum the cell area without fill against the core
  set core [$block getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set cell_area 0.0
  set fill_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isFiller] || [string match FILLER* [$master getName]]} {
      set fill_area [expr {$fill_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set utilization [expr {100.0 * $cell_area / $core_area}]
  judge [expr {$cell_area > 0 && $utilization <= 57.0}] "tile utilization" \
    [format "%.2f%% (%.1f um2 of cells, taps included, in a core of %.1f um2; fill %.1f um2), at most 57%%" \
       $utilization $cell_area $core_area $fill_area]

  # Outline about 1.5 wide by 1 high
  set aspect [expr {$die_width / $die_height}]
  judge [expr {$aspect >= 1.4 && $aspect <= 1.6}] "tile aspect" \
    [format "%.3f x %.3f um, %.3f, about 1.5" $die_width $die_height $aspect]

  # Width that keeps the top inside its own area bound
  judge [expr {$die_width <= 106.8}] "tile width" [format "%.3f um, at most 106.8 um" $die_width]

} else {

  # Near-square die
  set aspect [expr {max($die_width, $die_height) / min($die_width, $die_height)}]
  judge [expr {$aspect <= 1.2}] "die aspect" [format "%.3f x %.3f um, %.3f, at most 1.2" $die_width $die_height $aspect]

  # Channels between the sixteen tiles, at most 10 um
  set tiles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sma_tile"} { lappend tiles $inst }
  }
  set xs [lsort -unique -integer [lmap inst $tiles {[$inst getBBox] xMin}]]
  set ys [lsort -unique -integer [lmap inst $tiles {[$inst getBBox] yMin}]]
  if {[llength $tiles] != 16 || [llength $xs] != 4 || [llength $ys] != 4} {
    judge 0 "channels" "[llength $tiles] tiles in [llength $xs] columns and [llength $ys] rows, 16 in 4 by 4 expected"
    finish
  }
  set tile_box [[lindex $tiles 0] getBBox]
  set widths {}
  foreach list [list $xs $ys] size [list [$tile_box getDX] [$tile_box getDY]] direction {vertical horizontal} {
    for {set i 1} {$i < [llength $list]} {incr i} {
      set width [um [expr {[lindex $list $i] - [lindex $list [expr {$i - 1}]] - $size}]]
      lappend widths $width
      puts [format "  %s channel %d: %.3f um" $direction $i $width]
    }
  }
  set widest [tcl::mathfunc::max {*}$widths]
  set narrowest [tcl::mathfunc::min {*}$widths]
  judge [expr {$widest <= 10.0 && $narrowest >= 0.0}] "channels" \
    [format "%.3f to %.3f um between tiles of %.3f x %.3f um, at most 10 um" \
       $narrowest $widest [um [$tile_box getDX]] [um [$tile_box getDY]]]
}

finish
