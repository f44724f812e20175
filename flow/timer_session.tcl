# Timer session on a final netlist

fconfigure stdout -buffering line
source flow/tile/platform.tcl
set level $::env(LEVEL)
set corner $::env(CORNER)

# Read the cells of every Vt at the corner and the macros' views. The
# SRAM has a typical view only, which stands in at every corner.
puts "reading the $corner libraries"
suppress_msg 1212
foreach library [corner_libraries $corner] {
  read_liberty $library
}
if {$level eq "sma_top"} {
  read_liberty $library_dir/fakeram7_256x32.lib
  read_liberty $::env(TILE_LIBERTY)
}

# Link the final netlist and read its own extracted parasitics
puts "reading $::env(NETLIST) and $::env(SPEF)"
read_verilog $::env(NETLIST)
link_design $level
read_spef $::env(SPEF)
