include = "signoff/tl1_top_selftest.limits.toml"
design = "designs/tl1_top_selftest.json"
patience = 2

[[mode]]
name = "func"
sdc = ["constraints/tl1_top.func.sdc"]
vars = { core_period = "952.38" }

[[mode]]
name = "shift"
sdc = ["constraints/tl1_top.shift.sdc"]
