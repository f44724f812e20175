# Tile picture

source flow/tile/platform.tcl
set build_dir $::env(TILE_BUILD)
set stage $::env(TILE_PICTURE_STAGE)

# Read the views and the layout
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $build_dir/$stage.def

# Draw cells, M5 straps and pins, without the rails of M1 and M2
set hidden {}
foreach layer {M1 V1 M2 V2} {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -width 1500 {*}$hidden $build_dir/$stage.png
