# Clock insertion delay, skew and port register arrival

# Usage: sta -exit checks/clock_tree.tcl with CORNER and the inputs of
# checks/flat_session.tcl set in the environment. MODE is func.
source [file dirname [info script]]/flat_session.tcl

source [file dirname [info script]]/verdicts.tcl

# Limits of the specification: the whole block, or a tile's own share
if {$level eq "sma_top"} {
  set insertion_limit 590.0
  set skew_limit 100.0
} else {
  set insertion_limit 280.0
  set skew_limit 40.0
}

# Collect the clock arrival at every flop, late and early, rising edge
puts "collecting clock arrivals ([elapsed] s)"
set late {}
set early {}
set unclocked {}
set memories {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set reference [get_property $cell ref_name]
  set arrival [get_property $pin arrival_max_rise]
  set name [get_full_name $cell]
  if {![regexp {^(SDF|DFF)} $reference]} {
    dict set memories $name [list $reference $arrival]
    continue
  }
  if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
    lappend unclocked $name
    continue
  }
  dict set late $name $arrival
  dict set early $name [get_property $pin arrival_min_rise]
}
set flops [dict size $late]
judge [expr {$flops > 0 && [llength $unclocked] == 0}] "clocked flops $corner" \
  "$flops flops with a clock arrival, [llength $unclocked] without [lrange $unclocked 0 2]"
if {$flops == 0} {
  puts "$passed passed, $failed failed"
  exit 1
}

proc extremes {arrivals} {
  set values [dict values $arrivals]
  set sorted [lsort -real $values]
  set sum 0.0
  foreach value $values { set sum [expr {$sum + $value}] }
  return [list [lindex $sorted 0] [lindex $sorted end] [expr {$sum / [llength $values]}]]
}
proc holder {arrivals value} {
  dict for {name arrival} $arrivals {
    if {$arrival == $value} { return $name }
  }
}

# Insertion delay, judged at the slow corner with late derate
lassign [extremes $late] earliest latest mean
if {$corner eq "SS"} {
  judge [expr {$latest <= $insertion_limit}] "insertion delay $corner" \
    [format "latest %.1f ps at %s, at most %.0f ps (earliest %.1f, mean %.1f)" \
       $latest [holder $late $latest] $insertion_limit $earliest $mean]
} else {
  puts [format "NOTE  insertion delay %s: latest %.1f ps, earliest %.1f, mean %.1f" $corner $latest $earliest $mean]
}

# Skew as the spread of the flops' arrivals, each taken with the same derate
judge [expr {$latest - $earliest <= $skew_limit}] "skew $corner" \
  [format "%.1f ps from %s to %s, at most %.0f ps" [expr {$latest - $earliest}] \
     [holder $late $earliest] [holder $late $latest] $skew_limit]
lassign [extremes $early] early_earliest early_latest early_mean
puts [format "NOTE  spread from the earliest early arrival to the latest late one %s: %.1f ps" \
        $corner [expr {$latest - $early_earliest}]]
dict for {name entry} $memories {
  lassign $entry reference arrival
  puts [format "NOTE  %s (%s) clock arrival %s: %s ps" $name $reference $corner $arrival]
}

# Split the skew into its parts: inside each tile, across the tile means,
# and between the top's flops and the tiles' mean
if {$level eq "sma_top"} {
  set groups {}
  dict for {name arrival} $late {
    if {[regexp {^(u_tile\[\d+\])/} $name -> tile]} {
      dict lappend groups $tile $arrival
    } else {
      dict lappend groups top $arrival
    }
  }
  set tile_means {}
  set widest_inside 0.0
  dict for {group values} $groups {
    set sorted [lsort -real $values]
    set sum 0.0
    foreach value $values { set sum [expr {$sum + $value}] }
    set group_mean [expr {$sum / [llength $values]}]
    set spread [expr {[lindex $sorted end] - [lindex $sorted 0]}]
    puts [format "NOTE  %-12s %6d flops, mean %.1f ps, spread %.1f ps" $group [llength $values] $group_mean $spread]
    if {$group eq "top"} {
      set top_mean $group_mean
    } else {
      lappend tile_means $group_mean
      set widest_inside [expr {max($widest_inside, $spread)}]
    }
  }
  if {[llength $tile_means] > 0 && [info exists top_mean]} {
    set sorted [lsort -real $tile_means]
    set sum 0.0
    foreach value $tile_means { set sum [expr {$sum + $value}] }
    set mean_of_tiles [expr {$sum / [llength $tile_means]}]
    puts [format "NOTE  skew parts %s: inside a tile up to %.1f ps (40), across tile means %.1f ps (30), top flops against the tiles' mean %.1f ps (30)" \
            $corner $widest_inside [expr {[lindex $sorted end] - [lindex $sorted 0]}] [expr {$top_mean - $mean_of_tiles}]]
  }
}

# Port registers of the streams, reported at each corner. The port
# budgets of sign-off and the port timing check against the neighbours'
# clock judge them; a window of their own is no target.
if {$level eq "sma_top"} {
  set inputs [get_ports {w_valid w_type[*] w_data[*] a_valid a_data[*] r_ready}]
  set outputs [get_ports {w_ready a_ready r_valid r_data[*]}]
  foreach {label cells} [list "input registers" [get_fanout -from $inputs -endpoints_only -only_cells -flat] \
                           "output registers" [get_fanin -to $outputs -startpoints_only -only_cells -flat]] {
    set port_arrivals {}
    foreach cell $cells {
      set name [get_full_name $cell]
      if {[dict exists $late $name]} { dict set port_arrivals $name [dict get $late $name] }
    }
    if {[dict size $port_arrivals] == 0} {
      judge 0 "$label $corner" "no register found on the stream ports"
      continue
    }
    lassign [extremes $port_arrivals] port_earliest port_latest port_mean
    puts [format "NOTE  %s %s: %d, mean %.1f ps, from %.1f (%s) to %.1f (%s)" $label $corner \
            [dict size $port_arrivals] $port_mean $port_earliest [holder $port_arrivals $port_earliest] \
            $port_latest [holder $port_arrivals $port_latest]]
  }
}

puts "clock tree of $level at $corner done ([elapsed] s)"
puts "$passed passed, $failed failed"
if {$failed > 0} { exit 1 }
