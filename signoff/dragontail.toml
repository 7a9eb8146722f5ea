# Dragontail-MDP top sign-off
include = "signoff/dragontail.limits.toml"
design = "designs/dragontail.json"

# The divided AXI clock keeps a fixed phase to clk
related_clocks = [["clk", "axi_clk"]]

# Build folder, which a run may move (-D build=build/NAME)
[vars]
build = "build"

[files]
synth = "$build/dragontail/1_synth.v"
odb = "$build/dragontail/final.odb"
gds = "$build/dragontail/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/dragontail_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dragontail_shift.sdc"]

# Book memories, inside every shard
[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

# Hardened shard, eight copies
[[macro]]
name = "shard"
lef = "$build/shard/shard.lef"
gds = "$build/shard/final.gds"
lib = { slow = "$build/shard/shard_SS.lib", typical = "$build/shard/shard_TT.lib", fast = "$build/shard/shard_FF.lib" }

# Scan ports carry no data in function, where the SDC gives them eight periods, so their budget there is nominal
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# Reset synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n", "s_axi_aresetn"]
modes = ["func"]
reason = "both resets are asynchronous at their pins and each reaches only its two-flop synchronizers"

[[crossing]]
scheme = "reset"
from = ["rst_n", "s_axi_aresetn"]
modes = ["shift"]
reason = "the synchronizers stay out of the scan chains, so the raw resets still reach only them while scan shifts"

# Scan, added after synthesis
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and the chains are stitched after placement"

[power]
workload = "test=workload"
# Bumps where each net's M8 and M9 straps cross, 50 um apart, as
# flow/pdn_dragontail.tcl writes them to bumps_VDD.csv and bumps_VSS.csv
sources.VDD = [
  ["M9", 38.040, 38.040], ["M9", 38.040, 88.040], ["M9", 38.040, 138.040], ["M9", 38.040, 188.040],
  ["M9", 38.040, 238.040], ["M9", 38.040, 288.040], ["M9", 38.040, 338.040], ["M9", 38.040, 388.040],
  ["M9", 38.040, 438.040], ["M9", 38.040, 488.040], ["M9", 38.040, 538.040], ["M9", 88.040, 38.040],
  ["M9", 88.040, 88.040], ["M9", 88.040, 138.040], ["M9", 88.040, 188.040], ["M9", 88.040, 238.040],
  ["M9", 88.040, 288.040], ["M9", 88.040, 338.040], ["M9", 88.040, 388.040], ["M9", 88.040, 438.040],
  ["M9", 88.040, 488.040], ["M9", 88.040, 538.040], ["M9", 138.040, 38.040], ["M9", 138.040, 88.040],
  ["M9", 138.040, 138.040], ["M9", 138.040, 188.040], ["M9", 138.040, 238.040], ["M9", 138.040, 288.040],
  ["M9", 138.040, 338.040], ["M9", 138.040, 388.040], ["M9", 138.040, 438.040], ["M9", 138.040, 488.040],
  ["M9", 138.040, 538.040], ["M9", 188.040, 38.040], ["M9", 188.040, 88.040], ["M9", 188.040, 138.040],
  ["M9", 188.040, 188.040], ["M9", 188.040, 238.040], ["M9", 188.040, 288.040], ["M9", 188.040, 338.040],
  ["M9", 188.040, 388.040], ["M9", 188.040, 438.040], ["M9", 188.040, 488.040], ["M9", 188.040, 538.040],
  ["M9", 238.040, 38.040], ["M9", 238.040, 88.040], ["M9", 238.040, 138.040], ["M9", 238.040, 188.040],
  ["M9", 238.040, 238.040], ["M9", 238.040, 288.040], ["M9", 238.040, 338.040], ["M9", 238.040, 388.040],
  ["M9", 238.040, 438.040], ["M9", 238.040, 488.040], ["M9", 238.040, 538.040], ["M9", 288.040, 38.040],
  ["M9", 288.040, 88.040], ["M9", 288.040, 138.040], ["M9", 288.040, 188.040], ["M9", 288.040, 238.040],
  ["M9", 288.040, 288.040], ["M9", 288.040, 338.040], ["M9", 288.040, 388.040], ["M9", 288.040, 438.040],
  ["M9", 288.040, 488.040], ["M9", 288.040, 538.040], ["M9", 338.040, 38.040], ["M9", 338.040, 88.040],
  ["M9", 338.040, 138.040], ["M9", 338.040, 188.040], ["M9", 338.040, 238.040], ["M9", 338.040, 288.040],
  ["M9", 338.040, 338.040], ["M9", 338.040, 388.040], ["M9", 338.040, 438.040], ["M9", 338.040, 488.040],
  ["M9", 338.040, 538.040], ["M9", 388.040, 38.040], ["M9", 388.040, 88.040], ["M9", 388.040, 138.040],
  ["M9", 388.040, 188.040], ["M9", 388.040, 238.040], ["M9", 388.040, 288.040], ["M9", 388.040, 338.040],
  ["M9", 388.040, 388.040], ["M9", 388.040, 438.040], ["M9", 388.040, 488.040], ["M9", 388.040, 538.040],
  ["M9", 438.040, 38.040], ["M9", 438.040, 88.040], ["M9", 438.040, 138.040], ["M9", 438.040, 188.040],
  ["M9", 438.040, 238.040], ["M9", 438.040, 288.040], ["M9", 438.040, 338.040], ["M9", 438.040, 388.040],
  ["M9", 438.040, 438.040], ["M9", 438.040, 488.040], ["M9", 438.040, 538.040],
]
sources.VSS = [
  ["M9", 13.040, 13.040], ["M9", 13.040, 63.040], ["M9", 13.040, 113.040], ["M9", 13.040, 163.040],
  ["M9", 13.040, 213.040], ["M9", 13.040, 263.040], ["M9", 13.040, 313.040], ["M9", 13.040, 363.040],
  ["M9", 13.040, 413.040], ["M9", 13.040, 463.040], ["M9", 13.040, 513.040], ["M9", 63.040, 13.040],
  ["M9", 63.040, 63.040], ["M9", 63.040, 113.040], ["M9", 63.040, 163.040], ["M9", 63.040, 213.040],
  ["M9", 63.040, 263.040], ["M9", 63.040, 313.040], ["M9", 63.040, 363.040], ["M9", 63.040, 413.040],
  ["M9", 63.040, 463.040], ["M9", 63.040, 513.040], ["M9", 113.040, 13.040], ["M9", 113.040, 63.040],
  ["M9", 113.040, 113.040], ["M9", 113.040, 163.040], ["M9", 113.040, 213.040], ["M9", 113.040, 263.040],
  ["M9", 113.040, 313.040], ["M9", 113.040, 363.040], ["M9", 113.040, 413.040], ["M9", 113.040, 463.040],
  ["M9", 113.040, 513.040], ["M9", 163.040, 13.040], ["M9", 163.040, 63.040], ["M9", 163.040, 113.040],
  ["M9", 163.040, 163.040], ["M9", 163.040, 213.040], ["M9", 163.040, 263.040], ["M9", 163.040, 313.040],
  ["M9", 163.040, 363.040], ["M9", 163.040, 413.040], ["M9", 163.040, 463.040], ["M9", 163.040, 513.040],
  ["M9", 213.040, 13.040], ["M9", 213.040, 63.040], ["M9", 213.040, 113.040], ["M9", 213.040, 163.040],
  ["M9", 213.040, 213.040], ["M9", 213.040, 263.040], ["M9", 213.040, 313.040], ["M9", 213.040, 363.040],
  ["M9", 213.040, 413.040], ["M9", 213.040, 463.040], ["M9", 213.040, 513.040], ["M9", 263.040, 13.040],
  ["M9", 263.040, 63.040], ["M9", 263.040, 113.040], ["M9", 263.040, 163.040], ["M9", 263.040, 213.040],
  ["M9", 263.040, 263.040], ["M9", 263.040, 313.040], ["M9", 263.040, 363.040], ["M9", 263.040, 413.040],
  ["M9", 263.040, 463.040], ["M9", 263.040, 513.040], ["M9", 313.040, 13.040], ["M9", 313.040, 63.040],
  ["M9", 313.040, 113.040], ["M9", 313.040, 163.040], ["M9", 313.040, 213.040], ["M9", 313.040, 263.040],
  ["M9", 313.040, 313.040], ["M9", 313.040, 363.040], ["M9", 313.040, 413.040], ["M9", 313.040, 463.040],
  ["M9", 313.040, 513.040], ["M9", 363.040, 13.040], ["M9", 363.040, 63.040], ["M9", 363.040, 113.040],
  ["M9", 363.040, 163.040], ["M9", 363.040, 213.040], ["M9", 363.040, 263.040], ["M9", 363.040, 313.040],
  ["M9", 363.040, 363.040], ["M9", 363.040, 413.040], ["M9", 363.040, 463.040], ["M9", 363.040, 513.040],
  ["M9", 413.040, 13.040], ["M9", 413.040, 63.040], ["M9", 413.040, 113.040], ["M9", 413.040, 163.040],
  ["M9", 413.040, 213.040], ["M9", 413.040, 263.040], ["M9", 413.040, 313.040], ["M9", 413.040, 363.040],
  ["M9", 413.040, 413.040], ["M9", 413.040, 463.040], ["M9", 413.040, 513.040],
]
