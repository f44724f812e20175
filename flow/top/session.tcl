# Top layout session

source flow/tile/platform.tcl
set design sma_top
set build_dir $::env(TOP_BUILD)
set tile_views $::env(TILE_VIEWS)

# Read the metadata SRAM and the tile as macros. The SRAM has a typical
# view only, which stands in at every corner.
set macro_lefs [list $platform_dir/lef/fakeram7_256x32.lef $tile_views/sma_tile.lef]
proc macro_libraries {corner} {
  list $::library_dir/fakeram7_256x32.lib $::tile_views/sma_tile_$corner.lib
}
source flow/common/session.tcl

# Load the functional constraints and wire values. Port delays count
# from the clock's mean arrival once a stage sets clock_tree_built.
proc load_constraints {} {
  read_sdc constraints/sma_top.func.sdc
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  source $::platform_dir/setRC.tcl
  set_dont_use $::dont_use_cells

  # Free scan_en, which the mode constraints hold, so that repair gives
  # it a buffer tree and hold repair sees the shift paths. Its setup
  # counts only in shift mode, at 10 ns, so the flow leaves it out here.
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]

  # Time clock wires as M5 and M6, where most of the tree is routed. The
  # platform's clock value of 51 ohm/um is over twice theirs.
  set_wire_rc -clock -layers {M5 M6}

  # Hold the stream outputs until the neighbours' latest clock at FF, the
  # upper end of the range that the integration notes state, 70 ps after
  # this block's mean arrival there. Sign-off's budgets ask only for the
  # block's own mean.
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_output_delay {*}[at_mean_arrival clk] -min -70 [get_ports {w_ready a_ready r_valid r_data[*]}]
  }
}

# Route signals on M2 to M7 and the clock on M4 to M7
proc set_layers {} {
  set_routing_layers -signal M2-M7 -clock M4-M7
}

# Clock arrival at a pin, midway between early and late, for one corner
proc clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  set head "(clk ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no clock arrival at [get_full_name $pin] in $corner"
  }
  expr {($early + $late) / 2}
}

# Latest clock arrival at a pin, with the late derate, for one corner
proc late_clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  set head "(clk ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no clock arrival at [get_full_name $pin] in $corner"
  }
  return $late
}

# Write the clock arrival at the tile clock pins and at the top's flops
# and SRAMs for each corner, midway between early and late as the port
# budgets take it, and the latest arrival at a flop of the top with the
# late derate
proc report_clock_arrival {stage} {
  set file [open $::report_dir/$stage.clock.rpt w]
  set tile_pins [get_pins -of_objects [get_cells -filter "ref_name == sma_tile" *] -filter "name == clk"]
  set memory_pins [get_pins -of_objects [get_cells -filter "ref_name == fakeram7_256x32" -hier *] -filter "name == clk"]
  set sinks [::clock_arrival::sinks clk]
  foreach corner $::timing_corners {
    set tiles [lmap pin $tile_pins {clock_arrival $pin $corner}]
    set memories [lmap pin $memory_pins {clock_arrival $pin $corner}]
    set flops [dict get $sinks $corner]
    foreach {label times} [list "tile clock pins" $tiles "SRAM clock pins" $memories "top flops" [dict values $flops]] {
      set least [tcl::mathfunc::min {*}$times]
      set most [tcl::mathfunc::max {*}$times]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set line [format "Clock at %s, %s: %d pins, mean %.1f ps, %.1f to %.1f ps, skew %.1f ps" \
        $corner $label [llength $times] $mean $least $most [expr {$most - $least}]]
      puts $line
      puts $file $line
    }
    foreach pin $tile_pins time $tiles {
      puts $file [format "Clock at %s, %s: %.1f ps" $corner [get_full_name $pin] $time]
    }
    set ranked [lsort -real -decreasing -stride 2 -index 1 $flops]
    set latest {0.0 none}
    foreach {pin time} [lrange $ranked 0 39] {
      set late [late_clock_arrival $pin $corner]
      if {$late > [lindex $latest 0]} {
        set latest [list $late [get_full_name $pin]]
      }
    }
    set line [format "Clock at %s, latest at a top flop with the late derate: %.1f ps at %s" $corner {*}$latest]
    puts $line
    puts $file $line
  }
  close $file
}

