# Bobbin-SMA top floorplan

source flow/top/session.tcl

# Read the synthesized netlist
read_verilog $build_dir/synth/$design.v
link_design $design
load_constraints

proc microns {dbu} {
  ord::dbu_to_microns $dbu
}

# Snap a length up to a grid
proc snap {value grid} {
  expr {ceil($value / $grid - 1e-6) * $grid}
}

# Find the macros by master
proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return $found
}
set tiles [instances_of sma_tile]
set memories [instances_of fakeram7_256x32]
if {[llength $tiles] != 16 || [llength $memories] != 2} {
  error "expected 16 tiles and 2 metadata SRAMs, found [llength $tiles] and [llength $memories]"
}

# Number the tiles by their index in the instance name
set numbered {}
foreach inst $tiles {
  if {![regexp {(\d+)\D*$} [$inst getName] -> index]} {
    error "no tile index in [$inst getName]"
  }
  dict set numbered [scan $index %d] $inst
}
set expected {}
for {set k 0} {$k < 16} {incr k} {
  lappend expected $k
}
if {[lsort -integer [dict keys $numbered]] ne $expected} {
  error "tile indexes are not 0 to 15: [lsort -integer [dict keys $numbered]]"
}

# Read the tile outline from its abstract
set tile_master [[lindex $tiles 0] getMaster]
set tile_width [microns [$tile_master getWidth]]
set tile_height [microns [$tile_master getHeight]]
set memory_master [[lindex $memories 0] getMaster]
set memory_width [microns [$memory_master getWidth]]
set memory_height [microns [$memory_master getHeight]]
puts "floorplan: tile $tile_width x $tile_height um, SRAM $memory_width x $memory_height um"

# Placement grid
# Tile origins step by 0.432 um, a multiple of the site and of the M3 and M5 pitches,
# so that every tile's pins land on the top's tracks.
set row_height 0.270
set tile_step_x 0.432
set memory_step_y 2.160

# Channels between tiles
# A row channel, above each tile row, holds the via stacks from the M7 column bus
# down to the tile's M3 and M5 pins, the drain OR gates and the bus repeaters in
# twelve rows between keep-outs. A column channel holds no rows: it carries the only
# M3 and M5 tracks between tile columns, since the tiles block M1 to M5 and the buses
# fill most of M7. The widths come from trial global routes of the placed top.
set row_channel 5.4
set column_channel 8.1
set pitch_x [snap [expr {$tile_width + $column_channel}] $tile_step_x]
set pitch_y [snap [expr {$tile_height + $row_channel}] $row_height]
set channel_x [expr {$pitch_x - $tile_width}]
set channel_y [expr {$pitch_y - $tile_height}]
if {$channel_x > 10.0 || $channel_y > 10.0} {
  error "channels of $channel_x and $channel_y um exceed the 10 um limit"
}
set keepout 1.08
set margin 1.08

# Array of tiles above a south strip one channel high
set core_width [expr {4 * $tile_width + 3 * $channel_x + 2 * $channel_x}]
set die_width [snap [expr {$core_width + 2 * $margin}] $tile_step_x]
set array_height [expr {$channel_y + 4 * $tile_height + 4 * $channel_y}]

# The band above the array takes what the aspect limit leaves, and never less than the SRAMs
set aspect_limit 1.2
set band_least [expr {$memory_height + 2 * $keepout + 2 * $row_height}]
set die_height [snap [expr {$die_width / $aspect_limit}] $memory_step_y]
set band [expr {$die_height - 2 * $margin - $array_height}]
if {$band < $band_least} {
  set die_height [snap [expr {$array_height + $band_least + 2 * $margin}] $memory_step_y]
  set band [expr {$die_height - 2 * $margin - $array_height}]
}
puts [format "floorplan: die %.3f x %.3f um, aspect %.3f, band %.2f um, channels %.3f x %.3f um" \
  $die_width $die_height [expr {$die_width / $die_height}] $band $channel_x $channel_y]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# Place tile k in column k mod 4 and row k div 4, row 0 at the north
