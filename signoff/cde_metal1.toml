# Clevedon-CDE metal revision 1, a trial on the release's final layout that is never released
include = ["signoff/cde.limits.toml", "signoff/cde_block.toml"]
design = "$design"

# The patched copy of the sources and its synthesis, which make metal-src and make metal-synth build
# Set them to the release's (-D design=design.json -D reference=build/flow/synth/cde.v) to see the
# equivalence checks fail on REVISION bit 4, and the mutants check stop at the REVISION bench.
[vars]
design = "build/metal1/src/design.json"
reference = "build/metal1/synth/cde.v"

[files]
synth = "$reference"
def = "build/metal1/layout/cde.def"
gds = "build/metal1/layout/cde.gds"

# REVISION read of the patched copy, which must give metal revision 1 (0x0014)
[[extra_bench]]
top = "cde_revision_tb"
files = ["tb/cde_revision_tb.sv"]
plusargs = ["+metal_revision=1"]

# The release's final layout, fill included, holds everything but the metal from M1 to M7
[frozen]
start = "build/flow/final/cde.def"
keep = ["base_layers", "placement", "pins", "outline"]

# Core period in ps, which the functional constraints read
[[mode]]
name = "func"
sdc = ["constraints/cde_func.sdc"]
vars = { CLK_PERIOD = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/cde_shift.sdc"]

# No cell comes, goes, changes or moves, and only the two nets of bit 4 get new wiring: the TIELO's,
# which loses its load, and the TIEHI's, which takes it.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2
