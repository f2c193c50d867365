include = "signoff/a2a_partition.limits.toml"
design = "designs/a2a_partition.json"

[files]
synth = "build/a2a_partition/synth.v"
def = "build/a2a_partition/final.def"
gds = "build/a2a_partition/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/a2a_partition/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/a2a_partition/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/a2a_partition/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/a2a_partition/bist.sdc"]

# Port budgets, split from the engine's timing plan
[[timing.port]]
name = ["spine_*"]
input_ns = [0.060, 0.543]
output_ns = [0.0, 0.543]

[[timing.port]]
name = ["egress_*"]
input_ns = [0.0, 0.401]
output_ns = [0.0, 0.401]

[[timing.port]]
name = ["rst_n", "rank*", "bist_start"]
input_ns = [0.0, 0.15]

[[timing.port]]
name = ["bist_done", "bist_fail*", "ecc_*"]
output_ns = [0.0, 0.393]

[[timing.port]]
name = ["scan_*"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 3.1]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# SRAM macros, simulated with our own models because the kit's OR each write
# into the old word
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.v"]

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after the first global placement"

# Power
# Each macro is counted as active at the specification's figure on top of its
# Liberty, so the drop reads high rather than low.
[power]
macro_mw.fakeram_256x128 = 5.0
macro_mw.fakeram7_256x32 = 1.5
