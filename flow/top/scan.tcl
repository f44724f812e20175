# Top scan flop swap and tile scan ports

source flow/top/session.tcl
source flow/common/scan.tcl
open_stage floorplan

# Swap the flops and drive the clock gates' test enables from scan_en
swap_scan_flops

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
set block [ord::get_db_block]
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
check_scan_flops

save_stage scan
report_stage scan
