include = ["signoff/scale_engine_1200.limits.toml", "signoff/scale_engine_common.toml"]
design = "designs/scale_engine_1200.json"

[files]
synth = "build/scale_engine_1200/synth/scale_engine.v"
def = "build/scale_engine_1200/flow/results/6_final.def"
gds = "build/scale_engine_1200/flow/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/scale_engine_func.sdc"]
vars = { CLK_CORE_PERIOD = "833" }

[[mode]]
name = "shift"
sdc = ["constraints/scale_engine_shift.sdc"]
