include = "signoff/sma_top.limits.toml"
design = "design.json"

[files]
synth = "build/sma_top/synth/sma_top.v"
def = "build/sma_top/final.def"
gds = "build/sma_top/final.gds"

# Scan flops are swapped in after the floorplan, the top's own flops are
# stitched into eight chains after placement, and each tile's chains are
# joined to their ports in place of the ties that synthesis left, so the
# layout alone has scan_in, scan_out and the scan enable in use
[[inserted]]
hold = { scan_en = 0 }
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

# Feed points where the SoC's M8 straps cross the top's M7 straps, with a
# VDD and a VSS strap on M8 every 40 um as the integration notes assume.
# The lists are written by flow/top/feed_points.py from the final DEF.
[power]
sources.VDD = [["M7", 17.960, 20.000], ["M7", 41.720, 20.000], ["M7", 65.480, 20.000], ["M7", 89.240, 20.000], ["M7", 113.000, 20.000], ["M7", 136.760, 20.000], ["M7", 160.520, 20.000], ["M7", 184.280, 20.000], ["M7", 208.040, 20.000], ["M7", 231.800, 20.000], ["M7", 255.560, 20.000], ["M7", 279.320, 20.000], ["M7", 303.080, 20.000], ["M7", 326.840, 20.000], ["M7", 350.600, 20.000], ["M7", 374.360, 20.000], ["M7", 398.120, 20.000], ["M7", 421.880, 20.000], ["M7", 445.640, 20.000], ["M7", 17.960, 60.000], ["M7", 41.720, 60.000], ["M7", 65.480, 60.000], ["M7", 89.240, 60.000], ["M7", 113.000, 60.000], ["M7", 136.760, 60.000], ["M7", 160.520, 60.000], ["M7", 184.280, 60.000], ["M7", 208.040, 60.000], ["M7", 231.800, 60.000], ["M7", 255.560, 60.000], ["M7", 279.320, 60.000], ["M7", 303.080, 60.000], ["M7", 326.840, 60.000], ["M7", 350.600, 60.000], ["M7", 374.360, 60.000], ["M7", 398.120, 60.000], ["M7", 421.880, 60.000], ["M7", 445.640, 60.000], ["M7", 17.960, 100.000], ["M7", 41.720, 100.000], ["M7", 65.480, 100.000], ["M7", 89.240, 100.000], ["M7", 113.000, 100.000], ["M7", 136.760, 100.000], ["M7", 160.520, 100.000], ["M7", 184.280, 100.000], ["M7", 208.040, 100.000], ["M7", 231.800, 100.000], ["M7", 255.560, 100.000], ["M7", 279.320, 100.000], ["M7", 303.080, 100.000], ["M7", 326.840, 100.000], ["M7", 350.600, 100.000], ["M7", 374.360, 100.000], ["M7", 398.120, 100.000], ["M7", 421.880, 100.000], ["M7", 445.640, 100.000], ["M7", 17.960, 140.000], ["M7", 41.720, 140.000], ["M7", 65.480, 140.000], ["M7", 89.240, 140.000], ["M7", 113.000, 140.000], ["M7", 136.760, 140.000], ["M7", 160.520, 140.000], ["M7", 184.280, 140.000], ["M7", 208.040, 140.000], ["M7", 231.800, 140.000], ["M7", 255.560, 140.000], ["M7", 279.320, 140.000], ["M7", 303.080, 140.000], ["M7", 326.840, 140.000], ["M7", 350.600, 140.000], ["M7", 374.360, 140.000], ["M7", 398.120, 140.000], ["M7", 421.880, 140.000], ["M7", 445.640, 140.000], ["M7", 17.960, 180.000], ["M7", 41.720, 180.000], ["M7", 65.480, 180.000], ["M7", 89.240, 180.000], ["M7", 113.000, 180.000], ["M7", 136.760, 180.000], ["M7", 160.520, 180.000], ["M7", 184.280, 180.000], ["M7", 208.040, 180.000], ["M7", 231.800, 180.000], ["M7", 255.560, 180.000], ["M7", 279.320, 180.000], ["M7", 303.080, 180.000], ["M7", 326.840, 180.000], ["M7", 350.600, 180.000], ["M7", 374.360, 180.000], ["M7", 398.120, 180.000], ["M7", 421.880, 180.000], ["M7", 445.640, 180.000], ["M7", 17.960, 220.000], ["M7", 41.720, 220.000], ["M7", 65.480, 220.000], ["M7", 89.240, 220.000], ["M7", 113.000, 220.000], ["M7", 136.760, 220.000], ["M7", 160.520, 220.000], ["M7", 184.280, 220.000], ["M7", 208.040, 220.000], ["M7", 231.800, 220.000], ["M7", 255.560, 220.000], ["M7", 279.320, 220.000], ["M7", 303.080, 220.000], ["M7", 326.840, 220.000], ["M7", 350.600, 220.000], ["M7", 374.360, 220.000], ["M7", 398.120, 220.000], ["M7", 421.880, 220.000], ["M7", 445.640, 220.000], ["M7", 17.960, 260.000], ["M7", 41.720, 260.000], ["M7", 65.480, 260.000], ["M7", 89.240, 260.000], ["M7", 113.000, 260.000], ["M7", 136.760, 260.000], ["M7", 160.520, 260.000], ["M7", 184.280, 260.000], ["M7", 208.040, 260.000], ["M7", 231.800, 260.000], ["M7", 255.560, 260.000], ["M7", 279.320, 260.000], ["M7", 303.080, 260.000], ["M7", 326.840, 260.000], ["M7", 350.600, 260.000], ["M7", 374.360, 260.000], ["M7", 398.120, 260.000], ["M7", 421.880, 260.000], ["M7", 445.640, 260.000], ["M7", 17.960, 300.000], ["M7", 41.720, 300.000], ["M7", 65.480, 300.000], ["M7", 89.240, 300.000], ["M7", 113.000, 300.000], ["M7", 136.760, 300.000], ["M7", 160.520, 300.000], ["M7", 184.280, 300.000], ["M7", 208.040, 300.000], ["M7", 231.800, 300.000], ["M7", 255.560, 300.000], ["M7", 279.320, 300.000], ["M7", 303.080, 300.000], ["M7", 326.840, 300.000], ["M7", 350.600, 300.000], ["M7", 374.360, 300.000], ["M7", 398.120, 300.000], ["M7", 421.880, 300.000], ["M7", 445.640, 300.000], ["M7", 17.960, 340.000], ["M7", 41.720, 340.000], ["M7", 65.480, 340.000], ["M7", 89.240, 340.000], ["M7", 113.000, 340.000], ["M7", 136.760, 340.000], ["M7", 160.520, 340.000], ["M7", 184.280, 340.000], ["M7", 208.040, 340.000], ["M7", 231.800, 340.000], ["M7", 255.560, 340.000], ["M7", 279.320, 340.000], ["M7", 303.080, 340.000], ["M7", 326.840, 340.000], ["M7", 350.600, 340.000], ["M7", 374.360, 340.000], ["M7", 398.120, 340.000], ["M7", 421.880, 340.000], ["M7", 445.640, 340.000], ["M7", 17.960, 380.000], ["M7", 41.720, 380.000], ["M7", 65.480, 380.000], ["M7", 89.240, 380.000], ["M7", 113.000, 380.000], ["M7", 136.760, 380.000], ["M7", 160.520, 380.000], ["M7", 184.280, 380.000], ["M7", 208.040, 380.000], ["M7", 231.800, 380.000], ["M7", 255.560, 380.000], ["M7", 279.320, 380.000], ["M7", 303.080, 380.000], ["M7", 326.840, 380.000], ["M7", 350.600, 380.000], ["M7", 374.360, 380.000], ["M7", 398.120, 380.000], ["M7", 421.880, 380.000], ["M7", 445.640, 380.000]]
sources.VSS = [["M7", 6.080, 40.000], ["M7", 29.840, 40.000], ["M7", 53.600, 40.000], ["M7", 77.360, 40.000], ["M7", 101.120, 40.000], ["M7", 124.880, 40.000], ["M7", 148.640, 40.000], ["M7", 172.400, 40.000], ["M7", 196.160, 40.000], ["M7", 219.920, 40.000], ["M7", 243.680, 40.000], ["M7", 267.440, 40.000], ["M7", 291.200, 40.000], ["M7", 314.960, 40.000], ["M7", 338.720, 40.000], ["M7", 362.480, 40.000], ["M7", 386.240, 40.000], ["M7", 410.000, 40.000], ["M7", 433.760, 40.000], ["M7", 457.520, 40.000], ["M7", 6.080, 80.000], ["M7", 29.840, 80.000], ["M7", 53.600, 80.000], ["M7", 77.360, 80.000], ["M7", 101.120, 80.000], ["M7", 124.880, 80.000], ["M7", 148.640, 80.000], ["M7", 172.400, 80.000], ["M7", 196.160, 80.000], ["M7", 219.920, 80.000], ["M7", 243.680, 80.000], ["M7", 267.440, 80.000], ["M7", 291.200, 80.000], ["M7", 314.960, 80.000], ["M7", 338.720, 80.000], ["M7", 362.480, 80.000], ["M7", 386.240, 80.000], ["M7", 410.000, 80.000], ["M7", 433.760, 80.000], ["M7", 457.520, 80.000], ["M7", 6.080, 120.000], ["M7", 29.840, 120.000], ["M7", 53.600, 120.000], ["M7", 77.360, 120.000], ["M7", 101.120, 120.000], ["M7", 124.880, 120.000], ["M7", 148.640, 120.000], ["M7", 172.400, 120.000], ["M7", 196.160, 120.000], ["M7", 219.920, 120.000], ["M7", 243.680, 120.000], ["M7", 267.440, 120.000], ["M7", 291.200, 120.000], ["M7", 314.960, 120.000], ["M7", 338.720, 120.000], ["M7", 362.480, 120.000], ["M7", 386.240, 120.000], ["M7", 410.000, 120.000], ["M7", 433.760, 120.000], ["M7", 457.520, 120.000], ["M7", 6.080, 160.000], ["M7", 29.840, 160.000], ["M7", 53.600, 160.000], ["M7", 77.360, 160.000], ["M7", 101.120, 160.000], ["M7", 124.880, 160.000], ["M7", 148.640, 160.000], ["M7", 172.400, 160.000], ["M7", 196.160, 160.000], ["M7", 219.920, 160.000], ["M7", 243.680, 160.000], ["M7", 267.440, 160.000], ["M7", 291.200, 160.000], ["M7", 314.960, 160.000], ["M7", 338.720, 160.000], ["M7", 362.480, 160.000], ["M7", 386.240, 160.000], ["M7", 410.000, 160.000], ["M7", 433.760, 160.000], ["M7", 457.520, 160.000], ["M7", 6.080, 200.000], ["M7", 29.840, 200.000], ["M7", 53.600, 200.000], ["M7", 77.360, 200.000], ["M7", 101.120, 200.000], ["M7", 124.880, 200.000], ["M7", 148.640, 200.000], ["M7", 172.400, 200.000], ["M7", 196.160, 200.000], ["M7", 219.920, 200.000], ["M7", 243.680, 200.000], ["M7", 267.440, 200.000], ["M7", 291.200, 200.000], ["M7", 314.960, 200.000], ["M7", 338.720, 200.000], ["M7", 362.480, 200.000], ["M7", 386.240, 200.000], ["M7", 410.000, 200.000], ["M7", 433.760, 200.000], ["M7", 457.520, 200.000], ["M7", 6.080, 240.000], ["M7", 29.840, 240.000], ["M7", 53.600, 240.000], ["M7", 77.360, 240.000], ["M7", 101.120, 240.000], ["M7", 124.880, 240.000], ["M7", 148.640, 240.000], ["M7", 172.400, 240.000], ["M7", 196.160, 240.000], ["M7", 219.920, 240.000], ["M7", 243.680, 240.000], ["M7", 267.440, 240.000], ["M7", 291.200, 240.000], ["M7", 314.960, 240.000], ["M7", 338.720, 240.000], ["M7", 362.480, 240.000], ["M7", 386.240, 240.000], ["M7", 410.000, 240.000], ["M7", 433.760, 240.000], ["M7", 457.520, 240.000], ["M7", 6.080, 280.000], ["M7", 29.840, 280.000], ["M7", 53.600, 280.000], ["M7", 77.360, 280.000], ["M7", 101.120, 280.000], ["M7", 124.880, 280.000], ["M7", 148.640, 280.000], ["M7", 172.400, 280.000], ["M7", 196.160, 280.000], ["M7", 219.920, 280.000], ["M7", 243.680, 280.000], ["M7", 267.440, 280.000], ["M7", 291.200, 280.000], ["M7", 314.960, 280.000], ["M7", 338.720, 280.000], ["M7", 362.480, 280.000], ["M7", 386.240, 280.000], ["M7", 410.000, 280.000], ["M7", 433.760, 280.000], ["M7", 457.520, 280.000], ["M7", 6.080, 320.000], ["M7", 29.840, 320.000], ["M7", 53.600, 320.000], ["M7", 77.360, 320.000], ["M7", 101.120, 320.000], ["M7", 124.880, 320.000], ["M7", 148.640, 320.000], ["M7", 172.400, 320.000], ["M7", 196.160, 320.000], ["M7", 219.920, 320.000], ["M7", 243.680, 320.000], ["M7", 267.440, 320.000], ["M7", 291.200, 320.000], ["M7", 314.960, 320.000], ["M7", 338.720, 320.000], ["M7", 362.480, 320.000], ["M7", 386.240, 320.000], ["M7", 410.000, 320.000], ["M7", 433.760, 320.000], ["M7", 457.520, 320.000], ["M7", 6.080, 360.000], ["M7", 29.840, 360.000], ["M7", 53.600, 360.000], ["M7", 77.360, 360.000], ["M7", 101.120, 360.000], ["M7", 124.880, 360.000], ["M7", 148.640, 360.000], ["M7", 172.400, 360.000], ["M7", 196.160, 360.000], ["M7", 219.920, 360.000], ["M7", 243.680, 360.000], ["M7", 267.440, 360.000], ["M7", 291.200, 360.000], ["M7", 314.960, 360.000], ["M7", 338.720, 360.000], ["M7", 362.480, 360.000], ["M7", 386.240, 360.000], ["M7", 410.000, 360.000], ["M7", 433.760, 360.000], ["M7", 457.520, 360.000]]
