# Port timing of the top against the neighbours' clock

# Usage: sta -exit checks/port_timing.tcl with TOP_NETLIST, TOP_SPEF_SS,
# TOP_SPEF_FF, TILE_VIEWS (the tile's timing views) and PORTLESS_SDC (the
# functional constraints without port delays) set in the environment.
#
# The sign-off constraints count the port budgets from this block's own
# mean clock arrival. The weight buffer and the shared buffer that drive
# and take the streams are balanced to 590 ps at SS, the specification's
# insertion limit (Targets), so the budgets are timed here once more
# against an ideal clock at that latency. At FF the neighbours' clock may
# arrive anywhere in the range that the integration notes state (section
# Clock and reset), and the budgets are timed at both ends of it. Each
# stream keeps its budget in both directions (Targets; the architecture's
# port budgets), with no hold margin outside.
fconfigure stdout -buffering line
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set neighbours {SS {590.0} FF {320.0 370.0}}
source [file dirname [info script]]/verdicts.tcl
proc stop {item detail} {
  judge 0 $item $detail
  puts "$::passed passed, $::failed failed"
  exit 1
}

# Inputs
set corners {SS FF}
set missing {}
foreach file [list $::env(TOP_NETLIST) $::env(TOP_SPEF_SS) $::env(TOP_SPEF_FF) $::env(PORTLESS_SDC) $library_dir/fakeram7_256x32.lib] {
  if {![file exists $file] || [file size $file] == 0} { lappend missing $file }
}
foreach corner $corners {
  set view $::env(TILE_VIEWS)/sma_tile_$corner.lib
  if {![file exists $view] || [file size $view] == 0} { lappend missing $view }
}
if {[llength $missing] > 0} { stop inputs "missing [join $missing {, }]" }

# Both corners in one session, each with its own cells and tile view
if {[info commands suppress_msg] ne ""} { suppress_msg 1212 } else { suppress_message STA 1212 }
define_corners {*}$corners
foreach corner $corners {
  foreach flavour {RVT LVT SLVT} {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
      set library $library_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_$release
      if {![file exists $library]} { stop libraries "missing $library" }
      read_liberty -corner $corner $library
    }
  }
  read_liberty -corner $corner $library_dir/fakeram7_256x32.lib
  read_liberty -corner $corner $::env(TILE_VIEWS)/sma_tile_$corner.lib
}
read_verilog $::env(TOP_NETLIST)
link_design sma_top
foreach corner $corners {
  read_spef -corner $corner $::env(TOP_SPEF_$corner)
}
# The functional constraints without their port delays, which the timer
# cannot unset once they count from a reference pin
set ::clock_tree_built 1
read_sdc $::env(PORTLESS_SDC)
set_propagated_clock [get_clocks clk]
source /opt/signoff/sdc.tcl

# The port registers' mean clock arrival at each corner, midway between
# early and late, and the neighbours' clock, which scales with the corner
# like theirs (specification, section Port register arrival)
set stream_inputs [get_ports {w_valid w_type[*] w_data[*] a_valid a_data[*] r_ready}]
set stream_outputs [get_ports {w_ready a_ready r_valid r_data[*]}]
set port_registers {}
foreach cell [concat [get_fanout -from $stream_inputs -endpoints_only -only_cells -flat] \
                [get_fanin -to $stream_outputs -startpoints_only -only_cells -flat]] {
  if {[regexp {^(SDF|DFF)} [get_property $cell ref_name]]} {
    dict set port_registers [get_full_name $cell] $cell
  }
}
if {[dict size $port_registers] == 0} { stop "port registers" "none found on the stream ports" }

# Clock arrival at a pin at one corner, midway between early and late
proc clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  set head "(clk ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    stop "clock arrival" "none read at [get_full_name $pin] in $corner"
  }
  expr {($early + $late) / 2}
}
set clock_pins [get_pins -of_objects [dict values $port_registers] -filter "is_clock"]
foreach corner $corners {
  set times [lmap pin $clock_pins {clock_arrival $pin $corner}]
  dict set mean $corner [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  dict set count $corner [llength $times]
}
foreach corner $corners {
  puts [format "NOTE  %s: %d port registers at a mean of %.1f ps, neighbours' clock at %s ps" $corner \
          [dict get $count $corner] [dict get $mean $corner] [join [dict get $neighbours $corner] " and "]]
}

# The streams' ports and budgets, now against the neighbours' clock
set streams {
  weight   {w_valid w_type[*] w_data[*]} {w_ready}           355
  activation {a_valid a_data[*]}         {a_ready}           445
  result   {r_ready}                     {r_valid r_data[*]} 400
}
set inputs {}
set outputs {}
create_clock -name neighbours -period [get_property [get_clocks clk] period]
set_clock_uncertainty -setup 27 [get_clocks neighbours]
set_clock_uncertainty -hold 8 [get_clocks neighbours]
foreach {stream ins outs budget} $streams {
  set in_ports [get_ports $ins]
  set out_ports [get_ports $outs]
  set_input_delay -clock neighbours -max $budget $in_ports
  set_input_delay -clock neighbours -min 0 $in_ports
  set_output_delay -clock neighbours -max $budget $out_ports
  set_output_delay -clock neighbours -min 0 $out_ports
  lappend inputs {*}$in_ports
  lappend outputs {*}$out_ports
}

# Worst slack of each direction and side at each corner
proc worst {side corner args} {
  set paths [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 {*}$args]
  if {[llength $paths] == 0} { return {} }
  set path [lindex $paths 0]
  list [expr {[get_property $path slack]}] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]
}
foreach corner $corners {
  foreach latency [dict get $neighbours $corner] {
    set_clock_latency $latency [get_clocks neighbours]
    foreach {direction selector} [list inputs [list -from $inputs] outputs [list -to $outputs]] {
      foreach {side check} {max setup min hold} {
        set found [worst $side $corner {*}$selector]
        set item [format "%s %s %s at %.0f ps" $check $direction $corner $latency]
        if {[llength $found] == 0} {
          judge 0 $item "no path timed"
          continue
        }
        lassign $found slack from to
        judge [expr {$slack >= 0}] $item [format "worst %.1f ps, %s to %s" $slack $from $to]
      }
    }
  }
}
puts "$passed passed, $failed failed"
if {$failed > 0} { exit 1 }
