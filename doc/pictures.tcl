# Layout pictures of the README

source flow/tile/platform.tcl
set level $::env(LEVEL)
set picture doc/layout_[string map {sma_ ""} $level].png

# Read the views and the final layout
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
if {$level eq "sma_top"} {
  read_lef $platform_dir/lef/fakeram7_256x32.lef
  read_lef build/sma_tile/views/sma_tile.lef
}
read_def build/$level/final.def

# Hide routing, supplies, fill and every cell outside the groups below
foreach control {Layers/* Nets/* Instances/StdCells/* Instances/Physical/* "Misc/Instances/Names" "Misc/Instances/Blockages" "Misc/Scale bar"} {
  gui::set_display_controls $control visible false
}

# Span of a pin group in microns: count, lowest x and y, highest x and y
proc pin_span {pattern} {
  set count 0
  set low_x 1e9
  set low_y 1e9
  set high_x -1e9
  set high_y -1e9
  foreach term [[ord::get_db_block] getBTerms] {
    if {![regexp $pattern [$term getName]]} {
      continue
    }
    set box [$term getBBox]
    set low_x [expr {min($low_x, [$box xMin] / 1000.0)}]
    set low_y [expr {min($low_y, [$box yMin] / 1000.0)}]
    set high_x [expr {max($high_x, [$box xMax] / 1000.0)}]
    set high_y [expr {max($high_y, [$box yMax] / 1000.0)}]
    incr count
  }
  if {$count == 0} {
    error "no pin matches $pattern"
  }
  list $count $low_x $low_y $high_x $high_y
}

set die [[ord::get_db_block] getDieArea]
set width [expr {[$die xMax] / 1000.0}]
set height [expr {[$die yMax] / 1000.0}]

# Groups, pin labels and the drawn area of each level
# Synthesis keeps the module prefix on register names only, so each group
# shows where the registers of its stage sit. The tile's two pixel rows are
# told apart by position.
if {$level eq "sma_tile"} {
  set groups {
    "window queue"            {^u_queue\.}
    "activation banks"        {^u_activation\.}
    "selectors"               {\.u_select\.}
    "compaction, level 1"     {\.u_compact_half\.}
    "compaction, level 2"     {\.u_compact_merge\.}
    "multipliers, adder tree" {\.u_(multiply|adder_tree)\.}
    "accumulators"            {\.u_accumulator\.}
    "drain"                   {^u_drain\.}
  }
  set area [list -6 -24 [expr {$width + 6}] [expr {$height + 15}]]
  set legend {0 -5 56 -3.2}

  # Mark the spans of the north pin groups
  lassign [pin_span {^act_data}] count low_x low_y high_x high_y
  gui::add_ruler $low_x [expr {$height + 8}] $high_x [expr {$height + 8}] "act_data" activation_span
  lassign [pin_span {^(win_|drn_|res_data|clk$)}] count low_x low_y high_x high_y
  gui::add_ruler $low_x [expr {$height + 2}] $high_x [expr {$height + 2}] "win_*, drn_*, res_data, clk" window_span

  # Name the halves of the two pixel rows
  add_label -position [list [expr {$width / 4}] 2.5] -anchor center -color white -size 11 "row 0"
  add_label -position [list [expr {3 * $width / 4}] 2.5] -anchor center -color white -size 11 "row 1"
} else {
  set groups {
    "weight port, decoder"              {^u_(weight_port|decoder)\.}
    "activation port, column registers" {^u_activation\.}
    "sequencer, issue, credits"         {^u_(sequencer|issue|prefetch|credits|config)\.}
    "drain, requantize, result FIFO"    {^u_(drain|requant|result_fifo)\.}
    "metadata SRAMs"                    {^u_meta_ram\.u_meta}
  }
  set area [list -110 -95 [expr {$width + 113}] [expr {$height + 27}]]
  set legend {0 -35 250 -18}

  # Name the tiles by their index
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "sma_tile" && [regexp {(\d+)\D*$} [$inst getName] -> index]} {
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
      set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
      add_label -position [list $x $y] -anchor center -color white -size 11 "tile $index"
    }
  }

  # Name the pin groups beside their spans, with their pin counts
  lassign [pin_span {^(w_|clk$|rst_n$)}] count low_x low_y high_x high_y
  add_label -position [list [expr {($low_x + $high_x) / 2}] [expr {$height + 14}]] -anchor center \
    -color white -size 11 "w_*, clk, rst_n ($count) \u2193"
  lassign [pin_span {^a_}] count low_x low_y high_x high_y
  add_label -position [list -4 [expr {($low_y + $high_y) / 2}]] -anchor "right center" \
    -color white -size 11 "a_* ($count) \u2192"
  lassign [pin_span {^r_}] count low_x low_y high_x high_y
  add_label -position [list [expr {$width + 4}] [expr {($low_y + $high_y) / 2}]] -anchor "left center" \
    -color white -size 11 "\u2192 r_* ($count)"
  lassign [pin_span {^scan_}] count low_x low_y high_x high_y
  add_label -position [list [expr {($low_x + $high_x) / 2}] -12] -anchor center \
    -color white -size 11 "scan_in, scan_out, scan_en ($count)"
}

# Mark each group's cells in its highlight colour
set counts [lrepeat [expr {[llength $groups] / 2}] 0]
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  set group 0
  foreach {label pattern} $groups {
    if {[regexp $pattern $name]} {
      gui::highlight_inst $name $group
      lset counts $group [expr {[lindex $counts $group] + 1}]
      break
    }
    incr group
  }
}

# Write the legend in two columns, in the colours of the highlight groups
set palette {#00ff00 #ffff00 #00ffff #ff00ff #ff0000 #008000 #c000c0 #4060ff}
lassign $legend legend_x legend_y column_step row_step
set group 0
foreach {label pattern} $groups {
  set count [lindex $counts $group]
  puts "pictures: $level $label, $count cells"
  if {$count == 0} {
    error "no cell of $level matches $pattern"
  }
  set x [expr {$legend_x + ($group % 2) * $column_step}]
  set y [expr {$legend_y + ($group / 2) * $row_step}]
  add_label -position [list $x $y] -anchor "left center" -color [lindex $palette $group] -size 11 $label
  incr group
}

save_image -width 640 -area $area $picture
