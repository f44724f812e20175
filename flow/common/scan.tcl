# Scan insertion steps of either level

# Swap every plain flop for its scan twin. The scan input loops back from
# the flop's own output until the chains are stitched after placement, which
# already gives each output the load of its chain.
proc swap_scan_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [$block findNet scan_en]
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(DFFHQNx\d)_(ASAP7_75t_\w+)$} $master_name -> plain flavour]} continue
    set twin [$db findMaster "[dict get $::scan_twins $plain]_$flavour"]

    set name [$inst getName]
    set data [[$inst findITerm D] getNet]
    set clock [[$inst findITerm CLK] getNet]
    set output [[$inst findITerm QN] getNet]
    if {$output eq "NULL"} {
      set output [odb::dbNet_create $block "${name}_qn"]
    }

    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    [$flop findITerm D] connect $data
    [$flop findITerm CLK] connect $clock
    [$flop findITerm QN] connect $output
    [$flop findITerm SI] connect $output
    [$flop findITerm SE] connect $scan_enable
    incr swapped
  }
  puts "Swapped $swapped flops for scan flops"

  # Drive the test enable of every clock gate from scan_en
  set gates 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::clock_gate_cell} continue
    set enable [$inst findITerm SE]
    $enable disconnect
    $enable connect $scan_enable
    incr gates
  }
  puts "Connected scan_en to $gates clock gates"
}

# Remove the tie cells that no longer tie anything
proc remove_unused_ties {} {
  set block [ord::get_db_block]
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match TIELO* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm L] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} continue
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
  }
  puts "Removed $removed unused tie cells"
}

# Stop if any flop or latch is not a scan flop
proc check_scan_flops {} {
  set unscanned {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(DFF|SDFL|DHL|DLL)} [[$inst getMaster] getName]]} {
      lappend unscanned [$inst getName]
    }
  }
  if {[llength $unscanned] > 0} {
    error "[llength $unscanned] registers have no scan flop, such as [lindex $unscanned 0]"
  }
}

# Order flops in bands four rows high, turning at the end of each band
proc serpentine {flops band_height direction} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set band [expr {$y / $band_height}]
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

# Stitch the level's scan flops into chains by where they were placed, and
# write the chains for the shift simulation. The flops are cut, west to
# east, into columns of equal count, one a chain. Each chain runs away from
# the edge of its ports along the west half of its column and back along
# the east half, so that both its ends lie near its ports. Notes go into
# the head of the chain file.
proc stitch_scan_chains {chains port_edge notes} {
  set block [ord::get_db_block]
  set band_height [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
  set outward [dict get {north down south up} $port_edge]
  set back [dict get {north up south down} $port_edge]

  # Collect the scan flops at their placed centers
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

  # Cut the columns and order each
  set flops [lsort -integer -index 1 $flops]
  set start 0
  set orders {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set length [expr {$total / $chains + ($chain < $total % $chains)}]
    set column [lrange $flops $start [expr {$start + $length - 1}]]
    incr start $length
    set half [expr {$length / 2}]
    set outbound [serpentine [lrange $column 0 [expr {$half - 1}]] $band_height $outward]
    set inbound [serpentine [lrange $column $half end] $band_height $back]
    lappend orders [concat $outbound $inbound]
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
  remove_unused_ties

  # Write the chains
  set file [open $::build_dir/chains.txt w]
  puts $file "# Scan chains of $::design, written by the scan stitch of the layout flow."
  puts $file "# One line a chain: chain number, length, then the flops from scan_in to scan_out,"
  puts $file "# named as in the netlist."
  puts $file "# Each flop's SI takes the QN of the flop before it, so a bit is inverted at every flop."
  foreach note $notes {
    puts $file "# $note"
  }
  set chain 0
  foreach order $orders {
    set names [lmap inst $order {string map {\\ {}} [$inst getName]}]
    puts $file "$chain [llength $order] [join $names { }]"
    puts "Chain $chain: [llength $order] flops"
    incr chain
  }
  close $file
}
