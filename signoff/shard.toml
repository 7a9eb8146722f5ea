# Book shard sign-off
include = "signoff/shard.limits.toml"
design = "designs/shard.json"

[files]
synth = "build/shard/1_synth.v"
odb = "build/shard/final.odb"
gds = "build/shard/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/shard_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shard_shift.sdc"]

# Book memories
[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

# Port budgets, derived for all eight placements in doc/budgets.rst
[[timing.port]]
name = "clk"
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = "dlt_*"
modes = ["func"]
input_ns = [0.0, 0.82]
output_ns = [0.0, 0.87]

[[timing.port]]
name = "top_*"
modes = ["func"]
input_ns = [0.0, 0.72]
output_ns = [0.0, 0.72]

[[timing.port]]
name = "t5_*"
modes = ["func"]
input_ns = [0.0, 0.72]
output_ns = [0.0, 0.72]

[[timing.port]]
name = "fd_*"
modes = ["func"]
input_ns = [0.0, 0.72]
output_ns = [0.0, 0.72]

[[timing.port]]
name = "ord_*"
modes = ["func"]
input_ns = [0.0, 0.69]
output_ns = [0.0, 0.72]

[[timing.port]]
name = "rst"
modes = ["func"]
input_ns = [0.0, 0.60]

# Scan ports carry no data in function, so their budget there is nominal
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Scan, added after synthesis
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and the chains are stitched after placement"

[power]
workload = "test=workload"
