include = ["signoff/engine_rect.limits.toml", "signoff/engine_rect_power.toml", "signoff/engine_common.toml"]
design = "designs/engine.json"

# The derivative lays out the L's netlist.
[files]
synth = "build/engine/synth.v"
def = "build/engine_rect/final.def"
gds = "build/engine_rect/final.gds"

# FEED POINTS
# The floorplan writes the bump feed points; the committed copy must equal the one just built.
[[rebuilt]]
committed = "signoff/engine_rect_power.toml"
built = "build/engine_rect/feed_points.toml"

# REGISTER FILES
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]
