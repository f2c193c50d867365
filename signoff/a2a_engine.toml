include = "signoff/a2a_engine.limits.toml"
design = "designs/a2a_engine.json"

[files]
synth = "build/a2a_engine/synth.v"
def = "build/a2a_engine/final.def"
gds = "build/a2a_engine/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/a2a_engine/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/a2a_engine/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/a2a_engine/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/a2a_engine/bist.sdc"]

[[mode]]
name = "tap"
sdc = ["constraints/a2a_engine/tap.sdc"]

# Budgets in the modes that the locked limits leave open
[[timing.clock]]
name = "tck"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.021]

[[timing.port]]
name = ["ingress*"]
modes = ["shift"]
input_ns = [0.0, 0.357]
output_ns = [0.0, 0.357]

[[timing.port]]
name = ["egress*"]
modes = ["shift"]
input_ns = [0.0, 0.321]
output_ns = [0.0, 0.321]

[[timing.port]]
name = ["reg_*", "tms", "tdi", "tdo"]
modes = ["shift", "capture"]
input_ns = [0.0, 0.357]
output_ns = [0.0, 0.357]

[[timing.port]]
name = ["tms", "tdi", "tdo"]
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func", "bist", "tap"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# Power
# Bumps at 50 um pitch for each rail: VDD on the M9 straps at x = 24.632 + 50k
# um, VSS on those at x = 49.632 + 50k um, both at y = 25 + 50k um, which the
# top's grid step lays. scripts/power/bump_sources.py writes the lists below
# from that step's output, so they move with the grid.
[power]
sources.VDD = [
  ["M9", 24.632, 25.0], ["M9", 24.632, 75.0], ["M9", 24.632, 125.0], ["M9", 24.632, 175.0], ["M9", 24.632, 225.0], ["M9", 24.632, 275.0], ["M9", 24.632, 325.0], ["M9", 24.632, 375.0], ["M9", 24.632, 425.0], ["M9", 24.632, 475.0], ["M9", 24.632, 525.0], ["M9", 24.632, 575.0], ["M9", 24.632, 625.0], ["M9", 24.632, 675.0], ["M9", 24.632, 725.0], ["M9", 24.632, 775.0], ["M9", 24.632, 825.0], ["M9", 24.632, 875.0], ["M9", 24.632, 925.0], ["M9", 24.632, 975.0], ["M9", 24.632, 1025.0], ["M9", 24.632, 1075.0],
  ["M9", 74.632, 25.0], ["M9", 74.632, 75.0], ["M9", 74.632, 125.0], ["M9", 74.632, 175.0], ["M9", 74.632, 225.0], ["M9", 74.632, 275.0], ["M9", 74.632, 325.0], ["M9", 74.632, 375.0], ["M9", 74.632, 425.0], ["M9", 74.632, 475.0], ["M9", 74.632, 525.0], ["M9", 74.632, 575.0], ["M9", 74.632, 625.0], ["M9", 74.632, 675.0], ["M9", 74.632, 725.0], ["M9", 74.632, 775.0], ["M9", 74.632, 825.0], ["M9", 74.632, 875.0], ["M9", 74.632, 925.0], ["M9", 74.632, 975.0], ["M9", 74.632, 1025.0], ["M9", 74.632, 1075.0],
  ["M9", 124.632, 25.0], ["M9", 124.632, 75.0], ["M9", 124.632, 125.0], ["M9", 124.632, 175.0], ["M9", 124.632, 225.0], ["M9", 124.632, 275.0], ["M9", 124.632, 325.0], ["M9", 124.632, 375.0], ["M9", 124.632, 425.0], ["M9", 124.632, 475.0], ["M9", 124.632, 525.0], ["M9", 124.632, 575.0], ["M9", 124.632, 625.0], ["M9", 124.632, 675.0], ["M9", 124.632, 725.0], ["M9", 124.632, 775.0], ["M9", 124.632, 825.0], ["M9", 124.632, 875.0], ["M9", 124.632, 925.0], ["M9", 124.632, 975.0], ["M9", 124.632, 1025.0], ["M9", 124.632, 1075.0],
  ["M9", 174.632, 25.0], ["M9", 174.632, 75.0], ["M9", 174.632, 125.0], ["M9", 174.632, 175.0], ["M9", 174.632, 225.0], ["M9", 174.632, 275.0], ["M9", 174.632, 325.0], ["M9", 174.632, 375.0], ["M9", 174.632, 425.0], ["M9", 174.632, 475.0], ["M9", 174.632, 525.0], ["M9", 174.632, 575.0], ["M9", 174.632, 625.0], ["M9", 174.632, 675.0], ["M9", 174.632, 725.0], ["M9", 174.632, 775.0], ["M9", 174.632, 825.0], ["M9", 174.632, 875.0], ["M9", 174.632, 925.0], ["M9", 174.632, 975.0], ["M9", 174.632, 1025.0], ["M9", 174.632, 1075.0],
  ["M9", 224.632, 25.0], ["M9", 224.632, 75.0], ["M9", 224.632, 125.0], ["M9", 224.632, 175.0], ["M9", 224.632, 225.0], ["M9", 224.632, 275.0], ["M9", 224.632, 325.0], ["M9", 224.632, 375.0], ["M9", 224.632, 425.0], ["M9", 224.632, 475.0], ["M9", 224.632, 525.0], ["M9", 224.632, 575.0], ["M9", 224.632, 625.0], ["M9", 224.632, 675.0], ["M9", 224.632, 725.0], ["M9", 224.632, 775.0], ["M9", 224.632, 825.0], ["M9", 224.632, 875.0], ["M9", 224.632, 925.0], ["M9", 224.632, 975.0], ["M9", 224.632, 1025.0], ["M9", 224.632, 1075.0],
  ["M9", 274.632, 25.0], ["M9", 274.632, 75.0], ["M9", 274.632, 125.0], ["M9", 274.632, 175.0], ["M9", 274.632, 225.0], ["M9", 274.632, 275.0], ["M9", 274.632, 325.0], ["M9", 274.632, 375.0], ["M9", 274.632, 425.0], ["M9", 274.632, 475.0], ["M9", 274.632, 525.0], ["M9", 274.632, 575.0], ["M9", 274.632, 625.0], ["M9", 274.632, 675.0], ["M9", 274.632, 725.0], ["M9", 274.632, 775.0], ["M9", 274.632, 825.0], ["M9", 274.632, 875.0], ["M9", 274.632, 925.0], ["M9", 274.632, 975.0], ["M9", 274.632, 1025.0], ["M9", 274.632, 1075.0],
  ["M9", 324.632, 25.0], ["M9", 324.632, 75.0], ["M9", 324.632, 125.0], ["M9", 324.632, 175.0], ["M9", 324.632, 225.0], ["M9", 324.632, 275.0], ["M9", 324.632, 325.0], ["M9", 324.632, 375.0], ["M9", 324.632, 425.0], ["M9", 324.632, 475.0], ["M9", 324.632, 525.0], ["M9", 324.632, 575.0], ["M9", 324.632, 625.0], ["M9", 324.632, 675.0], ["M9", 324.632, 725.0], ["M9", 324.632, 775.0], ["M9", 324.632, 825.0], ["M9", 324.632, 875.0], ["M9", 324.632, 925.0], ["M9", 324.632, 975.0], ["M9", 324.632, 1025.0], ["M9", 324.632, 1075.0],
  ["M9", 374.632, 25.0], ["M9", 374.632, 75.0], ["M9", 374.632, 125.0], ["M9", 374.632, 175.0], ["M9", 374.632, 225.0], ["M9", 374.632, 275.0], ["M9", 374.632, 325.0], ["M9", 374.632, 375.0], ["M9", 374.632, 425.0], ["M9", 374.632, 475.0], ["M9", 374.632, 525.0], ["M9", 374.632, 575.0], ["M9", 374.632, 625.0], ["M9", 374.632, 675.0], ["M9", 374.632, 725.0], ["M9", 374.632, 775.0], ["M9", 374.632, 825.0], ["M9", 374.632, 875.0], ["M9", 374.632, 925.0], ["M9", 374.632, 975.0], ["M9", 374.632, 1025.0], ["M9", 374.632, 1075.0],
]
sources.VSS = [
  ["M9", 49.632, 25.0], ["M9", 49.632, 75.0], ["M9", 49.632, 125.0], ["M9", 49.632, 175.0], ["M9", 49.632, 225.0], ["M9", 49.632, 275.0], ["M9", 49.632, 325.0], ["M9", 49.632, 375.0], ["M9", 49.632, 425.0], ["M9", 49.632, 475.0], ["M9", 49.632, 525.0], ["M9", 49.632, 575.0], ["M9", 49.632, 625.0], ["M9", 49.632, 675.0], ["M9", 49.632, 725.0], ["M9", 49.632, 775.0], ["M9", 49.632, 825.0], ["M9", 49.632, 875.0], ["M9", 49.632, 925.0], ["M9", 49.632, 975.0], ["M9", 49.632, 1025.0], ["M9", 49.632, 1075.0],
  ["M9", 99.632, 25.0], ["M9", 99.632, 75.0], ["M9", 99.632, 125.0], ["M9", 99.632, 175.0], ["M9", 99.632, 225.0], ["M9", 99.632, 275.0], ["M9", 99.632, 325.0], ["M9", 99.632, 375.0], ["M9", 99.632, 425.0], ["M9", 99.632, 475.0], ["M9", 99.632, 525.0], ["M9", 99.632, 575.0], ["M9", 99.632, 625.0], ["M9", 99.632, 675.0], ["M9", 99.632, 725.0], ["M9", 99.632, 775.0], ["M9", 99.632, 825.0], ["M9", 99.632, 875.0], ["M9", 99.632, 925.0], ["M9", 99.632, 975.0], ["M9", 99.632, 1025.0], ["M9", 99.632, 1075.0],
  ["M9", 149.632, 25.0], ["M9", 149.632, 75.0], ["M9", 149.632, 125.0], ["M9", 149.632, 175.0], ["M9", 149.632, 225.0], ["M9", 149.632, 275.0], ["M9", 149.632, 325.0], ["M9", 149.632, 375.0], ["M9", 149.632, 425.0], ["M9", 149.632, 475.0], ["M9", 149.632, 525.0], ["M9", 149.632, 575.0], ["M9", 149.632, 625.0], ["M9", 149.632, 675.0], ["M9", 149.632, 725.0], ["M9", 149.632, 775.0], ["M9", 149.632, 825.0], ["M9", 149.632, 875.0], ["M9", 149.632, 925.0], ["M9", 149.632, 975.0], ["M9", 149.632, 1025.0], ["M9", 149.632, 1075.0],
  ["M9", 199.632, 25.0], ["M9", 199.632, 75.0], ["M9", 199.632, 125.0], ["M9", 199.632, 175.0], ["M9", 199.632, 225.0], ["M9", 199.632, 275.0], ["M9", 199.632, 325.0], ["M9", 199.632, 375.0], ["M9", 199.632, 425.0], ["M9", 199.632, 475.0], ["M9", 199.632, 525.0], ["M9", 199.632, 575.0], ["M9", 199.632, 625.0], ["M9", 199.632, 675.0], ["M9", 199.632, 725.0], ["M9", 199.632, 775.0], ["M9", 199.632, 825.0], ["M9", 199.632, 875.0], ["M9", 199.632, 925.0], ["M9", 199.632, 975.0], ["M9", 199.632, 1025.0], ["M9", 199.632, 1075.0],
  ["M9", 249.632, 25.0], ["M9", 249.632, 75.0], ["M9", 249.632, 125.0], ["M9", 249.632, 175.0], ["M9", 249.632, 225.0], ["M9", 249.632, 275.0], ["M9", 249.632, 325.0], ["M9", 249.632, 375.0], ["M9", 249.632, 425.0], ["M9", 249.632, 475.0], ["M9", 249.632, 525.0], ["M9", 249.632, 575.0], ["M9", 249.632, 625.0], ["M9", 249.632, 675.0], ["M9", 249.632, 725.0], ["M9", 249.632, 775.0], ["M9", 249.632, 825.0], ["M9", 249.632, 875.0], ["M9", 249.632, 925.0], ["M9", 249.632, 975.0], ["M9", 249.632, 1025.0], ["M9", 249.632, 1075.0],
  ["M9", 299.632, 25.0], ["M9", 299.632, 75.0], ["M9", 299.632, 125.0], ["M9", 299.632, 175.0], ["M9", 299.632, 225.0], ["M9", 299.632, 275.0], ["M9", 299.632, 325.0], ["M9", 299.632, 375.0], ["M9", 299.632, 425.0], ["M9", 299.632, 475.0], ["M9", 299.632, 525.0], ["M9", 299.632, 575.0], ["M9", 299.632, 625.0], ["M9", 299.632, 675.0], ["M9", 299.632, 725.0], ["M9", 299.632, 775.0], ["M9", 299.632, 825.0], ["M9", 299.632, 875.0], ["M9", 299.632, 925.0], ["M9", 299.632, 975.0], ["M9", 299.632, 1025.0], ["M9", 299.632, 1075.0],
  ["M9", 349.632, 25.0], ["M9", 349.632, 75.0], ["M9", 349.632, 125.0], ["M9", 349.632, 175.0], ["M9", 349.632, 225.0], ["M9", 349.632, 275.0], ["M9", 349.632, 325.0], ["M9", 349.632, 375.0], ["M9", 349.632, 425.0], ["M9", 349.632, 475.0], ["M9", 349.632, 525.0], ["M9", 349.632, 575.0], ["M9", 349.632, 625.0], ["M9", 349.632, 675.0], ["M9", 349.632, 725.0], ["M9", 349.632, 775.0], ["M9", 349.632, 825.0], ["M9", 349.632, 875.0], ["M9", 349.632, 925.0], ["M9", 349.632, 975.0], ["M9", 349.632, 1025.0], ["M9", 349.632, 1075.0],
]

