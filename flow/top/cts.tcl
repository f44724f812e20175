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

# Keep the designed buffers off the cell rows under the M6 supply straps.
# A buffer under a strap pair had its row net leave M6 for M4 and M5,
# which sign-off's extraction read 20 ps slower than its neighbours.
set strap_ys {}
foreach name {VDD VSS} {
  foreach wire [[$block findNet $name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M6" && [$box getDX] > [$box getDY]} {
        lappend strap_ys [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
}
proc clear_row {y span} {
  set best {}
  foreach row [$::block getRows] {
    set box [$row getBBox]
    set centre [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {abs($centre - $y) > $span} continue
    set clearance [tcl::mathfunc::min {*}[lmap strap $::strap_ys {expr {abs($strap - $centre)}}]]
    set score [list [expr {min($clearance, 0.6)}] [expr {-abs($centre - $y)}]]
    if {$best eq "" || [lindex $score 0] > [lindex $best 0] ||
        ([lindex $score 0] == [lindex $best 0] && [lindex $score 1] > [lindex $best 1])} {
      set best [list {*}$score $centre]
    }
  }
  if {$best eq ""} { error "no cell row within $span um of $y" }
  lindex $best 2
}
set channel_rows [lmap y $channel_rows {clear_row $y [expr {$channel / 2 - 1.1}]}]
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

# The root feeds three branches, each with a delay of its own: the trunk
# of the tiles, the top's own flops, clock gates and SRAMs, and the
# registers that take the stream inputs. The trunk runs from the bottom
# of the band above the central column channel down the channel to the
# centre of the H. The tile clock pins' rows meet the channel in the
# middle of a tile row, which has no cell rows, so the centre stands in
# the row channel next above it.
set trunk [clock_buffer clock_trunk_buffer BUFx16f_ASAP7_75t_L $middle_x [lindex $channel_rows 0]]
set branch [clock_buffer clock_branch_buffer BUFx4_ASAP7_75t_L [expr {$pin_x + 4.0}] [expr {$pin_y - 6.0}]]
set input_branch [clock_buffer clock_input_branch_buffer BUFx4_ASAP7_75t_L [expr {$pin_x - 4.0}] [expr {$pin_y - 6.0}]]
clock_net clock_root $root [lmap inst [list $trunk $branch $input_branch] {$inst findITerm A}]
set centre [clock_buffer clock_centre_buffer BUFx16f_ASAP7_75t_L $middle_x [lindex $channel_rows 1]]
clock_net clock_trunk $trunk [list [$centre findITerm A]]

# Vertical levels of the H-tree: the centre feeds a buffer one row pitch
# north and one south, and each of these feeds the row channel it stands
# in and the one a pitch south of it. Only row channels have cell rows,
# so the second level is uneven by one row pitch of wire.
set north [clock_buffer clock_north_buffer BUFx12f_ASAP7_75t_L $middle_x [lindex $channel_rows 0]]
set south [clock_buffer clock_south_buffer BUFx12f_ASAP7_75t_L $middle_x [lindex $channel_rows 2]]
clock_net clock_centre $centre [list [$north findITerm A] [$south findITerm A]]
set row_drivers {}
foreach row {0 1 2 3} {
  lappend row_drivers [clock_buffer clock_row${row}_buffer BUFx12f_ASAP7_75t_L $middle_x [lindex $channel_rows $row]]
}

# The nearer rows 0 and 2 take a trim buffer in place of the far rows'
# row pitch of M7, sized below once the tree is built
set trims {}
foreach row {0 2} level [list $north $south] {
  set trim [clock_buffer clock_row${row}_trim_buffer BUFx6f_ASAP7_75t_L [expr {$middle_x - 3.0}] [lindex $channel_rows $row]]
  clock_net clock_row${row}_trim $trim [list [[lindex $row_drivers $row] findITerm A]]
  dict set trims $row $trim
}
clock_net clock_north $north [list [[dict get $trims 0] findITerm A] [[lindex $row_drivers 1] findITerm A]]
clock_net clock_south $south [list [[dict get $trims 2] findITerm A] [[lindex $row_drivers 3] findITerm A]]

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

# Registers that take a stream input through buffers alone, and the clock
# gates whose flops are all such registers. They get a branch of their
# own, which the tree places before the rest of the top, so that their
# inputs need no hold padding against the neighbours' clock.
proc stream_input_registers {} {
  set found {}
  foreach port [$::block getBTerms] {
    if {![regexp {^(w_valid|w_type|w_data|a_valid|a_data|r_ready)} [$port getName]]} continue
    set nets [list [$port getNet]]
    while {[llength $nets] > 0} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB)} $master]} {
          lappend nets [[$inst findITerm Y] getNet]
        } elseif {[regexp {^(SDF|DFF)} $master] && [[$iterm getMTerm] getName] eq "D"} {
          dict set found [$inst getName] $inst
        }
      }
    }
  }
  return [dict values $found]
}
set input_pins {}
set gates {}
foreach flop [stream_input_registers] {
  set clock_pin [$flop findITerm CLK]
  set driver NULL
  foreach iterm [[$clock_pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver ne "NULL" && [string match ICGx* [[$driver getMaster] getName]]} {
    dict lappend gates [$driver getName] [$flop getName]
  } elseif {[lsearch -exact $top_pins $clock_pin] >= 0} {
    lappend input_pins $clock_pin
  }
}
set input_registers [llength $input_pins]
dict for {gate flops} $gates {
  set gate_inst [$block findInst $gate]
  set gated 0
  foreach iterm [[[$gate_inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} { incr gated }
  }
  if {$gated == [llength $flops] && [lsearch -exact $top_pins [$gate_inst findITerm CLK]] >= 0} {
    lappend input_pins [$gate_inst findITerm CLK]
    incr input_registers $gated
  }
}
set others {}
foreach pin $top_pins {
  if {[lsearch -exact $input_pins $pin] < 0} { lappend others $pin }
}
set top_pins $others
puts "Stream input registers: $input_registers behind [llength $input_pins] clock pins"

# Taps of the top's branches in the middle of the band, whose nets the
# tree builder takes as roots
set band_bottom [expr {[lindex $channel_rows 0] + $channel / 2}]
set band_top [microns [[$block getCoreArea] yMax]]
set tap_y [expr {($band_bottom + $band_top) / 2}]
set tap [clock_buffer clock_tap_buffer BUFx12f_ASAP7_75t_L $middle_x $tap_y]
clock_net clock_branch $branch [list [$tap findITerm A]]
set top_net [clock_net clock_top $tap $top_pins]
set input_tap [clock_buffer clock_input_tap_buffer BUFx12f_ASAP7_75t_L [expr {$middle_x - 8.0}] $tap_y]
clock_net clock_input_branch $input_branch [list [$input_tap findITerm A]]
set input_net [clock_net clock_input $input_tap $input_pins]

# Route the designed nets at twice the spacing. Sign-off's extraction
# puts a long wire's coupling at its far end, which read the H-tree's
# rows up to 28 ps slower than the layout's own extraction did. The rule
# keeps the least width, because the kit's width table on M4 to M7 has no
# step between it and five times it, and the router drops a rule whose
# width the table lacks, spacing included (run clock-ndr-1).
create_ndr -name clock_designed -spacing {M4:M7 *2}
set designed_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [regexp {^clock_(root|trunk|centre|north|south|row\d)} [$net getName]]} {
    assign_ndr -ndr clock_designed -net [$net getName]
    lappend designed_nets [$net getName]
  }
}
puts "Designed nets at twice the spacing: [llength $designed_nets]"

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
puts "Building trees on [llength $gated] gated nets, then on the top's two branches"
set tree_cells {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
# The tree builder's options for slew, skew and balancing come from the
# tools (tools/README.rst).
clock_tree_synthesis \
  -clk_nets $gated \
  -buf_list $tree_cells \
  {*}$::env(TOP_GATED_TREE_OPTIONS)
foreach net [list $top_net $input_net] {
  clock_tree_synthesis \
    -clk_nets [$net getName] \
    -buf_list $tree_cells \
    -root_buf BUFx16f_ASAP7_75t_L \
    {*}$::env(TOP_TREE_OPTIONS)
}
report_cts -out_file $report_dir/cts.rpt

# Make every buffer and clock gate of the tree LVT. The tree builder
# takes SLVT clock gates and buffers for the gated nets, and a branch of
# mixed flavours moves against the others between SS and FF.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(BUF|ICG)(\w+)_ASAP7_75t_(R|SL)$} $master -> kind size]} continue
  if {$kind eq "BUF" && ![string match clkbuf_* [$inst getName]]} continue
  $inst swapMaster [$db findMaster ${kind}${size}_ASAP7_75t_L]
  incr swapped
}
puts "Clock cells made LVT: $swapped"
set clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Size the trim buffers of rows 0 and 2 so that each row's tile clock
# pins arrive with those of the row after it, less the offset that
# sign-off's extraction is seen to add to the far rows
set tile_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == sma_tile" *] -filter "name == clk"]
proc row_clock_pins {row} {
  set names [lmap iterm [dict get $::row_pins $row] {string map {\\ {}} "[[$iterm getInst] getName]/clk"}]
  set found {}
  foreach pin $::tile_clock_pins {
    if {[lsearch -exact $names [get_full_name $pin]] >= 0} { lappend found $pin }
  }
  if {[llength $found] != 4} { error "row $row has [llength $found] tile clock pins in the timer" }
  return $found
}
foreach row {0 2} {
  set trim [dict get $trims $row]
  $trim setPlacementStatus PLACED
  set near [row_clock_pins $row]
  set far [row_clock_pins [expr {$row + 1}]]
  set best {}
  foreach cell $delay_cells {
    $trim swapMaster [$db findMaster $cell]
    estimate_parasitics -placement
    set gap [expr {[mean_arrival $near] - [mean_arrival $far] - [dict get $row_trim_offsets $row]}]
    if {$best eq "" || abs($gap) < abs([lindex $best 1])} {
      set best [list $cell $gap]
    }
  }
  $trim swapMaster [$db findMaster [lindex $best 0]]
  puts [format "Row %d trim: %s, %.1f ps from its aim" $row {*}$best]
}
estimate_parasitics -placement

# Delay the tiles' trunk until their flops reach their target at SS,
# then the top's branches to their own targets
delay_branches {estimate_parasitics -placement}
detailed_placement
dict for {row trim} $trims {
  $trim setPlacementStatus FIRM
}

# Keep the designed tree as it stands through the repairs
foreach inst $designed_cells {
  set_dont_touch [get_cells [string map {\\ {}} [$inst getName]]]
}

# Read the constraints again, so that port delays follow the tree
load_constraints
estimate_parasitics -placement
report_clock_arrival tree
time_inputs_against_neighbours

# Repair setup at SS and hold at FF, keeping a little of each in hand.
# Setup repair keeps each cell's threshold flavour: with swaps it took
# SLVT from 19% to 29% of the cells, over the specification's 28%.
repair_timing -setup -setup_margin 10 -skip_vt_swap
allow_hold_cells
repair_hold_apart_from_inputs 10
detailed_placement
check_placement -verbose
estimate_parasitics -placement

save_stage cts
report_stage cts
report_clock_arrival cts
report_rows cts
