# Sign-off of the top with the chip's VDD straps on M8 at their worst offset
# Written by flow/top/feed_points.py from build/sma_top/final.def: feed points where
# the chip's M8 straps cross the top's M7 straps, a VDD and a VSS strap every
# 40 um, the last VDD strap 40.00 um and the last VSS strap
# 20.00 um below the north edge.
include = "signoff/sma_top.common.toml"

[power]
sources.VDD = [["M7", 12.020, 30.960], ["M7", 23.900, 30.960], ["M7", 35.780, 30.960], ["M7", 47.660, 30.960], ["M7", 59.540, 30.960], ["M7", 71.420, 30.960], ["M7", 83.300, 30.960], ["M7", 95.180, 30.960], ["M7", 107.060, 30.960], ["M7", 118.940, 30.960], ["M7", 130.820, 30.960], ["M7", 142.700, 30.960], ["M7", 154.580, 30.960], ["M7", 166.460, 30.960], ["M7", 178.340, 30.960], ["M7", 190.220, 30.960], ["M7", 202.100, 30.960], ["M7", 213.980, 30.960], ["M7", 225.860, 30.960], ["M7", 237.740, 30.960], ["M7", 249.620, 30.960], ["M7", 261.500, 30.960], ["M7", 273.380, 30.960], ["M7", 285.260, 30.960], ["M7", 297.140, 30.960], ["M7", 309.020, 30.960], ["M7", 320.900, 30.960], ["M7", 332.780, 30.960], ["M7", 344.660, 30.960], ["M7", 356.540, 30.960], ["M7", 368.420, 30.960], ["M7", 380.300, 30.960], ["M7", 392.180, 30.960], ["M7", 404.060, 30.960], ["M7", 415.940, 30.960], ["M7", 427.820, 30.960], ["M7", 439.700, 30.960], ["M7", 451.580, 30.960], ["M7", 463.460, 30.960], ["M7", 12.020, 70.960], ["M7", 23.900, 70.960], ["M7", 35.780, 70.960], ["M7", 47.660, 70.960], ["M7", 59.540, 70.960], ["M7", 71.420, 70.960], ["M7", 83.300, 70.960], ["M7", 95.180, 70.960], ["M7", 107.060, 70.960], ["M7", 118.940, 70.960], ["M7", 130.820, 70.960], ["M7", 142.700, 70.960], ["M7", 154.580, 70.960], ["M7", 166.460, 70.960], ["M7", 178.340, 70.960], ["M7", 190.220, 70.960], ["M7", 202.100, 70.960], ["M7", 213.980, 70.960], ["M7", 225.860, 70.960], ["M7", 237.740, 70.960], ["M7", 249.620, 70.960], ["M7", 261.500, 70.960], ["M7", 273.380, 70.960], ["M7", 285.260, 70.960], ["M7", 297.140, 70.960], ["M7", 309.020, 70.960], ["M7", 320.900, 70.960], ["M7", 332.780, 70.960], ["M7", 344.660, 70.960], ["M7", 356.540, 70.960], ["M7", 368.420, 70.960], ["M7", 380.300, 70.960], ["M7", 392.180, 70.960], ["M7", 404.060, 70.960], ["M7", 415.940, 70.960], ["M7", 427.820, 70.960], ["M7", 439.700, 70.960], ["M7", 451.580, 70.960], ["M7", 463.460, 70.960], ["M7", 12.020, 110.960], ["M7", 23.900, 110.960], ["M7", 35.780, 110.960], ["M7", 47.660, 110.960], ["M7", 59.540, 110.960], ["M7", 71.420, 110.960], ["M7", 83.300, 110.960], ["M7", 95.180, 110.960], ["M7", 107.060, 110.960], ["M7", 118.940, 110.960], ["M7", 130.820, 110.960], ["M7", 142.700, 110.960], ["M7", 154.580, 110.960], ["M7", 166.460, 110.960], ["M7", 178.340, 110.960], ["M7", 190.220, 110.960], ["M7", 202.100, 110.960], ["M7", 213.980, 110.960], ["M7", 225.860, 110.960], ["M7", 237.740, 110.960], ["M7", 249.620, 110.960], ["M7", 261.500, 110.960], ["M7", 273.380, 110.960], ["M7", 285.260, 110.960], ["M7", 297.140, 110.960], ["M7", 309.020, 110.960], ["M7", 320.900, 110.960], ["M7", 332.780, 110.960], ["M7", 344.660, 110.960], ["M7", 356.540, 110.960], ["M7", 368.420, 110.960], ["M7", 380.300, 110.960], ["M7", 392.180, 110.960], ["M7", 404.060, 110.960], ["M7", 415.940, 110.960], ["M7", 427.820, 110.960], ["M7", 439.700, 110.960], ["M7", 451.580, 110.960], ["M7", 463.460, 110.960], ["M7", 12.020, 150.960], ["M7", 23.900, 150.960], ["M7", 35.780, 150.960], ["M7", 47.660, 150.960], ["M7", 59.540, 150.960], ["M7", 71.420, 150.960], ["M7", 83.300, 150.960], ["M7", 95.180, 150.960], ["M7", 107.060, 150.960], ["M7", 118.940, 150.960], ["M7", 130.820, 150.960], ["M7", 142.700, 150.960], ["M7", 154.580, 150.960], ["M7", 166.460, 150.960], ["M7", 178.340, 150.960], ["M7", 190.220, 150.960], ["M7", 202.100, 150.960], ["M7", 213.980, 150.960], ["M7", 225.860, 150.960], ["M7", 237.740, 150.960], ["M7", 249.620, 150.960], ["M7", 261.500, 150.960], ["M7", 273.380, 150.960], ["M7", 285.260, 150.960], ["M7", 297.140, 150.960], ["M7", 309.020, 150.960], ["M7", 320.900, 150.960], ["M7", 332.780, 150.960], ["M7", 344.660, 150.960], ["M7", 356.540, 150.960], ["M7", 368.420, 150.960], ["M7", 380.300, 150.960], ["M7", 392.180, 150.960], ["M7", 404.060, 150.960], ["M7", 415.940, 150.960], ["M7", 427.820, 150.960], ["M7", 439.700, 150.960], ["M7", 451.580, 150.960], ["M7", 463.460, 150.960], ["M7", 12.020, 190.960], ["M7", 23.900, 190.960], ["M7", 35.780, 190.960], ["M7", 47.660, 190.960], ["M7", 59.540, 190.960], ["M7", 71.420, 190.960], ["M7", 83.300, 190.960], ["M7", 95.180, 190.960], ["M7", 107.060, 190.960], ["M7", 118.940, 190.960], ["M7", 130.820, 190.960], ["M7", 142.700, 190.960], ["M7", 154.580, 190.960], ["M7", 166.460, 190.960], ["M7", 178.340, 190.960], ["M7", 190.220, 190.960], ["M7", 202.100, 190.960], ["M7", 213.980, 190.960], ["M7", 225.860, 190.960], ["M7", 237.740, 190.960], ["M7", 249.620, 190.960], ["M7", 261.500, 190.960], ["M7", 273.380, 190.960], ["M7", 285.260, 190.960], ["M7", 297.140, 190.960], ["M7", 309.020, 190.960], ["M7", 320.900, 190.960], ["M7", 332.780, 190.960], ["M7", 344.660, 190.960], ["M7", 356.540, 190.960], ["M7", 368.420, 190.960], ["M7", 380.300, 190.960], ["M7", 392.180, 190.960], ["M7", 404.060, 190.960], ["M7", 415.940, 190.960], ["M7", 427.820, 190.960], ["M7", 439.700, 190.960], ["M7", 451.580, 190.960], ["M7", 463.460, 190.960], ["M7", 12.020, 230.960], ["M7", 23.900, 230.960], ["M7", 35.780, 230.960], ["M7", 47.660, 230.960], ["M7", 59.540, 230.960], ["M7", 71.420, 230.960], ["M7", 83.300, 230.960], ["M7", 95.180, 230.960], ["M7", 107.060, 230.960], ["M7", 118.940, 230.960], ["M7", 130.820, 230.960], ["M7", 142.700, 230.960], ["M7", 154.580, 230.960], ["M7", 166.460, 230.960], ["M7", 178.340, 230.960], ["M7", 190.220, 230.960], ["M7", 202.100, 230.960], ["M7", 213.980, 230.960], ["M7", 225.860, 230.960], ["M7", 237.740, 230.960], ["M7", 249.620, 230.960], ["M7", 261.500, 230.960], ["M7", 273.380, 230.960], ["M7", 285.260, 230.960], ["M7", 297.140, 230.960], ["M7", 309.020, 230.960], ["M7", 320.900, 230.960], ["M7", 332.780, 230.960], ["M7", 344.660, 230.960], ["M7", 356.540, 230.960], ["M7", 368.420, 230.960], ["M7", 380.300, 230.960], ["M7", 392.180, 230.960], ["M7", 404.060, 230.960], ["M7", 415.940, 230.960], ["M7", 427.820, 230.960], ["M7", 439.700, 230.960], ["M7", 451.580, 230.960], ["M7", 463.460, 230.960], ["M7", 12.020, 270.960], ["M7", 23.900, 270.960], ["M7", 35.780, 270.960], ["M7", 47.660, 270.960], ["M7", 59.540, 270.960], ["M7", 71.420, 270.960], ["M7", 83.300, 270.960], ["M7", 95.180, 270.960], ["M7", 107.060, 270.960], ["M7", 118.940, 270.960], ["M7", 130.820, 270.960], ["M7", 142.700, 270.960], ["M7", 154.580, 270.960], ["M7", 166.460, 270.960], ["M7", 178.340, 270.960], ["M7", 190.220, 270.960], ["M7", 202.100, 270.960], ["M7", 213.980, 270.960], ["M7", 225.860, 270.960], ["M7", 237.740, 270.960], ["M7", 249.620, 270.960], ["M7", 261.500, 270.960], ["M7", 273.380, 270.960], ["M7", 285.260, 270.960], ["M7", 297.140, 270.960], ["M7", 309.020, 270.960], ["M7", 320.900, 270.960], ["M7", 332.780, 270.960], ["M7", 344.660, 270.960], ["M7", 356.540, 270.960], ["M7", 368.420, 270.960], ["M7", 380.300, 270.960], ["M7", 392.180, 270.960], ["M7", 404.060, 270.960], ["M7", 415.940, 270.960], ["M7", 427.820, 270.960], ["M7", 439.700, 270.960], ["M7", 451.580, 270.960], ["M7", 463.460, 270.960], ["M7", 10.535, 310.960], ["M7", 12.020, 310.960], ["M7", 13.505, 310.960], ["M7", 14.990, 310.960], ["M7", 22.415, 310.960], ["M7", 23.900, 310.960], ["M7", 25.385, 310.960], ["M7", 26.870, 310.960], ["M7", 34.295, 310.960], ["M7", 35.780, 310.960], ["M7", 37.265, 310.960], ["M7", 38.750, 310.960], ["M7", 46.175, 310.960], ["M7", 47.660, 310.960], ["M7", 49.145, 310.960], ["M7", 50.630, 310.960], ["M7", 58.055, 310.960], ["M7", 59.540, 310.960], ["M7", 61.025, 310.960], ["M7", 62.510, 310.960], ["M7", 69.935, 310.960], ["M7", 71.420, 310.960], ["M7", 72.905, 310.960], ["M7", 74.390, 310.960], ["M7", 81.815, 310.960], ["M7", 83.300, 310.960], ["M7", 84.785, 310.960], ["M7", 86.270, 310.960], ["M7", 93.695, 310.960], ["M7", 95.180, 310.960], ["M7", 96.665, 310.960], ["M7", 98.150, 310.960], ["M7", 105.575, 310.960], ["M7", 107.060, 310.960], ["M7", 108.545, 310.960], ["M7", 110.030, 310.960], ["M7", 117.455, 310.960], ["M7", 118.940, 310.960], ["M7", 120.425, 310.960], ["M7", 121.910, 310.960], ["M7", 129.335, 310.960], ["M7", 130.820, 310.960], ["M7", 132.305, 310.960], ["M7", 133.790, 310.960], ["M7", 141.215, 310.960], ["M7", 142.700, 310.960], ["M7", 144.185, 310.960], ["M7", 145.670, 310.960], ["M7", 153.095, 310.960], ["M7", 154.580, 310.960], ["M7", 156.065, 310.960], ["M7", 157.550, 310.960], ["M7", 164.975, 310.960], ["M7", 166.460, 310.960], ["M7", 167.945, 310.960], ["M7", 169.430, 310.960], ["M7", 176.855, 310.960], ["M7", 178.340, 310.960], ["M7", 179.825, 310.960], ["M7", 181.310, 310.960], ["M7", 188.735, 310.960], ["M7", 190.220, 310.960], ["M7", 191.705, 310.960], ["M7", 193.190, 310.960], ["M7", 200.615, 310.960], ["M7", 202.100, 310.960], ["M7", 203.585, 310.960], ["M7", 205.070, 310.960], ["M7", 212.495, 310.960], ["M7", 213.980, 310.960], ["M7", 215.465, 310.960], ["M7", 216.950, 310.960], ["M7", 224.375, 310.960], ["M7", 225.860, 310.960], ["M7", 227.345, 310.960], ["M7", 228.830, 310.960], ["M7", 236.255, 310.960], ["M7", 237.740, 310.960], ["M7", 239.225, 310.960], ["M7", 240.710, 310.960], ["M7", 248.135, 310.960], ["M7", 249.620, 310.960], ["M7", 251.105, 310.960], ["M7", 252.590, 310.960], ["M7", 260.015, 310.960], ["M7", 261.500, 310.960], ["M7", 262.985, 310.960], ["M7", 264.470, 310.960], ["M7", 271.895, 310.960], ["M7", 273.380, 310.960], ["M7", 274.865, 310.960], ["M7", 276.350, 310.960], ["M7", 283.775, 310.960], ["M7", 285.260, 310.960], ["M7", 286.745, 310.960], ["M7", 288.230, 310.960], ["M7", 295.655, 310.960], ["M7", 297.140, 310.960], ["M7", 298.625, 310.960], ["M7", 300.110, 310.960], ["M7", 307.535, 310.960], ["M7", 309.020, 310.960], ["M7", 310.505, 310.960], ["M7", 311.990, 310.960], ["M7", 319.415, 310.960], ["M7", 320.900, 310.960], ["M7", 322.385, 310.960], ["M7", 323.870, 310.960], ["M7", 331.295, 310.960], ["M7", 332.780, 310.960], ["M7", 334.265, 310.960], ["M7", 335.750, 310.960], ["M7", 343.175, 310.960], ["M7", 344.660, 310.960], ["M7", 346.145, 310.960], ["M7", 347.630, 310.960], ["M7", 355.055, 310.960], ["M7", 356.540, 310.960], ["M7", 358.025, 310.960], ["M7", 359.510, 310.960], ["M7", 366.935, 310.960], ["M7", 368.420, 310.960], ["M7", 369.905, 310.960], ["M7", 371.390, 310.960], ["M7", 378.815, 310.960], ["M7", 380.300, 310.960], ["M7", 381.785, 310.960], ["M7", 383.270, 310.960], ["M7", 390.695, 310.960], ["M7", 392.180, 310.960], ["M7", 393.665, 310.960], ["M7", 395.150, 310.960], ["M7", 402.575, 310.960], ["M7", 404.060, 310.960], ["M7", 405.545, 310.960], ["M7", 407.030, 310.960], ["M7", 414.455, 310.960], ["M7", 415.940, 310.960], ["M7", 417.425, 310.960], ["M7", 418.910, 310.960], ["M7", 426.335, 310.960], ["M7", 427.820, 310.960], ["M7", 429.305, 310.960], ["M7", 430.790, 310.960], ["M7", 438.215, 310.960], ["M7", 439.700, 310.960], ["M7", 441.185, 310.960], ["M7", 442.670, 310.960], ["M7", 450.095, 310.960], ["M7", 451.580, 310.960], ["M7", 453.065, 310.960], ["M7", 454.550, 310.960], ["M7", 461.975, 310.960], ["M7", 463.460, 310.960], ["M7", 10.535, 350.960], ["M7", 12.020, 350.960], ["M7", 13.505, 350.960], ["M7", 14.990, 350.960], ["M7", 22.415, 350.960], ["M7", 23.900, 350.960], ["M7", 25.385, 350.960], ["M7", 26.870, 350.960], ["M7", 34.295, 350.960], ["M7", 35.780, 350.960], ["M7", 37.265, 350.960], ["M7", 38.750, 350.960], ["M7", 46.175, 350.960], ["M7", 47.660, 350.960], ["M7", 49.145, 350.960], ["M7", 50.630, 350.960], ["M7", 58.055, 350.960], ["M7", 59.540, 350.960], ["M7", 61.025, 350.960], ["M7", 62.510, 350.960], ["M7", 69.935, 350.960], ["M7", 71.420, 350.960], ["M7", 72.905, 350.960], ["M7", 74.390, 350.960], ["M7", 81.815, 350.960], ["M7", 83.300, 350.960], ["M7", 84.785, 350.960], ["M7", 86.270, 350.960], ["M7", 93.695, 350.960], ["M7", 95.180, 350.960], ["M7", 96.665, 350.960], ["M7", 98.150, 350.960], ["M7", 105.575, 350.960], ["M7", 107.060, 350.960], ["M7", 108.545, 350.960], ["M7", 110.030, 350.960], ["M7", 117.455, 350.960], ["M7", 118.940, 350.960], ["M7", 120.425, 350.960], ["M7", 121.910, 350.960], ["M7", 129.335, 350.960], ["M7", 130.820, 350.960], ["M7", 132.305, 350.960], ["M7", 133.790, 350.960], ["M7", 141.215, 350.960], ["M7", 142.700, 350.960], ["M7", 144.185, 350.960], ["M7", 145.670, 350.960], ["M7", 153.095, 350.960], ["M7", 154.580, 350.960], ["M7", 156.065, 350.960], ["M7", 157.550, 350.960], ["M7", 164.975, 350.960], ["M7", 166.460, 350.960], ["M7", 167.945, 350.960], ["M7", 169.430, 350.960], ["M7", 176.855, 350.960], ["M7", 178.340, 350.960], ["M7", 179.825, 350.960], ["M7", 181.310, 350.960], ["M7", 188.735, 350.960], ["M7", 190.220, 350.960], ["M7", 191.705, 350.960], ["M7", 193.190, 350.960], ["M7", 200.615, 350.960], ["M7", 202.100, 350.960], ["M7", 203.585, 350.960], ["M7", 205.070, 350.960], ["M7", 212.495, 350.960], ["M7", 213.980, 350.960], ["M7", 215.465, 350.960], ["M7", 216.950, 350.960], ["M7", 224.375, 350.960], ["M7", 225.860, 350.960], ["M7", 227.345, 350.960], ["M7", 228.830, 350.960], ["M7", 236.255, 350.960], ["M7", 237.740, 350.960], ["M7", 239.225, 350.960], ["M7", 240.710, 350.960], ["M7", 248.135, 350.960], ["M7", 249.620, 350.960], ["M7", 251.105, 350.960], ["M7", 252.590, 350.960], ["M7", 260.015, 350.960], ["M7", 261.500, 350.960], ["M7", 262.985, 350.960], ["M7", 264.470, 350.960], ["M7", 271.895, 350.960], ["M7", 273.380, 350.960], ["M7", 274.865, 350.960], ["M7", 276.350, 350.960], ["M7", 283.775, 350.960], ["M7", 285.260, 350.960], ["M7", 286.745, 350.960], ["M7", 288.230, 350.960], ["M7", 295.655, 350.960], ["M7", 297.140, 350.960], ["M7", 298.625, 350.960], ["M7", 300.110, 350.960], ["M7", 307.535, 350.960], ["M7", 309.020, 350.960], ["M7", 310.505, 350.960], ["M7", 311.990, 350.960], ["M7", 319.415, 350.960], ["M7", 320.900, 350.960], ["M7", 322.385, 350.960], ["M7", 323.870, 350.960], ["M7", 331.295, 350.960], ["M7", 332.780, 350.960], ["M7", 334.265, 350.960], ["M7", 335.750, 350.960], ["M7", 343.175, 350.960], ["M7", 344.660, 350.960], ["M7", 346.145, 350.960], ["M7", 347.630, 350.960], ["M7", 355.055, 350.960], ["M7", 356.540, 350.960], ["M7", 358.025, 350.960], ["M7", 359.510, 350.960], ["M7", 366.935, 350.960], ["M7", 368.420, 350.960], ["M7", 369.905, 350.960], ["M7", 371.390, 350.960], ["M7", 378.815, 350.960], ["M7", 380.300, 350.960], ["M7", 381.785, 350.960], ["M7", 383.270, 350.960], ["M7", 390.695, 350.960], ["M7", 392.180, 350.960], ["M7", 393.665, 350.960], ["M7", 395.150, 350.960], ["M7", 402.575, 350.960], ["M7", 404.060, 350.960], ["M7", 405.545, 350.960], ["M7", 407.030, 350.960], ["M7", 414.455, 350.960], ["M7", 415.940, 350.960], ["M7", 417.425, 350.960], ["M7", 418.910, 350.960], ["M7", 426.335, 350.960], ["M7", 427.820, 350.960], ["M7", 429.305, 350.960], ["M7", 430.790, 350.960], ["M7", 438.215, 350.960], ["M7", 439.700, 350.960], ["M7", 441.185, 350.960], ["M7", 442.670, 350.960], ["M7", 450.095, 350.960], ["M7", 451.580, 350.960], ["M7", 453.065, 350.960], ["M7", 454.550, 350.960], ["M7", 461.975, 350.960], ["M7", 463.460, 350.960]]
sources.VSS = [["M7", 6.080, 10.960], ["M7", 17.960, 10.960], ["M7", 29.840, 10.960], ["M7", 41.720, 10.960], ["M7", 53.600, 10.960], ["M7", 65.480, 10.960], ["M7", 77.360, 10.960], ["M7", 89.240, 10.960], ["M7", 101.120, 10.960], ["M7", 113.000, 10.960], ["M7", 124.880, 10.960], ["M7", 136.760, 10.960], ["M7", 148.640, 10.960], ["M7", 160.520, 10.960], ["M7", 172.400, 10.960], ["M7", 184.280, 10.960], ["M7", 196.160, 10.960], ["M7", 208.040, 10.960], ["M7", 219.920, 10.960], ["M7", 231.800, 10.960], ["M7", 243.680, 10.960], ["M7", 255.560, 10.960], ["M7", 267.440, 10.960], ["M7", 279.320, 10.960], ["M7", 291.200, 10.960], ["M7", 303.080, 10.960], ["M7", 314.960, 10.960], ["M7", 326.840, 10.960], ["M7", 338.720, 10.960], ["M7", 350.600, 10.960], ["M7", 362.480, 10.960], ["M7", 374.360, 10.960], ["M7", 386.240, 10.960], ["M7", 398.120, 10.960], ["M7", 410.000, 10.960], ["M7", 421.880, 10.960], ["M7", 433.760, 10.960], ["M7", 445.640, 10.960], ["M7", 457.520, 10.960], ["M7", 6.080, 50.960], ["M7", 17.960, 50.960], ["M7", 29.840, 50.960], ["M7", 41.720, 50.960], ["M7", 53.600, 50.960], ["M7", 65.480, 50.960], ["M7", 77.360, 50.960], ["M7", 89.240, 50.960], ["M7", 101.120, 50.960], ["M7", 113.000, 50.960], ["M7", 124.880, 50.960], ["M7", 136.760, 50.960], ["M7", 148.640, 50.960], ["M7", 160.520, 50.960], ["M7", 172.400, 50.960], ["M7", 184.280, 50.960], ["M7", 196.160, 50.960], ["M7", 208.040, 50.960], ["M7", 219.920, 50.960], ["M7", 231.800, 50.960], ["M7", 243.680, 50.960], ["M7", 255.560, 50.960], ["M7", 267.440, 50.960], ["M7", 279.320, 50.960], ["M7", 291.200, 50.960], ["M7", 303.080, 50.960], ["M7", 314.960, 50.960], ["M7", 326.840, 50.960], ["M7", 338.720, 50.960], ["M7", 350.600, 50.960], ["M7", 362.480, 50.960], ["M7", 374.360, 50.960], ["M7", 386.240, 50.960], ["M7", 398.120, 50.960], ["M7", 410.000, 50.960], ["M7", 421.880, 50.960], ["M7", 433.760, 50.960], ["M7", 445.640, 50.960], ["M7", 457.520, 50.960], ["M7", 6.080, 90.960], ["M7", 17.960, 90.960], ["M7", 29.840, 90.960], ["M7", 41.720, 90.960], ["M7", 53.600, 90.960], ["M7", 65.480, 90.960], ["M7", 77.360, 90.960], ["M7", 89.240, 90.960], ["M7", 101.120, 90.960], ["M7", 113.000, 90.960], ["M7", 124.880, 90.960], ["M7", 136.760, 90.960], ["M7", 148.640, 90.960], ["M7", 160.520, 90.960], ["M7", 172.400, 90.960], ["M7", 184.280, 90.960], ["M7", 196.160, 90.960], ["M7", 208.040, 90.960], ["M7", 219.920, 90.960], ["M7", 231.800, 90.960], ["M7", 243.680, 90.960], ["M7", 255.560, 90.960], ["M7", 267.440, 90.960], ["M7", 279.320, 90.960], ["M7", 291.200, 90.960], ["M7", 303.080, 90.960], ["M7", 314.960, 90.960], ["M7", 326.840, 90.960], ["M7", 338.720, 90.960], ["M7", 350.600, 90.960], ["M7", 362.480, 90.960], ["M7", 374.360, 90.960], ["M7", 386.240, 90.960], ["M7", 398.120, 90.960], ["M7", 410.000, 90.960], ["M7", 421.880, 90.960], ["M7", 433.760, 90.960], ["M7", 445.640, 90.960], ["M7", 457.520, 90.960], ["M7", 6.080, 130.960], ["M7", 17.960, 130.960], ["M7", 29.840, 130.960], ["M7", 41.720, 130.960], ["M7", 53.600, 130.960], ["M7", 65.480, 130.960], ["M7", 77.360, 130.960], ["M7", 89.240, 130.960], ["M7", 101.120, 130.960], ["M7", 113.000, 130.960], ["M7", 124.880, 130.960], ["M7", 136.760, 130.960], ["M7", 148.640, 130.960], ["M7", 160.520, 130.960], ["M7", 172.400, 130.960], ["M7", 184.280, 130.960], ["M7", 196.160, 130.960], ["M7", 208.040, 130.960], ["M7", 219.920, 130.960], ["M7", 231.800, 130.960], ["M7", 243.680, 130.960], ["M7", 255.560, 130.960], ["M7", 267.440, 130.960], ["M7", 279.320, 130.960], ["M7", 291.200, 130.960], ["M7", 303.080, 130.960], ["M7", 314.960, 130.960], ["M7", 326.840, 130.960], ["M7", 338.720, 130.960], ["M7", 350.600, 130.960], ["M7", 362.480, 130.960], ["M7", 374.360, 130.960], ["M7", 386.240, 130.960], ["M7", 398.120, 130.960], ["M7", 410.000, 130.960], ["M7", 421.880, 130.960], ["M7", 433.760, 130.960], ["M7", 445.640, 130.960], ["M7", 457.520, 130.960], ["M7", 6.080, 170.960], ["M7", 17.960, 170.960], ["M7", 29.840, 170.960], ["M7", 41.720, 170.960], ["M7", 53.600, 170.960], ["M7", 65.480, 170.960], ["M7", 77.360, 170.960], ["M7", 89.240, 170.960], ["M7", 101.120, 170.960], ["M7", 113.000, 170.960], ["M7", 124.880, 170.960], ["M7", 136.760, 170.960], ["M7", 148.640, 170.960], ["M7", 160.520, 170.960], ["M7", 172.400, 170.960], ["M7", 184.280, 170.960], ["M7", 196.160, 170.960], ["M7", 208.040, 170.960], ["M7", 219.920, 170.960], ["M7", 231.800, 170.960], ["M7", 243.680, 170.960], ["M7", 255.560, 170.960], ["M7", 267.440, 170.960], ["M7", 279.320, 170.960], ["M7", 291.200, 170.960], ["M7", 303.080, 170.960], ["M7", 314.960, 170.960], ["M7", 326.840, 170.960], ["M7", 338.720, 170.960], ["M7", 350.600, 170.960], ["M7", 362.480, 170.960], ["M7", 374.360, 170.960], ["M7", 386.240, 170.960], ["M7", 398.120, 170.960], ["M7", 410.000, 170.960], ["M7", 421.880, 170.960], ["M7", 433.760, 170.960], ["M7", 445.640, 170.960], ["M7", 457.520, 170.960], ["M7", 6.080, 210.960], ["M7", 17.960, 210.960], ["M7", 29.840, 210.960], ["M7", 41.720, 210.960], ["M7", 53.600, 210.960], ["M7", 65.480, 210.960], ["M7", 77.360, 210.960], ["M7", 89.240, 210.960], ["M7", 101.120, 210.960], ["M7", 113.000, 210.960], ["M7", 124.880, 210.960], ["M7", 136.760, 210.960], ["M7", 148.640, 210.960], ["M7", 160.520, 210.960], ["M7", 172.400, 210.960], ["M7", 184.280, 210.960], ["M7", 196.160, 210.960], ["M7", 208.040, 210.960], ["M7", 219.920, 210.960], ["M7", 231.800, 210.960], ["M7", 243.680, 210.960], ["M7", 255.560, 210.960], ["M7", 267.440, 210.960], ["M7", 279.320, 210.960], ["M7", 291.200, 210.960], ["M7", 303.080, 210.960], ["M7", 314.960, 210.960], ["M7", 326.840, 210.960], ["M7", 338.720, 210.960], ["M7", 350.600, 210.960], ["M7", 362.480, 210.960], ["M7", 374.360, 210.960], ["M7", 386.240, 210.960], ["M7", 398.120, 210.960], ["M7", 410.000, 210.960], ["M7", 421.880, 210.960], ["M7", 433.760, 210.960], ["M7", 445.640, 210.960], ["M7", 457.520, 210.960], ["M7", 6.080, 250.960], ["M7", 17.960, 250.960], ["M7", 29.840, 250.960], ["M7", 41.720, 250.960], ["M7", 53.600, 250.960], ["M7", 65.480, 250.960], ["M7", 77.360, 250.960], ["M7", 89.240, 250.960], ["M7", 101.120, 250.960], ["M7", 113.000, 250.960], ["M7", 124.880, 250.960], ["M7", 136.760, 250.960], ["M7", 148.640, 250.960], ["M7", 160.520, 250.960], ["M7", 172.400, 250.960], ["M7", 184.280, 250.960], ["M7", 196.160, 250.960], ["M7", 208.040, 250.960], ["M7", 219.920, 250.960], ["M7", 231.800, 250.960], ["M7", 243.680, 250.960], ["M7", 255.560, 250.960], ["M7", 267.440, 250.960], ["M7", 279.320, 250.960], ["M7", 291.200, 250.960], ["M7", 303.080, 250.960], ["M7", 314.960, 250.960], ["M7", 326.840, 250.960], ["M7", 338.720, 250.960], ["M7", 350.600, 250.960], ["M7", 362.480, 250.960], ["M7", 374.360, 250.960], ["M7", 386.240, 250.960], ["M7", 398.120, 250.960], ["M7", 410.000, 250.960], ["M7", 421.880, 250.960], ["M7", 433.760, 250.960], ["M7", 445.640, 250.960], ["M7", 457.520, 250.960], ["M7", 6.080, 290.960], ["M7", 17.960, 290.960], ["M7", 29.840, 290.960], ["M7", 41.720, 290.960], ["M7", 53.600, 290.960], ["M7", 65.480, 290.960], ["M7", 77.360, 290.960], ["M7", 89.240, 290.960], ["M7", 101.120, 290.960], ["M7", 113.000, 290.960], ["M7", 124.880, 290.960], ["M7", 136.760, 290.960], ["M7", 148.640, 290.960], ["M7", 160.520, 290.960], ["M7", 172.400, 290.960], ["M7", 184.280, 290.960], ["M7", 196.160, 290.960], ["M7", 208.040, 290.960], ["M7", 219.920, 290.960], ["M7", 231.800, 290.960], ["M7", 243.680, 290.960], ["M7", 255.560, 290.960], ["M7", 267.440, 290.960], ["M7", 279.320, 290.960], ["M7", 291.200, 290.960], ["M7", 303.080, 290.960], ["M7", 314.960, 290.960], ["M7", 326.840, 290.960], ["M7", 338.720, 290.960], ["M7", 350.600, 290.960], ["M7", 362.480, 290.960], ["M7", 374.360, 290.960], ["M7", 386.240, 290.960], ["M7", 398.120, 290.960], ["M7", 410.000, 290.960], ["M7", 421.880, 290.960], ["M7", 433.760, 290.960], ["M7", 445.640, 290.960], ["M7", 457.520, 290.960], ["M7", 6.080, 330.960], ["M7", 7.565, 330.960], ["M7", 9.050, 330.960], ["M7", 16.475, 330.960], ["M7", 17.960, 330.960], ["M7", 19.445, 330.960], ["M7", 20.930, 330.960], ["M7", 28.355, 330.960], ["M7", 29.840, 330.960], ["M7", 31.325, 330.960], ["M7", 32.810, 330.960], ["M7", 40.235, 330.960], ["M7", 41.720, 330.960], ["M7", 43.205, 330.960], ["M7", 44.690, 330.960], ["M7", 52.115, 330.960], ["M7", 53.600, 330.960], ["M7", 55.085, 330.960], ["M7", 56.570, 330.960], ["M7", 63.995, 330.960], ["M7", 65.480, 330.960], ["M7", 66.965, 330.960], ["M7", 68.450, 330.960], ["M7", 75.875, 330.960], ["M7", 77.360, 330.960], ["M7", 78.845, 330.960], ["M7", 80.330, 330.960], ["M7", 87.755, 330.960], ["M7", 89.240, 330.960], ["M7", 90.725, 330.960], ["M7", 92.210, 330.960], ["M7", 99.635, 330.960], ["M7", 101.120, 330.960], ["M7", 102.605, 330.960], ["M7", 104.090, 330.960], ["M7", 111.515, 330.960], ["M7", 113.000, 330.960], ["M7", 114.485, 330.960], ["M7", 115.970, 330.960], ["M7", 123.395, 330.960], ["M7", 124.880, 330.960], ["M7", 126.365, 330.960], ["M7", 127.850, 330.960], ["M7", 135.275, 330.960], ["M7", 136.760, 330.960], ["M7", 138.245, 330.960], ["M7", 139.730, 330.960], ["M7", 147.155, 330.960], ["M7", 148.640, 330.960], ["M7", 150.125, 330.960], ["M7", 151.610, 330.960], ["M7", 159.035, 330.960], ["M7", 160.520, 330.960], ["M7", 162.005, 330.960], ["M7", 163.490, 330.960], ["M7", 170.915, 330.960], ["M7", 172.400, 330.960], ["M7", 173.885, 330.960], ["M7", 175.370, 330.960], ["M7", 182.795, 330.960], ["M7", 184.280, 330.960], ["M7", 185.765, 330.960], ["M7", 187.250, 330.960], ["M7", 194.675, 330.960], ["M7", 196.160, 330.960], ["M7", 197.645, 330.960], ["M7", 199.130, 330.960], ["M7", 206.555, 330.960], ["M7", 208.040, 330.960], ["M7", 209.525, 330.960], ["M7", 211.010, 330.960], ["M7", 218.435, 330.960], ["M7", 219.920, 330.960], ["M7", 221.405, 330.960], ["M7", 222.890, 330.960], ["M7", 230.315, 330.960], ["M7", 231.800, 330.960], ["M7", 233.285, 330.960], ["M7", 234.770, 330.960], ["M7", 242.195, 330.960], ["M7", 243.680, 330.960], ["M7", 245.165, 330.960], ["M7", 246.650, 330.960], ["M7", 254.075, 330.960], ["M7", 255.560, 330.960], ["M7", 257.045, 330.960], ["M7", 258.530, 330.960], ["M7", 265.955, 330.960], ["M7", 267.440, 330.960], ["M7", 268.925, 330.960], ["M7", 270.410, 330.960], ["M7", 277.835, 330.960], ["M7", 279.320, 330.960], ["M7", 280.805, 330.960], ["M7", 282.290, 330.960], ["M7", 289.715, 330.960], ["M7", 291.200, 330.960], ["M7", 292.685, 330.960], ["M7", 294.170, 330.960], ["M7", 301.595, 330.960], ["M7", 303.080, 330.960], ["M7", 304.565, 330.960], ["M7", 306.050, 330.960], ["M7", 313.475, 330.960], ["M7", 314.960, 330.960], ["M7", 316.445, 330.960], ["M7", 317.930, 330.960], ["M7", 325.355, 330.960], ["M7", 326.840, 330.960], ["M7", 328.325, 330.960], ["M7", 329.810, 330.960], ["M7", 337.235, 330.960], ["M7", 338.720, 330.960], ["M7", 340.205, 330.960], ["M7", 341.690, 330.960], ["M7", 349.115, 330.960], ["M7", 350.600, 330.960], ["M7", 352.085, 330.960], ["M7", 353.570, 330.960], ["M7", 360.995, 330.960], ["M7", 362.480, 330.960], ["M7", 363.965, 330.960], ["M7", 365.450, 330.960], ["M7", 372.875, 330.960], ["M7", 374.360, 330.960], ["M7", 375.845, 330.960], ["M7", 377.330, 330.960], ["M7", 384.755, 330.960], ["M7", 386.240, 330.960], ["M7", 387.725, 330.960], ["M7", 389.210, 330.960], ["M7", 396.635, 330.960], ["M7", 398.120, 330.960], ["M7", 399.605, 330.960], ["M7", 401.090, 330.960], ["M7", 408.515, 330.960], ["M7", 410.000, 330.960], ["M7", 411.485, 330.960], ["M7", 412.970, 330.960], ["M7", 420.395, 330.960], ["M7", 421.880, 330.960], ["M7", 423.365, 330.960], ["M7", 424.850, 330.960], ["M7", 432.275, 330.960], ["M7", 433.760, 330.960], ["M7", 435.245, 330.960], ["M7", 436.730, 330.960], ["M7", 444.155, 330.960], ["M7", 445.640, 330.960], ["M7", 447.125, 330.960], ["M7", 448.610, 330.960], ["M7", 456.035, 330.960], ["M7", 457.520, 330.960], ["M7", 459.005, 330.960], ["M7", 460.490, 330.960], ["M7", 6.080, 370.960], ["M7", 7.565, 370.960], ["M7", 9.050, 370.960], ["M7", 16.475, 370.960], ["M7", 17.960, 370.960], ["M7", 19.445, 370.960], ["M7", 20.930, 370.960], ["M7", 28.355, 370.960], ["M7", 29.840, 370.960], ["M7", 31.325, 370.960], ["M7", 32.810, 370.960], ["M7", 40.235, 370.960], ["M7", 41.720, 370.960], ["M7", 43.205, 370.960], ["M7", 44.690, 370.960], ["M7", 52.115, 370.960], ["M7", 53.600, 370.960], ["M7", 55.085, 370.960], ["M7", 56.570, 370.960], ["M7", 63.995, 370.960], ["M7", 65.480, 370.960], ["M7", 66.965, 370.960], ["M7", 68.450, 370.960], ["M7", 75.875, 370.960], ["M7", 77.360, 370.960], ["M7", 78.845, 370.960], ["M7", 80.330, 370.960], ["M7", 87.755, 370.960], ["M7", 89.240, 370.960], ["M7", 90.725, 370.960], ["M7", 92.210, 370.960], ["M7", 99.635, 370.960], ["M7", 101.120, 370.960], ["M7", 102.605, 370.960], ["M7", 104.090, 370.960], ["M7", 111.515, 370.960], ["M7", 113.000, 370.960], ["M7", 114.485, 370.960], ["M7", 115.970, 370.960], ["M7", 123.395, 370.960], ["M7", 124.880, 370.960], ["M7", 126.365, 370.960], ["M7", 127.850, 370.960], ["M7", 135.275, 370.960], ["M7", 136.760, 370.960], ["M7", 138.245, 370.960], ["M7", 139.730, 370.960], ["M7", 147.155, 370.960], ["M7", 148.640, 370.960], ["M7", 150.125, 370.960], ["M7", 151.610, 370.960], ["M7", 159.035, 370.960], ["M7", 160.520, 370.960], ["M7", 162.005, 370.960], ["M7", 163.490, 370.960], ["M7", 170.915, 370.960], ["M7", 172.400, 370.960], ["M7", 173.885, 370.960], ["M7", 175.370, 370.960], ["M7", 182.795, 370.960], ["M7", 184.280, 370.960], ["M7", 185.765, 370.960], ["M7", 187.250, 370.960], ["M7", 194.675, 370.960], ["M7", 196.160, 370.960], ["M7", 197.645, 370.960], ["M7", 199.130, 370.960], ["M7", 206.555, 370.960], ["M7", 208.040, 370.960], ["M7", 209.525, 370.960], ["M7", 211.010, 370.960], ["M7", 218.435, 370.960], ["M7", 219.920, 370.960], ["M7", 221.405, 370.960], ["M7", 222.890, 370.960], ["M7", 230.315, 370.960], ["M7", 231.800, 370.960], ["M7", 233.285, 370.960], ["M7", 234.770, 370.960], ["M7", 242.195, 370.960], ["M7", 243.680, 370.960], ["M7", 245.165, 370.960], ["M7", 246.650, 370.960], ["M7", 254.075, 370.960], ["M7", 255.560, 370.960], ["M7", 257.045, 370.960], ["M7", 258.530, 370.960], ["M7", 265.955, 370.960], ["M7", 267.440, 370.960], ["M7", 268.925, 370.960], ["M7", 270.410, 370.960], ["M7", 277.835, 370.960], ["M7", 279.320, 370.960], ["M7", 280.805, 370.960], ["M7", 282.290, 370.960], ["M7", 289.715, 370.960], ["M7", 291.200, 370.960], ["M7", 292.685, 370.960], ["M7", 294.170, 370.960], ["M7", 301.595, 370.960], ["M7", 303.080, 370.960], ["M7", 304.565, 370.960], ["M7", 306.050, 370.960], ["M7", 313.475, 370.960], ["M7", 314.960, 370.960], ["M7", 316.445, 370.960], ["M7", 317.930, 370.960], ["M7", 325.355, 370.960], ["M7", 326.840, 370.960], ["M7", 328.325, 370.960], ["M7", 329.810, 370.960], ["M7", 337.235, 370.960], ["M7", 338.720, 370.960], ["M7", 340.205, 370.960], ["M7", 341.690, 370.960], ["M7", 349.115, 370.960], ["M7", 350.600, 370.960], ["M7", 352.085, 370.960], ["M7", 353.570, 370.960], ["M7", 360.995, 370.960], ["M7", 362.480, 370.960], ["M7", 363.965, 370.960], ["M7", 365.450, 370.960], ["M7", 372.875, 370.960], ["M7", 374.360, 370.960], ["M7", 375.845, 370.960], ["M7", 377.330, 370.960], ["M7", 384.755, 370.960], ["M7", 386.240, 370.960], ["M7", 387.725, 370.960], ["M7", 389.210, 370.960], ["M7", 396.635, 370.960], ["M7", 398.120, 370.960], ["M7", 399.605, 370.960], ["M7", 401.090, 370.960], ["M7", 408.515, 370.960], ["M7", 410.000, 370.960], ["M7", 411.485, 370.960], ["M7", 412.970, 370.960], ["M7", 420.395, 370.960], ["M7", 421.880, 370.960], ["M7", 423.365, 370.960], ["M7", 424.850, 370.960], ["M7", 432.275, 370.960], ["M7", 433.760, 370.960], ["M7", 435.245, 370.960], ["M7", 436.730, 370.960], ["M7", 444.155, 370.960], ["M7", 445.640, 370.960], ["M7", 447.125, 370.960], ["M7", 448.610, 370.960], ["M7", 456.035, 370.960], ["M7", 457.520, 370.960], ["M7", 459.005, 370.960], ["M7", 460.490, 370.960]]
