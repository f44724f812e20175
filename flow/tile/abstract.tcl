# Tile abstract

source flow/tile/session.tcl
read_db $build_dir/final.odb

# Block each layer that the tile uses, leaving its pins open to the top
write_abstract_lef -bloat_occupied_layers $build_dir/views/$design.lef
