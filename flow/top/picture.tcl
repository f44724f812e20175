# Top picture

source flow/tile/platform.tcl
set build_dir $::env(TOP_BUILD)
set stage $::env(TOP_PICTURE_STAGE)

# Read the views and the layout
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $platform_dir/lef/fakeram7_256x32.lef
read_lef $::env(TILE_VIEWS)/sma_tile.lef
read_def $build_dir/$stage.def

# Draw the cells, macros and pins without the grid, which would hide the
# cells at this scale; cells under a pixel high are not drawn, hence the width
save_image -width 3200 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $build_dir/$stage.png
