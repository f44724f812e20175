# Layout pictures of the README

source flow/tile/platform.tcl
set level $::env(LEVEL)

# Read the views and the final layout of the level
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
if {$level eq "sma_top"} {
  read_lef $platform_dir/lef/fakeram7_256x32.lef
  read_lef build/sma_tile/views/sma_tile.lef
}
read_def build/$level/final.def

# Draw a small picture without the supply grid, which hides the cells
save_image -width 640 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  doc/layout_[string map {sma_ ""} $level].png
