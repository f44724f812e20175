# Synthesis of either level

# Take the design, the output folder and the thread count from the command
# line, then the sources. Liberty files among them are the timing views of
# the level's macros, which stand for their contents.
lassign $argv design out_dir threads
set sources [lrange $argv 3 end]
set macro_libraries [lsearch -all -inline -glob $sources *.lib]
set rtl_files [lsearch -all -inline -not -glob $sources *.lib]
source flow/tile/platform.tcl
file mkdir $out_dir
set_thread_count $threads

# Read the slow corner, every threshold flavour, then the macros
foreach library [concat $slow_libraries $macro_libraries] {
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
read_rtl -top $design {*}$rtl_files
read_sdc -read_dir /opt/signoff constraints/$design.func.sdc

# Build and report, keeping the inner stages and the hints that guide
# the equivalence checker
synthesize -stages $out_dir/stages
report_results
report_cell_usage -flat > $out_dir/cells.rpt
report_checks -path_count 20 -format end > $out_dir/paths.rpt
report_checks -path_count 3 >> $out_dir/paths.rpt
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/$design.v
write_hints $out_dir/hints