# Hardened partition, eight copies of one layout
[[macro]]
name = "a2a_partition"
lef = "build/a2a_engine/views/a2a_partition.lef"
gds = "build/a2a_partition/final.gds"
lib = { slow = "build/a2a_engine/views/a2a_partition_slow.lib", typical = "build/a2a_engine/views/a2a_partition_typical.lib", fast = "build/a2a_engine/views/a2a_partition_fast.lib" }
model = [
  "rtl/a2a_pkg.sv",
  "rtl/partition/a2a_ecc_pkg.sv",
  "rtl/cells/a2a_clock_gate.sv",
  "rtl/memory/a2a_bank.sv",
  "rtl/memory/a2a_sram_256x128.sv",
  "rtl/memory/a2a_sram_256x32.sv",
  "rtl/partition/a2a_column_allocator.sv",
  "rtl/partition/a2a_column_drain.sv",
  "rtl/partition/a2a_ecc_decoder.sv",
  "rtl/partition/a2a_egress_fifo.sv",
  "rtl/partition/a2a_input_buffer.sv",
  "rtl/partition/a2a_march_bist.sv",
  "rtl/partition/a2a_partition.sv",
  "rtl/partition/a2a_write_arbiter.sv",
  "rtl/partition/a2a_write_path.sv",
]

