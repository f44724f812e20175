# Bobbin-SMA top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 32000                  # twice the planned 16,000 cells of the top's own logic

[limits]
ir_drop_pct = 2.0              # the top grid's share of the 3% static drop per rail; each tile has 1%

[routing]
top_layer = "M7"               # the top routes on M1 to M7
top_supply_layer = "M7"        # M8 and M9 carry the SoC's power grid

[power]
macro_mw.fakeram7_256x32 = 6.0 # each metadata SRAM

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

# Each stream's outside share of the cycle holds in both directions.
[[timing.port]]
name = "w_*"                   # weight and configuration stream, from the abutting weight buffer
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "a_*"                   # activation stream, from the NPU's shared buffer
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "r_*"                   # result stream
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"                # scan ports in functional mode, where the tester holds them
modes = ["func"]
input_ns = [0.0, 0.200]
output_ns = [0.0, 0.200]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"                     # reset and clock in functional mode
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"                     # every port during scan shift, from the tester at 100 MHz
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Throughput, from the testbench's peak and dense runs
[[goal]]
figure = "bench_peak_window_rate_pct"   # windows issued per cycle between drains, no row above its lanes
min = 100.0

[[goal]]
figure = "bench_dense_step_cycles"      # cycles for one step of 16 channels with every activation non-zero
max = 32

# Outline at RTL freeze: the tile array with its channels, the north band, aspect at most 1.2
[[goal]]
figure = "die_area_um2"
max = 186000
