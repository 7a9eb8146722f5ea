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
reason = "both resets are asynchronous at their pins and each reaches only its two-flop synchronizers. The last stage of the axi_clk synchronizer also holds the slave's handshake outputs low, which the four-state reset bench checks and this check does not judge"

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

# Scan lockup latches, added by the stitch step
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each chain that passes from one clock branch to another does so through a negative lockup latch on the launching branch"

# Reserved and unused input fields
[[allow]]
what = "unread_input"
names = ["in_data[105]", "in_data[106]", "in_data[107]", "in_data[108]", "in_data[109]", "in_data[110]", "in_data[111]", "in_data[115]", "in_data[116]", "in_data[117]", "in_data[118]", "in_data[119]", "in_data[120]", "in_data[121]", "in_data[122]", "in_data[123]", "in_data[124]", "in_data[125]", "in_data[126]", "in_data[127]"]
reason = "bits 111:105 and 127:115 of the delta record are reserved fields, which the interface specification says are ignored"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_wdata[3]", "s_axi_wdata[4]", "s_axi_wdata[5]", "s_axi_wdata[6]", "s_axi_wdata[7]", "s_axi_wdata[8]", "s_axi_wdata[9]", "s_axi_wdata[10]", "s_axi_wdata[11]", "s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[1]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "the slave decodes address bits 11:2, only wstrb bit 0 enables a write, and CONTROL, the only writable register, has bits 2:0, as the interface specification gives them"

# Zero fields of the feed records and the OKAY bit of the AXI responses
[[allow]]
what = "constant_output"
names = ["fd_data[118]", "fd_data[119]", "fd_data[120]", "fd_data[121]", "fd_data[122]", "fd_data[123]", "fd_data[124]", "fd_data[125]", "fd_data[126]", "fd_data[127]", "t5_data[43]", "t5_data[44]", "t5_data[45]", "t5_data[46]", "t5_data[47]", "t5_data[48]", "t5_data[49]", "t5_data[50]", "t5_data[51]", "t5_data[52]", "t5_data[53]", "t5_data[54]", "t5_data[55]", "t5_data[56]", "t5_data[57]", "t5_data[58]", "t5_data[59]", "t5_data[60]", "t5_data[61]", "t5_data[62]", "t5_data[63]", "top_data[44]", "top_data[45]", "top_data[46]", "top_data[47]", "top_data[48]", "top_data[49]", "top_data[50]", "top_data[51]", "top_data[52]", "top_data[53]", "top_data[54]", "top_data[55]", "top_data[56]", "top_data[57]", "top_data[58]", "top_data[59]", "top_data[60]", "top_data[61]", "top_data[62]", "top_data[63]"]
reason = "the feed records' zero fields, as the interface specification gives them"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers OKAY or SLVERR, whose bit 0 is zero"

# Scan outputs of the RTL, low in every mode as the interface specification
# gives them; the top bench can't judge them, since its gate runs see the
# stitched chains there
[[extra_bench]]
top = "scan_ports_tb"
files = ["tests/scan_ports_tb.sv"]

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
