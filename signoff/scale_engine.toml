include = ["signoff/scale_engine.limits.toml", "signoff/scale_engine_common.toml", "signoff/scale_engine_modes.toml"]
design = "designs/scale_engine.json"

[files]
synth = "build/scale_engine/synth/scale_engine.v"
def = "build/scale_engine/flow/results/6_final.def"
gds = "build/scale_engine/flow/results/6_final.gds"
