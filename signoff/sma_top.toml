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

# Feed points where the SoC's M8 straps cross the top's M7 straps, with a
# VDD and a VSS strap on M8 every 40 um as the integration notes assume.
# The lists are written by flow/top/feed_points.py from the final DEF.
[power]
sources.VDD = [["M7", 12.020, 20.000], ["M7", 23.900, 20.000], ["M7", 35.780, 20.000], ["M7", 47.660, 20.000], ["M7", 59.540, 20.000], ["M7", 71.420, 20.000], ["M7", 83.300, 20.000], ["M7", 95.180, 20.000], ["M7", 107.060, 20.000], ["M7", 118.940, 20.000], ["M7", 130.820, 20.000], ["M7", 142.700, 20.000], ["M7", 154.580, 20.000], ["M7", 166.460, 20.000], ["M7", 178.340, 20.000], ["M7", 190.220, 20.000], ["M7", 202.100, 20.000], ["M7", 213.980, 20.000], ["M7", 225.860, 20.000], ["M7", 237.740, 20.000], ["M7", 249.620, 20.000], ["M7", 261.500, 20.000], ["M7", 273.380, 20.000], ["M7", 285.260, 20.000], ["M7", 297.140, 20.000], ["M7", 309.020, 20.000], ["M7", 320.900, 20.000], ["M7", 332.780, 20.000], ["M7", 344.660, 20.000], ["M7", 356.540, 20.000], ["M7", 368.420, 20.000], ["M7", 380.300, 20.000], ["M7", 392.180, 20.000], ["M7", 404.060, 20.000], ["M7", 415.940, 20.000], ["M7", 427.820, 20.000], ["M7", 439.700, 20.000], ["M7", 451.580, 20.000], ["M7", 12.020, 60.000], ["M7", 23.900, 60.000], ["M7", 35.780, 60.000], ["M7", 47.660, 60.000], ["M7", 59.540, 60.000], ["M7", 71.420, 60.000], ["M7", 83.300, 60.000], ["M7", 95.180, 60.000], ["M7", 107.060, 60.000], ["M7", 118.940, 60.000], ["M7", 130.820, 60.000], ["M7", 142.700, 60.000], ["M7", 154.580, 60.000], ["M7", 166.460, 60.000], ["M7", 178.340, 60.000], ["M7", 190.220, 60.000], ["M7", 202.100, 60.000], ["M7", 213.980, 60.000], ["M7", 225.860, 60.000], ["M7", 237.740, 60.000], ["M7", 249.620, 60.000], ["M7", 261.500, 60.000], ["M7", 273.380, 60.000], ["M7", 285.260, 60.000], ["M7", 297.140, 60.000], ["M7", 309.020, 60.000], ["M7", 320.900, 60.000], ["M7", 332.780, 60.000], ["M7", 344.660, 60.000], ["M7", 356.540, 60.000], ["M7", 368.420, 60.000], ["M7", 380.300, 60.000], ["M7", 392.180, 60.000], ["M7", 404.060, 60.000], ["M7", 415.940, 60.000], ["M7", 427.820, 60.000], ["M7", 439.700, 60.000], ["M7", 451.580, 60.000], ["M7", 12.020, 100.000], ["M7", 23.900, 100.000], ["M7", 35.780, 100.000], ["M7", 47.660, 100.000], ["M7", 59.540, 100.000], ["M7", 71.420, 100.000], ["M7", 83.300, 100.000], ["M7", 95.180, 100.000], ["M7", 107.060, 100.000], ["M7", 118.940, 100.000], ["M7", 130.820, 100.000], ["M7", 142.700, 100.000], ["M7", 154.580, 100.000], ["M7", 166.460, 100.000], ["M7", 178.340, 100.000], ["M7", 190.220, 100.000], ["M7", 202.100, 100.000], ["M7", 213.980, 100.000], ["M7", 225.860, 100.000], ["M7", 237.740, 100.000], ["M7", 249.620, 100.000], ["M7", 261.500, 100.000], ["M7", 273.380, 100.000], ["M7", 285.260, 100.000], ["M7", 297.140, 100.000], ["M7", 309.020, 100.000], ["M7", 320.900, 100.000], ["M7", 332.780, 100.000], ["M7", 344.660, 100.000], ["M7", 356.540, 100.000], ["M7", 368.420, 100.000], ["M7", 380.300, 100.000], ["M7", 392.180, 100.000], ["M7", 404.060, 100.000], ["M7", 415.940, 100.000], ["M7", 427.820, 100.000], ["M7", 439.700, 100.000], ["M7", 451.580, 100.000], ["M7", 12.020, 140.000], ["M7", 23.900, 140.000], ["M7", 35.780, 140.000], ["M7", 47.660, 140.000], ["M7", 59.540, 140.000], ["M7", 71.420, 140.000], ["M7", 83.300, 140.000], ["M7", 95.180, 140.000], ["M7", 107.060, 140.000], ["M7", 118.940, 140.000], ["M7", 130.820, 140.000], ["M7", 142.700, 140.000], ["M7", 154.580, 140.000], ["M7", 166.460, 140.000], ["M7", 178.340, 140.000], ["M7", 190.220, 140.000], ["M7", 202.100, 140.000], ["M7", 213.980, 140.000], ["M7", 225.860, 140.000], ["M7", 237.740, 140.000], ["M7", 249.620, 140.000], ["M7", 261.500, 140.000], ["M7", 273.380, 140.000], ["M7", 285.260, 140.000], ["M7", 297.140, 140.000], ["M7", 309.020, 140.000], ["M7", 320.900, 140.000], ["M7", 332.780, 140.000], ["M7", 344.660, 140.000], ["M7", 356.540, 140.000], ["M7", 368.420, 140.000], ["M7", 380.300, 140.000], ["M7", 392.180, 140.000], ["M7", 404.060, 140.000], ["M7", 415.940, 140.000], ["M7", 427.820, 140.000], ["M7", 439.700, 140.000], ["M7", 451.580, 140.000], ["M7", 12.020, 180.000], ["M7", 23.900, 180.000], ["M7", 35.780, 180.000], ["M7", 47.660, 180.000], ["M7", 59.540, 180.000], ["M7", 71.420, 180.000], ["M7", 83.300, 180.000], ["M7", 95.180, 180.000], ["M7", 107.060, 180.000], ["M7", 118.940, 180.000], ["M7", 130.820, 180.000], ["M7", 142.700, 180.000], ["M7", 154.580, 180.000], ["M7", 166.460, 180.000], ["M7", 178.340, 180.000], ["M7", 190.220, 180.000], ["M7", 202.100, 180.000], ["M7", 213.980, 180.000], ["M7", 225.860, 180.000], ["M7", 237.740, 180.000], ["M7", 249.620, 180.000], ["M7", 261.500, 180.000], ["M7", 273.380, 180.000], ["M7", 285.260, 180.000], ["M7", 297.140, 180.000], ["M7", 309.020, 180.000], ["M7", 320.900, 180.000], ["M7", 332.780, 180.000], ["M7", 344.660, 180.000], ["M7", 356.540, 180.000], ["M7", 368.420, 180.000], ["M7", 380.300, 180.000], ["M7", 392.180, 180.000], ["M7", 404.060, 180.000], ["M7", 415.940, 180.000], ["M7", 427.820, 180.000], ["M7", 439.700, 180.000], ["M7", 451.580, 180.000], ["M7", 12.020, 220.000], ["M7", 23.900, 220.000], ["M7", 35.780, 220.000], ["M7", 47.660, 220.000], ["M7", 59.540, 220.000], ["M7", 71.420, 220.000], ["M7", 83.300, 220.000], ["M7", 95.180, 220.000], ["M7", 107.060, 220.000], ["M7", 118.940, 220.000], ["M7", 130.820, 220.000], ["M7", 142.700, 220.000], ["M7", 154.580, 220.000], ["M7", 166.460, 220.000], ["M7", 178.340, 220.000], ["M7", 190.220, 220.000], ["M7", 202.100, 220.000], ["M7", 213.980, 220.000], ["M7", 225.860, 220.000], ["M7", 237.740, 220.000], ["M7", 249.620, 220.000], ["M7", 261.500, 220.000], ["M7", 273.380, 220.000], ["M7", 285.260, 220.000], ["M7", 297.140, 220.000], ["M7", 309.020, 220.000], ["M7", 320.900, 220.000], ["M7", 332.780, 220.000], ["M7", 344.660, 220.000], ["M7", 356.540, 220.000], ["M7", 368.420, 220.000], ["M7", 380.300, 220.000], ["M7", 392.180, 220.000], ["M7", 404.060, 220.000], ["M7", 415.940, 220.000], ["M7", 427.820, 220.000], ["M7", 439.700, 220.000], ["M7", 451.580, 220.000], ["M7", 12.020, 260.000], ["M7", 23.900, 260.000], ["M7", 35.780, 260.000], ["M7", 47.660, 260.000], ["M7", 59.540, 260.000], ["M7", 71.420, 260.000], ["M7", 83.300, 260.000], ["M7", 95.180, 260.000], ["M7", 107.060, 260.000], ["M7", 118.940, 260.000], ["M7", 130.820, 260.000], ["M7", 142.700, 260.000], ["M7", 154.580, 260.000], ["M7", 166.460, 260.000], ["M7", 178.340, 260.000], ["M7", 190.220, 260.000], ["M7", 202.100, 260.000], ["M7", 213.980, 260.000], ["M7", 225.860, 260.000], ["M7", 237.740, 260.000], ["M7", 249.620, 260.000], ["M7", 261.500, 260.000], ["M7", 273.380, 260.000], ["M7", 285.260, 260.000], ["M7", 297.140, 260.000], ["M7", 309.020, 260.000], ["M7", 320.900, 260.000], ["M7", 332.780, 260.000], ["M7", 344.660, 260.000], ["M7", 356.540, 260.000], ["M7", 368.420, 260.000], ["M7", 380.300, 260.000], ["M7", 392.180, 260.000], ["M7", 404.060, 260.000], ["M7", 415.940, 260.000], ["M7", 427.820, 260.000], ["M7", 439.700, 260.000], ["M7", 451.580, 260.000], ["M7", 12.020, 300.000], ["M7", 23.900, 300.000], ["M7", 35.780, 300.000], ["M7", 47.660, 300.000], ["M7", 59.540, 300.000], ["M7", 71.420, 300.000], ["M7", 83.300, 300.000], ["M7", 95.180, 300.000], ["M7", 107.060, 300.000], ["M7", 118.940, 300.000], ["M7", 130.820, 300.000], ["M7", 142.700, 300.000], ["M7", 154.580, 300.000], ["M7", 166.460, 300.000], ["M7", 178.340, 300.000], ["M7", 190.220, 300.000], ["M7", 202.100, 300.000], ["M7", 213.980, 300.000], ["M7", 225.860, 300.000], ["M7", 237.740, 300.000], ["M7", 249.620, 300.000], ["M7", 261.500, 300.000], ["M7", 273.380, 300.000], ["M7", 285.260, 300.000], ["M7", 297.140, 300.000], ["M7", 309.020, 300.000], ["M7", 320.900, 300.000], ["M7", 332.780, 300.000], ["M7", 344.660, 300.000], ["M7", 356.540, 300.000], ["M7", 368.420, 300.000], ["M7", 380.300, 300.000], ["M7", 392.180, 300.000], ["M7", 404.060, 300.000], ["M7", 415.940, 300.000], ["M7", 427.820, 300.000], ["M7", 439.700, 300.000], ["M7", 451.580, 300.000], ["M7", 12.020, 340.000], ["M7", 23.900, 340.000], ["M7", 35.780, 340.000], ["M7", 47.660, 340.000], ["M7", 59.540, 340.000], ["M7", 71.420, 340.000], ["M7", 83.300, 340.000], ["M7", 95.180, 340.000], ["M7", 107.060, 340.000], ["M7", 118.940, 340.000], ["M7", 130.820, 340.000], ["M7", 142.700, 340.000], ["M7", 154.580, 340.000], ["M7", 166.460, 340.000], ["M7", 178.340, 340.000], ["M7", 190.220, 340.000], ["M7", 202.100, 340.000], ["M7", 213.980, 340.000], ["M7", 225.860, 340.000], ["M7", 237.740, 340.000], ["M7", 249.620, 340.000], ["M7", 261.500, 340.000], ["M7", 273.380, 340.000], ["M7", 285.260, 340.000], ["M7", 297.140, 340.000], ["M7", 309.020, 340.000], ["M7", 320.900, 340.000], ["M7", 332.780, 340.000], ["M7", 344.660, 340.000], ["M7", 356.540, 340.000], ["M7", 368.420, 340.000], ["M7", 380.300, 340.000], ["M7", 392.180, 340.000], ["M7", 404.060, 340.000], ["M7", 415.940, 340.000], ["M7", 427.820, 340.000], ["M7", 439.700, 340.000], ["M7", 451.580, 340.000], ["M7", 12.020, 380.000], ["M7", 23.900, 380.000], ["M7", 35.780, 380.000], ["M7", 47.660, 380.000], ["M7", 59.540, 380.000], ["M7", 71.420, 380.000], ["M7", 83.300, 380.000], ["M7", 95.180, 380.000], ["M7", 107.060, 380.000], ["M7", 118.940, 380.000], ["M7", 130.820, 380.000], ["M7", 142.700, 380.000], ["M7", 154.580, 380.000], ["M7", 166.460, 380.000], ["M7", 178.340, 380.000], ["M7", 190.220, 380.000], ["M7", 202.100, 380.000], ["M7", 213.980, 380.000], ["M7", 225.860, 380.000], ["M7", 237.740, 380.000], ["M7", 249.620, 380.000], ["M7", 261.500, 380.000], ["M7", 273.380, 380.000], ["M7", 285.260, 380.000], ["M7", 297.140, 380.000], ["M7", 309.020, 380.000], ["M7", 320.900, 380.000], ["M7", 332.780, 380.000], ["M7", 344.660, 380.000], ["M7", 356.540, 380.000], ["M7", 368.420, 380.000], ["M7", 380.300, 380.000], ["M7", 392.180, 380.000], ["M7", 404.060, 380.000], ["M7", 415.940, 380.000], ["M7", 427.820, 380.000], ["M7", 439.700, 380.000], ["M7", 451.580, 380.000]]
sources.VSS = [["M7", 6.080, 40.000], ["M7", 17.960, 40.000], ["M7", 29.840, 40.000], ["M7", 41.720, 40.000], ["M7", 53.600, 40.000], ["M7", 65.480, 40.000], ["M7", 77.360, 40.000], ["M7", 89.240, 40.000], ["M7", 101.120, 40.000], ["M7", 113.000, 40.000], ["M7", 124.880, 40.000], ["M7", 136.760, 40.000], ["M7", 148.640, 40.000], ["M7", 160.520, 40.000], ["M7", 172.400, 40.000], ["M7", 184.280, 40.000], ["M7", 196.160, 40.000], ["M7", 208.040, 40.000], ["M7", 219.920, 40.000], ["M7", 231.800, 40.000], ["M7", 243.680, 40.000], ["M7", 255.560, 40.000], ["M7", 267.440, 40.000], ["M7", 279.320, 40.000], ["M7", 291.200, 40.000], ["M7", 303.080, 40.000], ["M7", 314.960, 40.000], ["M7", 326.840, 40.000], ["M7", 338.720, 40.000], ["M7", 350.600, 40.000], ["M7", 362.480, 40.000], ["M7", 374.360, 40.000], ["M7", 386.240, 40.000], ["M7", 398.120, 40.000], ["M7", 410.000, 40.000], ["M7", 421.880, 40.000], ["M7", 433.760, 40.000], ["M7", 445.640, 40.000], ["M7", 457.520, 40.000], ["M7", 6.080, 80.000], ["M7", 17.960, 80.000], ["M7", 29.840, 80.000], ["M7", 41.720, 80.000], ["M7", 53.600, 80.000], ["M7", 65.480, 80.000], ["M7", 77.360, 80.000], ["M7", 89.240, 80.000], ["M7", 101.120, 80.000], ["M7", 113.000, 80.000], ["M7", 124.880, 80.000], ["M7", 136.760, 80.000], ["M7", 148.640, 80.000], ["M7", 160.520, 80.000], ["M7", 172.400, 80.000], ["M7", 184.280, 80.000], ["M7", 196.160, 80.000], ["M7", 208.040, 80.000], ["M7", 219.920, 80.000], ["M7", 231.800, 80.000], ["M7", 243.680, 80.000], ["M7", 255.560, 80.000], ["M7", 267.440, 80.000], ["M7", 279.320, 80.000], ["M7", 291.200, 80.000], ["M7", 303.080, 80.000], ["M7", 314.960, 80.000], ["M7", 326.840, 80.000], ["M7", 338.720, 80.000], ["M7", 350.600, 80.000], ["M7", 362.480, 80.000], ["M7", 374.360, 80.000], ["M7", 386.240, 80.000], ["M7", 398.120, 80.000], ["M7", 410.000, 80.000], ["M7", 421.880, 80.000], ["M7", 433.760, 80.000], ["M7", 445.640, 80.000], ["M7", 457.520, 80.000], ["M7", 6.080, 120.000], ["M7", 17.960, 120.000], ["M7", 29.840, 120.000], ["M7", 41.720, 120.000], ["M7", 53.600, 120.000], ["M7", 65.480, 120.000], ["M7", 77.360, 120.000], ["M7", 89.240, 120.000], ["M7", 101.120, 120.000], ["M7", 113.000, 120.000], ["M7", 124.880, 120.000], ["M7", 136.760, 120.000], ["M7", 148.640, 120.000], ["M7", 160.520, 120.000], ["M7", 172.400, 120.000], ["M7", 184.280, 120.000], ["M7", 196.160, 120.000], ["M7", 208.040, 120.000], ["M7", 219.920, 120.000], ["M7", 231.800, 120.000], ["M7", 243.680, 120.000], ["M7", 255.560, 120.000], ["M7", 267.440, 120.000], ["M7", 279.320, 120.000], ["M7", 291.200, 120.000], ["M7", 303.080, 120.000], ["M7", 314.960, 120.000], ["M7", 326.840, 120.000], ["M7", 338.720, 120.000], ["M7", 350.600, 120.000], ["M7", 362.480, 120.000], ["M7", 374.360, 120.000], ["M7", 386.240, 120.000], ["M7", 398.120, 120.000], ["M7", 410.000, 120.000], ["M7", 421.880, 120.000], ["M7", 433.760, 120.000], ["M7", 445.640, 120.000], ["M7", 457.520, 120.000], ["M7", 6.080, 160.000], ["M7", 17.960, 160.000], ["M7", 29.840, 160.000], ["M7", 41.720, 160.000], ["M7", 53.600, 160.000], ["M7", 65.480, 160.000], ["M7", 77.360, 160.000], ["M7", 89.240, 160.000], ["M7", 101.120, 160.000], ["M7", 113.000, 160.000], ["M7", 124.880, 160.000], ["M7", 136.760, 160.000], ["M7", 148.640, 160.000], ["M7", 160.520, 160.000], ["M7", 172.400, 160.000], ["M7", 184.280, 160.000], ["M7", 196.160, 160.000], ["M7", 208.040, 160.000], ["M7", 219.920, 160.000], ["M7", 231.800, 160.000], ["M7", 243.680, 160.000], ["M7", 255.560, 160.000], ["M7", 267.440, 160.000], ["M7", 279.320, 160.000], ["M7", 291.200, 160.000], ["M7", 303.080, 160.000], ["M7", 314.960, 160.000], ["M7", 326.840, 160.000], ["M7", 338.720, 160.000], ["M7", 350.600, 160.000], ["M7", 362.480, 160.000], ["M7", 374.360, 160.000], ["M7", 386.240, 160.000], ["M7", 398.120, 160.000], ["M7", 410.000, 160.000], ["M7", 421.880, 160.000], ["M7", 433.760, 160.000], ["M7", 445.640, 160.000], ["M7", 457.520, 160.000], ["M7", 6.080, 200.000], ["M7", 17.960, 200.000], ["M7", 29.840, 200.000], ["M7", 41.720, 200.000], ["M7", 53.600, 200.000], ["M7", 65.480, 200.000], ["M7", 77.360, 200.000], ["M7", 89.240, 200.000], ["M7", 101.120, 200.000], ["M7", 113.000, 200.000], ["M7", 124.880, 200.000], ["M7", 136.760, 200.000], ["M7", 148.640, 200.000], ["M7", 160.520, 200.000], ["M7", 172.400, 200.000], ["M7", 184.280, 200.000], ["M7", 196.160, 200.000], ["M7", 208.040, 200.000], ["M7", 219.920, 200.000], ["M7", 231.800, 200.000], ["M7", 243.680, 200.000], ["M7", 255.560, 200.000], ["M7", 267.440, 200.000], ["M7", 279.320, 200.000], ["M7", 291.200, 200.000], ["M7", 303.080, 200.000], ["M7", 314.960, 200.000], ["M7", 326.840, 200.000], ["M7", 338.720, 200.000], ["M7", 350.600, 200.000], ["M7", 362.480, 200.000], ["M7", 374.360, 200.000], ["M7", 386.240, 200.000], ["M7", 398.120, 200.000], ["M7", 410.000, 200.000], ["M7", 421.880, 200.000], ["M7", 433.760, 200.000], ["M7", 445.640, 200.000], ["M7", 457.520, 200.000], ["M7", 6.080, 240.000], ["M7", 17.960, 240.000], ["M7", 29.840, 240.000], ["M7", 41.720, 240.000], ["M7", 53.600, 240.000], ["M7", 65.480, 240.000], ["M7", 77.360, 240.000], ["M7", 89.240, 240.000], ["M7", 101.120, 240.000], ["M7", 113.000, 240.000], ["M7", 124.880, 240.000], ["M7", 136.760, 240.000], ["M7", 148.640, 240.000], ["M7", 160.520, 240.000], ["M7", 172.400, 240.000], ["M7", 184.280, 240.000], ["M7", 196.160, 240.000], ["M7", 208.040, 240.000], ["M7", 219.920, 240.000], ["M7", 231.800, 240.000], ["M7", 243.680, 240.000], ["M7", 255.560, 240.000], ["M7", 267.440, 240.000], ["M7", 279.320, 240.000], ["M7", 291.200, 240.000], ["M7", 303.080, 240.000], ["M7", 314.960, 240.000], ["M7", 326.840, 240.000], ["M7", 338.720, 240.000], ["M7", 350.600, 240.000], ["M7", 362.480, 240.000], ["M7", 374.360, 240.000], ["M7", 386.240, 240.000], ["M7", 398.120, 240.000], ["M7", 410.000, 240.000], ["M7", 421.880, 240.000], ["M7", 433.760, 240.000], ["M7", 445.640, 240.000], ["M7", 457.520, 240.000], ["M7", 6.080, 280.000], ["M7", 17.960, 280.000], ["M7", 29.840, 280.000], ["M7", 41.720, 280.000], ["M7", 53.600, 280.000], ["M7", 65.480, 280.000], ["M7", 77.360, 280.000], ["M7", 89.240, 280.000], ["M7", 101.120, 280.000], ["M7", 113.000, 280.000], ["M7", 124.880, 280.000], ["M7", 136.760, 280.000], ["M7", 148.640, 280.000], ["M7", 160.520, 280.000], ["M7", 172.400, 280.000], ["M7", 184.280, 280.000], ["M7", 196.160, 280.000], ["M7", 208.040, 280.000], ["M7", 219.920, 280.000], ["M7", 231.800, 280.000], ["M7", 243.680, 280.000], ["M7", 255.560, 280.000], ["M7", 267.440, 280.000], ["M7", 279.320, 280.000], ["M7", 291.200, 280.000], ["M7", 303.080, 280.000], ["M7", 314.960, 280.000], ["M7", 326.840, 280.000], ["M7", 338.720, 280.000], ["M7", 350.600, 280.000], ["M7", 362.480, 280.000], ["M7", 374.360, 280.000], ["M7", 386.240, 280.000], ["M7", 398.120, 280.000], ["M7", 410.000, 280.000], ["M7", 421.880, 280.000], ["M7", 433.760, 280.000], ["M7", 445.640, 280.000], ["M7", 457.520, 280.000], ["M7", 6.080, 320.000], ["M7", 17.960, 320.000], ["M7", 29.840, 320.000], ["M7", 41.720, 320.000], ["M7", 53.600, 320.000], ["M7", 65.480, 320.000], ["M7", 77.360, 320.000], ["M7", 89.240, 320.000], ["M7", 101.120, 320.000], ["M7", 113.000, 320.000], ["M7", 124.880, 320.000], ["M7", 136.760, 320.000], ["M7", 148.640, 320.000], ["M7", 160.520, 320.000], ["M7", 172.400, 320.000], ["M7", 184.280, 320.000], ["M7", 196.160, 320.000], ["M7", 208.040, 320.000], ["M7", 219.920, 320.000], ["M7", 231.800, 320.000], ["M7", 243.680, 320.000], ["M7", 255.560, 320.000], ["M7", 267.440, 320.000], ["M7", 279.320, 320.000], ["M7", 291.200, 320.000], ["M7", 303.080, 320.000], ["M7", 314.960, 320.000], ["M7", 326.840, 320.000], ["M7", 338.720, 320.000], ["M7", 350.600, 320.000], ["M7", 362.480, 320.000], ["M7", 374.360, 320.000], ["M7", 386.240, 320.000], ["M7", 398.120, 320.000], ["M7", 410.000, 320.000], ["M7", 421.880, 320.000], ["M7", 433.760, 320.000], ["M7", 445.640, 320.000], ["M7", 457.520, 320.000], ["M7", 6.080, 360.000], ["M7", 17.960, 360.000], ["M7", 29.840, 360.000], ["M7", 41.720, 360.000], ["M7", 53.600, 360.000], ["M7", 65.480, 360.000], ["M7", 77.360, 360.000], ["M7", 89.240, 360.000], ["M7", 101.120, 360.000], ["M7", 113.000, 360.000], ["M7", 124.880, 360.000], ["M7", 136.760, 360.000], ["M7", 148.640, 360.000], ["M7", 160.520, 360.000], ["M7", 172.400, 360.000], ["M7", 184.280, 360.000], ["M7", 196.160, 360.000], ["M7", 208.040, 360.000], ["M7", 219.920, 360.000], ["M7", 231.800, 360.000], ["M7", 243.680, 360.000], ["M7", 255.560, 360.000], ["M7", 267.440, 360.000], ["M7", 279.320, 360.000], ["M7", 291.200, 360.000], ["M7", 303.080, 360.000], ["M7", 314.960, 360.000], ["M7", 326.840, 360.000], ["M7", 338.720, 360.000], ["M7", 350.600, 360.000], ["M7", 362.480, 360.000], ["M7", 374.360, 360.000], ["M7", 386.240, 360.000], ["M7", 398.120, 360.000], ["M7", 410.000, 360.000], ["M7", 421.880, 360.000], ["M7", 433.760, 360.000], ["M7", 445.640, 360.000], ["M7", 457.520, 360.000]]
