# Clevedon-CDE metal revision 1 (release 2.3), 1.1 GHz grade
include = ["signoff/cde_1100.limits.toml", "signoff/cde_block.toml", "signoff/cde_rev1_block.toml"]
design = "$design"

# The patched copy's design file and synthesis. Set them to release 2.2's (-D design=design_1100.json
# -D reference=build/flow/synth/cde.v) to see the equivalence checks fail where the change is.
[vars]
design = "build/rev1/src/design_1100.json"
reference = "build/rev1/synth/cde.v"

# Core period in ps, which the functional constraints read
[[mode]]
name = "func"
sdc = ["constraints/cde_func.sdc"]
vars = { CLK_PERIOD = "909" }

[[mode]]
name = "shift"
sdc = ["constraints/cde_shift.sdc"]
