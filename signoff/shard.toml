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
input_ns = [0.0, 0.80]
output_ns = [0.0, 0.75]

[[timing.port]]
name = "top_*"
modes = ["func"]
input_ns = [0.0, 0.60]
output_ns = [-0.040, 0.60]

[[timing.port]]
name = "t5_*"
modes = ["func"]
input_ns = [0.0, 0.58]
output_ns = [-0.045, 0.63]

[[timing.port]]
name = "fd_*"
modes = ["func"]
input_ns = [0.0, 0.64]
output_ns = [-0.040, 0.62]

[[timing.port]]
name = "ord_*"
modes = ["func"]
input_ns = [0.0, 0.73]
output_ns = [-0.040, 0.66]

[[timing.port]]
name = "rst"
modes = ["func"]
input_ns = [0.0, 0.89]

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

# The tier outputs and floors keep their hold budgets in shift
[[timing.port]]
name = "top_*"
modes = ["shift"]
output_ns = [-0.040, 4.0]

[[timing.port]]
name = "t5_*"
modes = ["shift"]
output_ns = [-0.045, 4.0]

[[timing.port]]
name = "fd_*"
modes = ["shift"]
output_ns = [-0.040, 4.0]

[[timing.port]]
name = "ord_*"
modes = ["shift"]
output_ns = [-0.040, 4.0]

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

# Lockup latches, added with the scan chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each chain that passes from one clock branch to another does so through a negative lockup latch on the launching branch"

# Delta bits that a shard does not read
[[allow]]
what = "unread_input"
names = ["dlt_data[96]", "dlt_data[97]", "dlt_data[98]", "dlt_data[105]", "dlt_data[106]", "dlt_data[107]", "dlt_data[108]", "dlt_data[109]", "dlt_data[110]", "dlt_data[111]", "dlt_data[115]", "dlt_data[116]", "dlt_data[117]", "dlt_data[118]", "dlt_data[119]", "dlt_data[120]", "dlt_data[121]", "dlt_data[122]", "dlt_data[123]", "dlt_data[124]", "dlt_data[125]", "dlt_data[126]", "dlt_data[127]"]
reason = "bits 98:96 select the shard, which the top has already done, and bits 111:105 and 127:115 are reserved fields of the delta record, ignored by the interface specification"

# Record bits that the interface fixes at zero
[[allow]]
what = "constant_output"
names = ["fd_data[96]", "fd_data[97]", "fd_data[98]", "fd_data[118]", "fd_data[119]", "fd_data[120]", "fd_data[121]", "fd_data[122]", "fd_data[123]", "fd_data[124]", "fd_data[125]", "fd_data[126]", "fd_data[127]", "t5_data[32]", "t5_data[33]", "t5_data[34]", "t5_data[43]", "t5_data[44]", "t5_data[45]", "t5_data[46]", "t5_data[47]", "t5_data[48]", "t5_data[49]", "t5_data[50]", "t5_data[51]", "t5_data[52]", "t5_data[53]", "t5_data[54]", "t5_data[55]", "t5_data[56]", "t5_data[57]", "t5_data[58]", "t5_data[59]", "t5_data[60]", "t5_data[61]", "t5_data[62]", "t5_data[63]", "top_data[32]", "top_data[33]", "top_data[34]", "top_data[44]", "top_data[45]", "top_data[46]", "top_data[47]", "top_data[48]", "top_data[49]", "top_data[50]", "top_data[51]", "top_data[52]", "top_data[53]", "top_data[54]", "top_data[55]", "top_data[56]", "top_data[57]", "top_data[58]", "top_data[59]", "top_data[60]", "top_data[61]", "top_data[62]", "top_data[63]"]
reason = "the records on the tier ports carry instrument bits 2:0 as zero, which the merge fills in, and their zero fields, as the interface specification gives them"

[power]
workload = "test=workload"

# Shard-level floor and resync bench
[[extra_bench]]
top = "shard_floor_tb"
files = ["tests/shard_floor_tb.sv"]
