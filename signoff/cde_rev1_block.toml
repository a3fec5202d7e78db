# Clevedon-CDE metal revision 1 (release 2.3): the layout, benches and frozen base that both grades share

# The patched copy's synthesis and the metal change's layout, which make rev1 builds
[files]
synth = "$reference"
def = "build/rev1/layout/cde.def"
gds = "build/rev1/layout/cde.gds"

# Abstract and timing models of the revision, committed by make rev-handoff METAL_CHANGE=rev1
[[rebuilt]]
committed = "views/rev1/cde.lef"
built = "build/rev1/views/cde.lef"

[[rebuilt]]
committed = "views/rev1/cde_*.lib"
built = "build/rev1/views/cde_*.lib"

# REVISION read of the patched copy, which gives metal revision 1 (0x0014)
[[extra_bench]]
top = "cde_revision_tb"
files = ["tb/cde_revision_tb.sv"]
plusargs = ["+metal_revision=1"]

# ABORT rule of metal revision 1: core resets swept across the last request, ring resets around it,
# and a start written while the previous copy is still acknowledged
[[extra_bench]]
top = "cde_abort_tb"
files = ["tb/cde_abort_tb.sv"]
plusargs = ["+part=core", "+part=ring", "+part=restart"]

# Release 2.2's final layout, fill included, holds everything but the metal from M1 to M7
[frozen]
start = "build/flow/final/cde.def"
keep = ["base_layers", "placement", "pins", "outline"]

# No cell comes, goes, changes or moves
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

# Only the 21 nets that the change list touches get new wiring (the stage's dry run, before the first
# routed run): 8 new nets, 11 existing nets that gain or lose a pin, and the two nets of bit 4.
[[goal]]
figure = "nets_rerouted"
max = 21
