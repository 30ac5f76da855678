include = ["signoff/tld.limits.toml", "signoff/tld_common.toml", "signoff/tld_modes.toml"]
design = "designs/tld_eco2.json"

# The top's netlist and layout are the frozen ones; only the engines changed
[files]
synth = "build/tld/synth/tld.v"
def = "build/eco2/tld/flow/results/6_final.def"
gds = "build/eco2/tld/flow/results/6_final.gds"

[[macro]]
name = "scale_engine"
lef = "build/eco2/scale_engine/flow/results/views/scale_engine.lef"
gds = "build/eco2/scale_engine/flow/results/6_final.gds"
lib = { slow = "build/eco2/scale_engine/flow/results/views/scale_engine_slow.lib", typical = "build/eco2/scale_engine/flow/results/views/scale_engine_typical.lib", fast = "build/eco2/scale_engine/flow/results/views/scale_engine_fast.lib" }
report = "build/signoff/scale_engine_eco2/report.json"

# The top is not edited at all: the build copies its frozen database and DEF,
# and sign-off refuses a start that equals the final layout, so the table
# starts from the frozen final netlist.
[frozen]
start = "build/tld/flow/results/6_final.v"
keep = ["ports", "netlist", "clock_tree", "logic"]
reason = "late change 2 lies inside the engines; the top keeps its database and only its GDS takes the new engine layout"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
