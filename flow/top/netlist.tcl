# Top netlist for the chip

source flow/top/session.tcl
read_db $build_dir/final.odb

# Leave out taps and fill, which carry no logic and have no timing view.
# The cells are named by pattern, since a list of library cells finds
# none of them: they have no Liberty.
write_verilog -remove_cells {TAPCELL_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*} $build_dir/views/$design.v
