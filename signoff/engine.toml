include = ["signoff/engine.limits.toml", "signoff/engine_power.toml", "signoff/engine_common.toml"]
design = "designs/engine.json"

[files]
synth = "build/engine/synth.v"
def = "build/engine/final.def"
gds = "build/engine/final.gds"

# FEED POINTS
# The floorplan writes the bump feed points; the committed copy must equal the one just built.
[[rebuilt]]
committed = "signoff/engine_power.toml"
built = "build/engine/feed_points.toml"

# REGISTER FILES
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]
