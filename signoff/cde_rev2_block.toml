# Clevedon-CDE metal revision 2 (release 2.4): the layout, benches and frozen base that both grades share

# The patched copy's synthesis and the metal change's layout, which make metal-layout builds
[files]
synth = "$reference"
def = "build/rev2/layout/cde.def"
gds = "build/rev2/layout/cde.gds"

# Abstract and timing models of the revision, committed by make rev-handoff
[[rebuilt]]
committed = "views/rev2/cde.lef"
built = "build/rev2/views/cde.lef"

[[rebuilt]]
committed = "views/rev2/cde_*.lib"
built = "build/rev2/views/cde_*.lib"

# REVISION read of the patched copy, which gives metal revision 2 (0x0024)
[[extra_bench]]
top = "cde_revision_tb"
files = ["tb/cde_revision_tb.sv"]
plusargs = ["+metal_revision=2"]

# ABORT rule of metal revision 1, which metal revision 2 keeps
[[extra_bench]]
top = "cde_abort_tb"
files = ["tb/cde_abort_tb.sv"]
plusargs = ["+part=core", "+part=ring", "+part=restart"]

# Request rule of metal revision 2: a START written while the core is held in reset, and the core's
# release swept in quarter-nanosecond steps against a ring reset
[[extra_bench]]
top = "cde_ring_reset_tb"
files = ["tb/cde_ring_reset_tb.sv"]

# The ring's synchronised reset gates the start request to the core (metal revision 2), so it reaches
# the core through the request's synchroniser alone
[[crossing]]
scheme = "reset"
from = ["u_ring.u_rst_sync.stage[1]"]
to = ["u_seq.u_request_sync.stage"]
stages = 3
reason = "the start request to the core is pending and not the ring's synchronised reset, which falls a ring cycle before the configuration takes its defaults; both change on ring edges and the request cannot rise with the reset, so the core's 3-stage request synchroniser takes it as one level"

# Release 2.3's final layout, fill included, holds everything but the metal from M1 to M7
[frozen]
start = "build/rev1/layout/cde.def"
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

# Only the 8 nets that the change list touches get new wiring (the stage's dry run, before the
# routed run): one new net, three existing nets that gain or lose pins, and the four nets of bits 4
# and 5.
[[goal]]
figure = "nets_rerouted"
max = 8