# Read the tile's own insertion from its slow timing view: the clock tree
# path from its clock pin to its flops, midway between the shortest and
# the longest, at the slew that the H-tree gives the pin
proc tile_insertion {view slew} {
  set text [read [open $view]]
  set pin [string range $text [string first {pin("clk")} $text] end]
  set found {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set table [string range $pin [string first "timing_type : $kind;" $pin] end]
    if {![regexp {cell_rise\((\w+)\)} $table -> template] || ![regexp {values\("([^"]+)"\)} $table -> values]} {
      error "no $kind in $view"
    }
    set layout [string range $text [string first "lu_table_template($template)" $text] end]
    regexp {index_1\("([^"]+)"\)} $layout -> index
    set slews [split $index ,]
    set delays [split $values ,]
    set value [lindex $delays end]
    for {set i 1} {$i < [llength $slews]} {incr i} {
      if {$slew <= [lindex $slews $i]} {
        set low [lindex $slews [expr {$i - 1}]]
        set share [expr {($slew - $low) / ([lindex $slews $i] - $low)}]
        set value [expr {[lindex $delays [expr {$i - 1}]] + $share * ([lindex $delays $i] - [lindex $delays [expr {$i - 1}]])}]
        break
      }
    }
    lappend found $value
  }
  expr {([lindex $found 0] + [lindex $found 1]) / 2}
}

# Mean clock arrival in the tiles' flops at SS: at their clock pins, and
# the tile's own insertion at the slew that the pins see
proc tile_flop_arrival {} {
  set pins [get_pins -of_objects [get_cells -filter "ref_name == sma_tile" *] -filter "name == clk"]
  set times [lmap pin $pins {clock_arrival $pin SS}]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set slew [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max}]]
  set inside [tile_insertion $::tile_views/sma_tile_SS.lib $slew]
  puts [format "Tile clock pins at SS: mean %.1f ps, %.1f to %.1f ps; %.1f ps inside at %.1f ps slew; tiles' flops at %.1f ps" \
    $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $inside $slew [expr {$mean + $inside}]]
  expr {$mean + $inside}
}

# The branch that clocks a pin: the name of the first tap buffer met on
# the way up the clock network, through buffers and clock gates
proc clock_branch_of {iterm} {
  for {set step 0} {$step < 40} {incr step} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return none }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq "NULL"} { return none }
    set inst [$driver getInst]
    set name [$inst getName]
    if {[string match clock_*tap_buffer $name]} { return $name }
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} { set iterm [$inst findITerm A] }
    if {$iterm eq "NULL"} { return none }
  }
  return none
}

# Mean clock arrival at SS of the top's flops, clock gates and SRAMs behind
# one tap buffer
proc branch_arrival {tap} {
  set block [ord::get_db_block]
  set times {}
  dict for {pin time} [dict get [::clock_arrival::sinks clk] SS] {
    set name [get_full_name $pin]
    set slash [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} [string range $name 0 [expr {$slash - 1}]]]]
    }
    if {$inst eq "NULL"} { error "no instance for clock pin $name" }
    if {[clock_branch_of [$inst findITerm [string range $name [expr {$slash + 1}] end]]] eq $tap} {
      lappend times $time
    }
  }
  if {[llength $times] == 0} { error "no flops behind $tap" }
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# Delay buffers of a branch, in order from its driver. Each new one goes
# in just ahead of the tap, whose net keeps its name.
proc delay_buffers {driver prefix} {
  set found {}
  set net [[[[ord::get_db_block] findInst $driver] findITerm Y] getNet]
  while {1} {
    set next NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match ${prefix}* [[$iterm getInst] getName]]} {
        set next [$iterm getInst]
      }
    }
    if {$next eq "NULL"} {
      return $found
    }
    lappend found $next
    set net [[$next findITerm Y] getNet]
  }
}

