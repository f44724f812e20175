# Tile synthesis

# Take the output folder, thread count and sources from the command line
lassign $argv out_dir threads
set sources [lrange $argv 2 end]
source flow/tile/platform.tcl
file mkdir $out_dir
set_thread_count $threads

# Read the slow corner, every threshold flavour
foreach library $slow_libraries {
  read_liberty $library
}
read_lef $tech_lef {*}$cell_lefs
source $platform_dir/setRC.tcl

# Keep plain flops that have a scan twin, and ICGx1 as the only clock gate
set_dont_use $synthesis_dont_use

# Keep every register of the RTL under its own name and polarity, so that
# the sign-off rtl check and the equivalence check can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Turn register enables into clock gates
set_clock_gating -cells $clock_gate_cell

# Read the design and the functional constraints
read_rtl -top sma_tile {*}$sources
read_sdc -read_dir /opt/signoff constraints/sma_tile.func.sdc

# Build and report, keeping the inner stages and the hints that guide
# the equivalence checker
synthesize -stages $out_dir/stages
report_results
report_cell_usage -flat > $out_dir/cells.rpt
report_checks -path_count 20 -format end > $out_dir/paths.rpt
report_checks -path_count 3 >> $out_dir/paths.rpt
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/sma_tile.v
write_hints $out_dir/hints
