# Sign-off of the evaluator tile
include = "signoff/ecr_tile.limits.toml"
design = "designs/ecr_tile.json"

[files]
synth = "build/ecr_tile/synth.v"
def = "build/ecr_tile/final.def"
gds = "build/ecr_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ecr_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ecr_tile.shift.sdc"]

# Scan is stitched in layout, so the RTL's scan outputs are tied low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

# Macros of the rest of the design, which the top's bench runs around the tile
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]
