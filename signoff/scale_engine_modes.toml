# Modes of the 1.1 GHz revisions

[[mode]]
name = "func"
sdc = ["constraints/scale_engine_func.sdc"]
vars = { CLK_CORE_PERIOD = "909" }

[[mode]]
name = "shift"
sdc = ["constraints/scale_engine_shift.sdc"]
