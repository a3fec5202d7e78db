# Clevedon-CDE release layout, which both speed grades sign off: one RTL, netlist and layout

[files]
synth = "build/flow/synth/cde.v"
def = "build/flow/final/cde.def"
gds = "build/flow/final/cde.gds"

# Abstract and timing models, committed by make handoff from the views of the final layout
[[rebuilt]]
committed = "views/cde.lef"
built = "build/flow/views/cde.lef"

[[rebuilt]]
committed = "views/cde_*.lib"
built = "build/flow/views/cde_*.lib"

# REVISION read
# The locked bench never reads 0x14, so this bench reads ID, PARAM and REVISION. An extra bench counts
# for coverage and mutants but not at a release, so the read stands outside the release count. It
# expects the release's own code, which a metal change does not keep, so a metal revision's
# configuration lists it again with its own +metal_revision.
[[extra_bench]]
top = "cde_revision_tb"
files = ["tb/cde_revision_tb.sv"]
