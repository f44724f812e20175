# Floorplan and scan targets of a placed level

# Usage: openroad -exit checks/floorplan.tcl with LEVEL (sma_tile or sma_top),
# DEF (the placed design) and, for the top, TILE_LEF set in the environment
set level $::env(LEVEL)
set def_file $::env(DEF)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
source [file dirname [info script]]/verdicts.tcl

# Read the kit's views, the tile's abstract and the design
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
proc um {value} { ord::dbu_to_microns $value }
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# Sum the placed cell area, taps included, against the core
proc core_utilization {block} {
  set core [$block getCoreArea]
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return [expr {100.0 * $cell_area / ([um [$core dx]] * [um [$core dy]])}]
}

# Find the edge that a port's pin lies on
proc pin_edge {bterm die} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list \
    north [expr {[$die yMax] - $y}] south [expr {$y - [$die yMin]}] \
    west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}]]
  set edge north
  set best inf
  foreach {name distance} $distances {
    if {$distance < $best} {
      set best $distance
      set edge $name
    }
  }
  return [list $edge [[$box getTechLayer] getName]]
}

# List the ports that break an edge and layer rule
proc misplaced_ports {block die pattern edge layers} {
  set wrong {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![string match $pattern [$bterm getName]]} continue
    lassign [pin_edge $bterm $die] found_edge layer
    if {$found_edge ne $edge || [lsearch -exact $layers $layer] < 0} {
      lappend wrong "[$bterm getName] ($found_edge $layer)"
    }
  }
  return $wrong
}

# Count flops, scan flops and the chains from scan_in to scan_out
proc scan_summary {block} {
  set plain 0
  set scan 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match DFF* $name]} { incr plain }
    if {[string match SDF* $name]} { incr scan }
  }
  return [list $plain $scan]
}

# Find the next hop of a chain from a net: a scan input (SI) or a scan_out
# port, on the net itself or behind buffers and inverters, which repair
# puts on chain wires. Functional loads of the net are passed over.
proc chain_hop {net depth} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} { return [list si $iterm] }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { return [list port [$bterm getName]] }
  }
  if {$depth == 0} { return {} }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master getType] ne "CORE" || ![regexp {^(BUF|INV|HB)} [$master getName]]} continue
    foreach output [[$iterm getInst] getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      set hop [chain_hop [$output getNet] [expr {$depth - 1}]]
      if {[llength $hop] > 0} { return $hop }
    }
  }
  return {}
}

# Trace one chain from its scan_in port through SI and QN to a scan_out port
proc trace_chain {block port} {
  set net [[$block findBTerm $port] getNet]
  set length 0
  while {$net ne "NULL"} {
    set hop [chain_hop $net 40]
    if {[llength $hop] == 0} { return [list $length none] }
    lassign $hop kind target
    if {$kind eq "port"} { return [list $length $target] }
    incr length
    if {$length > 100000} { return [list $length loop] }
    set net [[[$target getInst] findITerm QN] getNet]
  }
  return [list $length none]
}

# Check the scan flops and, once stitched, the eight chains of a level
proc check_scan {block first_port} {
  lassign [scan_summary $block] plain scan
  judge [expr {$plain == 0 && $scan > 0}] "scan flops" "$scan scan flops, $plain plain flops"
  set stitched 0
  set lengths {}
  set ends {}
  for {set chain 0} {$chain < 8} {incr chain} {
    set port "scan_in\[[expr {$first_port + $chain}]\]"
    lassign [trace_chain $block $port] length end
    lappend lengths $length
    lappend ends $end
    if {$length > 0} { incr stitched }
  }
  if {$stitched == 0} {
    puts "NOTE  scan chains: not stitched yet at this stage"
    return
  }
  set complete [expr {[lsearch -exact $ends none] < 0 && [lsearch -exact $ends loop] < 0}]
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  judge [expr {$complete && $stitched == 8}] "scan chains" "lengths $lengths, ends $ends"
  judge [expr {$longest - $shortest <= 1 + $longest / 50}] "chain balance" "$shortest to $longest flops"
}

# Check the routing layers that the flow sets and that the design uses
proc check_layers {block top_layer script} {
  set order {M1 M2 M3 M4 M5 M6 M7 M8 M9 Pad}
  set limit [lsearch -exact $order $top_layer]
  set above {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {[lsearch -exact $order $layer] > $limit} { lappend above "[$bterm getName] $layer" }
      }
    }
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL"} continue
        if {[lsearch -exact $order [$layer getName]] > $limit} { lappend above "[$net getName] [$layer getName]" }
      }
    }
  }
  judge [expr {[llength $above] == 0}] "layers in the design" "nothing above $top_layer [lrange $above 0 4]"
  set text [read [open $script]]
  set settings [regexp -all -inline -- {set_routing_layers[^\n]*} $text]
  set wrong {}
  foreach line $settings {
    foreach range [regexp -all -inline {M\d-M\d} $line] {
      if {[lsearch -exact $order [lindex [split $range -] 1]] > $limit} { lappend wrong $range }
    }
  }
  judge [expr {[llength $settings] > 0 && [llength $wrong] == 0}] "layers in the flow" \
    "[llength $settings] set_routing_layers in $script, above $top_layer: [llength $wrong]"
}

