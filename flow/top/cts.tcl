# Top clock tree

set timing_corners {SS FF}
source flow/top/session.tcl
open_stage placed
estimate_parasitics -placement

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc microns {value} {
  expr {double($value) / $::dbu}
}

# Center of an instance pin in microns
proc pin_center {iterm} {
  set box [$iterm getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Make a clock buffer centered at x, y, legalized later
proc clock_buffer {name master x y} {
  set cell [$::db findMaster $master]
  set inst [odb::dbInst_create $::block $cell $name]
  set left [expr {round($x * $::dbu - [$cell getWidth] / 2.0)}]
  set bottom [expr {round($y * $::dbu - [$cell getHeight] / 2.0)}]
  $inst setLocation $left $bottom
  $inst setPlacementStatus PLACED
  lappend ::designed_cells $inst
  return $inst
}

# Make a net from a buffer's output to the given pins
proc clock_net {name driver loads} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  [$driver findITerm Y] connect $net
  foreach load $loads {
    if {[$load getNet] ne "NULL"} {
      $load disconnect
    }
    $load connect $net
  }
  return $net
}
set designed_cells {}

# Find the clock's sinks: the tile clock pins, and the flops, clock gates
# and SRAMs of the top
set clock [$block findNet clk]
set tile_pins {}
set top_pins {}
foreach iterm [$clock getITerms] {
  if {[[[$iterm getInst] getMaster] getName] eq "sma_tile"} {
    lappend tile_pins $iterm
  } else {
    lappend top_pins $iterm
  }
}
puts "Clock sinks: [llength $tile_pins] tile clock pins, [llength $top_pins] pins of the top"
if {[llength $tile_pins] != 16} {
  error "expected 16 tile clock pins, found [llength $tile_pins]"
}

# Group the tile clock pins into rows, north first, and columns, west first
set xs {}
set ys {}
foreach iterm $tile_pins {
  lassign [pin_center $iterm] x y
  lappend xs [format %.3f $x]
  lappend ys [format %.3f $y]
}
set columns [lsort -real -unique $xs]
set rows [lsort -real -decreasing -unique $ys]
if {[llength $columns] != 4 || [llength $rows] != 4} {
  error "tile clock pins are not on a 4 by 4 grid: columns $columns, rows $rows"
}
set row_pins {}
foreach iterm $tile_pins x $xs y $ys {
  dict lappend row_pins [lsearch -exact $rows $y] $iterm
}

# Channel heights and the middle of the array
# Each tile's clock pin is on its north edge, so the row channel above it
# holds the buffers that feed it. Buffers sit mid-channel.
set tile_height [microns [[[[lindex $tile_pins 0] getInst] getMaster] getHeight]]
set row_pitch [expr {[lindex $rows 0] - [lindex $rows 1]}]
set channel [expr {$row_pitch - $tile_height}]
set channel_rows [lmap y $rows {expr {$y + $channel / 2}}]
set middle_x [expr {([lindex $columns 0] + [lindex $columns 3]) / 2}]
set west_x [expr {([lindex $columns 0] + [lindex $columns 1]) / 2}]
set east_x [expr {([lindex $columns 2] + [lindex $columns 3]) / 2}]
puts [format "Clock grid: columns %s, rows %s, channel %.2f um, middle x %.3f" $columns $rows $channel $middle_x]

# Root buffer below the clock pin, in the band
set port [$block findBTerm clk]
set port_box [[lindex [$port getBPins] 0] getBBox]
set pin_x [microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set pin_y [microns [$port_box yMin]]
set root [clock_buffer clock_root_buffer BUFx16f_ASAP7_75t_L $pin_x [expr {$pin_y - 3.0}]]
foreach iterm [$clock getITerms] {
  $iterm disconnect
}
[$root findITerm A] connect $clock

# Trunk from the root to the bottom of the band above the central column
# channel, where the branch of the top's own sinks leaves it, and on down
# the channel to the centre of the H. The tile clock pins' rows meet the
# channel in the middle of a tile row, which has no cell rows, so the
# centre stands in the row channel next above it.
set trunk [clock_buffer clock_trunk_buffer BUFx16f_ASAP7_75t_L $middle_x [lindex $channel_rows 0]]
clock_net clock_root $root [list [$trunk findITerm A]]
set centre [clock_buffer clock_centre_buffer BUFx16f_ASAP7_75t_L $middle_x [lindex $channel_rows 1]]
set branch [clock_buffer clock_branch_buffer BUFx4_ASAP7_75t_L [expr {$middle_x + 4.0}] [expr {[lindex $channel_rows 0] + 3.0}]]
clock_net clock_trunk $trunk [list [$centre findITerm A] [$branch findITerm A]]

# Vertical levels of the H-tree: the centre feeds a buffer one row pitch
# north and one south, and each of these feeds the row channel it stands
# in and the one a pitch south of it. Only row channels have cell rows,
# so the second level is uneven by one row pitch of wire. The drivers of
# the nearer rows make up the 10 ps that this costs by being BUFx12
# rather than the faster BUFx12f.
set north [clock_buffer clock_north_buffer BUFx12f_ASAP7_75t_L $middle_x [lindex $channel_rows 0]]
set south [clock_buffer clock_south_buffer BUFx12f_ASAP7_75t_L $middle_x [lindex $channel_rows 2]]
clock_net clock_centre $centre [list [$north findITerm A] [$south findITerm A]]
set row_drivers {}
foreach row {0 1 2 3} {
  set size [expr {$row % 2 ? "BUFx12f" : "BUFx12"}]
  lappend row_drivers [clock_buffer clock_row${row}_buffer ${size}_ASAP7_75t_L $middle_x [lindex $channel_rows $row]]
}
clock_net clock_north $north [lmap inst [lrange $row_drivers 0 1] {$inst findITerm A}]
clock_net clock_south $south [lmap inst [lrange $row_drivers 2 3] {$inst findITerm A}]

# Horizontal levels in each row channel: the row driver feeds a buffer
# midway between each pair of tile columns, which feeds the pair's pins
foreach row {0 1 2 3} driver $row_drivers {
  set y [lindex $channel_rows $row]
  set west [clock_buffer clock_row${row}_west_buffer BUFx12f_ASAP7_75t_L $west_x $y]
  set east [clock_buffer clock_row${row}_east_buffer BUFx12f_ASAP7_75t_L $east_x $y]
  clock_net clock_row$row $driver [list [$west findITerm A] [$east findITerm A]]
  set west_pins {}
  set east_pins {}
  foreach iterm [dict get $row_pins $row] {
    lassign [pin_center $iterm] x
    if {$x < $middle_x} {
      lappend west_pins $iterm
    } else {
      lappend east_pins $iterm
    }
  }
  clock_net clock_row${row}_west $west $west_pins
  clock_net clock_row${row}_east $east $east_pins
}

# Branch of the top's own flops, clock gates and SRAMs: from the trunk to
# a tap buffer in the middle of the band, which the tree builder takes as
# its root
set band_bottom [expr {[lindex $channel_rows 0] + $channel / 2}]
set band_top [microns [[$block getCoreArea] yMax]]
set tap_y [expr {($band_bottom + $band_top) / 2}]
set tap [clock_buffer clock_tap_buffer BUFx12f_ASAP7_75t_L $middle_x $tap_y]
set branch_net [clock_net clock_branch $branch [list [$tap findITerm A]]]
set top_net [clock_net clock_top $tap $top_pins]

# Legalize the designed buffers near their places, then hold them there
detailed_placement
foreach inst $designed_cells {
  $inst setPlacementStatus FIRM
}
estimate_parasitics -placement

# Build the tree of the top's own sinks on the tap's net. A clock gate
# drives at most six flops, mostly close by, so only the nets of gates
# whose flops would see an edge slower than 45 ps at SS get a tree of
# their own, which keeps the clock slew at the typical corner well under
# its 60 ps limit. These are built first, because the tree on the tap's
# net balances its sinks by the delay behind them only where that delay
# already stands. The tree builder would otherwise delay some trees by up
# to 300 ps to spare hold buffers on paths between them, which breaks the
# insertion limit, so it keeps every tree as early as it can be.
set gated {}
foreach inst [$block getInsts] {
  if {![string match ICGx* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  set slew [get_property [get_pins [string map {\\ {}} [$inst getName]]/GCLK] slew_max]
  if {$slew > 45.0} {
    lappend gated [$net getName]
  }
}
puts "Building trees on [llength $gated] gated nets, then on [$top_net getName]"
set tree_cells {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
# The tree builder's options for slew, skew and balancing come from the
# tools (tools/README.rst).
clock_tree_synthesis \
  -clk_nets $gated \
  -buf_list $tree_cells \
  {*}$::env(TOP_GATED_TREE_OPTIONS)
clock_tree_synthesis \
  -clk_nets [$top_net getName] \
  -buf_list $tree_cells \
  -root_buf BUFx16f_ASAP7_75t_L \
  {*}$::env(TOP_TREE_OPTIONS)
report_cts -out_file $report_dir/cts.rpt
set clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Delay the whole tree until the tiles' flops reach their target at SS,
# then the top's branch until its flops reach the tiles' mean
delay_branches {estimate_parasitics -placement}
detailed_placement

# Keep the designed tree as it stands through the repairs
foreach inst $designed_cells {
  set_dont_touch [get_cells [string map {\\ {}} [$inst getName]]]
}

# Read the constraints again, so that port delays follow the tree
load_constraints
estimate_parasitics -placement
report_clock_arrival tree

# Repair setup at SS and hold at FF, keeping a little of each in hand.
# Setup repair keeps each cell's threshold flavour: with swaps it took
# SLVT from 19% to 29% of the cells, over the specification's 28%.
repair_timing -setup -setup_margin 10 -skip_vt_swap
allow_hold_cells
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
estimate_parasitics -placement

save_stage cts
report_stage cts
report_clock_arrival cts
report_rows cts
