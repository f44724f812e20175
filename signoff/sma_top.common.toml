include = "signoff/sma_top.limits.toml"
design = "design.json"

[files]
synth = "build/sma_top/synth/sma_top.v"
def = "build/sma_top/final.def"
gds = "build/sma_top/final.gds"

# Scan flops are swapped in after the floorplan, the top's own flops are
# stitched into eight chains after placement, and each tile's chains are
# joined to their ports in place of the ties that synthesis left, so the
# layout alone has scan_in, scan_out and the scan enable in use. The scan
# inputs are held low as well, because the tiles' scan inputs, which the
# comparison sees at the tiles' pins, are tied low in the synthesized
# netlist and come from these ports in the layout. In functional mode the
# tester holds every scan port static.
[[inserted]]
hold = { scan_en = 0, scan_in = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in, the top's chains stitched and the tiles' chains joined to their ports by the layout flow"

[[mode]]
name = "func"
sdc = ["constraints/sma_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sma_top.shift.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# The tile is hardened once and placed sixteen times. Its views and GDS
# come from the tile's own flow.
[[macro]]
name = "sma_tile"
lef = "build/sma_tile/views/sma_tile.lef"
gds = "build/sma_tile/final.gds"
lib = { SS = "build/sma_tile/views/sma_tile_SS.lib", TT = "build/sma_tile/views/sma_tile_TT.lib", FF = "build/sma_tile/views/sma_tile_FF.lib" }