if {$level eq "sma_tile"} {

  # Outline about 1.5 wide by 1 high
  set aspect [expr {$die_width / $die_height}]
  judge [expr {$aspect >= 1.4 && $aspect <= 1.6}] "tile aspect" [format "%.3f x %.3f um, %.3f" $die_width $die_height $aspect]

  # Utilization at most the 57% of the routed tile
  set utilization [core_utilization $block]
  judge [expr {$utilization <= 57.0}] "tile utilization" [format "%.1f%%, at most 57%%" $utilization]

  # Every signal pin on the north edge, on M3 or M5
  set wrong [misplaced_ports $block $die * north {M3 M5}]
  judge [expr {[llength $wrong] == 0}] "tile pins" "north edge on M3 or M5, [llength $wrong] elsewhere [lrange $wrong 0 4]"

  check_layers $block M5 flow/tile/session.tcl
  check_scan $block 0

} else {

  # Near-square die
  set aspect [expr {max($die_width, $die_height) / min($die_width, $die_height)}]
  judge [expr {$aspect <= 1.2}] "die aspect" [format "%.3f x %.3f um, %.3f" $die_width $die_height $aspect]

  # Sixteen tiles in a 4 by 4 array, all R0, channels at most 10 um
  set tiles {}
  set memories {}
  foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
      sma_tile { lappend tiles $inst }
      fakeram7_256x32 { lappend memories $inst }
    }
  }
  set orientations [lsort -unique [lmap inst $tiles {$inst getOrient}]]
  judge [expr {[llength $tiles] == 16 && $orientations eq "R0"}] "tiles" "[llength $tiles] tiles, orientations $orientations"
  set xs [lsort -unique -integer [lmap inst $tiles {[$inst getBBox] xMin}]]
  set ys [lsort -unique -integer [lmap inst $tiles {[$inst getBBox] yMin}]]
  set tile_box [[lindex $tiles 0] getBBox]
  set gaps {}
  foreach list [list $xs $ys] size [list [$tile_box getDX] [$tile_box getDY]] {
    for {set i 1} {$i < [llength $list]} {incr i} {
      lappend gaps [um [expr {[lindex $list $i] - [lindex $list [expr {$i - 1}]] - $size}]]
    }
  }
  set widest [tcl::mathfunc::max {*}$gaps]
  set narrowest [tcl::mathfunc::min {*}$gaps]
  judge [expr {[llength $xs] == 4 && [llength $ys] == 4 && $widest <= 10.0 && $narrowest >= 0}] "channels" \
    [format "%d columns, %d rows, channels %.3f to %.3f um" [llength $xs] [llength $ys] $narrowest $widest]

  # Two SRAMs in the band above the array, their pin edges facing each other
  set array_top [expr {[tcl::mathfunc::max {*}$ys] + [$tile_box getDY]}]
  set above [llength [lmap inst $memories {expr {[[$inst getBBox] yMin] >= $array_top ? 1 : [continue]}}]]
  set sorted [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $memories]
  set facing [expr {[llength $sorted] == 2 && [[lindex $sorted 0] getOrient] eq "MY" && [[lindex $sorted 1] getOrient] eq "R0"}]
  judge [expr {[llength $memories] == 2 && $above == 2 && $facing}] "SRAMs" \
    "[llength $memories] in the band: $above, orientations [lmap inst $sorted {$inst getOrient}]"

  # Keep-outs around every macro: a halo, a blockage, or rows cut back at
  # least 1 um from its edges, so that no cell can be placed against it
  set keepout [ord::microns_to_dbu 1.0]
  set crowded {}
  foreach inst [concat $tiles $memories] {
    set box [$inst getBBox]
    if {[$inst getHalo] ne "NULL"} continue
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box xMin] < [$box xMax] + $keepout && [$row_box xMax] > [$box xMin] - $keepout &&
          [$row_box yMin] < [$box yMax] + $keepout && [$row_box yMax] > [$box yMin] - $keepout} {
        lappend crowded [$inst getName]
        break
      }
    }
  }
  judge [expr {[llength $crowded] == 0}] "keep-outs" \
    "[llength [concat $tiles $memories]] macros, [llength $crowded] with a row closer than 1 um [lrange $crowded 0 3]"

  # Port sides
  foreach {pattern edge layers} {w_* north {M5 M7} clk north {M5 M7} rst_n north {M5 M7} a_* west {M4 M6} r_* east {M4 M6} scan_* south {M5 M7}} {
    set wrong [misplaced_ports $block $die $pattern $edge $layers]
    judge [expr {[llength $wrong] == 0}] "pins $pattern" "$edge edge on $layers, [llength $wrong] elsewhere [lrange $wrong 0 3]"
  }

  # Utilization of the top's own area
  puts [format "NOTE  utilization of the core with macros: %.1f%%" [core_utilization $block]]

  check_layers $block M7 flow/top/session.tcl
  check_scan $block 0
}

puts "$passed passed, $failed failed"
if {$failed > 0} { exit 1 }
