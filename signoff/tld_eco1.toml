include = ["signoff/tld.limits.toml", "signoff/tld_common.toml", "signoff/tld_modes.toml"]
design = "designs/tld_eco1.json"

# The patched RTL, synthesized as the frozen design was, is the reference
[files]
synth = "build/eco1/tld/synth/tld.v"
def = "build/eco1/tld/flow/results/6_final.def"
gds = "build/eco1/tld/flow/results/6_final.gds"

[[macro]]
name = "scale_engine"
lef = "build/scale_engine/flow/results/views/scale_engine.lef"
gds = "build/scale_engine/flow/results/6_final.gds"
lib = { slow = "build/scale_engine/flow/results/views/scale_engine_slow.lib", typical = "build/scale_engine/flow/results/views/scale_engine_typical.lib", fast = "build/scale_engine/flow/results/views/scale_engine_fast.lib" }
report = "build/signoff/scale_engine/report.json"

# Late change 1 on the frozen top
[frozen]
start = "build/tld/flow/results/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["M8", "M9"]
reason = "the change is a netlist patch on the routed top: new cells in free sites, the touched nets routed again"

# The change's own targets
[[goal]]
figure = "cells_added"
max = 400

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0
