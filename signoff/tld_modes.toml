# Modes of the 1.1 GHz revisions

[[mode]]
name = "func"
sdc = ["constraints/tld_func.sdc"]
vars = { CLK_CORE_PERIOD = "909" }

[[mode]]
name = "shift"
sdc = ["constraints/tld_shift.sdc"]