# SRAM macros inside the partitions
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
reason = "top scan flops are swapped in after the floorplan and stitched by location, and the partition chains are wired pin to pin at the same step"

# Asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func", "bist", "tap"]
reason = "asynchronous reset pins, each into a two-flop synchronizer in its own domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["shift", "capture"]
reason = "in the scan modes every synchronizer runs on core_clk and sits in a chain, and the tester holds both resets high"

# Register port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.request$*", "u_register_port.acknowledge$*"]
reason = "four-phase request and acknowledge levels, each into a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_control.u_cfg_reset_synchronizer.stage*", "u_reset_control.register_rst_n$*"]
reason = "each side of the register port sees the other side's synchronized reset through a synchronizer of its own"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.pending_write$*", "u_register_port.pending_address*", "u_register_port.pending_wdata*"]
reason = "access fields held in cfg_clk from the request until the acknowledge, copied in core_clk once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.acknowledge_rdata*"]
reason = "read data held in core_clk while the acknowledge is high, taken in cfg_clk once the synchronized acknowledge is seen"

# 1687 network into the core
[[crossing]]
scheme = "synchroniser"
from = ["u_test_access.u_ijtag_network.partition_start*", "u_test_access.u_ijtag_network.start_all*", "u_test_access.u_tap_controller.test_logic_reset*"]
reason = "start bits and the Test-Logic-Reset indication, each into a two-flop synchronizer in the BIST sequencer"

# BIST results into tck
[[crossing]]
scheme = "synchroniser"
from = ["u_test_access.u_bist_sequencer.done_report*", "u_test_access.u_bist_sequencer.fail_report*"]
reason = "done and fail levels into synchronizers of the 1687 network; fail bits are stable while done is high"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches that the scan stitching places where a chain passes from one clock root to another (design review DR-33)"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "the register port takes byte addresses and ignores bits [1:0] (interface document, register port)"
