# Top routing

set timing_corners {SS FF}
set clock_tree_built 1
source flow/top/session.tcl
source flow/common/extraction.tcl
open_stage cts

# Take out the hold padding that the stream inputs carry beyond need on the
# extracted routes. The tree stage's estimate reads the input registers'
# branch about 15 ps later at FF than extraction does, so its hold repair
# pads the activation data inputs by more than the routed layout needs,
# and each plain buffer costs about twice its FF delay in setup at SS
# against the neighbours (design review R14). On each input's shortest
# path at FF, hold buffers that lie on single-load nets are removed while
# the delay that they add stays within the hold slack less the kept
# margin; the drivers' merged nets lose their wires and are routed again.
# The routed repair that follows mends any hold that this leaves short.
proc trim_input_padding {keep} {
  set block [ord::get_db_block]
  set chosen {}
  set ports 0
  set delay_removed 0.0
  foreach port [get_ports $::stream_inputs] {
    set paths [find_timing_paths -from $port -path_delay min -corner FF]
    if {[llength $paths] == 0} continue
    set path [lindex $paths 0]
    set spare [expr {[get_property $path slack] - $keep}]
    if {$spare <= 0} continue
    set previous {}
    set picked 0
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous ne "" && [get_property $pin direction] eq "output"} {
        set cell [get_cells -of_objects $pin]
        set name [get_full_name $cell]
        set delay [expr {$arrival - $previous}]
        set inst [$block findInst $name]
        if {[string match hold* $name] && $inst ne "NULL" && $delay <= $spare &&
            [llength [[[$inst findITerm A] getNet] getITerms]] == 2 &&
            [llength [[[$inst findITerm Y] getNet] getITerms]] == 2} {
          lappend chosen $inst
          set spare [expr {$spare - $delay}]
          set delay_removed [expr {$delay_removed + $delay}]
          incr picked
        }
      }
      set previous $arrival
    }
    if {$picked > 0} { incr ports }
  }
  puts [format "Input padding: %d hold buffers on %d inputs to remove, %.1f ps at FF, keeping %.1f ps of hold" \
    [llength $chosen] $ports $delay_removed $keep]
  if {[llength $chosen] == 0} return

  # The driver that each removed buffer's chain starts from: its net is
  # the merged one after the removal
  set removed {}
  foreach inst $chosen { dict set removed [$inst getName] 1 }
  set drivers {}
  foreach inst $chosen {
    set driver NULL
    set current $inst
    while 1 {
      set driver NULL
      foreach iterm [[[$current findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
      }
      if {$driver eq "NULL" || ![dict exists $removed [[$driver getInst] getName]]} break
      set current [$driver getInst]
    }
    if {$driver ne "NULL"} {
      dict set drivers "[[$driver getInst] getName]/[[$driver getMTerm] getName]" [list [$driver getInst] [[$driver getMTerm] getName]]
    } else {
      # A chain that starts at the port itself
      set net [[$current findITerm A] getNet]
      dict set drivers "port:[$net getName]" [list port [[lindex [$net getBTerms] 0] getName]]
    }
  }
  global_route -start_incremental
  remove_buffers {*}[lmap inst $chosen {$inst getName}]
  set left 0
  foreach name [dict keys $removed] {
    if {[$block findInst $name] ne "NULL"} { incr left }
  }
  if {$left > 0} { error "$left chosen hold buffers were not removed" }
  set nets 0
  dict for {key driver} $drivers {
    lassign $driver inst mterm
    if {$inst eq "port"} {
      set net [[$block findBTerm $mterm] getNet]
    } else {
      set net [[$inst findITerm $mterm] getNet]
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr nets
  }
  global_route -end_incremental
  puts "Input padding: $nets merged nets to route again"
}

# Route globally on M2 to M7, stopping on any overflow
global_route -congestion_report_file $report_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage global_route
report_clock_arrival global_route
time_inputs_against_neighbours

# Repair what the routed wires cost, then route the changed nets again.
# The branches of the tree keep the delays of the tree stage: the global
# routes' estimate reads the H-tree 50 to 70 ps later than the extracted
# layout, and the top's branches about 15 ps later (run top-route-16).
global_route -start_incremental
repair_timing -setup -setup_margin 5 -skip_vt_swap
allow_hold_cells
repair_hold_apart_from_inputs 15
detailed_placement
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing
report_stage global_repair
report_clock_arrival global_repair

# Route in detail, nothing above M7, where the SoC's grid begins
set route_layers {-bottom_routing_layer M2 -top_routing_layer M7}
detailed_route {*}$route_layers -output_drc $report_dir/route_drc.rpt

# The global routes' estimate reads the clock later than extraction does,
# so time the inputs against the neighbours again on the extracted routes
# before the routed repair
extract_routed_parasitics
time_inputs_against_neighbours
trim_input_padding 20.0
detailed_route {*}$route_layers -output_drc $report_dir/trim_drc.rpt
extract_routed_parasitics
time_inputs_against_neighbours

# Repair on the extracted routes what detailed routing cost, and route the
# changes again, by the hook that the tools give (tools/README.rst). Slew
# keeps a tenth of its limit in hand, because sign-off reads long and
# detoured wires slower than the layout's timer does.
source $::env(ROUTED_REPAIR_HOOK)

save_stage route
