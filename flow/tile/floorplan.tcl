# Tile floorplan

source flow/tile/session.tcl

# Read the synthesized netlist
read_verilog $build_dir/synth/$design.v
link_design $design
load_constraints

# Measure the cell area of the netlist and what the scan swap will add
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set db [ord::get_db]
proc master_area {master} {
  expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}
set cell_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [master_area $master]}]
  if {[regexp {^(DFFHQNx\d)_(ASAP7_75t_\w+)$} [$master getName] -> plain flavour]} {
    set twin [$db findMaster "[dict get $scan_twins $plain]_$flavour"]
    set scan_growth [expr {$scan_growth + [master_area $twin] - [master_area $master]}]
  }
}
puts [format "Synthesized cell area %.1f um2, scan flops add %.1f um2" $cell_area $scan_growth]

# Find the row site
foreach library [[ord::get_db] getLibs] {
  set site [$library findSite asap7sc7p5t]
  if {$site ne "NULL"} break
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]

# Size the core 1.5 wide by 1 high with the scan netlist at 50%. The
# clock tree, port buffers and hold and setup repair add about an eighth
# to the area (51% grew to 57.5% in run tile-final-2), which brings the
# routed tile to about 56.5%, under the specification's 57%.
set core_area [expr {($cell_area + $scan_growth) / 0.50}]
set rows [expr {2 * round(sqrt($core_area / 1.5) / $row_height / 2)}]
set core_height [expr {$rows * $row_height}]
set sites [expr {2 * round($core_area / $core_height / $site_width / 2)}]
set core_width [expr {$sites * $site_width}]
puts [format "Core at %.1f%% of the synthesized area" [expr {100 * $cell_area / $core_width / $core_height}]]

# Keep four rows between core and die edge for the pins and row ends
set margin [expr {4 * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "Core %.3f x %.3f um, %d rows, die %.3f x %.3f um" $core_width $core_height $rows $die_width $die_height]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

# Lay the platform's routing tracks
source $platform_dir/openRoad/make_tracks.tcl
set_layers

# Place taps and row ends
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell

# Put every pin on the north edge, where the top's column bus arrives.
# Row 0 sits in the west half and row 1 in the east half, so each
# pixel's activation bits enter above their own row.
set half [expr {$die_width / 2}]
set port_names [lmap port [$block getBTerms] {$port getName}]
set pixel_bits [expr {[llength [lsearch -all -regexp $port_names {^act_data\[}]] / 2}]
set west_pins {}
set east_pins {}
set other_pins {}
foreach name $port_names {
  if {[regexp {^scan_(in|out)\[} $name]} {
    continue
  } elseif {![regexp {^act_data\[(\d+)\]$} $name -> bit]} {
    lappend other_pins $name
  } elseif {$bit < $pixel_bits} {
    lappend west_pins $name
  } else {
    lappend east_pins $name
  }
}
set_io_pin_constraint -pin_names $west_pins -region [format "top:0-%.3f" $half]
set_io_pin_constraint -pin_names $east_pins -region [format "top:%.3f-%.3f" $half $die_width]
set_io_pin_constraint -pin_names $other_pins -region top:*

# Give scan chain k the k-th eighth of the north edge, west to east, for
# both its ends. The stitch after placement runs each chain down the
# k-th column of flops and back up, so that it starts and ends there.
set chains [llength [lsearch -all -glob $port_names {scan_in\[*}]]
for {set chain 0} {$chain < $chains} {incr chain} {
  set left [expr {$die_width * $chain / $chains}]
  set right [expr {$die_width * ($chain + 1) / $chains}]
  set_io_pin_constraint -pin_names [list "scan_in\[$chain\]" "scan_out\[$chain\]"] \
    -region [format "top:%.3f-%.3f" $left $right]
}

# Use the vertical layers M3 and M5. place_pins also wants a horizontal
# layer, which no pin takes on the north edge.
place_pins -hor_layers M4 -ver_layers {M3 M5} -corner_avoidance 2

save_stage floorplan
report_stage floorplan
