include = ["signoff/scale_engine.limits.toml", "signoff/scale_engine_common.toml", "signoff/scale_engine_modes.toml"]
design = "designs/scale_engine_eco2.json"

# The patched RTL, synthesized as the frozen design was, is the reference
[files]
synth = "build/eco2/scale_engine/synth/scale_engine.v"
def = "build/eco2/scale_engine/flow/results/6_final.def"
gds = "build/eco2/scale_engine/flow/results/6_final.gds"

# Late change 2 on the frozen engine
[frozen]
start = "build/scale_engine/flow/results/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
# The old comparators that the patch sweeps, as the ECO stage lists them
except = [
    "_37688_", "_37704_", "_37720_", "_37736_", "_23558_", "_37703_", "_37719_", "_37735_",
    "_23557_", "_37689_", "_37702_", "_37705_", "_37718_", "_37721_", "_37734_", "_23556_",
    "_37690_", "_37701_", "_37706_", "_37717_", "_37722_", "_37733_", "_23532_", "_23555_",
    "_37691_", "_37700_", "_37707_", "_37716_", "_37723_", "_37732_", "_23535_", "_23554_",
    "_37692_", "_37699_", "_37708_", "_37715_", "_37724_", "_37731_", "_23538_", "_23553_",
    "_37693_", "_37698_", "_37709_", "_37714_", "_37725_", "_37730_", "_23552_", "_37694_",
    "_37697_", "_37710_", "_37713_", "_37726_", "_37729_", "_23550_", "_23551_", "_37695_",
    "_37696_", "_37711_", "_37712_", "_37727_", "_37728_", "_23548_", "_23549_", "_23546_"
]
reason = "the change is a netlist patch on the routed engine: new cells in free sites, the touched nets routed again"

# The change's own targets
[[goal]]
figure = "cells_added"
max = 300

[[goal]]
figure = "cells_moved"
max = 0
