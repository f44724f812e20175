# Top scan flop swap and tile scan ports

source flow/top/session.tcl
open_stage floorplan

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]

# Swap every plain flop for its scan twin. The scan input loops back from
# the flop's own output until the chains are stitched after placement, which
# already gives each output the load of its chain.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFFHQNx\d)_(ASAP7_75t_\w+)$} $master_name -> plain flavour]} continue
  set twin [$db findMaster "[dict get $scan_twins $plain]_$flavour"]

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
  if {[[$inst getMaster] getName] ne $clock_gate_cell} continue
  set enable [$inst findITerm SE]
  $enable disconnect
  $enable connect $scan_enable
  incr gates
}
puts "Connected scan_en to $gates clock gates"

# Return the net of a port, making one for a port that synthesis left open
proc port_net {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

# Join tile k's chains to ports 8k+8 to 8k+15. Synthesis tied the tiles'
# scan inputs low and drove scan_out from the same tie through a buffer
# each, which now takes the tile's scan output instead.
set joined 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sma_tile"} continue
  if {![regexp {(\d+)\D*$} [$inst getName] -> index]} {
    error "no tile index in [$inst getName]"
  }
  set first [expr {8 * [scan $index %d] + 8}]
  for {set chain 0} {$chain < 8} {incr chain} {
    set port [expr {$first + $chain}]
    set scan_input [$inst findITerm "scan_in\[$chain\]"]
    $scan_input disconnect
    $scan_input connect [port_net "scan_in\[$port\]"]

    set driver NULL
    foreach pin [[port_net "scan_out\[$port\]"] getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq "NULL"} {
      error "scan_out\[$port\] has no buffer to feed"
    }
    set tile_output [[$inst findITerm "scan_out\[$chain\]"] getNet]
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal]} {
        $pin disconnect
        $pin connect $tile_output
      }
    }
    incr joined
  }
}
puts "Joined $joined tile chains to their ports"
if {$joined != 128} {
  error "expected 128 tile chains, joined $joined"
}

# Check that every flop is now a scan flop
set unscanned {}
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|SDFL|DHL|DLL)} [[$inst getMaster] getName]]} {
    lappend unscanned [$inst getName]
  }
}
if {[llength $unscanned] > 0} {
  error "[llength $unscanned] registers have no scan flop, such as [lindex $unscanned 0]"
}

save_stage scan
report_stage scan
