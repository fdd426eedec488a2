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
# Every data port is registered at the tile edge, the reset included. The hub takes 615 ps ahead of
# the spinor port, because the gather's select and its long wire come first, 578 ps ahead of the
# other data inputs and 533 ps after an output.
# The stall and the site start leave the hub 300 ps, since they must reach the clock gates inside.
# The scan ports keep the data budgets in functional mode.
[[timing.port]]
name = ["clk"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["rst_n", "cfg_dir", "link_*"]
input_ns = [0.0, 0.578]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["spin_*"]
input_ns = [0.0, 0.615]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["stall", "site_start"]
input_ns = [0.0, 0.300]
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

# GOALS OF RELEASE 2.0
# Cell area at most 5% above release 1.4's 3,084.52 um2. It replaces release 1.1's bar of 3,135.7 um2,
# which the 1.2 GHz grade cannot keep: its registered reset, the lanes' operand selects and the
# timing repair at 833 ps add cells that 1.1 did not have.
[[goal]]
figure = "cell_area_um2"
max = 3238.7
