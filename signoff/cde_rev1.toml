# Clevedon-CDE metal revision 1 (release 2.3), 1.0 GHz grade
include = ["signoff/cde.limits.toml", "signoff/cde_block.toml", "signoff/cde_rev1_block.toml"]
design = "build/rev1/src/design.json"

# Core period in ps, which the functional constraints read
[[mode]]
name = "func"
sdc = ["constraints/cde_func.sdc"]
vars = { CLK_PERIOD = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/cde_shift.sdc"]
