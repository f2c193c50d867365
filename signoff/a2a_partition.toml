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

# Structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches that the scan stitching places where a chain passes from one clock-gate branch to another"

[[allow]]
what = "unread_input"
names = [
  "spine_header[3]", "spine_header[4]", "spine_header[5]", "spine_header[6]", "spine_header[7]", "spine_header[8]",
  "spine_header[19]", "spine_header[20]", "spine_header[21]", "spine_header[22]", "spine_header[23]", "spine_header[24]",
  "spine_header[35]", "spine_header[36]", "spine_header[37]", "spine_header[38]", "spine_header[39]", "spine_header[40]",
  "spine_header[51]", "spine_header[52]", "spine_header[53]", "spine_header[54]", "spine_header[55]", "spine_header[56]",
  "spine_header[67]", "spine_header[68]", "spine_header[69]", "spine_header[70]", "spine_header[71]", "spine_header[72]",
  "spine_header[83]", "spine_header[84]", "spine_header[85]", "spine_header[86]", "spine_header[87]", "spine_header[88]",
  "spine_header[99]", "spine_header[100]", "spine_header[101]", "spine_header[102]", "spine_header[103]", "spine_header[104]",
  "spine_header[115]", "spine_header[116]", "spine_header[117]", "spine_header[118]", "spine_header[119]", "spine_header[120]",
]
reason = "bits 8 to 3 of each lane's header are the source and destination ranks: the lane is the source, and each partition has its own spine_valid per lane, raised only for beats addressed to it, so the partition reads the collective ID and the beat within the chunk alone"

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
