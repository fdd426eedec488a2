include = ["signoff/engine_rf64.limits.toml", "signoff/engine_rf64_power.toml", "signoff/engine_common.toml"]
design = "designs/engine_rf64.json"

[files]
synth = "build/engine_rf64/synth.v"
def = "build/engine_rf64/final.def"
gds = "build/engine_rf64/final.gds"

# FEED POINTS
# The floorplan writes the bump feed points; the committed copy must equal the one just built.
[[rebuilt]]
committed = "signoff/engine_rf64_power.toml"
built = "build/engine_rf64/feed_points.toml"

# REGISTER FILES
# Each 128-word FIFO file is built of two 64-word halves.
[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]
