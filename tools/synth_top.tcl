# Top synthesis with the tile as a black box
#
# gatesyn tools/synth_top.tcl OUT_DIR THREADS TILE_LIBERTY SOURCES..

lassign $argv out_dir threads tile_liberty
set sources [lrange $argv 3 end]
source flow/tile/platform.tcl
file mkdir $out_dir
set_thread_count $threads

# Read the slow corner, every threshold flavour, then the macros: the
# metadata SRAM and the tile's timing view, which stands for its RTL
foreach library $slow_libraries {
  read_liberty $library
}
read_liberty $library_dir/fakeram7_256x32.lib
read_liberty $tile_liberty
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
read_rtl -top sma_top {*}$sources
read_sdc -read_dir /opt/signoff constraints/sma_top.func.sdc

# Build and report
synthesize
report_results
report_cell_usage -flat > $out_dir/cells.rpt
report_checks -path_count 20 -format end > $out_dir/paths.rpt
report_checks -path_count 3 >> $out_dir/paths.rpt
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/sma_top.v
