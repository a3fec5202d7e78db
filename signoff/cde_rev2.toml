# Clevedon-CDE metal revision 2 (release 2.4), 1.0 GHz grade
include = ["signoff/cde.limits.toml", "signoff/cde_block.toml", "signoff/cde_rev2_block.toml"]
design = "$design"

# The patched copy's design file and synthesis. Set them to release 2.3's
# (-D design=build/rev1/src/design.json -D reference=build/rev1/synth/cde.v) to see the equivalence
# checks fail where the change is.
[vars]
design = "build/rev2/src/design.json"
reference = "build/rev2/synth/cde.v"

# Core period in ps, which the functional constraints read
[[mode]]
name = "func"
sdc = ["constraints/cde_func.sdc"]
vars = { CLK_PERIOD = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/cde_shift.sdc"]
