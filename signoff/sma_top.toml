# Sign-off of the top with the chip's VSS straps on M8 at their worst offset
# Written by flow/top/feed_points.py from build/sma_top/final.def: feed points where
# the chip's M8 straps cross the top's M7 straps, a VDD and a VSS strap every
# 40 um, the last VSS strap 40.00 um and the last VDD strap
# 20.00 um below the north edge.
include = "signoff/sma_top.common.toml"

[power]
sources.VDD = [["M7", 12.020, 10.960], ["M7", 23.900, 10.960], ["M7", 35.780, 10.960], ["M7", 47.660, 10.960], ["M7", 59.540, 10.960], ["M7", 71.420, 10.960], ["M7", 83.300, 10.960], ["M7", 95.180, 10.960], ["M7", 107.060, 10.960], ["M7", 118.940, 10.960], ["M7", 130.820, 10.960], ["M7", 142.700, 10.960], ["M7", 154.580, 10.960], ["M7", 166.460, 10.960], ["M7", 178.340, 10.960], ["M7", 190.220, 10.960], ["M7", 202.100, 10.960], ["M7", 213.980, 10.960], ["M7", 225.860, 10.960], ["M7", 237.740, 10.960], ["M7", 249.620, 10.960], ["M7", 261.500, 10.960], ["M7", 273.380, 10.960], ["M7", 285.260, 10.960], ["M7", 297.140, 10.960], ["M7", 309.020, 10.960], ["M7", 320.900, 10.960], ["M7", 332.780, 10.960], ["M7", 344.660, 10.960], ["M7", 356.540, 10.960], ["M7", 368.420, 10.960], ["M7", 380.300, 10.960], ["M7", 392.180, 10.960], ["M7", 404.060, 10.960], ["M7", 415.940, 10.960], ["M7", 427.820, 10.960], ["M7", 439.700, 10.960], ["M7", 451.580, 10.960], ["M7", 463.460, 10.960], ["M7", 12.020, 50.960], ["M7", 23.900, 50.960], ["M7", 35.780, 50.960], ["M7", 47.660, 50.960], ["M7", 59.540, 50.960], ["M7", 71.420, 50.960], ["M7", 83.300, 50.960], ["M7", 95.180, 50.960], ["M7", 107.060, 50.960], ["M7", 118.940, 50.960], ["M7", 130.820, 50.960], ["M7", 142.700, 50.960], ["M7", 154.580, 50.960], ["M7", 166.460, 50.960], ["M7", 178.340, 50.960], ["M7", 190.220, 50.960], ["M7", 202.100, 50.960], ["M7", 213.980, 50.960], ["M7", 225.860, 50.960], ["M7", 237.740, 50.960], ["M7", 249.620, 50.960], ["M7", 261.500, 50.960], ["M7", 273.380, 50.960], ["M7", 285.260, 50.960], ["M7", 297.140, 50.960], ["M7", 309.020, 50.960], ["M7", 320.900, 50.960], ["M7", 332.780, 50.960], ["M7", 344.660, 50.960], ["M7", 356.540, 50.960], ["M7", 368.420, 50.960], ["M7", 380.300, 50.960], ["M7", 392.180, 50.960], ["M7", 404.060, 50.960], ["M7", 415.940, 50.960], ["M7", 427.820, 50.960], ["M7", 439.700, 50.960], ["M7", 451.580, 50.960], ["M7", 463.460, 50.960], ["M7", 12.020, 90.960], ["M7", 23.900, 90.960], ["M7", 35.780, 90.960], ["M7", 47.660, 90.960], ["M7", 59.540, 90.960], ["M7", 71.420, 90.960], ["M7", 83.300, 90.960], ["M7", 95.180, 90.960], ["M7", 107.060, 90.960], ["M7", 118.940, 90.960], ["M7", 130.820, 90.960], ["M7", 142.700, 90.960], ["M7", 154.580, 90.960], ["M7", 166.460, 90.960], ["M7", 178.340, 90.960], ["M7", 190.220, 90.960], ["M7", 202.100, 90.960], ["M7", 213.980, 90.960], ["M7", 225.860, 90.960], ["M7", 237.740, 90.960], ["M7", 249.620, 90.960], ["M7", 261.500, 90.960], ["M7", 273.380, 90.960], ["M7", 285.260, 90.960], ["M7", 297.140, 90.960], ["M7", 309.020, 90.960], ["M7", 320.900, 90.960], ["M7", 332.780, 90.960], ["M7", 344.660, 90.960], ["M7", 356.540, 90.960], ["M7", 368.420, 90.960], ["M7", 380.300, 90.960], ["M7", 392.180, 90.960], ["M7", 404.060, 90.960], ["M7", 415.940, 90.960], ["M7", 427.820, 90.960], ["M7", 439.700, 90.960], ["M7", 451.580, 90.960], ["M7", 463.460, 90.960], ["M7", 12.020, 130.960], ["M7", 23.900, 130.960], ["M7", 35.780, 130.960], ["M7", 47.660, 130.960], ["M7", 59.540, 130.960], ["M7", 71.420, 130.960], ["M7", 83.300, 130.960], ["M7", 95.180, 130.960], ["M7", 107.060, 130.960], ["M7", 118.940, 130.960], ["M7", 130.820, 130.960], ["M7", 142.700, 130.960], ["M7", 154.580, 130.960], ["M7", 166.460, 130.960], ["M7", 178.340, 130.960], ["M7", 190.220, 130.960], ["M7", 202.100, 130.960], ["M7", 213.980, 130.960], ["M7", 225.860, 130.960], ["M7", 237.740, 130.960], ["M7", 249.620, 130.960], ["M7", 261.500, 130.960], ["M7", 273.380, 130.960], ["M7", 285.260, 130.960], ["M7", 297.140, 130.960], ["M7", 309.020, 130.960], ["M7", 320.900, 130.960], ["M7", 332.780, 130.960], ["M7", 344.660, 130.960], ["M7", 356.540, 130.960], ["M7", 368.420, 130.960], ["M7", 380.300, 130.960], ["M7", 392.180, 130.960], ["M7", 404.060, 130.960], ["M7", 415.940, 130.960], ["M7", 427.820, 130.960], ["M7", 439.700, 130.960], ["M7", 451.580, 130.960], ["M7", 463.460, 130.960], ["M7", 12.020, 170.960], ["M7", 23.900, 170.960], ["M7", 35.780, 170.960], ["M7", 47.660, 170.960], ["M7", 59.540, 170.960], ["M7", 71.420, 170.960], ["M7", 83.300, 170.960], ["M7", 95.180, 170.960], ["M7", 107.060, 170.960], ["M7", 118.940, 170.960], ["M7", 130.820, 170.960], ["M7", 142.700, 170.960], ["M7", 154.580, 170.960], ["M7", 166.460, 170.960], ["M7", 178.340, 170.960], ["M7", 190.220, 170.960], ["M7", 202.100, 170.960], ["M7", 213.980, 170.960], ["M7", 225.860, 170.960], ["M7", 237.740, 170.960], ["M7", 249.620, 170.960], ["M7", 261.500, 170.960], ["M7", 273.380, 170.960], ["M7", 285.260, 170.960], ["M7", 297.140, 170.960], ["M7", 309.020, 170.960], ["M7", 320.900, 170.960], ["M7", 332.780, 170.960], ["M7", 344.660, 170.960], ["M7", 356.540, 170.960], ["M7", 368.420, 170.960], ["M7", 380.300, 170.960], ["M7", 392.180, 170.960], ["M7", 404.060, 170.960], ["M7", 415.940, 170.960], ["M7", 427.820, 170.960], ["M7", 439.700, 170.960], ["M7", 451.580, 170.960], ["M7", 463.460, 170.960], ["M7", 12.020, 210.960], ["M7", 23.900, 210.960], ["M7", 35.780, 210.960], ["M7", 47.660, 210.960], ["M7", 59.540, 210.960], ["M7", 71.420, 210.960], ["M7", 83.300, 210.960], ["M7", 95.180, 210.960], ["M7", 107.060, 210.960], ["M7", 118.940, 210.960], ["M7", 130.820, 210.960], ["M7", 142.700, 210.960], ["M7", 154.580, 210.960], ["M7", 166.460, 210.960], ["M7", 178.340, 210.960], ["M7", 190.220, 210.960], ["M7", 202.100, 210.960], ["M7", 213.980, 210.960], ["M7", 225.860, 210.960], ["M7", 237.740, 210.960], ["M7", 249.620, 210.960], ["M7", 261.500, 210.960], ["M7", 273.380, 210.960], ["M7", 285.260, 210.960], ["M7", 297.140, 210.960], ["M7", 309.020, 210.960], ["M7", 320.900, 210.960], ["M7", 332.780, 210.960], ["M7", 344.660, 210.960], ["M7", 356.540, 210.960], ["M7", 368.420, 210.960], ["M7", 380.300, 210.960], ["M7", 392.180, 210.960], ["M7", 404.060, 210.960], ["M7", 415.940, 210.960], ["M7", 427.820, 210.960], ["M7", 439.700, 210.960], ["M7", 451.580, 210.960], ["M7", 463.460, 210.960], ["M7", 12.020, 250.960], ["M7", 23.900, 250.960], ["M7", 35.780, 250.960], ["M7", 47.660, 250.960], ["M7", 59.540, 250.960], ["M7", 71.420, 250.960], ["M7", 83.300, 250.960], ["M7", 95.180, 250.960], ["M7", 107.060, 250.960], ["M7", 118.940, 250.960], ["M7", 130.820, 250.960], ["M7", 142.700, 250.960], ["M7", 154.580, 250.960], ["M7", 166.460, 250.960], ["M7", 178.340, 250.960], ["M7", 190.220, 250.960], ["M7", 202.100, 250.960], ["M7", 213.980, 250.960], ["M7", 225.860, 250.960], ["M7", 237.740, 250.960], ["M7", 249.620, 250.960], ["M7", 261.500, 250.960], ["M7", 273.380, 250.960], ["M7", 285.260, 250.960], ["M7", 297.140, 250.960], ["M7", 309.020, 250.960], ["M7", 320.900, 250.960], ["M7", 332.780, 250.960], ["M7", 344.660, 250.960], ["M7", 356.540, 250.960], ["M7", 368.420, 250.960], ["M7", 380.300, 250.960], ["M7", 392.180, 250.960], ["M7", 404.060, 250.960], ["M7", 415.940, 250.960], ["M7", 427.820, 250.960], ["M7", 439.700, 250.960], ["M7", 451.580, 250.960], ["M7", 463.460, 250.960], ["M7", 12.020, 290.960], ["M7", 23.900, 290.960], ["M7", 35.780, 290.960], ["M7", 47.660, 290.960], ["M7", 59.540, 290.960], ["M7", 71.420, 290.960], ["M7", 83.300, 290.960], ["M7", 95.180, 290.960], ["M7", 107.060, 290.960], ["M7", 118.940, 290.960], ["M7", 130.820, 290.960], ["M7", 142.700, 290.960], ["M7", 154.580, 290.960], ["M7", 166.460, 290.960], ["M7", 178.340, 290.960], ["M7", 190.220, 290.960], ["M7", 202.100, 290.960], ["M7", 213.980, 290.960], ["M7", 225.860, 290.960], ["M7", 237.740, 290.960], ["M7", 249.620, 290.960], ["M7", 261.500, 290.960], ["M7", 273.380, 290.960], ["M7", 285.260, 290.960], ["M7", 297.140, 290.960], ["M7", 309.020, 290.960], ["M7", 320.900, 290.960], ["M7", 332.780, 290.960], ["M7", 344.660, 290.960], ["M7", 356.540, 290.960], ["M7", 368.420, 290.960], ["M7", 380.300, 290.960], ["M7", 392.180, 290.960], ["M7", 404.060, 290.960], ["M7", 415.940, 290.960], ["M7", 427.820, 290.960], ["M7", 439.700, 290.960], ["M7", 451.580, 290.960], ["M7", 463.460, 290.960], ["M7", 10.535, 330.960], ["M7", 12.020, 330.960], ["M7", 13.505, 330.960], ["M7", 14.990, 330.960], ["M7", 22.415, 330.960], ["M7", 23.900, 330.960], ["M7", 25.385, 330.960], ["M7", 26.870, 330.960], ["M7", 34.295, 330.960], ["M7", 35.780, 330.960], ["M7", 37.265, 330.960], ["M7", 38.750, 330.960], ["M7", 46.175, 330.960], ["M7", 47.660, 330.960], ["M7", 49.145, 330.960], ["M7", 50.630, 330.960], ["M7", 58.055, 330.960], ["M7", 59.540, 330.960], ["M7", 61.025, 330.960], ["M7", 62.510, 330.960], ["M7", 69.935, 330.960], ["M7", 71.420, 330.960], ["M7", 72.905, 330.960], ["M7", 74.390, 330.960], ["M7", 81.815, 330.960], ["M7", 83.300, 330.960], ["M7", 84.785, 330.960], ["M7", 86.270, 330.960], ["M7", 93.695, 330.960], ["M7", 95.180, 330.960], ["M7", 96.665, 330.960], ["M7", 98.150, 330.960], ["M7", 105.575, 330.960], ["M7", 107.060, 330.960], ["M7", 108.545, 330.960], ["M7", 110.030, 330.960], ["M7", 117.455, 330.960], ["M7", 118.940, 330.960], ["M7", 120.425, 330.960], ["M7", 121.910, 330.960], ["M7", 129.335, 330.960], ["M7", 130.820, 330.960], ["M7", 132.305, 330.960], ["M7", 133.790, 330.960], ["M7", 141.215, 330.960], ["M7", 142.700, 330.960], ["M7", 144.185, 330.960], ["M7", 145.670, 330.960], ["M7", 153.095, 330.960], ["M7", 154.580, 330.960], ["M7", 156.065, 330.960], ["M7", 157.550, 330.960], ["M7", 164.975, 330.960], ["M7", 166.460, 330.960], ["M7", 167.945, 330.960], ["M7", 169.430, 330.960], ["M7", 176.855, 330.960], ["M7", 178.340, 330.960], ["M7", 179.825, 330.960], ["M7", 181.310, 330.960], ["M7", 188.735, 330.960], ["M7", 190.220, 330.960], ["M7", 191.705, 330.960], ["M7", 193.190, 330.960], ["M7", 200.615, 330.960], ["M7", 202.100, 330.960], ["M7", 203.585, 330.960], ["M7", 205.070, 330.960], ["M7", 212.495, 330.960], ["M7", 213.980, 330.960], ["M7", 215.465, 330.960], ["M7", 216.950, 330.960], ["M7", 224.375, 330.960], ["M7", 225.860, 330.960], ["M7", 227.345, 330.960], ["M7", 228.830, 330.960], ["M7", 236.255, 330.960], ["M7", 237.740, 330.960], ["M7", 239.225, 330.960], ["M7", 240.710, 330.960], ["M7", 248.135, 330.960], ["M7", 249.620, 330.960], ["M7", 251.105, 330.960], ["M7", 252.590, 330.960], ["M7", 260.015, 330.960], ["M7", 261.500, 330.960], ["M7", 262.985, 330.960], ["M7", 264.470, 330.960], ["M7", 271.895, 330.960], ["M7", 273.380, 330.960], ["M7", 274.865, 330.960], ["M7", 276.350, 330.960], ["M7", 283.775, 330.960], ["M7", 285.260, 330.960], ["M7", 286.745, 330.960], ["M7", 288.230, 330.960], ["M7", 295.655, 330.960], ["M7", 297.140, 330.960], ["M7", 298.625, 330.960], ["M7", 300.110, 330.960], ["M7", 307.535, 330.960], ["M7", 309.020, 330.960], ["M7", 310.505, 330.960], ["M7", 311.990, 330.960], ["M7", 319.415, 330.960], ["M7", 320.900, 330.960], ["M7", 322.385, 330.960], ["M7", 323.870, 330.960], ["M7", 331.295, 330.960], ["M7", 332.780, 330.960], ["M7", 334.265, 330.960], ["M7", 335.750, 330.960], ["M7", 343.175, 330.960], ["M7", 344.660, 330.960], ["M7", 346.145, 330.960], ["M7", 347.630, 330.960], ["M7", 355.055, 330.960], ["M7", 356.540, 330.960], ["M7", 358.025, 330.960], ["M7", 359.510, 330.960], ["M7", 366.935, 330.960], ["M7", 368.420, 330.960], ["M7", 369.905, 330.960], ["M7", 371.390, 330.960], ["M7", 378.815, 330.960], ["M7", 380.300, 330.960], ["M7", 381.785, 330.960], ["M7", 383.270, 330.960], ["M7", 390.695, 330.960], ["M7", 392.180, 330.960], ["M7", 393.665, 330.960], ["M7", 395.150, 330.960], ["M7", 402.575, 330.960], ["M7", 404.060, 330.960], ["M7", 405.545, 330.960], ["M7", 407.030, 330.960], ["M7", 414.455, 330.960], ["M7", 415.940, 330.960], ["M7", 417.425, 330.960], ["M7", 418.910, 330.960], ["M7", 426.335, 330.960], ["M7", 427.820, 330.960], ["M7", 429.305, 330.960], ["M7", 430.790, 330.960], ["M7", 438.215, 330.960], ["M7", 439.700, 330.960], ["M7", 441.185, 330.960], ["M7", 442.670, 330.960], ["M7", 450.095, 330.960], ["M7", 451.580, 330.960], ["M7", 453.065, 330.960], ["M7", 454.550, 330.960], ["M7", 461.975, 330.960], ["M7", 463.460, 330.960], ["M7", 10.535, 370.960], ["M7", 12.020, 370.960], ["M7", 13.505, 370.960], ["M7", 14.990, 370.960], ["M7", 22.415, 370.960], ["M7", 23.900, 370.960], ["M7", 25.385, 370.960], ["M7", 26.870, 370.960], ["M7", 34.295, 370.960], ["M7", 35.780, 370.960], ["M7", 37.265, 370.960], ["M7", 38.750, 370.960], ["M7", 46.175, 370.960], ["M7", 47.660, 370.960], ["M7", 49.145, 370.960], ["M7", 50.630, 370.960], ["M7", 58.055, 370.960], ["M7", 59.540, 370.960], ["M7", 61.025, 370.960], ["M7", 62.510, 370.960], ["M7", 69.935, 370.960], ["M7", 71.420, 370.960], ["M7", 72.905, 370.960], ["M7", 74.390, 370.960], ["M7", 81.815, 370.960], ["M7", 83.300, 370.960], ["M7", 84.785, 370.960], ["M7", 86.270, 370.960], ["M7", 93.695, 370.960], ["M7", 95.180, 370.960], ["M7", 96.665, 370.960], ["M7", 98.150, 370.960], ["M7", 105.575, 370.960], ["M7", 107.060, 370.960], ["M7", 108.545, 370.960], ["M7", 110.030, 370.960], ["M7", 117.455, 370.960], ["M7", 118.940, 370.960], ["M7", 120.425, 370.960], ["M7", 121.910, 370.960], ["M7", 129.335, 370.960], ["M7", 130.820, 370.960], ["M7", 132.305, 370.960], ["M7", 133.790, 370.960], ["M7", 141.215, 370.960], ["M7", 142.700, 370.960], ["M7", 144.185, 370.960], ["M7", 145.670, 370.960], ["M7", 153.095, 370.960], ["M7", 154.580, 370.960], ["M7", 156.065, 370.960], ["M7", 157.550, 370.960], ["M7", 164.975, 370.960], ["M7", 166.460, 370.960], ["M7", 167.945, 370.960], ["M7", 169.430, 370.960], ["M7", 176.855, 370.960], ["M7", 178.340, 370.960], ["M7", 179.825, 370.960], ["M7", 181.310, 370.960], ["M7", 188.735, 370.960], ["M7", 190.220, 370.960], ["M7", 191.705, 370.960], ["M7", 193.190, 370.960], ["M7", 200.615, 370.960], ["M7", 202.100, 370.960], ["M7", 203.585, 370.960], ["M7", 205.070, 370.960], ["M7", 212.495, 370.960], ["M7", 213.980, 370.960], ["M7", 215.465, 370.960], ["M7", 216.950, 370.960], ["M7", 224.375, 370.960], ["M7", 225.860, 370.960], ["M7", 227.345, 370.960], ["M7", 228.830, 370.960], ["M7", 236.255, 370.960], ["M7", 237.740, 370.960], ["M7", 239.225, 370.960], ["M7", 240.710, 370.960], ["M7", 248.135, 370.960], ["M7", 249.620, 370.960], ["M7", 251.105, 370.960], ["M7", 252.590, 370.960], ["M7", 260.015, 370.960], ["M7", 261.500, 370.960], ["M7", 262.985, 370.960], ["M7", 264.470, 370.960], ["M7", 271.895, 370.960], ["M7", 273.380, 370.960], ["M7", 274.865, 370.960], ["M7", 276.350, 370.960], ["M7", 283.775, 370.960], ["M7", 285.260, 370.960], ["M7", 286.745, 370.960], ["M7", 288.230, 370.960], ["M7", 295.655, 370.960], ["M7", 297.140, 370.960], ["M7", 298.625, 370.960], ["M7", 300.110, 370.960], ["M7", 307.535, 370.960], ["M7", 309.020, 370.960], ["M7", 310.505, 370.960], ["M7", 311.990, 370.960], ["M7", 319.415, 370.960], ["M7", 320.900, 370.960], ["M7", 322.385, 370.960], ["M7", 323.870, 370.960], ["M7", 331.295, 370.960], ["M7", 332.780, 370.960], ["M7", 334.265, 370.960], ["M7", 335.750, 370.960], ["M7", 343.175, 370.960], ["M7", 344.660, 370.960], ["M7", 346.145, 370.960], ["M7", 347.630, 370.960], ["M7", 355.055, 370.960], ["M7", 356.540, 370.960], ["M7", 358.025, 370.960], ["M7", 359.510, 370.960], ["M7", 366.935, 370.960], ["M7", 368.420, 370.960], ["M7", 369.905, 370.960], ["M7", 371.390, 370.960], ["M7", 378.815, 370.960], ["M7", 380.300, 370.960], ["M7", 381.785, 370.960], ["M7", 383.270, 370.960], ["M7", 390.695, 370.960], ["M7", 392.180, 370.960], ["M7", 393.665, 370.960], ["M7", 395.150, 370.960], ["M7", 402.575, 370.960], ["M7", 404.060, 370.960], ["M7", 405.545, 370.960], ["M7", 407.030, 370.960], ["M7", 414.455, 370.960], ["M7", 415.940, 370.960], ["M7", 417.425, 370.960], ["M7", 418.910, 370.960], ["M7", 426.335, 370.960], ["M7", 427.820, 370.960], ["M7", 429.305, 370.960], ["M7", 430.790, 370.960], ["M7", 438.215, 370.960], ["M7", 439.700, 370.960], ["M7", 441.185, 370.960], ["M7", 442.670, 370.960], ["M7", 450.095, 370.960], ["M7", 451.580, 370.960], ["M7", 453.065, 370.960], ["M7", 454.550, 370.960], ["M7", 461.975, 370.960], ["M7", 463.460, 370.960]]
sources.VSS = [["M7", 6.080, 30.960], ["M7", 17.960, 30.960], ["M7", 29.840, 30.960], ["M7", 41.720, 30.960], ["M7", 53.600, 30.960], ["M7", 65.480, 30.960], ["M7", 77.360, 30.960], ["M7", 89.240, 30.960], ["M7", 101.120, 30.960], ["M7", 113.000, 30.960], ["M7", 124.880, 30.960], ["M7", 136.760, 30.960], ["M7", 148.640, 30.960], ["M7", 160.520, 30.960], ["M7", 172.400, 30.960], ["M7", 184.280, 30.960], ["M7", 196.160, 30.960], ["M7", 208.040, 30.960], ["M7", 219.920, 30.960], ["M7", 231.800, 30.960], ["M7", 243.680, 30.960], ["M7", 255.560, 30.960], ["M7", 267.440, 30.960], ["M7", 279.320, 30.960], ["M7", 291.200, 30.960], ["M7", 303.080, 30.960], ["M7", 314.960, 30.960], ["M7", 326.840, 30.960], ["M7", 338.720, 30.960], ["M7", 350.600, 30.960], ["M7", 362.480, 30.960], ["M7", 374.360, 30.960], ["M7", 386.240, 30.960], ["M7", 398.120, 30.960], ["M7", 410.000, 30.960], ["M7", 421.880, 30.960], ["M7", 433.760, 30.960], ["M7", 445.640, 30.960], ["M7", 457.520, 30.960], ["M7", 6.080, 70.960], ["M7", 17.960, 70.960], ["M7", 29.840, 70.960], ["M7", 41.720, 70.960], ["M7", 53.600, 70.960], ["M7", 65.480, 70.960], ["M7", 77.360, 70.960], ["M7", 89.240, 70.960], ["M7", 101.120, 70.960], ["M7", 113.000, 70.960], ["M7", 124.880, 70.960], ["M7", 136.760, 70.960], ["M7", 148.640, 70.960], ["M7", 160.520, 70.960], ["M7", 172.400, 70.960], ["M7", 184.280, 70.960], ["M7", 196.160, 70.960], ["M7", 208.040, 70.960], ["M7", 219.920, 70.960], ["M7", 231.800, 70.960], ["M7", 243.680, 70.960], ["M7", 255.560, 70.960], ["M7", 267.440, 70.960], ["M7", 279.320, 70.960], ["M7", 291.200, 70.960], ["M7", 303.080, 70.960], ["M7", 314.960, 70.960], ["M7", 326.840, 70.960], ["M7", 338.720, 70.960], ["M7", 350.600, 70.960], ["M7", 362.480, 70.960], ["M7", 374.360, 70.960], ["M7", 386.240, 70.960], ["M7", 398.120, 70.960], ["M7", 410.000, 70.960], ["M7", 421.880, 70.960], ["M7", 433.760, 70.960], ["M7", 445.640, 70.960], ["M7", 457.520, 70.960], ["M7", 6.080, 110.960], ["M7", 17.960, 110.960], ["M7", 29.840, 110.960], ["M7", 41.720, 110.960], ["M7", 53.600, 110.960], ["M7", 65.480, 110.960], ["M7", 77.360, 110.960], ["M7", 89.240, 110.960], ["M7", 101.120, 110.960], ["M7", 113.000, 110.960], ["M7", 124.880, 110.960], ["M7", 136.760, 110.960], ["M7", 148.640, 110.960], ["M7", 160.520, 110.960], ["M7", 172.400, 110.960], ["M7", 184.280, 110.960], ["M7", 196.160, 110.960], ["M7", 208.040, 110.960], ["M7", 219.920, 110.960], ["M7", 231.800, 110.960], ["M7", 243.680, 110.960], ["M7", 255.560, 110.960], ["M7", 267.440, 110.960], ["M7", 279.320, 110.960], ["M7", 291.200, 110.960], ["M7", 303.080, 110.960], ["M7", 314.960, 110.960], ["M7", 326.840, 110.960], ["M7", 338.720, 110.960], ["M7", 350.600, 110.960], ["M7", 362.480, 110.960], ["M7", 374.360, 110.960], ["M7", 386.240, 110.960], ["M7", 398.120, 110.960], ["M7", 410.000, 110.960], ["M7", 421.880, 110.960], ["M7", 433.760, 110.960], ["M7", 445.640, 110.960], ["M7", 457.520, 110.960], ["M7", 6.080, 150.960], ["M7", 17.960, 150.960], ["M7", 29.840, 150.960], ["M7", 41.720, 150.960], ["M7", 53.600, 150.960], ["M7", 65.480, 150.960], ["M7", 77.360, 150.960], ["M7", 89.240, 150.960], ["M7", 101.120, 150.960], ["M7", 113.000, 150.960], ["M7", 124.880, 150.960], ["M7", 136.760, 150.960], ["M7", 148.640, 150.960], ["M7", 160.520, 150.960], ["M7", 172.400, 150.960], ["M7", 184.280, 150.960], ["M7", 196.160, 150.960], ["M7", 208.040, 150.960], ["M7", 219.920, 150.960], ["M7", 231.800, 150.960], ["M7", 243.680, 150.960], ["M7", 255.560, 150.960], ["M7", 267.440, 150.960], ["M7", 279.320, 150.960], ["M7", 291.200, 150.960], ["M7", 303.080, 150.960], ["M7", 314.960, 150.960], ["M7", 326.840, 150.960], ["M7", 338.720, 150.960], ["M7", 350.600, 150.960], ["M7", 362.480, 150.960], ["M7", 374.360, 150.960], ["M7", 386.240, 150.960], ["M7", 398.120, 150.960], ["M7", 410.000, 150.960], ["M7", 421.880, 150.960], ["M7", 433.760, 150.960], ["M7", 445.640, 150.960], ["M7", 457.520, 150.960], ["M7", 6.080, 190.960], ["M7", 17.960, 190.960], ["M7", 29.840, 190.960], ["M7", 41.720, 190.960], ["M7", 53.600, 190.960], ["M7", 65.480, 190.960], ["M7", 77.360, 190.960], ["M7", 89.240, 190.960], ["M7", 101.120, 190.960], ["M7", 113.000, 190.960], ["M7", 124.880, 190.960], ["M7", 136.760, 190.960], ["M7", 148.640, 190.960], ["M7", 160.520, 190.960], ["M7", 172.400, 190.960], ["M7", 184.280, 190.960], ["M7", 196.160, 190.960], ["M7", 208.040, 190.960], ["M7", 219.920, 190.960], ["M7", 231.800, 190.960], ["M7", 243.680, 190.960], ["M7", 255.560, 190.960], ["M7", 267.440, 190.960], ["M7", 279.320, 190.960], ["M7", 291.200, 190.960], ["M7", 303.080, 190.960], ["M7", 314.960, 190.960], ["M7", 326.840, 190.960], ["M7", 338.720, 190.960], ["M7", 350.600, 190.960], ["M7", 362.480, 190.960], ["M7", 374.360, 190.960], ["M7", 386.240, 190.960], ["M7", 398.120, 190.960], ["M7", 410.000, 190.960], ["M7", 421.880, 190.960], ["M7", 433.760, 190.960], ["M7", 445.640, 190.960], ["M7", 457.520, 190.960], ["M7", 6.080, 230.960], ["M7", 17.960, 230.960], ["M7", 29.840, 230.960], ["M7", 41.720, 230.960], ["M7", 53.600, 230.960], ["M7", 65.480, 230.960], ["M7", 77.360, 230.960], ["M7", 89.240, 230.960], ["M7", 101.120, 230.960], ["M7", 113.000, 230.960], ["M7", 124.880, 230.960], ["M7", 136.760, 230.960], ["M7", 148.640, 230.960], ["M7", 160.520, 230.960], ["M7", 172.400, 230.960], ["M7", 184.280, 230.960], ["M7", 196.160, 230.960], ["M7", 208.040, 230.960], ["M7", 219.920, 230.960], ["M7", 231.800, 230.960], ["M7", 243.680, 230.960], ["M7", 255.560, 230.960], ["M7", 267.440, 230.960], ["M7", 279.320, 230.960], ["M7", 291.200, 230.960], ["M7", 303.080, 230.960], ["M7", 314.960, 230.960], ["M7", 326.840, 230.960], ["M7", 338.720, 230.960], ["M7", 350.600, 230.960], ["M7", 362.480, 230.960], ["M7", 374.360, 230.960], ["M7", 386.240, 230.960], ["M7", 398.120, 230.960], ["M7", 410.000, 230.960], ["M7", 421.880, 230.960], ["M7", 433.760, 230.960], ["M7", 445.640, 230.960], ["M7", 457.520, 230.960], ["M7", 6.080, 270.960], ["M7", 17.960, 270.960], ["M7", 29.840, 270.960], ["M7", 41.720, 270.960], ["M7", 53.600, 270.960], ["M7", 65.480, 270.960], ["M7", 77.360, 270.960], ["M7", 89.240, 270.960], ["M7", 101.120, 270.960], ["M7", 113.000, 270.960], ["M7", 124.880, 270.960], ["M7", 136.760, 270.960], ["M7", 148.640, 270.960], ["M7", 160.520, 270.960], ["M7", 172.400, 270.960], ["M7", 184.280, 270.960], ["M7", 196.160, 270.960], ["M7", 208.040, 270.960], ["M7", 219.920, 270.960], ["M7", 231.800, 270.960], ["M7", 243.680, 270.960], ["M7", 255.560, 270.960], ["M7", 267.440, 270.960], ["M7", 279.320, 270.960], ["M7", 291.200, 270.960], ["M7", 303.080, 270.960], ["M7", 314.960, 270.960], ["M7", 326.840, 270.960], ["M7", 338.720, 270.960], ["M7", 350.600, 270.960], ["M7", 362.480, 270.960], ["M7", 374.360, 270.960], ["M7", 386.240, 270.960], ["M7", 398.120, 270.960], ["M7", 410.000, 270.960], ["M7", 421.880, 270.960], ["M7", 433.760, 270.960], ["M7", 445.640, 270.960], ["M7", 457.520, 270.960], ["M7", 6.080, 310.960], ["M7", 7.565, 310.960], ["M7", 9.050, 310.960], ["M7", 16.475, 310.960], ["M7", 17.960, 310.960], ["M7", 19.445, 310.960], ["M7", 20.930, 310.960], ["M7", 28.355, 310.960], ["M7", 29.840, 310.960], ["M7", 31.325, 310.960], ["M7", 32.810, 310.960], ["M7", 40.235, 310.960], ["M7", 41.720, 310.960], ["M7", 43.205, 310.960], ["M7", 44.690, 310.960], ["M7", 52.115, 310.960], ["M7", 53.600, 310.960], ["M7", 55.085, 310.960], ["M7", 56.570, 310.960], ["M7", 63.995, 310.960], ["M7", 65.480, 310.960], ["M7", 66.965, 310.960], ["M7", 68.450, 310.960], ["M7", 75.875, 310.960], ["M7", 77.360, 310.960], ["M7", 78.845, 310.960], ["M7", 80.330, 310.960], ["M7", 87.755, 310.960], ["M7", 89.240, 310.960], ["M7", 90.725, 310.960], ["M7", 92.210, 310.960], ["M7", 99.635, 310.960], ["M7", 101.120, 310.960], ["M7", 102.605, 310.960], ["M7", 104.090, 310.960], ["M7", 111.515, 310.960], ["M7", 113.000, 310.960], ["M7", 114.485, 310.960], ["M7", 115.970, 310.960], ["M7", 123.395, 310.960], ["M7", 124.880, 310.960], ["M7", 126.365, 310.960], ["M7", 127.850, 310.960], ["M7", 135.275, 310.960], ["M7", 136.760, 310.960], ["M7", 138.245, 310.960], ["M7", 139.730, 310.960], ["M7", 147.155, 310.960], ["M7", 148.640, 310.960], ["M7", 150.125, 310.960], ["M7", 151.610, 310.960], ["M7", 159.035, 310.960], ["M7", 160.520, 310.960], ["M7", 162.005, 310.960], ["M7", 163.490, 310.960], ["M7", 170.915, 310.960], ["M7", 172.400, 310.960], ["M7", 173.885, 310.960], ["M7", 175.370, 310.960], ["M7", 182.795, 310.960], ["M7", 184.280, 310.960], ["M7", 185.765, 310.960], ["M7", 187.250, 310.960], ["M7", 194.675, 310.960], ["M7", 196.160, 310.960], ["M7", 197.645, 310.960], ["M7", 199.130, 310.960], ["M7", 206.555, 310.960], ["M7", 208.040, 310.960], ["M7", 209.525, 310.960], ["M7", 211.010, 310.960], ["M7", 218.435, 310.960], ["M7", 219.920, 310.960], ["M7", 221.405, 310.960], ["M7", 222.890, 310.960], ["M7", 230.315, 310.960], ["M7", 231.800, 310.960], ["M7", 233.285, 310.960], ["M7", 234.770, 310.960], ["M7", 242.195, 310.960], ["M7", 243.680, 310.960], ["M7", 245.165, 310.960], ["M7", 246.650, 310.960], ["M7", 254.075, 310.960], ["M7", 255.560, 310.960], ["M7", 257.045, 310.960], ["M7", 258.530, 310.960], ["M7", 265.955, 310.960], ["M7", 267.440, 310.960], ["M7", 268.925, 310.960], ["M7", 270.410, 310.960], ["M7", 277.835, 310.960], ["M7", 279.320, 310.960], ["M7", 280.805, 310.960], ["M7", 282.290, 310.960], ["M7", 289.715, 310.960], ["M7", 291.200, 310.960], ["M7", 292.685, 310.960], ["M7", 294.170, 310.960], ["M7", 301.595, 310.960], ["M7", 303.080, 310.960], ["M7", 304.565, 310.960], ["M7", 306.050, 310.960], ["M7", 313.475, 310.960], ["M7", 314.960, 310.960], ["M7", 316.445, 310.960], ["M7", 317.930, 310.960], ["M7", 325.355, 310.960], ["M7", 326.840, 310.960], ["M7", 328.325, 310.960], ["M7", 329.810, 310.960], ["M7", 337.235, 310.960], ["M7", 338.720, 310.960], ["M7", 340.205, 310.960], ["M7", 341.690, 310.960], ["M7", 349.115, 310.960], ["M7", 350.600, 310.960], ["M7", 352.085, 310.960], ["M7", 353.570, 310.960], ["M7", 360.995, 310.960], ["M7", 362.480, 310.960], ["M7", 363.965, 310.960], ["M7", 365.450, 310.960], ["M7", 372.875, 310.960], ["M7", 374.360, 310.960], ["M7", 375.845, 310.960], ["M7", 377.330, 310.960], ["M7", 384.755, 310.960], ["M7", 386.240, 310.960], ["M7", 387.725, 310.960], ["M7", 389.210, 310.960], ["M7", 396.635, 310.960], ["M7", 398.120, 310.960], ["M7", 399.605, 310.960], ["M7", 401.090, 310.960], ["M7", 408.515, 310.960], ["M7", 410.000, 310.960], ["M7", 411.485, 310.960], ["M7", 412.970, 310.960], ["M7", 420.395, 310.960], ["M7", 421.880, 310.960], ["M7", 423.365, 310.960], ["M7", 424.850, 310.960], ["M7", 432.275, 310.960], ["M7", 433.760, 310.960], ["M7", 435.245, 310.960], ["M7", 436.730, 310.960], ["M7", 444.155, 310.960], ["M7", 445.640, 310.960], ["M7", 447.125, 310.960], ["M7", 448.610, 310.960], ["M7", 456.035, 310.960], ["M7", 457.520, 310.960], ["M7", 459.005, 310.960], ["M7", 460.490, 310.960], ["M7", 6.080, 350.960], ["M7", 7.565, 350.960], ["M7", 9.050, 350.960], ["M7", 16.475, 350.960], ["M7", 17.960, 350.960], ["M7", 19.445, 350.960], ["M7", 20.930, 350.960], ["M7", 28.355, 350.960], ["M7", 29.840, 350.960], ["M7", 31.325, 350.960], ["M7", 32.810, 350.960], ["M7", 40.235, 350.960], ["M7", 41.720, 350.960], ["M7", 43.205, 350.960], ["M7", 44.690, 350.960], ["M7", 52.115, 350.960], ["M7", 53.600, 350.960], ["M7", 55.085, 350.960], ["M7", 56.570, 350.960], ["M7", 63.995, 350.960], ["M7", 65.480, 350.960], ["M7", 66.965, 350.960], ["M7", 68.450, 350.960], ["M7", 75.875, 350.960], ["M7", 77.360, 350.960], ["M7", 78.845, 350.960], ["M7", 80.330, 350.960], ["M7", 87.755, 350.960], ["M7", 89.240, 350.960], ["M7", 90.725, 350.960], ["M7", 92.210, 350.960], ["M7", 99.635, 350.960], ["M7", 101.120, 350.960], ["M7", 102.605, 350.960], ["M7", 104.090, 350.960], ["M7", 111.515, 350.960], ["M7", 113.000, 350.960], ["M7", 114.485, 350.960], ["M7", 115.970, 350.960], ["M7", 123.395, 350.960], ["M7", 124.880, 350.960], ["M7", 126.365, 350.960], ["M7", 127.850, 350.960], ["M7", 135.275, 350.960], ["M7", 136.760, 350.960], ["M7", 138.245, 350.960], ["M7", 139.730, 350.960], ["M7", 147.155, 350.960], ["M7", 148.640, 350.960], ["M7", 150.125, 350.960], ["M7", 151.610, 350.960], ["M7", 159.035, 350.960], ["M7", 160.520, 350.960], ["M7", 162.005, 350.960], ["M7", 163.490, 350.960], ["M7", 170.915, 350.960], ["M7", 172.400, 350.960], ["M7", 173.885, 350.960], ["M7", 175.370, 350.960], ["M7", 182.795, 350.960], ["M7", 184.280, 350.960], ["M7", 185.765, 350.960], ["M7", 187.250, 350.960], ["M7", 194.675, 350.960], ["M7", 196.160, 350.960], ["M7", 197.645, 350.960], ["M7", 199.130, 350.960], ["M7", 206.555, 350.960], ["M7", 208.040, 350.960], ["M7", 209.525, 350.960], ["M7", 211.010, 350.960], ["M7", 218.435, 350.960], ["M7", 219.920, 350.960], ["M7", 221.405, 350.960], ["M7", 222.890, 350.960], ["M7", 230.315, 350.960], ["M7", 231.800, 350.960], ["M7", 233.285, 350.960], ["M7", 234.770, 350.960], ["M7", 242.195, 350.960], ["M7", 243.680, 350.960], ["M7", 245.165, 350.960], ["M7", 246.650, 350.960], ["M7", 254.075, 350.960], ["M7", 255.560, 350.960], ["M7", 257.045, 350.960], ["M7", 258.530, 350.960], ["M7", 265.955, 350.960], ["M7", 267.440, 350.960], ["M7", 268.925, 350.960], ["M7", 270.410, 350.960], ["M7", 277.835, 350.960], ["M7", 279.320, 350.960], ["M7", 280.805, 350.960], ["M7", 282.290, 350.960], ["M7", 289.715, 350.960], ["M7", 291.200, 350.960], ["M7", 292.685, 350.960], ["M7", 294.170, 350.960], ["M7", 301.595, 350.960], ["M7", 303.080, 350.960], ["M7", 304.565, 350.960], ["M7", 306.050, 350.960], ["M7", 313.475, 350.960], ["M7", 314.960, 350.960], ["M7", 316.445, 350.960], ["M7", 317.930, 350.960], ["M7", 325.355, 350.960], ["M7", 326.840, 350.960], ["M7", 328.325, 350.960], ["M7", 329.810, 350.960], ["M7", 337.235, 350.960], ["M7", 338.720, 350.960], ["M7", 340.205, 350.960], ["M7", 341.690, 350.960], ["M7", 349.115, 350.960], ["M7", 350.600, 350.960], ["M7", 352.085, 350.960], ["M7", 353.570, 350.960], ["M7", 360.995, 350.960], ["M7", 362.480, 350.960], ["M7", 363.965, 350.960], ["M7", 365.450, 350.960], ["M7", 372.875, 350.960], ["M7", 374.360, 350.960], ["M7", 375.845, 350.960], ["M7", 377.330, 350.960], ["M7", 384.755, 350.960], ["M7", 386.240, 350.960], ["M7", 387.725, 350.960], ["M7", 389.210, 350.960], ["M7", 396.635, 350.960], ["M7", 398.120, 350.960], ["M7", 399.605, 350.960], ["M7", 401.090, 350.960], ["M7", 408.515, 350.960], ["M7", 410.000, 350.960], ["M7", 411.485, 350.960], ["M7", 412.970, 350.960], ["M7", 420.395, 350.960], ["M7", 421.880, 350.960], ["M7", 423.365, 350.960], ["M7", 424.850, 350.960], ["M7", 432.275, 350.960], ["M7", 433.760, 350.960], ["M7", 435.245, 350.960], ["M7", 436.730, 350.960], ["M7", 444.155, 350.960], ["M7", 445.640, 350.960], ["M7", 447.125, 350.960], ["M7", 448.610, 350.960], ["M7", 456.035, 350.960], ["M7", 457.520, 350.960], ["M7", 459.005, 350.960], ["M7", 460.490, 350.960]]
