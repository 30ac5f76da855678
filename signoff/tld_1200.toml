include = ["signoff/tld_1200.limits.toml", "signoff/tld_common.toml"]
design = "designs/tld_1200.json"

[files]
synth = "build/tld_1200/synth/tld.v"
def = "build/tld_1200/flow/results/6_final.def"
gds = "build/tld_1200/flow/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tld_func.sdc"]
vars = { CLK_CORE_PERIOD = "833" }

[[mode]]
name = "shift"
sdc = ["constraints/tld_shift.sdc"]

[[macro]]
name = "scale_engine"
lef = "build/scale_engine_1200/flow/results/views/scale_engine.lef"
gds = "build/scale_engine_1200/flow/results/6_final.gds"
lib = { slow = "build/scale_engine_1200/flow/results/views/scale_engine_slow.lib", typical = "build/scale_engine_1200/flow/results/views/scale_engine_typical.lib", fast = "build/scale_engine_1200/flow/results/views/scale_engine_fast.lib" }
report = "build/signoff/scale_engine_1200/report.json"
