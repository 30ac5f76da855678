# Sign-off settings that every revision of the engine shares

# Engine boundary budget: the top's spine flops take 35% of the period on each side
[[timing.port]]
name = "*"
input_pct = [0, 35]
output_pct = [0, 35]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[macro]]
name = "fakeram_256x128"

# The bench runs the whole top, so the top's macros are named here too
[[macro]]
name = "fakeram7_2048x39"

[[macro]]
name = "fakeram7_256x256"

# Scan flops and chains come after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops after the floorplan and stitched after the first global placement"

# Outline frozen with the RTL (specification, RTL freeze)
[[goal]]
figure = "die_width_um"
min = 206.275
max = 206.285

[[goal]]
figure = "die_height_um"
min = 103.135
max = 103.145

[[goal]]
figure = "core_width_um"
min = 197.635
max = 197.645

[[goal]]
figure = "core_height_um"
min = 98.815
max = 98.825
