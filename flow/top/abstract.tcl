# Top abstract for the chip: outline, pins and the layers that it blocks

source flow/top/session.tcl
read_db $build_dir/final.odb

# Block each layer that the top uses, leaving its pins open
write_abstract_lef -bloat_occupied_layers $build_dir/views/$design.lef
