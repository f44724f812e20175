# Bobbin-SMA tile: the specification's limits
kind = "block"
kit = "asap7"
cells = 52000                  # twice the planned 26,000 cells of one tile

[limits]
ir_drop_pct = 1.0              # the tile's share of the 3% static drop per rail; the top's grid has 2%

[routing]
top_layer = "M5"               # the tile routes on M1 to M5
top_supply_layer = "M5"        # the top's grid joins the tile's on M5

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.889              # 1.125 GHz
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.027]

# Outline at RTL freeze: 57% of the core holds the tile's cells (56% to 57% here)
[[goal]]
figure = "die_area_um2"
min = 7450
max = 7600

# A wider tile would push the top past its area bound
[[goal]]
figure = "die_width_um"
max = 106.8
