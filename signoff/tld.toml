include = ["signoff/tld.limits.toml", "signoff/tld_common.toml", "signoff/tld_modes.toml"]
design = "designs/tld.json"

[files]
synth = "build/tld/synth/tld.v"
def = "build/tld/flow/results/6_final.def"
gds = "build/tld/flow/results/6_final.gds"

[[macro]]
name = "scale_engine"
lef = "build/scale_engine/flow/results/views/scale_engine.lef"
gds = "build/scale_engine/flow/results/6_final.gds"
lib = { slow = "build/scale_engine/flow/results/views/scale_engine_slow.lib", typical = "build/scale_engine/flow/results/views/scale_engine_typical.lib", fast = "build/scale_engine/flow/results/views/scale_engine_fast.lib" }
report = "build/signoff/scale_engine/report.json"