# Move a branch of the designed tree by delay buffers between its driver
# and its tap, until the arrival that the measure command returns (at SS,
# midway between early and late) is at the target. Buffers go in ahead of
# the tap or come out after the driver, then each one in turn takes the
# size that comes nearest, in steps of a few ps. They are LVT like the
# rest of the tree, so that every branch keeps step with the others
# between corners. The estimate command is the stage's own.
set delay_cells {
  BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L
  BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
}
proc delay_branch {label driver tap net prefix measure target estimate} {
  set block [ord::get_db_block]
  set tap_pin [get_pins $tap/A]
  set start [[$block findInst $driver] getLocation]
  set end [[$block findInst $tap] getLocation]
  set wanted [expr {[clock_arrival $tap_pin SS] + $target - [eval $measure]}]
  puts [format "%s: tap at %.1f ps, wanted at %.1f ps for a target of %.1f ps" $label [clock_arrival $tap_pin SS] $wanted $target]
  foreach inst [concat [list [$block findInst $driver] [$block findInst $tap]] [delay_buffers $driver $prefix]] {
    unset_dont_touch [get_cells [$inst getName]]
  }
  set step 30.0
  while {[clock_arrival $tap_pin SS] < $wanted - $step / 2 && [llength [delay_buffers $driver $prefix]] < 40} {
    set before [clock_arrival $tap_pin SS]
    set share [expr {([llength [delay_buffers $driver $prefix]] + 1) / 41.0}]
    set x [expr {([lindex $start 0] + ([lindex $end 0] - [lindex $start 0]) * $share) / 1000.0 + 1.0}]
    set y [expr {([lindex $start 1] + ([lindex $end 1] - [lindex $start 1]) * $share) / 1000.0}]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $net -location [list $x $y] \
      -buffer_name $prefix -net_name $prefix
    eval $estimate
    set step [expr {[clock_arrival $tap_pin SS] - $before}]
  }
  while {[clock_arrival $tap_pin SS] > $wanted + $step / 2 && [llength [delay_buffers $driver $prefix]] > 0} {
    set before [clock_arrival $tap_pin SS]
    set buffer [lindex [delay_buffers $driver $prefix] 0]
    set output [[$block findInst $driver] findITerm Y]
    set input [$output getNet]
    set next [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    $output disconnect
    odb::dbNet_destroy $input
    $output connect $next
    eval $estimate
    set step [expr {$before - [clock_arrival $tap_pin SS]}]
  }

  # Size the last two buffers in turn to the nearest arrival, which the
  # count of buffers has already brought within one step. The measure
  # moves a little more than the tap, since the tiles' own delay follows
  # the slew at their pins, so the wanted arrival is taken again from it
  # and the sizes chosen once more, up to three times.
  for {set round 0} {$round < 3} {incr round} {
    foreach buffer [lrange [lreverse [delay_buffers $driver $prefix]] 0 1] {
      set best [[$buffer getMaster] getName]
      set best_gap [expr {abs([clock_arrival $tap_pin SS] - $wanted)}]
      foreach cell $::delay_cells {
        $buffer swapMaster [[ord::get_db] findMaster $cell]
        eval $estimate
        set gap [expr {abs([clock_arrival $tap_pin SS] - $wanted)}]
        if {$gap < $best_gap} {
          set best $cell
          set best_gap $gap
        }
      }
      $buffer swapMaster [[ord::get_db] findMaster $best]
      eval $estimate
    }
    set miss [expr {[eval $measure] - $target}]
    if {abs($miss) <= 3.0 || [llength [delay_buffers $driver $prefix]] == 0} break
    set wanted [expr {[clock_arrival $tap_pin SS] - $miss}]
  }
  puts [format "%s: %d delay buffers, tap at %.1f ps, %.1f ps from the target" $label \
    [llength [delay_buffers $driver $prefix]] [clock_arrival $tap_pin SS] [expr {[eval $measure] - $target}]]
  foreach inst [concat [list [$block findInst $driver] [$block findInst $tap]] [delay_buffers $driver $prefix]] {
    set_dont_touch [get_cells [$inst getName]]
  }
}

# Targets of the designed tree at SS, midway between early and late as
# the layout's timer estimates them after the tree. In run top-route-16
# the extracted layout read the tiles' flops 20 ps later than this
# estimate, and sign-off's extraction read the tile clock pins another
# 11 to 21 ps later, which put the latest tile flop about 37 ps over
# the 575 ps it should reach with the late derate. The tiles' flops
# therefore aim at 487 ps. The top's own flops, which hold the port
# registers and set the mean that the port budgets count from, come out
# of extraction about 7 ps earlier than this estimate, and their latest
# flop lies about 25 ps after their mean. They aim 28 ps after the tiles'
# estimate, at 515 ps, so that their latest flop stays near 575 ps too.
# The registers that take the stream inputs aim 8 ps before the rest of
# the top, so that they need less hold padding at FF, which would cost
# their setup at SS (design review R14). Sign-off's port skew limit of
# 44.45 ps bounds the lead: aimed 20 ps early, they came up to 50 ps
# before the port registers' mean at SS once extracted (run
# top-signoff-4), because this estimate reads their long branch later
# than extraction does.
set tile_flop_target 487.0
set top_flop_offset 28.0
set input_register_lead 8.0

# Repair the stream inputs' hold apart from the rest, with plain buffers
# and no margin. The port budgets let the neighbours' data change at the
# reference register's early clock, and the input registers are checked
# at their late clock, so with the 5% derates an input needs some padding
# at FF however early its register stands. A delay cell costs about 2.6
# times its FF delay at SS and a buffer about 1.9 times, and that SS
# delay comes off the input's setup against the neighbours (design
# review R14). With hold cells at the tree stage's margin, a_data[404]
# missed setup against the neighbours by 51.0 ps (run top-route-23); with
# plain buffers the activation inputs miss by 12.7 ps (run top-route-24).
# The false hold path only orders the two repairs: it is removed before
# the second one, and no exception reaches the constraints or sign-off.
set stream_inputs {w_valid w_type[*] w_data[*] a_valid a_data[*] r_ready}
proc repair_hold_apart_from_inputs {margin} {
  set inputs [get_ports $::stream_inputs]
  set_false_path -hold -from $inputs
  repair_timing -hold -hold_margin $margin
  unset_path_exceptions -hold -from $inputs
  set_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
  repair_timing -hold -hold_margin 0
  allow_hold_cells
}

# Offsets of rows 0 and 2 against rows 1 and 3 at the tree stage, in ps,
# for the trim buffers of flow/top/cts.tcl. Rows 1 and 3 reach their
# drivers through a row pitch of M7 more, which sign-off's extraction
# reads 15 ps slower on the mean than the tree stage's estimate (run
# extraction-1, midway between early and late at SS).
set row_trim_offsets {0 15.0 2 15.0}

# Time the stream inputs' setup against the neighbours' clock, as the own
# port timing check does (design review R14 and R16), in the stages that
# repair. Sign-off's budgets count from the block's mean arrival, near
# 505 ps at SS, and the neighbours launch at 590 ps, so the inputs' maximum
# delays grow by the difference; the minimum delays stay at sign-off's 0.
# Hold repair then pads an input only as far as its setup against the
# neighbours allows, and setup repair works on the inputs' logic paths.
# Call it once the stage's parasitics are estimated. The final stage's
# reports keep sign-off's budgets.
set neighbours_latency 590.0
set stream_input_budgets {{w_valid w_type[*] w_data[*]} 355 {a_valid a_data[*]} 445 {r_ready} 400}
proc time_inputs_against_neighbours {} {
  set outside [at_mean_arrival clk]
  set reference [lindex $outside [expr {[lsearch -exact $outside -reference_pin] + 1}]]
  set lead [expr {$::neighbours_latency - [late_clock_arrival $reference SS]}]
  foreach {ports budget} $::stream_input_budgets {
    set_input_delay {*}$outside -max [expr {$budget + $lead}] [get_ports $ports]
  }
  puts [format "Stream inputs timed against the neighbours at %.0f ps: %.1f ps added to their budgets (reference %s)" \
    $::neighbours_latency $lead [get_full_name $reference]]
}

# Mean clock arrival at SS of a list of pins
proc mean_arrival {pins} {
  set times [lmap pin $pins {clock_arrival $pin SS}]
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# Place each branch on its target once the tree is built: the tiles'
# trunk on its own, the top's branch on the tiles' mean and its offset,
# and the input registers' branch ahead of the top's
proc delay_branches {estimate} {
  delay_branch "Tiles' trunk" clock_trunk_buffer clock_centre_buffer clock_trunk clock_trunk_delay \
    tile_flop_arrival $::tile_flop_target $estimate
  set top_target [expr {[tile_flop_arrival] + $::top_flop_offset}]
  delay_branch "Top branch" clock_branch_buffer clock_tap_buffer clock_branch clock_delay \
    {branch_arrival clock_tap_buffer} $top_target $estimate
  delay_branch "Input registers' branch" clock_input_branch_buffer clock_input_tap_buffer clock_input_branch \
    clock_input_delay {branch_arrival clock_input_tap_buffer} [expr {$top_target - $::input_register_lead}] $estimate
}
