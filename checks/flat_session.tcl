# Flat timing session of a level

# Usage: source from a check run by sta, with CORNER (SS or FF), MODE
# (func or shift), LEVEL (sma_top, or sma_tile alone) and the final netlist
# and extracted parasitics of each level set in the environment
fconfigure stdout -buffering line
set corner $::env(CORNER)
set mode $::env(MODE)
set level $::env(LEVEL)
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set session_start [clock seconds]

proc elapsed {} { expr {[clock seconds] - $::session_start} }

proc stop {item detail} {
  puts "FAIL  $item: $detail"
  puts "0 passed, 1 failed"
  exit 1
}

# Check that every input exists before reading any
set netlists [list $::env(TILE_NETLIST)]
set parasitics [list $::env(TILE_SPEF)]
if {$level eq "sma_top"} {
  lappend netlists $::env(TOP_NETLIST)
  lappend parasitics $::env(TOP_SPEF)
}
set missing {}
foreach file [concat $netlists $parasitics] {
  if {![file exists $file] || [file size $file] == 0} { lappend missing $file }
}
if {[llength $missing] > 0} {
  stop "inputs of $mode at $corner" "missing [join $missing {, }]"
}

# Read the cells of every Vt at the corner, and the SRAM's only view
puts "reading the $corner libraries"
# Silence the kit's many notes on timing groups of output pins
if {[info commands suppress_msg] ne ""} { suppress_msg 1212 } else { suppress_message STA 1212 }
set libraries {}
set missing {}
foreach flavour {RVT LVT SLVT} {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    set library $library_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_$release
    if {[file exists $library]} { lappend libraries $library } else { lappend missing [file tail $library] }
  }
}
if {[llength $missing] > 0} {
  stop libraries "missing [join $missing {, }] in $library_dir"
}
foreach library $libraries { read_liberty $library }
if {$level eq "sma_top"} { read_liberty $library_dir/fakeram7_256x32.lib }

# Link the netlists, the top with its sixteen tiles
puts "reading [join $netlists {, }] ([elapsed] s)"
foreach netlist $netlists { read_verilog $netlist }
link_design $level
set tiles {}
if {$level eq "sma_top"} {
  set tiles [get_cells -filter "ref_name == sma_tile" *]
  if {[llength $tiles] != 16} {
    stop tiles "[llength $tiles] instances of sma_tile in the top, 16 expected"
  }
}

# Read the parasitics of each level, each tile copy under its own path
puts "reading [join $parasitics {, }] ([elapsed] s)"
if {$level eq "sma_top"} {
  read_spef $::env(TOP_SPEF)
  foreach tile $tiles {
    read_spef -path [get_full_name $tile] $::env(TILE_SPEF)
  }
} else {
  read_spef $::env(TILE_SPEF)
}

# Read the mode's committed constraints with the clock tree built, so
# that port budgets count from the mean arrival and the clocks are
# propagated. SDC_DIR names another folder of constraints, for a fault.
set sdc_dir [file normalize [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "constraints"}]]
puts "reading the $mode constraints from $sdc_dir ([elapsed] s)"
set ::clock_tree_built 1
read_sdc $sdc_dir/$level.$mode.sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} { set_propagated_clock $clock }
}
puts "session ready, $mode at $corner ([elapsed] s)"
