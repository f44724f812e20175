include = "signoff/sma_tile.limits.toml"
design = "designs/sma_tile.json"

[files]
synth = "build/sma_tile/synth/sma_tile.v"
def = "build/sma_tile/final.def"
gds = "build/sma_tile/final.gds"

# Scan flops are swapped in after the floorplan and stitched into eight
# chains after placement, so the layout alone has scan_in, scan_out and
# the scan enable in use
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains by the layout flow"

[[mode]]
name = "func"
sdc = ["constraints/sma_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sma_tile.shift.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# The tile's port budgets follow from the top's pipeline (specification,
# Clocking): every input comes from a column register of the top, every
# output goes to a register of the top or its issue decision.
[[timing.port]]
name = "win_credit"
modes = ["func"]
input_ns = [0.0, 0.650]
output_ns = [0.0, 0.650]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.200]
output_ns = [0.0, 0.200]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
