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
