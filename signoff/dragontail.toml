# Dragontail-MDP top sign-off
include = "signoff/dragontail.limits.toml"
design = "designs/dragontail.json"

# The divided AXI clock keeps a fixed phase to clk
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/dragontail/1_synth.v"
odb = "build/dragontail/final.odb"
gds = "build/dragontail/final.gds"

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
lef = "build/shard/shard.lef"
gds = "build/shard/final.gds"
lib = { slow = "build/shard/shard_SS.lib", typical = "build/shard/shard_TT.lib", fast = "build/shard/shard_FF.lib" }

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
