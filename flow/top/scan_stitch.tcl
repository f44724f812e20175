# Top scan chain stitch

set block [ord::get_db_block]
set chains 8
set band_height [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

# Collect the top's scan flops at their placed centers
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lappend flops [list $inst $x $y]
}
set total [llength $flops]
puts "Stitching $total scan flops into $chains chains"

# Order flops in bands four rows high, turning at the end of each band
proc serpentine {flops direction} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set band [expr {$y / $::band_height}]
    if {$direction eq "down"} {
      set band [expr {-$band}]
    }
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $inst $band $along]
  }
  set keyed [lsort -integer -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  return [lmap flop $keyed {lindex $flop 0}]
}

# Cut the flops, west to east, into columns of equal count, one a chain.
# The ports are on the south edge, so each chain runs up the west half of
# its column and back down the east half, and both its ends lie at the
# bottom of the band.
set flops [lsort -integer -index 1 $flops]
set start 0
set orders {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set length [expr {$total / $chains + ($chain < $total % $chains)}]
  set column [lrange $flops $start [expr {$start + $length - 1}]]
  incr start $length
  set half [expr {$length / 2}]
  set up [serpentine [lrange $column 0 [expr {$half - 1}]] up]
  set down [serpentine [lrange $column $half end] down]
  lappend orders [concat $up $down]
}

# Connect scan_in to the first SI and each QN to the next SI
set chain 0
foreach order $orders {
  set previous [$block findNet "scan_in\[$chain\]"]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    [$block findBTerm "scan_in\[$chain\]"] connect $previous
  }
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # Feed the last QN to the buffer that drives scan_out, which synthesis
  # tied low
  set port_net [$block findNet "scan_out\[$chain\]"]
  set driver NULL
  foreach pin [$port_net getITerms] {
    if {[$pin isOutputSignal]} {
      set driver [$pin getInst]
    }
  }
  if {$driver eq "NULL"} {
    error "scan_out\[$chain\] has no buffer to feed"
  }
  foreach pin [$driver getITerms] {
    if {[$pin isInputSignal]} {
      $pin disconnect
      $pin connect $previous
    }
  }
  incr chain
}

# Remove tie cells left without a load
foreach inst [$block getInsts] {
  if {![string match TIELO* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm L] getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} continue
  puts "Removing [$inst getName], which ties nothing now"
  odb::dbInst_destroy $inst
  if {$net ne "NULL"} {
    odb::dbNet_destroy $net
  }
}

# Write the chains for the shift simulation
set file [open $build_dir/chains.txt w]
puts $file "# Scan chains of $design, written by the scan stitch of the layout flow."
puts $file "# One line a chain: chain number, length, then the flops from scan_in to scan_out,"
puts $file "# named as in the netlist."
puts $file "# Each flop's SI takes the QN of the flop before it, so a bit is inverted at every flop."
puts $file "# Ports 8k+8 to 8k+15 carry chains 0 to 7 of tile k (instance u_tile\[k\]) unchanged."
set chain 0
foreach order $orders {
  set names [lmap inst $order {string map {\\ {}} [$inst getName]}]
  puts $file "$chain [llength $order] [join $names { }]"
  puts "Chain $chain: [llength $order] flops"
  incr chain
}
close $file
