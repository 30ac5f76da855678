include = "signoff/tld.limits.toml"
design = "designs/tld.json"

[[mode]]
name = "func"
sdc = ["constraints/tld_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tld_shift.sdc"]

# Ports outside the mode that the limits give them
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.32]
output_ns = [0.0, 0.32]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "raw_*"
modes = ["shift"]
input_ns = [0.0, 0.32]
output_ns = [0.0, 0.32]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "lamp_*"
modes = ["shift"]
input_ns = [0.0, 0.32]
output_ns = [0.0, 0.32]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "irq"
modes = ["shift"]
output_ns = [0.0, 1.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "clk_core"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "hclk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst_core_n"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "hresetn"
driver = "BUFx2_ASAP7_75t_R"

[files]
synth = "build/tld/synth/tld.v"
def = "build/tld/flow/results/6_final.def"
gds = "build/tld/flow/results/6_final.gds"

[[macro]]
name = "fakeram7_2048x39"

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "scale_engine"
lef = "build/scale_engine/flow/results/views/scale_engine.lef"
gds = "build/scale_engine/flow/results/6_final.gds"
lib = { slow = "build/scale_engine/flow/results/views/scale_engine_slow.lib", typical = "build/scale_engine/flow/results/views/scale_engine_typical.lib", fast = "build/scale_engine/flow/results/views/scale_engine_fast.lib" }
report = "build/signoff/scale_engine/report.json"