set array_x [snap [expr {$margin + $channel_x}] $tile_step_x]
set array_y [expr {$margin + $channel_y}]
dict for {index inst} $numbered {
  set column [expr {$index % 4}]
  set row [expr {$index / 4}]
  set x [expr {$array_x + $column * $pitch_x}]
  set y [expr {$array_y + (3 - $row) * $pitch_y}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
}

# Place the SRAMs on either side of the middle of the north edge
# Their pins (left edge, M4) face the sequencer in the middle, so the west copy is mirrored.
set middle [expr {$die_width / 2}]

# A 24 um gap between the pin edges leaves room for the SRAMs' hold buffers and the
# prefetch registers; a 48 um gap gave a denser band and more crowding at global route.
set sequencer_width 24.0
set memory_y [expr {floor(($die_height - $margin - $keepout - $memory_height) / $memory_step_y) * $memory_step_y}]
set west_x [snap [expr {$middle - $sequencer_width / 2 - $memory_width}] $tile_step_x]
set east_x [expr {2 * $middle - $west_x - $memory_width}]
set east_x [expr {floor($east_x / $tile_step_x) * $tile_step_x}]
set by_name {}
foreach inst $memories {
  dict set by_name [$inst getName] $inst
}
set memories [lmap name [lsort [dict keys $by_name]] { dict get $by_name $name }]
lassign $memories west_memory east_memory
place_macro -macro_name [$west_memory getName] -location [list $west_x $memory_y] -orientation MY -exact
place_macro -macro_name [$east_memory getName] -location [list $east_x $memory_y] -orientation R0 -exact
foreach inst $memories {
  $inst setPlacementStatus FIRM
}

# Report the macro positions
foreach inst [concat [dict values $numbered] $memories] {
  set box [$inst getBBox]
  puts [format "floorplan: %-40s %-4s %9.3f %9.3f" [$inst getName] [$inst getOrient] \
    [microns [$box xMin]] [microns [$box yMin]]]
}

# Cut the rows around the macros and drop the short pieces beside the tiles
# Row pieces under 14 um get no tap, so the channels between tile columns carry wires only.
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $keepout -halo_width_y $keepout -row_min_width 14

set_layers

# Place the ports
# Weights and the clock enter at the middle of the north edge, activations on the west edge
# beside the band, results on the east edge beside the band, and scan on the south edge.
set band_bottom [expr {$die_height - $margin - $band}]
set band_top [expr {$die_height - $margin}]

# The weight pins spread 48 um about the middle, partly above the SRAMs, whose
# obstructions end at M4 and leave M5 free for the pins' wires.
set weight_span 48.0
set_io_pin_constraint -pin_names [get_ports {clk rst_n}] \
  -region top:[expr {$middle - 2}]-[expr {$middle + 2}]
set_io_pin_constraint -pin_names [get_ports {w_*}] \
  -region top:[expr {$middle - $weight_span / 2}]-[expr {$middle + $weight_span / 2}]
set_io_pin_constraint -pin_names [get_ports {a_*}] -region left:$band_bottom-$band_top
set_io_pin_constraint -pin_names [get_ports {r_*}] -region right:$band_bottom-$band_top

# Scan ports of the top's own chains and scan_en sit at the middle of the south
# edge, below the central column channel, and each tile's under its own column.
set scan_span 16.0
set top_scan [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_io_pin_constraint -pin_names $top_scan \
  -region bottom:[expr {$middle - $scan_span / 2}]-[expr {$middle + $scan_span / 2}]
for {set column 0} {$column < 4} {incr column} {
  set ports {}
  for {set row 0} {$row < 4} {incr row} {
    set first [expr {8 * (4 * $row + $column) + 8}]
    for {set bit $first} {$bit < $first + 8} {incr bit} {
      lappend ports "scan_in\[$bit\]" "scan_out\[$bit\]"
    }
  }
  set left [expr {$array_x + $column * $pitch_x + $keepout}]
  set_io_pin_constraint -pin_names [get_ports $ports] \
    -region bottom:$left-[expr {$left + $tile_width - 2 * $keepout}]
}
place_pins -hor_layers {M4 M6} -ver_layers {M5} -corner_avoidance 2

save_stage floorplan
