include = "signoff/cde.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/cde.v"
def = "build/flow/final/cde.def"
gds = "build/flow/final/cde.gds"

[[mode]]
name = "func"
sdc = ["constraints/cde_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cde_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

# Scan ports, and the data ports while shifting, are timed against the 10 ns shift clock
# with the ring's 40% budget, since the tester drives them like the ring.
[[timing.port]]
name = "scan_*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "spec_*"
modes = ["shift"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "res_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
