# Scan flop swap

source flow/tile/session.tcl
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

# Remove the tie cells that held the test enables low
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

# Check that every flop and latch is now a scan flop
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
