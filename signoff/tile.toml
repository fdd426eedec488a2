include = "signoff/tile.limits.toml"
design = "designs/tile.json"

[files]
synth = "build/tile/synth.v"
def = "build/tile/final.def"
gds = "build/tile/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tile_shift.sdc"]

# PORT BUDGETS
# Every data port is registered at the tile edge. The hub takes 65% of the period ahead of an input,
# because the gather's select and its long wire come first, and 60% after an output. The stall leaves
# the hub 40%, since it must reach the clock gates inside. The scan ports keep the data budgets in
# functional mode.
[[timing.port]]
name = ["clk"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["rst_n", "cfg_dir", "site_start", "spin_*", "link_*"]
input_ns = [0.0, 0.578]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["stall"]
input_ns = [0.0, 0.355]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["res_*"]
output_ns = [0.0, 0.533]
load_ff = 4

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.578]
output_ns = [0.0, 0.533]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# MACROS
# The engine's testbench, which tests the tile in place, simulates the memories from these models.
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops and the chains stitched after placement"

# GOALS OF RELEASE 1.1
# Cell area below release 1.0's 3,135.71 um2.
[[goal]]
figure = "cell_area_um2"
max = 3135.7
